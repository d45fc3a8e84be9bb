create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.4 [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid}]
