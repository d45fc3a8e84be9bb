foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# AREA OF THE CHANGE
# The spares that the change took in one colour, the registers that it rewired in another, and the signal
# nets of both in a third, over the cells around them. Other wiring would cover them.
set block [ord::get_db_block]
set spares {}
foreach file [list $::env(SPARES_FILE) $::env(HOLD_FILE)] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match spare_* [lindex $line 2]]} {
      lappend spares [$block findInst [lindex $line 2]]
    } elseif {[string match spare_* [lindex $line 1]]} {
      lappend spares [$block findInst [lindex $line 1]]
    }
  }
  close $handle
}
set rewired {}
set handle [open $::env(REWIRED_FILE)]
foreach line [split [string trim [read $handle]] "\n"] {
  lappend rewired [$block findInst [file dirname $line]]
}
close $handle

set shown [concat $spares $rewired]
set x_min [lindex [lsort -integer [lmap inst $shown {[$inst getBBox] xMin}]] 0]
set y_min [lindex [lsort -integer [lmap inst $shown {[$inst getBBox] yMin}]] 0]
set x_max [lindex [lsort -integer -decreasing [lmap inst $shown {[$inst getBBox] xMax}]] 0]
set y_max [lindex [lsort -integer -decreasing [lmap inst $shown {[$inst getBBox] yMax}]] 0]
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
puts "PICTURE [llength $spares] spares and [llength $rewired] rewired registers in [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max] um"

proc save_change {} {
  global spares rewired x_min y_min x_max y_max margin
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [concat $spares $rewired] {
    gui::highlight_inst [$inst getName] [expr {$inst in $spares ? 0 : 1}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_tie_net_* [$net getName]]} {
        gui::highlight_net [$net getName] 2
      }
    }
  }
  set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
      [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
  gui::zoom_to {*}$area
  save_image -area $area -width 900 $::env(IMAGE_FILE)
}

gui::show save_change false
