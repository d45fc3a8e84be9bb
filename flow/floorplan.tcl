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
# Each column entry names the instance path that tells the macro apart; the master must be an SRAM.
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_2P_* [$master getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro query $pattern matches [llength $found] SRAMs, not one."
  }
  return [lindex $found 0]
}

# A layout may give its own columns as MACRO_COLUMNS: each side lists its macro queries from the top, with
# their orientations.
set columns {
  west {*bank_r3_even* R0 *bank_r5_even* MX *bank_r7_even* R0 *luma_lines* MX}
  east {*bank_r3_odd* R0 *bank_r5_odd* MX *bank_r7_odd* R0 *score_lines* MX}
}
if {[info exists ::env(MACRO_COLUMNS)] && $::env(MACRO_COLUMNS) ne ""} {
  set columns $::env(MACRO_COLUMNS)
}

# COLUMNS
# Pins are on the lower edge in R0 and the upper edge in MX. An R0 macro above an MX macro faces it across a
# channel, and the free height is shared among the channels; other neighbours stand back to back. In the
# default columns, r3 (R0) and r5 (MX) face channel A, and r7 (R0) sits back to back with r5 and faces
# channel B with the line macro (MX) at the bottom. The east column starts below the keep-out.
set all_macros {}
foreach {side column} $columns {
  set patterns [dict keys $column]
  set orients [dict values $column]
  set macros [lmap pattern $patterns { find_macro $block $pattern }]
  lappend all_macros {*}$macros
  set heights [lmap inst $macros { expr {double([[$inst getMaster] getHeight]) / $dbu} }]
  set top [expr {$side eq "west" ? $core_top : $die_top - $keepout - $halo_y}]
  set facing {}
  set back_to_back 0
  foreach upper [lrange $orients 0 end-1] lower [lrange $orients 1 end] {
    set faces [expr {!($upper eq "MX" && $lower eq "R0")}]
    lappend facing $faces
    if {!$faces} { incr back_to_back }
  }
  set free [expr {$top - $core_bottom - [tcl::mathop::+ {*}$heights] - $back_to_back * 2 * $halo_y}]
  set channel [expr {$free / ([llength $facing] - $back_to_back)}]

  set places [list [expr {$top - [lindex $heights 0]}]]
  foreach faces [lrange $facing 0 end-1] height [lrange $heights 1 end-1] {
    set gap [expr {$faces ? $channel : 2 * $halo_y}]
    lappend places [expr {[lindex $places end] - $gap - $height}]
  }
  lappend places $core_bottom

  foreach inst $macros y $places orient $orients {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  puts [format "Column %s: channels of %.1f um" $side $channel]
}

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
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign $keepout_box keepout_left keepout_bottom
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
# keeps a band along each pin edge free. The blockages are soft, so the legalizer can still fill them.
foreach inst $all_macros {
  set box [$inst getBBox]
  set band [expr {round(($halo_y + $hold_band) * $dbu)}]
  set halo [expr {round($halo_y * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $band}]]
  }
  $blockage setSoft
}
