foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The router keeps its global routes in its own database, not in the DEF, so the congestion view routes
# the placement again here with the same layers and adjustments. Its figures differ a little from the
# router's own, which its log gives per layer.
if {$::env(PICTURE) eq "congestion"} {
  source [file join [file dirname [info script]] routing_layers.tcl]
  global_route -allow_congestion
}

# PLACEMENT VIEW
# Macros, blockages and the cells' density: the supply straps would cover the cells, and their own shapes
# make a large file.
proc save_placement {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 360.0}] $::env(IMAGE_FILE)
}
# ROUTED VIEW
# Macros, cells and the signal and clock wiring. The supply nets, TopMetal1 and fill cells are left out,
# because they would cover the rest.
proc save_routing {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_FILE)
}

# CONGESTION VIEW
proc save_congestion {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_FILE)
}

gui::show save_$::env(PICTURE) false
