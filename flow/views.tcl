source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

if {$::env(VIEWS_STEP) eq "layout"} {
  # LAYOUT VIEWS
  # The abstract comes from flow/abstract.tcl, on the same database.
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  exit
}

# TIMING VIEW OF ONE CORNER
# The session holds one corner, so the model takes that corner's clock-to-output alone. The functional
# constraints are read as sign-off reads them but without set_driving_cell, which would count the clock
# port's driver into every arc.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set corner $::env(CORNERS)
set source [open $::env(VIEWS_SDC)]
set kept {}
set command ""
foreach line [split [read $source] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    append kept $command
  }
  set command ""
}
close $source
set sdc [open $::env(RESULTS_DIR)/views_$corner.sdc w]
puts -nonewline $sdc $kept
close $sdc
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# CLOCK PIN LIMITS
# The model takes the design's 1.0 ns transition limit at every input. The clock pins get the constraints'
# 0.5 ns clock-path limit instead, less what their nets inside the block add.
set model $views/${design}_$corner.lib
set source [open $model]
set text [read $source]
close $source
foreach clock {core_clk cfg_clk} {
  set pattern [string map [list CLOCK $clock] {pin\("CLOCK"\) \{[^\}]*?max_transition : ([0-9.]+);}]
  if {![regexp -indices $pattern $text - span]} {
    utl::error FLW 932 "The model gives $clock no max_transition."
  }
  set text [string replace $text {*}$span [format %.5f [expr {[string range $text {*}$span] - (1.0 - 0.5)}]]]
}
set source [open $model w]
puts -nonewline $source $text
close $source
