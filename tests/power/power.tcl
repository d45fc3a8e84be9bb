# DESIGN
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design sittella_rsd
read_spef $::env(POWER_SPEF)

# CLOCKS AND PORTS
set core_period $::env(POWER_CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk}]
set_load 0.020 [get_ports s_axis_pix_tready]
set_load 0.050 [get_ports {m_axis_cand_tdata[*] m_axis_cand_tlast m_axis_cand_tvalid}]
set_load 0.030 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                           s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[*]}]

# ACTIVITY
# A VCD of the testbench's design instance, or the workload's per-pin activity as the sign-off run wrote it.
if {[info exists ::env(POWER_VCD)]} {
  read_vcd -scope $::env(POWER_VCD_SCOPE) $::env(POWER_VCD)
} else {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
}

# REPORTS
report_power -digits 6
puts "core_clk activity: [get_property [get_ports core_clk] activity]"

set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $table
