source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# The flow's own setting frees the test inputs, which the hand-off constraints must hold.
unset -nocomplain ::env(FLOW_SCAN_FREE)

# The port budgets count from the register nearest the mean clock arrival, which depends on the parasitics.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
