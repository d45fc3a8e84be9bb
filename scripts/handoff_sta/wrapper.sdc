# CLOCKS
# The 140 MHz grade sets CORE_PERIOD, as for the block's own constraints.
set core_period 8.51
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set cfg_period [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.26 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]
set alignment 0.1
set_clock_uncertainty -setup [expr {0.26 + $alignment}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {0.26 + $alignment}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.05 + $alignment}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {0.05 + $alignment}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# TEST MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tuser s_axis_pix_tlast s_axis_pix_tvalid}]
set pixel_outputs [get_ports s_axis_pix_tready]
set cand_inputs [get_ports m_axis_cand_tready]
set cand_outputs [get_ports {m_axis_cand_tdata[*] m_axis_cand_tlast m_axis_cand_tvalid}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $pixel_inputs $cand_inputs $axil_inputs]
set_load 0.020 $pixel_outputs
set_load 0.050 $cand_outputs
set_load 0.030 $axil_outputs

# PORT BUDGETS
# The registers outside are clocked at the block's reference register, whose clock arrives after the
# block's own insertion delay. The flat session reports that arrival, late for setup and early for hold.
proc set_budget {clock ports max} {
  set early $::reference_early($clock)
  set late $::reference_late($clock)
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$late + $max}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
}

# PIXEL STREAM, core_clk
set_budget core_clk $pixel_inputs 3.4
set_budget core_clk $pixel_outputs 3.4

# CANDIDATE STREAM, core_clk
set_budget core_clk $cand_inputs 3.8
set_budget core_clk $cand_outputs 3.8

# REGISTERS AND INTERRUPT, cfg_clk
set_budget cfg_clk $axil_inputs 8.5
set_budget cfg_clk $axil_outputs 8.5

# DERATES
# The model's clock-to-output arcs are nominal and its setup and hold arcs hold the block's derates, so the
# cell derates reach the block's delay arcs and leave its checks alone, as at the chip.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
