foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ECO AREA
# The new cells in one colour, the registers whose input the ECO rebuilt in another, and the signal nets of
# the new cells in a third, over the cells around them. Other wiring would cover them.
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(eco_|u_cand_list\.(dropped_count|frame_dropped|u_output\.cand_dropped))} [$inst getName]]} {
    lappend new_cells $inst
  }
}
set x_min [lindex [lsort -integer [lmap inst $new_cells {[$inst getBBox] xMin}]] 0]
set y_min [lindex [lsort -integer [lmap inst $new_cells {[$inst getBBox] yMin}]] 0]
set x_max [lindex [lsort -integer -decreasing [lmap inst $new_cells {[$inst getBBox] xMax}]] 0]
set y_max [lindex [lsort -integer -decreasing [lmap inst $new_cells {[$inst getBBox] yMax}]] 0]
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
puts "PICTURE [llength $new_cells] new cells in [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max] um"

proc save_eco {} {
  global new_cells x_min y_min x_max y_max margin
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        gui::highlight_net [$net getName] 2
      }
    }
  }
  set points [open $::env(POINTS_FILE)]
  foreach line [split [read $points] "\n"] {
    if {[lindex $line 1] eq "changed"} {
      gui::highlight_inst [string map {[ \\[ ] \\]} [lindex $line 0]] 1
    }
  }
  close $points
  gui::zoom_to [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
      [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]
  save_image -area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
      [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]] \
      -width 900 $::env(IMAGE_FILE)
}

gui::show save_eco false
