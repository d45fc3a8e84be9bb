# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LIBRARIES
# Standard cells first, since the first Liberty file sets the units, and the SRAM views last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# Scan flops are swapped in after the floorplan, so synthesis must not use them for plain registers.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock gates sit behind the clock_gate wrapper and must survive even when always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# BUILD
synthesize
report_results
report_cell_usage
report_checks -path_count 5 -format end
write_netlist $::env(SYNTH_NETLIST)
