set script_dir [file dirname [file normalize [info script]]]
source $script_dir/groups.tcl

# LIBRARIES AND NETLIST
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_liberty $::env(HANDOFF_MODEL)
read_verilog $script_dir/wrapper.v
link_design sittella_rsd_wrapper

# CONSTRAINTS
foreach {clock early late} $::env(HANDOFF_REFERENCE) {
  set reference_early($clock) $early
  set reference_late($clock) $late
}
source $script_dir/wrapper.sdc
if {[info exists ::env(HANDOFF_WRAPPER_SDC)]} { source $::env(HANDOFF_WRAPPER_SDC) }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

set result [open $::env(HANDOFF_RESULT) w]
write_group_slacks $result
close $result
