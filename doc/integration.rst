Integration notes
=================

Sittella-RSD is delivered as one flat hard macro, sittella_rsd, with its own power grid up to TopMetal1. This note gives what chip integration needs beyond the interface description.

Views
-----

``make views`` writes the hand-off views into build/views/ from the routed database after the ECO stage:

==============================  ============================================================
file                            content
==============================  ============================================================
sittella_rsd.gds                layout with the kit's cells and SRAMs merged, and the block's fill
sittella_rsd.lef                abstract with pins, antenna figures and the footprint
sittella_rsd_slow.lib           timing model at slow, 1.08 V, 125 C
sittella_rsd_fast.lib           timing model at fast, 1.32 V, -40 C
sittella_rsd.v                  routed netlist, scan stitched
sittella_rsd_slow.spef          parasitics at slow with maximum RC
sittella_rsd_fast.spef          parasitics at fast with minimum RC
sittella_rsd_func_slow.sdc      functional constraints at slow, port budgets resolved
sittella_rsd_func_fast.sdc      functional constraints at fast, port budgets resolved
sittella_rsd_shift_slow.sdc     scan shift constraints at slow, port budgets resolved
sittella_rsd_shift_fast.sdc     scan shift constraints at fast, port budgets resolved
==============================  ============================================================

The LEF obstructs Metal1 to TopMetal1 over the block less the northeast keep-out, and leaves TopMetal2 free over the whole block. The footprint (the die less the keep-out) is drawn on the OVERLAP layer of the kit's technology LEF. Every input pin carries ANTENNAGATEAREA, the gate area of the cells on its net, and inputs with an antenna diode also carry the diode's ANTENNADIFFAREA. Every output carries the ANTENNADIFFAREA of its driver. The nine unused inputs (s_axil_araddr[1:0], s_axil_awaddr[1:0] and s_axil_wdata[31:27]) reach no cell and carry a gate area of 0.

The SPEF files are extracted from the final DEF with the kit's rules, and their capacitance is scaled by 1.12 at slow and 0.88 at fast, as sign-off reads the layout.

The SDC files are written from the routed database, one for each mode and corner. Each port budget counts from the clock pin of the block's register whose clock arrives nearest the mean at that corner (``-reference_pin``). The register can differ between corners, so each file belongs to its own corner. The files need only the netlist and name no tool, variable or path. A session that reads the corner's Liberty, the netlist, that corner's SPEF and its SDC, with clocks propagated, on-chip variation and recovery, removal and gated clock checks on, gives sign-off's worst setup and hold within 1 ps in both modes at both corners. At an output, sign-off's timer takes the reference pin's late arrival for setup and its early arrival for hold. A timer that takes that pin as the capture side, early for setup and late for hold with the common path given back, reads every output lower, by up to 0.05 ns at fast and 0.15 ns at slow in release 4.1 (the run record "Flow and sign-off timing"). The source of the constraints stays in constraints/, which needs the sign-off command's helper for the mean clock arrival.

Each Liberty model is written in a session with only its corner loaded and from constraints without driving cells, so the clock-to-output times are those of that corner alone. The models' clock-to-output arcs are nominal, and their setup and hold arcs include the block's 5% derates, so the chip's cell derates must reach the models' delay arcs but not their checks. core_clk and cfg_clk must arrive with at most 0.5 ns of transition, which the models state. Timed in a wrapper with the port budgets, the models agree with the flat block within 17 ps per port group. The run record "Hand-off constraints and timing models" gives the figures, and the document "Timing and power-grid summary" gives the block's timing, clocks, power and grid.

Fill
----

Release 1.0 is delivered filled. The block fills Metal1 to TopMetal1 and Activ in its own GDS (``make fill``), and the chip fills TopMetal2 and the area around the block. The block's LEF closes Metal1 to TopMetal1 over the macro, so a chip fill would reach inside it only on a flat GDS, where the block's timing would change unseen. The fill shapes are on datatype 22 in the top cell, and none lies in the 150 x 150 um keep-out or on TopMetal2. The DEF, the LEF and the SPEF views carry no fill.

Filled, the block meets every density rule of the kit except the global TopMetal2 minimum (TM2.c), which the chip meets. Activ is at 35.32%, Metal1 to Metal5 at 38.1 to 43.3% and TopMetal1 at 43.7%, and no 800 um window on a metal falls below 29.9%. Taken as grounded metal, the fill costs at most 16 ps of setup in the functional mode, leaving +0.932 ns at slow, and changes hold by at most 6.5 ps, leaving +0.087 ns at fast. The Liberty and SPEF views are extracted without fill, so their setup is up to 16 ps and their hold up to 6 ps optimistic. The run record "Metal fill of the final layout" gives the figures.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the routed 1.0 layout: CAND_LAST bits 15:8 give the survivors that the last finished frame dropped, and ID reads 0x5253_0101. ``make eco-views`` writes its views, the same files as above, into build/eco/views/. Software tells the releases apart by the ID's low byte.

- The LEF is the same as 1.0's, byte for byte: the pins, obstructions, footprint and antenna figures did not change.
- The GDS, netlist, SPEF, Liberty and SDC views are new. The SDC files can name another reference register than 1.0's, because the mean clock arrival moved by a picosecond. Use the views of one release together.
- The scan chains keep their ports. Chain 0 now holds 1,003 flops and chain 1 holds 1,012, where 1.0 had 995 and 996; the other chains are unchanged.
- Timing at the ports moved in two groups, and neither binds. The new registers behind m_axis_cand_tready take the candidate input's setup slack at slow from +2.072 to +1.861 ns, and the rebuilt read multiplexer takes the AXI4-Lite inputs' from +4.550 to +4.284 ns. The other port groups are unchanged.

Release 2.0
-----------

Release 2.0 is the release 1.1 function at 140 MHz: core_clk 7.14 ns and cfg_clk 14.28 ns. It is a new layout on all layers that takes the place of 1.0 or 1.1 in the chip's floorplan. ``make grade-views`` writes its views, the same files as above, into build/grade_140/views/. Software sees release 1.1 (ID 0x5253_0101).

- The LEF has the outline, keep-out, footprint, pin names, edges, order and places of 1.0 (``make grade-compare-lef``). Only the antenna figures differ.
- The clocks must arrive as for 1.0, edge-aligned within 0.1 ns, at the new periods. The port budgets are the same in nanoseconds (3.4, 3.8 and 8.5 ns), so the block's side of each port has 1.37 ns less on core_clk and 2.74 ns less on cfg_clk.
- The block's clock insertion is later: the mean register arrival of core_clk is 1.82 ns at slow and 0.81 ns at fast, against 1.28 and 0.54 ns in 1.0, because the SRAM clock pins are built 0.9 ns ahead of the registers by delaying the registers' tree. The port budgets count from that mean, so the chip's tree must be balanced to the 2.0 figures, which the 2.0 Liberty views carry. A chip tree balanced to 1.0's insertion would take about 0.5 ns at slow from every 2.0 output's budget.
- core_clk enters through a buffer beside its pin, so the port net is one pin of about 20 fF.
- The scan chains keep their ports. Chains 0 to 6 hold 1,003 or 1,004 flops and chain 7 holds 202.
- The base carries 260 spare cells for later metal-only changes, named ``spare_*`` (the run record "Release 2.0 at 140 MHz" gives their places).
- Power on the workload is 51.1 mW at 140 MHz (40.8 mW for 1.1 at 117.5 MHz), about 42 mA for each net.

Release 2.1
-----------

Release 2.1 is release 2.0 with one register change made in metal alone, so a chip built with 2.0 redoes only its metal masks. ``make eco140-views`` writes its views, the same files as above, into build/eco_140/views/.

- Software sees ID 0x5253_0102. STATUS bit 5 (READY) is set when CORE_READY rises after a core reset, is cleared by writing 1, and reaches irq through IRQ_ENABLE bit 5. Software that waited for CORE_READY by polling can enable READY and wait for irq. A core reset whose synchronizer asserts just after the clearing ends can give two READY events for one reset sequence (the interface description lists the cases).
- The masks to redo are Metal1 to Metal5 and Via1 to Via4. Every front-end layer, TopVia1 and TopMetal1 are those of 2.0, fill included (``make eco140-compare-masks``).
- The LEF is byte for byte 2.0's. The Liberty views are written from the 2.1 layout, so their tables differ from 2.0's by small amounts (one slew index reads 0.03197 ns against 0.03200 ns, for example). The mean register arrival of core_clk is 1.821 ns at slow and 0.811 ns at fast, as in 2.0 (routed clock report).
- Timing at the ports and every clock figure are those of 2.0: worst setup +0.384 ns at slow, worst hold +0.080 ns at fast.
- 235 of 2.0's 260 spare cells remain for a later change, 3 of them flops on cfg_clk (the run record of release 2.1 lists them).

Release 3.0
-----------

Release 3.0 is a new layout, all layers, of the release 2.1 function with finer clock gating, on the 2.0 outline, keep-out, pins and grid, so it takes 2.0's place in the chip. ``make lp140-views`` writes its views, the same files as above, into build/lp_140/views/.

- Software sees 2.1 exactly: the register map, ID 0x5253_0102 and the behaviour of every port are unchanged. The chip tells 3.0 from 2.1 by the macro it places, not by a register.
- The LEF's outline, keep-out, pin names, edges, order and places are 2.0's (``make lp140-compare-lef``). Its obstructions and antenna figures are those of the new layout.
- Power on the workload at 140 MHz is 34.3 mW against 51.1 mW in 2.0, about 29 mA for each supply net. With no pixels the block draws 14.3 mW, and 13.8 mW in the blanking between frames (32.8 and 32.4 mW in 2.0). The grid's current density stays at or below 16.1% of a limit, as in 2.0.
- The clock insertion is a little shallower: the mean register arrival of core_clk is 1.727 ns at slow and 0.769 ns at fast, against 1.821 and 0.811 ns in 2.0 (routed clock report). The chip's tree must be balanced to the new Liberty views, which carry the new latencies. cfg_clk's mean is within 0.06 ns of core_clk's at both corners.
- Worst setup +0.418 ns at slow and worst hold +0.089 ns at fast, all ports within their budgets (the timing summary gives them).
- 174 clock gates, each with scan_mode as its test enable, so scan shift and capture clock every flop as in 2.0. Chain 7 holds 211 flops, 12 of them spares.
- The base carries 328 spare cells, with more inverters and NAND gates and 12 cfg_clk flops by the register block (run record "Release 3.0, power at 140 MHz").

Release 4.0
-----------

Release 4.0 is the 3.0 RTL on a layout of its own, all layers, on a smaller die: 1900.80 x 1387.26 um (2,636,904 um2, 1.370:1) against 2151.36 x 1534.68 um, for a chip slot of at most 80% of 3.0's. ``make compact-views`` writes its views, the same files as above, into build/compact_140/views/.

- Software sees 3.0, and so 2.1, exactly: the register map, ID 0x5253_0102 and the behaviour of every port are unchanged.
- The pins keep 2.0's names, edges, order, layers and pitches (``make compact-compare-lef``), at new places. The pixel pins run from 253.58 to 321.62 um up the west edge (2.0 and 3.0: 289.70 to 357.74 um), the candidate pins from 209.06 to 294.74 um up the east edge (244.76 to 330.44 um), and the south row from 645.02 to 1022.30 um (770.30 to 1147.58 um), with the clocks and resets in its middle. A chip moving from 3.0 reroutes every port net to the new places.
- The keep-out is again the 150 x 150 um square at the northeast corner, now at x 1750.80 to 1900.80 um and y 1237.26 to 1387.26 um. The OVERLAP footprint is the die less that square (2.614 mm2).
- The supply pins are TopMetal1 straps as before, 25 for each net. The chip's TopMetal2 grid of 120 um pitch per net lands on them at 273 points per net.
- Power on the workload is 34.1 mW, the same as 3.0's within 0.3 mW, and 14.0 mW with no pixels (13.4 mW in blanking). The grid's current density stays at or below 16.1% of a limit.
- The clock insertion is 3.0's within 0.01 ns: the mean register arrival of core_clk is 1.733 ns at slow and 0.771 ns at fast (3.0: 1.727 and 0.769 ns), and cfg_clk's mean is within 0.06 ns of core_clk's at both corners. The chip's tree must be balanced to the 4.0 Liberty views.
- Worst setup +0.458 ns at slow and worst hold +0.081 ns at fast, every port within its budget (the timing summary gives them).
- The base carries 3.0's 328 spare cells, a quarter of them in a 200 um box at the register block, with 12 cfg_clk flops beside it.

Release 4.1
-----------

Release 4.1 replaces 4.0 in the chip. It is a new layout, all layers, of the 3.0 RTL with two faults mended, on the 4.0 outline. ``make compact-views`` writes its views, the same files as above, into build/compact_140/views/. Release 4.0 is built by the same target at commit 8226bad.

- The LEF's outline, footprint, obstructions, pin names, edges, order and shapes equal those of 4.0 (``scripts/compare_lef.py`` against the 4.0 LEF rebuilt at commit 8226bad), so the block takes 4.0's place with no change to the chip's floorplan or port wiring.
- Each ready and valid output is low from the second edge of its clock after core_rst_n or cfg_rst_n falls, one edge earlier than in 1.0 to 4.0, and no transfer is handshaken from the third edge until the domain leaves reset. A request whose response has not been handshaken by the second edge gets none, so the AXI4-Lite master must be reset with cfg_rst_n. After the release the ports behave as before.
- The vote queues hold 8 entries instead of 9. The workload runs at 0.9921 pixels per cycle against 0.9947, and the function, register map and ID (0x5253_0102) are unchanged.
- These outputs are now a flop and one AND gate, so the port paths are longer: the candidate output keeps +0.98 ns of its budget at slow in sign-off.
- Power on the workload is 34.2 mW (4.0: 34.1 mW). The clock insertion is within 0.03 ns of 4.0's: the mean register arrival of core_clk is 1.763 ns at slow and 0.794 ns at fast in sign-off (4.0: 1.733 and 0.771 ns). The chip's tree must be balanced to the 4.1 Liberty views.
- Worst setup +0.455 ns at slow and worst hold +0.086 ns at fast, every port within its budget.
- The base carries 3.0's 328 spare cells, 87 of them within 200 um of the register block, with 12 cfg_clk flops beside it.

Release 5.0
-----------

Release 5.0 is a derivative for 512-pixel lines, not a replacement of the 256-pixel block: the same ports and register map, with 1024-word vote banks and 512-word line stores, at core_clk 8.51 ns and cfg_clk 17.02 ns. Its outline is fixed at its RTL freeze and its layout has a recorded SIGNOFF PASS, but it is not released yet, because its outline has not yet joined its locked limits. ``make wide-views`` writes its views, the same files as above, into build/wide/views/.

- Software tells it apart by the ID, 0x5253_0200 (bits 15:8 are 2). Lines are 512 pixels, the clearing after core_rst_n takes 1024 cycles (s_axis_pix_tready within 1032 cycles), and the candidate, empty and dump records have the derivative's layout (interface description, 512-pixel derivative). Every other register and port behaves as in 2.1.
- The die is 2614.08 x 1867.32 um (4,881,324 um2, 1.400:1), with the 150 x 150 um keep-out at its northeast corner. The pins keep 2.0's names, edges, order, layers and pitches: the pixel pins run from 574.56 to 642.60 um up the west edge, the candidate pins from 565.74 to 651.42 um up the east edge, and the south row from 1354.08 to 1731.36 um, with the clocks and resets at 1650.7 to 1668.0 um. The south row stands in the gap of the south macro row, east of the die's middle.
- The supply pins are 35 VDD and 36 VSS TopMetal1 straps. The chip's TopMetal2 grid of 120 um pitch per net lands on them at 508 points for VDD and 523 for VSS.
- Power on the derivative's workload is 30.3 mW at typical, and the static IR drop 0.073% (0.88 mV).
- The mean register arrival of core_clk is 1.984 ns at slow and 0.884 ns at fast, and that of cfg_clk 2.048 and 0.864 ns. The SRAM clock pins lead the registers behind their read data by 0.79 to 0.93 ns at slow.

Placement and pins
------------------

- The outline is a rectangle of about 2.15 x 1.53 mm for 1.0 to 3.0 and 1.90 x 1.39 mm for 4.0 (the run records give the exact figures of each build). The macro has no blockage of its own around it.
- The 150 x 150 um square at the northeast corner is empty on every layer, supply included, for the chip's junction temperature sensor. The LEF leaves it free on every layer, and its OVERLAP footprint excludes it, so a placement check accepts a macro there. A block without that shape is reported as overlapping.
- Chip wires in the corner must keep each layer's spacing to the block's obstructions along the two inner edges of the square.
- TopMetal2 is free over the whole block. The block's obstructions cover Metal1 to TopMetal1 over its footprint.
- Pixel pins are on the west edge, candidate pins on the east edge, and AXI4-Lite, irq, clocks, resets and scan pins on the south edge, with the clocks and resets near the middle.
- Signal pins are on Metal2 to Metal5. Nothing of the block is drawn on TopMetal2.

Clocks and resets
-----------------

- core_clk (8.51 ns) and cfg_clk (17.02 ns, core_clk divided by two) must arrive edge-aligned within 0.1 ns at the block's pins. Every path between them is timed as synchronous.
- The block balances its own two trees against each other. Its cfg_clk tree carries delay buffers near the port, so that the mean register latencies of both clocks are equal at slow.
- core_rst_n and cfg_rst_n may be asserted and released at any time, with the clocks running, and must stay low for at least 4 core_clk and 3 cfg_clk cycles. At power-up, core_rst_n must be low before cfg_rst_n rises.
- In scan shift both clocks run at 40 ns, scan_mode and scan_en are high and the resets are held inactive by scan_mode. scan_out stays low while scan_mode is low.

Power
-----

- The block's supply pins are its north-south TopMetal1 straps (VDD and VSS, 2.2 um wide, 75.6 um pitch). The chip's TopMetal2 grid lands on them.
- The block's IR drop is checked with feed points where a TopMetal2 grid of east-west straps lands on the straps: VDD and VSS alternate 60 um apart, so each net has a strap every 120 um (``scripts/power_sources.py`` writes the points). The specification's 3% per rail is the block's share. The chip's own grid and bumps take the rest of the chip-level budget, because the drops add.
- With those feed points and the workload's power, the grid's DC current density stays at or below 13.5% of the technology's limits, counting the narrowest power shape of each layer and one cut per via (``make em-check``, run record "Power grid current density"). The chip's straps that land on the block carry its current; at 40.6 mW that is about 34 mA for each net.

Timing at the ports
-------------------

The port budgets are the specification's: 3.4 ns outside the block on the pixel stream, 3.8 ns on the candidate stream and 8.5 ns of the 17.02 ns cfg_clk period on AXI4-Lite and irq, each counted from the mean clock arrival at the port registers. Every output comes straight from a flop, scan_out aside, and every input goes to a flop through at most a little logic.
