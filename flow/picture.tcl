foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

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
gui::show save_placement false
