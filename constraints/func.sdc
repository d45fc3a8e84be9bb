# CLOCKS
# The 140 MHz grade sets CORE_PERIOD to 7.14 ns. Releases 1.0 and 1.1 run at 8.51 ns.
set core_period 8.51
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set cfg_period [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]

# Both clocks leave one divider in the SoC but may arrive up to 0.1 ns apart at the pins, so paths between
# them carry that alignment error on top of each clock's own uncertainty.
set alignment 0.1
set_clock_uncertainty -setup [expr {0.26 + $alignment}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {0.26 + $alignment}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $alignment}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {0.05 + $alignment}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# TEST MODE
# The layout flow exports FLOW_SCAN_FREE and leaves both test inputs free, so that repair sees the shift
# paths and pads their hold. Everywhere else the functional mode holds them low.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode keeps test mode low: clock gates follow their enables, resets act and scan_out is constant 0.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode keeps the scan enable low, so every flop takes its D input.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT GROUPS
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tuser s_axis_pix_tlast s_axis_pix_tvalid}]
set pixel_outputs [get_ports s_axis_pix_tready]
set cand_inputs [get_ports m_axis_cand_tready]
set cand_outputs [get_ports {m_axis_cand_tdata[*] m_axis_cand_tlast m_axis_cand_tvalid}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6]}]
set scan_cfg_inputs [get_ports {scan_in[7]}]
set scan_cfg_outputs [get_ports {scan_out[7]}]
set resets [get_ports {core_rst_n cfg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $pixel_inputs $cand_inputs $axil_inputs \
    $scan_core_inputs $scan_cfg_inputs $resets]
set_load 0.020 $pixel_outputs
set_load 0.050 $cand_outputs
set_load 0.030 [concat $axil_outputs $scan_core_outputs $scan_cfg_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# PIXEL STREAM, core_clk
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# CANDIDATE STREAM, core_clk
set_input_delay {*}$core_outside -max 3.8 $cand_inputs
set_input_delay {*}$core_outside -min 0.0 $cand_inputs
set_output_delay {*}$core_outside -max 3.8 $cand_outputs
set_output_delay {*}$core_outside -min 0.0 $cand_outputs

# REGISTERS AND INTERRUPT, cfg_clk
set_input_delay {*}$cfg_outside -max 8.5 $axil_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axil_inputs
set_output_delay {*}$cfg_outside -max 8.5 $axil_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axil_outputs

# SCAN, a quarter of the period of each chain's clock
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] $scan_cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $scan_cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] $scan_cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $scan_cfg_outputs

# RESETS
# A reset starts from its own domain's clock at no delay, so that check_setup counts its synchronizer as constrained.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
# The resets are asynchronous and enter their synchronizers, so they get a bound of one core period.
set_max_delay -ignore_clock_latency $core_period -from $resets
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $resets

# TEST MODE AT THE HANDSHAKE PORTS
# From release 4.1 each ready and valid output is gated by its domain's reset, which scan_mode holds
# inactive. scan_mode never switches in operation, and both signed-off modes hold it by case analysis, but
# the flow leaves it free with a quarter-period input delay on core_clk, which turns the gate into a
# core_clk to cfg_clk path at the register outputs that no layout can meet. The flow therefore times no
# path from scan_mode to those ports. The layouts of 4.1 and later set FLOW_GATED_PORTS, and earlier ones,
# which have no such path, keep the constraints that they were built with.
if {[info exists ::env(FLOW_SCAN_FREE)] && [info exists ::env(FLOW_GATED_PORTS)]} {
  set_false_path -from [get_ports scan_mode] -to [get_ports {s_axis_pix_tready m_axis_cand_tvalid s_axil_awready
                                                             s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
}

# DERATES AND DESIGN RULES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [get_clocks {core_clk cfg_clk}]
