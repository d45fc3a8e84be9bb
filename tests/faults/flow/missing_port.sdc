# Deliberate bad input for scripts/check_flow.tcl: a budget on s_axis_pix_tkeep, a port the block does not have.
set_input_delay -clock core_clk -max 3.4 [get_ports s_axis_pix_tkeep]
