kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the planned 30,000; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# CLOCKS
# The 140 MHz speed grade on the compact outline. cfg_clk stays half the core clock, derived from it and synchronous.
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS
# Budgets in ns as for the 117.5 MHz grade: the ISP, the DMA and the AXI4-Lite fabric keep their delays.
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

# The compact derivative: the chip's slot takes at most 80% of the 117.5 MHz grade's outline
# (2151.36 x 1534.68 um, 3,301,649.16 um2).
[[goal]]
figure = "die_area_um2"
max = 2641300

# The slot is no taller than it is wide and at most 1.6 times as wide as it is tall.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.6

# The SoC's thermal budget of release 3.0, 15% below release 2.0's 51.06 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 43.4
