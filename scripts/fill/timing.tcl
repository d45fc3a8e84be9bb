foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# As sign-off reads them: one corner, the test inputs held by the SDC's own case analysis, then
# propagated clocks, on-chip variation, and recovery, removal and clock gating checks.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  source $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port budgets computed in the SDC leave each net with a reduced model, so the parasitics are read again.
read_spef $::env(SPEF_FILE)

# REPORTS
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -fields {slew cap} -digits 4
report_checks -path_delay min -fields {slew cap} -digits 4
puts "SLACK setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]]"
