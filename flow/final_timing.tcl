source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_TIMING_DB)

# ONE MODE AT ONE CORNER
# Each session holds a single corner and reads the mode's constraints with the test inputs held, as sign-off
# times the layout.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set corner $::env(CORNERS)
set mode $::env(FINAL_TIMING_MODE)
read_spef $::env(FINAL_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_TIMING_SDC)
set_propagated_clock [all_clocks]

# SUMMARY
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FINAL %s %s setup %.4f tns %.4f hold %.4f" $mode $corner $setup [total_negative_slack -max] $hold]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 4
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 4
