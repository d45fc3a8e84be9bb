set work $::env(TRIAL_DIR)
set margin 250.0                  ;# chip area around the block, um
set keepout 150.0
set sensor 100.0                  ;# stand-in for the temperature sensor, um square

# SENSOR STAND-IN
# A small block with one output on Metal2 at its top edge, closed on Metal1 and Metal2.
set lef [open $work/sensor.lef w]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $sensor BY $sensor ;
  PIN temp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 ;
    PORT
      LAYER Metal2 ;
        RECT [expr {$sensor / 2 - 0.1}] [expr {$sensor - 0.72}] [expr {$sensor / 2 + 0.1}] $sensor ;
    END
  END temp
  OBS
    LAYER Metal1 ;
      RECT 0 0 $sensor $sensor ;
    LAYER Metal2 ;
      RECT 0 0 $sensor [expr {$sensor - 1}] ;
  END
END sensor
END LIBRARY"
close $lef

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TRIAL_LEF)
read_lef $work/sensor.lef

# CHIP
# The block sits in a margin of its own and the sensor in the middle of the keep-out. Four nets go to the
# sensor, to an input with no gate behind it, to an input with one, and across the block from west to east.
set block_master [[ord::get_db] findMaster sittella_rsd]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$block_master getWidth]) / $dbu}]
set height [expr {double([$block_master getHeight]) / $dbu}]
set chip_width [expr {$width + 2 * $margin}]
set chip_height [expr {$height + 2 * $margin}]
set sensor_x [expr {$margin + $width - ($keepout + $sensor) / 2}]
set sensor_y [expr {$margin + $height - ($keepout + $sensor) / 2}]
proc at {value} {
  return [expr {round($value * 1000)}]
}
set def [open $work/chip.def w]
puts $def "VERSION 5.8 ;
DIVIDERCHAR \"/\" ;
BUSBITCHARS \"\[\]\" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( [at $chip_width] [at $chip_height] ) ;
COMPONENTS 2 ;
- u_block sittella_rsd + FIXED ( [at $margin] [at $margin] ) N ;
- u_sensor sensor + FIXED ( [at $sensor_x] [at $sensor_y] ) N ;
END COMPONENTS
PINS 5 ;
- temp + NET temp + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + FIXED ( [at [expr {$chip_width - 0.3}]] [at [expr {$sensor_y - 20}]] ) W ;
- addr0 + NET addr0 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + FIXED ( [at [expr {$margin + 900}]] 300 ) N ;
- pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + FIXED ( 300 [at [expr {$margin + $height / 2}]] ) E ;
- across_west + NET across + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + FIXED ( 300 [at [expr {$margin + $height / 3}]] ) E ;
- across_east + NET across + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + FIXED ( [at [expr {$chip_width - 0.3}]] [at [expr {$margin + $height / 3}]] ) W ;
END PINS
NETS 4 ;
- temp ( PIN temp ) ( u_sensor temp ) ;
- addr0 ( PIN addr0 ) ( u_block s_axil_araddr\[0\] ) ;
- pix_valid ( PIN pix_valid ) ( u_block s_axis_pix_tvalid ) ;
- across ( PIN across_west ) ( PIN across_east ) ;
END NETS
END DESIGN"
close $def
read_def $work/chip.def

# A band across the margins north and south of the block is closed on every layer, so the crossing net
# can only pass over the block itself.
set chip [ord::get_db_block]
set band_left [at [expr {$margin + 0.6 * $width - 50}]]
set band_right [at [expr {$margin + 0.6 * $width + 50}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $chip $layer $band_left 0 $band_right [at $margin]
  odb::dbObstruction_create $chip $layer $band_left [at [expr {$margin + $height}]] $band_right [at $chip_height]
}

# PLACEMENT
# Each step reports and the trial goes on, so one run shows every fault.
initialize_floorplan -die_area "0 0 $chip_width $chip_height" -core_area "0 0 $chip_width $chip_height" \
    -site CoreSite
set failures 0
if {[catch {check_placement -verbose} message]} {
  puts "TRIAL placement: $message"
  incr failures
} else {
  puts "TRIAL placement: legal"
}

# ROUTING
source $::env(TRACKS_TCL)
set_routing_layers -signal Metal2-TopMetal2
if {[catch {global_route} message]} {
  puts "TRIAL global route: $message"
  utl::error FLW 944 "The trial chip does not route, with [incr failures] failed checks."
}
detailed_route -output_drc $work/drc.rpt
set violations [check_antennas -verbose]
puts "TRIAL antenna violations: $violations"
set drc [open $work/drc.rpt]
set text [read $drc]
close $drc
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  utl::error FLW 943 "The router's DRC report was not understood."
}
puts "TRIAL DRC markers: $markers"

# ROUTES
# The crossing net must use TopMetal2 over the block, and every net must be routed.
write_def $work/routed.def
set routed [open $work/routed.def]
regexp {\nNETS \d+ ;(.*)\nEND NETS} [read $routed] -> nets
close $routed
incr failures [expr {$violations + $markers}]
foreach statement [split $nets ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
  set layers [lsort -unique [lmap {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $statement] {set layer}]]
  puts "TRIAL net $net: [expr {[llength $layers] ? [join $layers {, }] : {not routed}}]"
  if {![llength $layers] || ($net eq "across" && "TopMetal2" ni $layers)} {
    incr failures
  }
}
if {$failures > 0} {
  utl::error FLW 942 "The trial chip failed $failures of its checks."
}
