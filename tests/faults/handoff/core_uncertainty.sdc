set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -hold 0.07 [get_clocks core_clk]
