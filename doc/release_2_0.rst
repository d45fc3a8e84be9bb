Release 2.0: the 140 MHz grade
==============================

Release 2.0 is the release 1.1 function at a faster clock, for an SoC whose camera pipeline runs at 140 MHz. It is a new implementation on all layers, from the release 1.1 RTL (rtl/ with the patch in eco/) to a filled GDS, and it takes the same place in the chip's floorplan as releases 1.0 and 1.1. Releases 1.0 and 1.1 stay as released, and the same checkout still builds and signs off both.

Targets
-------

Only the two functional clock periods change. Every other limit is that of release 1.0, and the port budgets stay in nanoseconds, because the ISP, the DMA and the AXI4-Lite fabric keep their delays.

=============================  ==========================  ==========================
item                           releases 1.0 and 1.1        release 2.0
=============================  ==========================  ==========================
core_clk, func                 8.51 ns (117.5 MHz)         7.14 ns (140 MHz)
cfg_clk, func                  17.02 ns                    14.28 ns, half of core_clk
scan shift                     40 ns                       40 ns
uncertainty, setup / hold      0.26 / 0.05 ns              0.26 / 0.05 ns
OCV, corners                   5%, slow setup, slow and    the same
                               fast hold
pixel / candidate / AXI4-Lite  3.4 / 3.8 / 8.5 ns          3.4 / 3.8 / 8.5 ns
outline, keep-out, pin edges   2151.36 x 1534.68 um        the same, pins in the same places
static IR drop, layers         3%, Metal1 to TopMetal1     the same
throughput, routed netlist     0.9 pixels per cycle        0.9 pixels per cycle
=============================  ==========================  ==========================

The testbench is release 1.1's (tb/ with the patch in eco/), run unchanged.

Where the time goes at 7.14 ns
------------------------------

We start from the release 1.1 sign-off run, read by path group (``scripts/worst_paths.py``). Each setup slack at slow loses 1.37 ns with the core period, and paths launched or captured by cfg_clk alone lose 2.74 ns. Hold does not depend on the period.

=======================  ==============  ==============  ==========================================================
group, func slow setup   8.51 ns (1.1)   7.14 ns, same   how it closes
                                         layout
=======================  ==============  ==============  ==========================================================
SRAM read                +0.947          -0.423          SRAM clock pins scheduled 0.9 ns ahead (below)
other logic              +1.986          +0.616          placement and repair, as in 1.0
vote bank loop           +2.092          +0.722          one cycle, unsplit, as in 1.0
candidate ready input    +1.861          +0.491          output stage placed afresh, as one unit
AXI4-Lite inputs         +4.284          +1.544          cfg_clk paths, 2.74 ns less
between clocks           +4.722          +3.352          one core period, as before
scan, func mode          +5.100          +3.730
reset recovery           +3.846          +2.476
SRAM inputs              +6.484          +5.114          gives up the SRAM clock advance
=======================  ==============  ==============  ==========================================================

The SRAM read is the only path that cannot close at 7.14 ns with the SRAM clocked with its capture register. In the worst 1.1 path (u_bank_r7_even, A_DOUT[19]) the read takes 6.935 ns from A_CLK to A_DOUT with the 5% derate, the capture flop's setup is 0.323 ns and the uncertainty 0.26 ns, which leaves 7.14 - 7.518 = -0.378 ns before the clocks. The SRAM's clock arrives at 1.267 ns (late) and the capture register's at 1.134 ns (early), with 0.087 ns of reconvergence credit, which gives -0.424 ns.

The vote generator's buffer read into its current entry is the worst other path (+0.616 ns). The candidate stream's ready input has 3.34 ns after its 3.8 ns budget. In 1.1 the eight cand_dropped flops of the output stage were placed by the ECO beside the register block, 1.2 mm from the m_axis_cand_tready pin, which cost 0.21 ns against 1.0. A new placement puts them with the rest of the output stage, between the list and the pin.

The bank's forward-and-add loop stays one cycle and unsplit (+0.722 ns projected), and a vote still takes at most five cycles from leaving its queue to its sum being written back, because the RTL does not change. Every path of the table but the SRAM read keeps at least 0.49 ns in the projection, or about 0.41 ns once the 5% OCV on the deeper tree of the schedule below is counted, so the plan is to close 2.0 by the physical design alone: floorplan, clock schedule, placement and repair. An RTL change needs a path that the layout cannot close.

Clocks
------

core_clk and cfg_clk come from one divider in the SoC, edge-aligned, and every path between them is timed as synchronous with the 0.1 ns alignment allowance of release 1.0. The constraints take the core period from CORE_PERIOD (7.14 for this grade, 8.51 otherwise), and cfg_clk is twice it.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

The clock pins of all eight SRAMs (A_CLK and B_CLK, 16 pins) are built to arrive A ns before the mean of the registers on the same clock, measured at slow. Both ports of an SRAM keep one clock, as in release 1.0, and each SRAM stays behind its own clock gate. With the SRAM pins A ahead, the read path gains A less the 5% OCV on the part of the tree that the SRAM and its capture register no longer share, about 0.9 A. The bounds on A are:

- the read at slow: -0.424 + 0.9 A must leave at least 0.2 ns for routing and fill, so A is 0.69 ns or more;
- the SRAM input setup at slow: the worst SRAM input (+5.114 ns projected) loses about 1.05 A, so A is below 4.87 ns;
- the SRAM output hold at fast: the capture registers have +1.771 ns of hold, and the advance at fast is about 0.54 of that at slow, as the buffers' delays are, so A is below 3.2 ns;
- the SRAM input hold at fast, which binds hold in 1.0 at +0.080 ns (u_nms.read_enable to A_REN of the score line SRAM): an earlier SRAM clock makes it easier by the advance at fast, about 0.4 ns, so it sets no bound, and the hold buffers in front of the SRAMs become fewer;
- the tree builder builds at most a quarter of the period, 1.78 ns.

We take A = 0.9 ns. With the reconvergence credit of 1.1 lost, since the SRAM and its capture register now part higher in the tree, it gives about -0.424 + 0.95 x 0.9 - 0.087 = +0.34 ns on the read at slow. A larger A only makes the registers' tree deeper, which costs clock power and OCV on every other path. In shift mode the tree is the same, so the SRAMs lead by the same amount. Shift setup has over 30 ns to spare at the SRAMs, and hold is the same as in the functional mode.

How the tree builds it: before the tree, the layout script sets a clock latency of -A on the 16 SRAM clock pins. The tree builder builds that latency as skew, by delaying the registers' branches, and then removes the setting, so that every pin is timed with propagated clocks alone. The registers' insertion delay grows by about A, and with it the mean arrival from which the port budgets count, so the chip's tree must be balanced to the 2.0 figure that the integration notes and the Liberty views give. The option that has the tree builder do so is named in tools/.

Skew and its checks:

- Sign-off's clock check compares the registers on port paths with their mean arrival (2% of the period, 143 ps at 7.14 ns). The port registers stay on the registers' tree, so that check and the port budgets, which count from that mean, are unaffected.
- Sign-off's clock_skew_ns figure is a recorded figure, not a limit. It leaves the SRAM clock pins out (0.149 to 0.203 ns on the 2.0 layouts), so the schedule does not show in it.
- The own clock report (``make grade-clock-report``) takes the skew over the registers alone. It read the tree on the placement's estimate with 0.30 ns at most when 2.0 was released, and from release 2.1 on it reads the routed tree with 0.28 ns at most (the release 2.1 record). It holds each SRAM's A_CLK against the earliest register that the SRAM's read data reaches: at least 0.69 ns ahead and at most A + 0.15 ns at slow, and ahead at fast. Its insertion limit is that of 1.0 plus A.
- The clock gate in front of each SRAM arrives earlier than the SRAM, so its enable's setup check loses the advance as well as the 1.37 ns of the period. Sign-off times it as a setup check, and the 2.0 record lists it beside the groups.

The core_clk pin is on the south edge and the tree's root near the middle of the die. A held buffer beside the pin takes the port net, and the tree is built behind it, so that the port net is one pin and a timing model's lumped pin capacitance matches the flat block.

cfg_clk drives 196 registers, so its tree is much shorter. As in 1.0, delay buffers between the cfg_clk port and its tree bring its mean register latency within 0.15 ns of core_clk's at both corners.

Floorplan
---------

The die, core, keep-out, pins, SRAM columns and power grid are those of release 1.0, so the abstract and the chip's feed points stay the same, and a script compares the 2.0 LEF with 1.0's. The die and core are given as fixed figures, since the 1.0 outline came from the 1.0 netlist's area at 52% and the 2.0 netlist is a little larger.

What moves is the standard-cell placement, which is made afresh at 7.14 ns. The output stage of the candidate list and its cand_dropped flops are placed with the rest of the output stage, between the list and m_axis_cand_tready on the east edge, rather than beside the register block where the 1.1 ECO put them, and the register block stays by the south edge with the AXI4-Lite pins. The timing-driven placer does this from the constraints, and the placed design is read for it before routing.

Spare cells
-----------

The base carries the spare set that the release 1.1 record sized from that ECO's cells, a quarter more of each type: 30 sg13g2_sdfrbpq_1, 3 buf_8, 3 buf_4, 4 buf_2, 22 buf_1, 39 inv_1, 19 o21ai_1, 18 a21oi_1, 18 nand3_1, 15 a22oi_1, 14 nand2_1, 13 a21o_1, 12 nor3_1, 8 a221oi_1, 8 nand4_1, 4 nand2b_1, 3 each of and2_1, and4_1, nor2_1 and nor2b_1, 2 xor2_1, and 5 each of tielo and tiehi, 254 cells of about 3,900 um2. Six more sg13g2_sdfrbpq_1 on cfg_clk serve the register block. The spares' inputs take about 72 tie cells more, at most eight pins a tie.

They are created after global placement (``grade_140/spares.tcl``). Each type is shared out over boxes centred on the units that the global placement has just made: 10% of it, rounded down, in each of four 200 x 200 um boxes around the pixel front end, the vote generator, the score path and the suppression stage, and the rest in a 600 x 400 um box around the candidate list and the register block, where the 1.1 change went. A type of fewer than ten cells therefore stays whole in the box around the candidate list and the register block. The six cfg_clk flops sit beside the register block. Gate and buffer inputs are tied low, and these cells are held against repair. The flops are clocked from their clock port, so the tree puts them on ungated leaves. Their reset is tied inactive and their D tied low, and they are stitched into the scan chains, the cfg_clk ones into chain 7.

A later change reaches a spare gate by cutting its tie net and routing to its pins in metal. A spare flop keeps its clock and scan connections, and a change cuts only its D and reset ties.

Checks
------

- Sign-off of the configuration sittella_rsd_140, with its locked limits: both modes, every corner, SIGNOFF PASS under the release bars.
- The flow's figures within 10 ps of sign-off's, fast hold at or above the build's post-route hold target (0.05 ns).
- The own clock report above, the scan chains balanced and simulated through, the floorplan check with the fixed outline, and the LEF compared with 1.0's.
- Throughput of 0.9 or more on the routed netlist, the same-word test and the score unit test, coverage at the 1.1 level, and mutants over every module.
- Power with the workload's activity at 140 MHz, static IR drop and the grid's current density.
