source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# PARASITICS
# Before the tree the clocks are ideal. Global routes give the wires' estimate from the route stage on, and
# routed stages are read from the extraction of their DEF, scaled per corner as sign-off scales it.
if {$::env(STAGE) ni {3_place}} {
  set_propagated_clock [all_clocks]
}
switch $::env(STAGE_PARASITICS) {
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(STAGE_SPEF_STEM)_$corner.spef
    }
  }
  global_routing { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
puts [format "Cells %d, area %.0f um2, utilization %.1f%%" $cells $area \
    [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# SETUP AND HOLD AT BOTH CORNERS
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach corner {slow fast} {
  puts "WNS $corner [format %.3f [worst_slack -max -corner $corner]]"
  puts "TNS $corner [format %.3f [total_negative_slack -max -corner $corner]]"
  with_output_to_variable ends {
    report_checks -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end
  }
  set failing [regexp -all {VIOLATED} $ends]
  with_output_to_variable ends {
    report_checks -path_delay min -corner $corner -to $macro_inputs -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0 -format end
  }
  set failing_macro [regexp -all {VIOLATED} $ends]
  puts "Hold $corner [format %.3f [worst_slack -min -corner $corner]], $failing endpoints below zero, $failing_macro of them SRAM pins"
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 1 -digits 3

# DESIGN RULES
report_check_types -max_slew -max_capacitance -max_fanout -violators
