Integration notes
=================

Sittella-RSD is delivered as one flat hard macro, sittella_rsd, with its own power grid up to TopMetal1. This note gives what chip integration needs beyond the interface description.

Views
-----

``make views`` writes the hand-off views into build/views/ from the routed database after the ECO stage:

==============================  ============================================================
file                            content
==============================  ============================================================
sittella_rsd.gds                layout with the kit's cells and SRAMs merged
sittella_rsd.lef                abstract with pins, obstructions on Metal1 to TopMetal1
sittella_rsd_slow.lib           timing model at slow, 1.08 V, 125 C
sittella_rsd_fast.lib           timing model at fast, 1.32 V, -40 C
sittella_rsd.v                  routed netlist, scan stitched
sittella_rsd_slow.spef          parasitics at slow with maximum RC
sittella_rsd_fast.spef          parasitics at fast with minimum RC
sittella_rsd_func.sdc           functional constraints
sittella_rsd_shift.sdc          scan shift constraints
==============================  ============================================================

Each Liberty view is written in a session with only its corner loaded and from constraints without driving cells, so the clock-to-output times are those of that corner alone. The SDC files compute the port budgets from the mean clock arrival at the port registers with the sign-off command's helper (``at_mean_arrival``), which must be available where they are read.

Placement and pins
------------------

- The outline is a rectangle of about 2.15 x 1.53 mm (the run records give the exact figures of each build). The macro has no blockage of its own around it.
- The 150 x 150 um square at the northeast corner is empty on every layer, supply included, for the chip's junction temperature sensor. The LEF leaves TopMetal2 open above it.
- Pixel pins are on the west edge, candidate pins on the east edge, and AXI4-Lite, irq, clocks, resets and scan pins on the south edge, with the clocks and resets near the middle.
- Signal pins are on Metal2 to Metal5. Nothing of the block is drawn on TopMetal2.

Clocks and resets
-----------------

- core_clk (8.51 ns) and cfg_clk (17.02 ns, core_clk divided by two) must arrive edge-aligned within 0.1 ns at the block's pins. Every path between them is timed as synchronous.
- The block balances its own two trees against each other. Its cfg_clk tree carries delay buffers near the port, so that the mean register latencies of both clocks are equal at slow.
- core_rst_n and cfg_rst_n may be asserted and released at any time, with the clocks running, and must stay low for at least 4 core_clk and 3 cfg_clk cycles.
- In scan shift both clocks run at 40 ns, scan_mode and scan_en are high and the resets are held inactive by scan_mode. scan_out stays low while scan_mode is low.

Power
-----

- The block's supply pins are its north-south TopMetal1 straps (VDD and VSS, 2.2 um wide, 75.6 um pitch). The chip's TopMetal2 grid lands on them.
- The block's IR drop is checked with feed points where a TopMetal2 grid of east-west straps lands on the straps: VDD and VSS alternate 60 um apart, so each net has a strap every 120 um (``scripts/power_sources.py`` writes the points). The specification's 3% per rail is the block's share. The chip's own grid and bumps take the rest of the chip-level budget, because the drops add.

Timing at the ports
-------------------

The port budgets are the specification's: 3.4 ns outside the block on the pixel stream, 3.8 ns on the candidate stream and 8.5 ns of the 17.02 ns cfg_clk period on AXI4-Lite and irq, each counted from the mean clock arrival at the port registers. Every output comes straight from a flop, scan_out aside, and every input goes to a flop through at most a little logic.
