set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set keepout 150.0       ;# northeast corner, square
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set hold_band [expr {2 * $row_height}]

# MACROS BY QUERY
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_2P_* [$master getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Macro query $pattern matches [llength $found] SRAMs, not one."
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# MACRO_ROWS names the macros of the north and south rows from west to east, and the line stores at the west
# and east ends of the band between them. Neighbours in a row stand two halos apart. A row starts at the core's
# west edge, and the macros after a "gap" are set flush with its east edge instead.
set placed {}
set rows $::env(MACRO_ROWS)

# NORTH AND SOUTH ROWS
# North macros are R0 with their pins on the lower edge, south macros MX with their pins on the upper edge, so
# all six banks face the band.
set band_bottom $core_bottom
set band_top $core_top
foreach side {north south} {
  set west_group {}
  set east_group {}
  set group west_group
  foreach pattern [dict get $rows $side] {
    if {$pattern eq "gap"} {
      set group east_group
      continue
    }
    lappend $group [find_macro $block $pattern]
  }
  set orient [expr {$side eq "north" ? "R0" : "MX"}]

  set x $core_left
  set x_places {}
  foreach inst $west_group {
    lappend x_places $x
    set x [expr {$x + [lindex [size_of $inst] 0] + 2 * $halo_x}]
  }
  set x $core_right
  set east_places {}
  foreach inst [lreverse $east_group] {
    set x [expr {$x - [lindex [size_of $inst] 0]}]
    set east_places [linsert $east_places 0 $x]
    set x [expr {$x - 2 * $halo_x}]
  }
  lappend x_places {*}$east_places

  foreach inst [concat $west_group $east_group] x $x_places {
    lassign [size_of $inst] width height
    set y [expr {$side eq "north" ? $core_top - $height : $core_bottom}]
    if {$side eq "north" && $x + $width > $die_right - $keepout - $halo_x} {
      utl::error FLW 912 "[$inst getName] reaches into the keep-out's columns."
    }
    set x [snap $x $core_left $site_width]
    set y [snap $y $core_bottom $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    if {$side eq "north"} {
      set band_top [expr {min($band_top, $y - $halo_y)}]
    } else {
      set band_bottom [expr {max($band_bottom, $y + $height + $halo_y)}]
    }
  }
}

# LINE STORES
# Each line store stands at the middle height of the band, R0, so that its pins face the south bank below it
# across the channel where its unit and the stream pins sit.
foreach side {west east} {
  if {![dict exists $rows $side]} continue
  foreach pattern [dict get $rows $side] {
    set inst [find_macro $block $pattern]
    lassign [size_of $inst] width height
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set y [expr {($band_bottom + $band_top - $height) / 2.0}]
    set x [snap $x $core_left $site_width]
    set y [snap $y $core_bottom $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }
}
puts [format "Rows: band of %.1f um between the north and south rows" [expr {$band_top - $band_bottom}]]

# HALOS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# KEEP-OUT
# The corner is held for the chip's temperature sensor, so it is closed to cells, to signal wires and to the grid.
set keepout_box [lmap value [list [expr {$die_right - $keepout}] [expr {$die_top - $keepout}] $die_right $die_top] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}
lassign $keepout_box keepout_left keepout_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x [$box xMin]
  set y [$box yMin]
  set sites [expr {($keepout_left - $x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# HOLD CELL BANDS
# Every driven macro pin needs room for one or two delay cells after the clock tree, so global placement
# keeps a soft band along each pin edge.
set band [expr {round(($halo_y + $hold_band) * $dbu)}]
set halo [expr {round($halo_y * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $band}]]
  }
  $blockage setSoft
}
