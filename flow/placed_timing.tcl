source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SETUP AT SLOW
puts "WNS slow [format %.3f [worst_slack -max -corner slow]]"
puts "TNS slow [format %.3f [total_negative_slack -max -corner slow]]"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3

# HOLD INTO THE MACROS
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
foreach corner {slow fast} {
  with_output_to_variable ends {
    report_checks -path_delay min -corner $corner -to $macro_inputs -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0 -format end
  }
  set failing [regexp -all {VIOLATED} $ends]
  puts "Hold $corner [format %.3f [worst_slack -min -corner $corner]], $failing macro input pins below zero"
  report_checks -path_delay min -corner $corner -to $macro_inputs -group_path_count 3 -digits 3
}
