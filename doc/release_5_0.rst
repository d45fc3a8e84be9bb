Release 5.0: the 512-pixel derivative
=====================================

The chip team's next SoC has a front camera twice as wide, and its scaler sends pyramid levels of 512 pixels a line. Release 5.0 is a derivative of the block for it: the same detector and the same ports, with memories twice as deep, at the 117.5 MHz grade of release 1.0. Its function is release 2.1's with release 3.0's clock gating, so the 3.0 RTL is the base and the derivative's RTL is a patch on it (wide/rtl.patch), as the earlier releases are patches on theirs. The rules that follow from the width are written once, in the specification (512-pixel derivative) and the interface description (512-pixel derivative). Releases 1.0 to 4.0 stay as released, and the same checkout builds and signs off all of them.

What changes and why
--------------------

We keep the detector's geometry in cells and rings and double only the horizontal extent.

- The radii, the cell size and the 16-row ring do not depend on the width, so the bank count, the ring depth, the queue depth of 9 and the accumulate loop stay as they are. Only the number of words in a ring row doubles, from 32 to 64, and each bank doubles to 1024 words.
- The width is one parameter of the RTL package. Column counters, word indices, the cell column of the score and survivor records and the line store addresses follow from it.
- The score path keeps its rate of one word per radius every eight cycles. A cell row now holds 256 cells, and retiring it takes 1024 cycles, which is also the time that the two input lines of a cell row take at one pixel per cycle. The score path's share of the time is therefore the same as in the 256-pixel block.
- The smoother and the suppression keep their two-cycle step per cell column. The score line store doubles to 512 words, two per cell column.
- The luma line store doubles to 512 words, one per pixel column.
- The clearing after core_rst_n doubles to 1024 cycles, since every bank writes one of its 1024 words a cycle. The score lines, with 512 words, are clean halfway through.

Address map and ring
--------------------

A vote target (vx, vy) falls in cell (vx >> 1, vy >> 1). The cell column c = vx >> 1 runs 0 to 255 and its word pair p = c >> 1 runs 0 to 127. The lowest bit of p selects the bank of the radius (even or odd), as before, so neighbouring word pairs alternate between the two banks and a horizontal edge spreads its votes over both. Within a bank, word ``{ring[3:0], p[6:1]}`` holds cells 2p and 2p + 1 of ring row ``ring``.

=====================  ==================  ===================
figure                 256-pixel block     derivative
=====================  ==================  ===================
cell columns           128                 256
word pairs p           0 to 63             0 to 127
words a ring row       32                  64
bank address           {ring, p[5:1]}      {ring, p[6:1]}
bank words             512                 1024
retire reads a row     32 a bank           64 a bank
score line words       256                 512
luma line words        256                 512
=====================  ==================  ===================

The last word of a bank is ring row 15, word 63 (address 1023), which holds cells 252 to 255 of its radius with the bank's parity: cells 252 and 253 in the even bank (p = 126) and 254 and 255 in the odd one (p = 127). The ring wraps from address 1023 to address 0 as the running row count G + R passes a multiple of 16, across frames too.

Record format
-------------

The 256-pixel record spends 7 bits on the row, 7 on the column, 2 on the radius index and 12 on the score (candidate) or 16 on the cell (dump). The derivative's 8-bit column takes one more bit. The candidate record keeps the row at the top and the score at the bottom, and moves the radius index down by one bit into the zero field, so the empty record, which marks radius index 3, becomes 0x0001_8000. The dump record would need 33 bits with the radius index, and its three records of a cell always come in radius order, so it leaves the index out and keeps row, column and cell. Software that reads a dump counts records within a row, as the order is fixed.

Reset and clearing
------------------

The memories are not reset. After the core's reset synchronizer releases, each bank walks its 1024 addresses with a counter of its own and writes zero through port B, one word a cycle, and the score line unit walks its 512 words in the same way, so the score lines are clean after 512 cycles and the banks after 1024. CORE_READY is high when every walk has ended, and s_axis_pix_tready rises one core_clk edge after it, 1029 core_clk edges after core_rst_n rises (the interface allows 1032). A core reset during the walks starts them again from address 0 after the release. The luma line store needs no clearing, since the window only uses lines of the current frame.

SRAM timing
-----------

The 1024x32 macro reads more slowly than the 512x32 of the 256-pixel block. The kit's slow Liberty (1.08 V, 125 C) gives 7.30 to 7.71 ns from A_CLK to A_DOUT over its table of clock slews and loads, and 7.48 ns at a clock slew of 0.11 ns into 10 fF (7.44 ns at the table's smallest slew), where the 512x32 takes 6.62 ns. The input constraints of the two macros are the same at both corners. At fast the read takes at least 2.68 ns (2.35 ns on the 512x32).

Read at slow
~~~~~~~~~~~~

With the SRAM clocked together with the flop that captures its read data, as in release 1.0, the read at 8.51 ns keeps almost nothing. The clock figure is that of the 1.0 layout's worst read path, where the late SRAM clock and the early capture clock cost 0.13 ns and the reconvergence credit gave back 0.09 ns.

==========================================  ========
item                                        ns
==========================================  ========
period                                      8.51
setup uncertainty                           -0.26
read, 7.48 ns with the 5% late derate       -7.85
setup of the capture scan flop              -0.32
read data wire, flop beside the pin         -0.02
clocks, OCV less reconvergence credit       -0.04
slack                                       +0.02
==========================================  ========

That is within the error of the estimate, and the table alone spreads the read over 0.4 ns. Release 2.0 leaves at least 0.2 ns on the read for routing and fill, so the derivative needs the SRAM clock lead of the 140 MHz releases. With the 16 SRAM clock pins built A ns ahead of the registers, the read gains about 0.95 A (the 5% OCV on the branches that the SRAM and its capture flop no longer share) and loses the reconvergence credit, so it keeps 0.2 ns from A = (0.2 - 0.02 + 0.09) / 0.95 = 0.28 ns on. The bounds above it are far away:

- The SRAM inputs lose about 1.05 A of setup at slow, against +6.48 ns on the 1.0 layout, so A must stay below 6 ns.
- The read data's hold at fast loses the lead at fast, about 0.4 A (4.0 built 0.34 to 0.40 ns at fast from 0.87 to 0.94 ns at slow). The read takes at least 2.68 ns there, so the capture flops keep well over 1.5 ns.
- The tree builder builds at most a quarter of the period, 2.13 ns.

We keep the lead of 3.0 and 4.0, A = 0.9 ns, which gives the read about +0.02 + 0.95 x 0.9 - 0.09 = +0.78 ns. That covers the table's spread over slew and load and the longer SRAM clock branches of a die 2.6 mm wide, and the 3.0 hooks and the own clock report's bounds (0.69 to 1.05 ns at slow) stay as they are. Both arrangement trials read +0.82 and +0.89 ns at global route, and the routed layout +0.864 ns, with the read at 7.81 ns derated, since the SRAM clock pins see less than the 0.11 ns slew of the table above. The lead costs about 0.9 ns of extra insertion on the registers' tree and the clock power of those buffers, about 0.95 ns of the SRAM inputs' setup, and the same on the enable of the clock gate in front of each SRAM, which now opens earlier.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The lead does not cost hold at the SRAM inputs, it pays for it. An input is launched by a flop on the registers' tree and taken at the SRAM's own clock edge, which now comes the lead earlier, so each input gains that lead on its hold check: about 0.9 ns at slow and 0.35 to 0.40 ns at fast. The macros need up to 1.38 ns of hold on ADDR and 1.20 ns on DIN at slow, and 0.64 ns on ADDR, 0.46 ns on DIN and 0.48 ns on WEN at fast, against a flop clock-to-output of about 0.4 ns at slow and 0.15 ns at fast. With the lead the largest shortfall is that of ADDR, about 0.2 ns at fast and at slow, and that of WEN at fast is at most 0.05 ns. The hold repair fills them with one or two delay cells per pin in the band along each pin edge, sized on ADDR. The trials met the repair's target of 0.1 ns at fast on every SRAM input (+0.101 ns in rows, +0.100 ns in columns) and kept +0.18 to +0.22 ns at slow.

Outline
-------

The outline follows release 1.0's rule: a rectangle of 1.4:1 whose core holds the synthesized standard cells and the SRAMs at 52%, with margins of 21 sites (10.08 um) and 3 rows (11.34 um), rounded to whole sites and rows. ``flow/outline.tcl`` computes it from the netlist at the floorplan. The first synthesis of the derivative (``make wide-cell-count``) gave the outline on which the first pass ran. The RTL was then frozen unchanged (README, RTL freeze), so the frozen netlist is that first synthesis, byte for byte, and its outline below is fixed in wide/config.mk. Its area, 4,881,323.87 um2, is to join the limits as the derivative's die_area_um2 goal.

=================================  ==========================================
figure                             frozen netlist
=================================  ==========================================
standard cells                     33,456 cells, 601,430 um2
SRAMs                              6 x 264,167 + 2 x 150,650 = 1,886,304 um2
cells and SRAMs                    2,487,733 um2
core needed at 52%                 4,784,103 um2
die height, 1.4:1 with margins     1,867.1 um before rounding
core                               5,404 sites x 488 rows, 2,593.92 x 1,844.64 um
die                                2,614.08 x 1,867.32 um (1.400:1), 4,881,324 um2
starting utilization               52.0%
=================================  ==========================================

The die is 48% larger than release 1.0's. The SRAMs grew from 1.096 to 1.886 mm2 and now take 39% of the core, against 34%.

Floorplan
---------

Every SRAM has its pins on one long edge (Metal2), so it stands R0 or MX with that edge towards the logic. The bank's queue and accumulate pipeline sit at the middle of its pin edge, read data is captured within a few microns of the DOUT pins, and the vote generator feeds all six queues with a full registered cycle. The score path reads all six banks as rows retire, the front end uses the luma lines and the suppression uses the score lines. We designed two arrangements from that flow and built both to global route.

Columns
~~~~~~~

Columns keeps 3.0's two macro columns. From the top, r3 (R0) and r5 (MX) face channel A, and r7 (R0) faces channel B with the line store (MX) at the bottom, the luma lines in the west column and the score lines in the east one. The east column starts below the keep-out. With 385 um banks a column is 1,376 um of macros in a core 1,845 um tall, so the channels shrink to 229 um in the west and 158 um in the east, and the spine between the columns widens to 1,223 um. The vote generator in the middle of the spine is then about 950 um from the middle of every bank's pin edge, and the east channels hold the bank control with little room.

Rows
~~~~

Rows lays the banks' long edges along the die's long edges. Three banks with their halos take 2,096 um of the 2,614 um width, so the north row fits west of the keep-out with 358 um to spare, and all six pin edges face one band of 1,064 um across the middle of the die.

======================================  ===========  ==================================
place, north to south                   orientation  pins face
======================================  ===========  ==================================
north row: r3, r5, r7 even (from west)  R0           the band
band: luma lines (west end)             R0           r3 odd, across 424 um
band: score lines (east end)            R0           r7 odd, across 424 um
south row: r3, r5 odd (west), r7 odd    MX           the band
(east), with a gap of 517 um
======================================  ===========  ==================================

- The queues and pipelines of all six banks sit in the band, on the same side of their macros as the vote generator and the score path, which take its middle.
- The pixel pins stand on the west edge in the channel below the luma lines, where the front end sits, and the candidate pins on the east edge in the channel below the score lines, beside the suppression and the list. So the data enters in the west, crosses the band and leaves in the east.
- The south pins (AXI4-Lite, irq, clocks, resets, scan) stand in the gap of the south row, in 2.0's order, with the clocks and resets at its middle. Three banks leave 537 um of the core's width, 20 um of which stand between r3 and r5, so the gap is 517 um wide and its middle lies 1,659 um from the west edge rather than at the middle of the die. The register block and the clock root follow it.
- Each line store stands at the middle height of the band, so that it keeps a channel of 424 um to its south bank and 430 um to the north row.

Both arrangements keep 3.0's margins, the 10 x 5 um macro halo, the hold bands of two rows along every pin edge, the pin pitches (2.52 um on the side edges, 2.88 um on the south edge), the 150 x 150 um keep-out closed to cells, wires and grid, and the grid of 3.0. The grid has TopMetal1 straps of 2.2 um at 75.6 um pitch, which are the block's supply pins, and Metal5 straps over the SRAMs at 20 um pitch. It is fed where the chip's TopMetal2 straps of 120 um pitch per net cross the TopMetal1 straps of their net.

Judging
~~~~~~~

Both were built to global route with the same settings (``make wide-trial-columns wide-trial-rows``): the first synthesis, placement density 0.60, timing- and routability-driven placement, 3.0's spares, clock tree and the 0.9 ns SRAM lead. Slack per path group is ``flow/group_slack.tcl`` with global-route parasitics, the crossing nets ``scripts/placement_regions.py``. The runs and pictures are in the run record "Release 5.0, floorplan trials".

==============================  =================  ================
at global route                 columns            rows
==============================  =================  ================
overflow, tracks                1                  0
tightest gcell                  85%, spine foot    91%, by the score lines
SRAM read, setup slow           +0.892             +0.819
vote bank loop, setup slow      +2.302             +2.321
vote generator fan-out          +3.240             +3.096
clock gate enables              +2.479             +2.578
SRAM inputs, hold slow / fast   +0.179 / +0.100    +0.221 / +0.101
stream and AXI4-Lite ports      +2.045             +2.124
fan-out wire, farthest          6,637 um, 329 um   8,352 um, 479 um
bank inputs wire, farthest      38,988 um, 455 um  29,029 um, 325 um
candidate output, farthest      883 um             689 um
core_clk mean, registers        1.938 ns           1.939 ns
core_clk mean, SRAM pins        1.066 ns           1.088 ns
cells, routed wire              41,949, 2.99 m     41,493, 2.94 m
==============================  =================  ================

The group "ports" of the slack script is bound in both by the path from scan_mode to scan_out[7], which the flow times because it leaves the test inputs free, and which sign-off's functional mode holds by case analysis. The row above gives the stream and AXI4-Lite ports alone.

The wire rows count the nets that cross between units, each as its half-perimeter, and give the largest distance from a net's driver to one of its loads. The placer and the repair cut long nets with buffers, so a net of the vote generator's fan-out ends at the first buffer, and its farthest load understates the push from the vote generator to a bank. The push itself is better read from the registers: in rows the vote generator's flops lie at a mean of (1028, 883) um, and the mean of each bank's flops lies 440 (r5 even), 425 (r5 odd), 555 (r3 odd), 740 (r3 even), 855 (r7 odd) and 970 um (r7 even) from it, Manhattan, in the trial's placement (``scripts/placement_regions.py``, unit table). The longest of these, about 1 mm with its buffers, is the path that the fan-out group's +3.10 ns at global route measures.

We route rows. It routes globally without overflow, needs 456 fewer cells and 49 mm less wire, and shortens the bank inputs by a quarter and the candidate output by a fifth. The SRAM read, which binds in both, keeps +0.82 ns, 0.07 ns less than in columns and 0.62 ns above the reserve for routing and fill. The vote generator's fan-out is longer in rows, because each bank's queue stays at its macro's pin edge in the band, where columns pulled the queues into the spine, but it keeps more than 3 ns. The worst logic path in rows keeps +1.79 ns at slow (the front end's color gate into s2_gate), so no path calls for an RTL change for timing.
