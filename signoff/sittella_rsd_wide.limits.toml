kind = "block"
kit = "ihp-sg13g2"
cells = 67000                  # twice the planned 33,500; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# CLOCKS
# The 512-pixel derivative at the 117.5 MHz grade. cfg_clk stays half the core clock, derived from it and synchronous.
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["m_axis_cand_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["core_clk", "cfg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 30

# GOALS
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.9

# The outline is a rectangle of 1.4:1, as for release 1.0. Its area follows from the derivative's frozen
# netlist at 52% starting utilization and joins these limits at that freeze.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

# The SoC's thermal budget for the block, as for release 3.0.
[[goal]]
figure = "power_mw"
max = 43.4
