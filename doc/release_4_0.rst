Release 4.0: the 3.0 block on a compact outline
===============================================

Release 4.0 is a new layout, all layers, of the release 3.0 RTL for a SoC floorplan that leaves the camera pipeline a smaller slot. The die must be at most 2,641,300 um2 (80% of the 3,301,649 um2 of 1.0 to 3.0), with a width from 1.0 to 1.6 times its height. Function, ID (0x5253_0102), register map, clocks (core_clk 7.14 ns, cfg_clk 14.28 ns) and the 43.4 mW power budget are 3.0's. The pins stay on the same edges in the same order (pixel west, candidate east, the AXI4-Lite, interrupt, clocks, resets and scan on the south edge), the 150 x 150 um keep-out stays at the northeast corner, the layers end at TopMetal1 and the grid is fed where a chip TopMetal2 grid of 120 um pitch per net lands. Releases 1.0 to 3.0 stay as released and the same checkout builds all six.

The RTL is 3.0's with no change (compact_140/ holds no patch), so the testbench, model and cases are 2.1's byte for byte and the workload's throughput stays 0.9947 pixels per cycle. The configuration sittella_rsd_140_compact includes the locked compact limits and the 2.0 block settings that still hold (modes, common settings), with feed points of its own.

Where 3.0's cells sit
---------------------

3.0 has two macro columns on the 2151.36 x 1534.68 um die: from the top, r3 (R0) and r5 (MX) facing channel A, r7 (R0) back to back with r5 and facing channel B with the line store (MX) at the bottom. The east column starts below the keep-out. Between the columns lies a spine of 725 um. The figures below come from ``scripts/placement_regions.py`` on the 3.0 final DEF. Synthesis names only registers and macros, so a unit is placed where its registers are.

============  ============  ============  ========
region        rows um2      cells um2     density
============  ============  ============  ========
west columns  477,976       133,375       27.9%
spine         1,093,508     503,296       46.0%
east columns  455,915       123,049       27.0%
all           2,027,400     759,720       37.5%
============  ============  ============  ========

=================  ==========  ===========  ============  ========================================
unit               flops       mean x, y    share in      where
                                            the spine
=================  ==========  ===========  ============  ========================================
u_score_path       1,422       1268, 926    93%           spine, east half, middle height
u_cand_list        1,301       1499, 305    48%           east channel B and the spine beside it
u_pix_front        676         552, 333     44%           west channel B and the spine, low
u_vote_gen         595         861, 962     99%           spine, west half, middle height
u_nms              561         1163, 187    99%           spine bottom, over the score line store
banks, each        527 to 603               4% to 93%     read data flops at the macro, the rest
                                                          spread into the spine
u_axil_regs        214         868, 115     100%          spine bottom, by the south pins
=================  ==========  ===========  ============  ========================================

The nets that cross the block, by the same script (wire as half-perimeter, farthest load from the driver):

=====================================  =====  =========  ========
nets                                   count  wire um    farthest
=====================================  =====  =========  ========
vote generator to the bank queues      68     9,893      520 um
bank inputs (address, data, enables)   318    31,358     498 um
bank read data to its flops            384    1,956      22 um
score line store read data             64     10,712     704 um
luma line store read data              64     1,534      169 um
pixel input                            28     3,289      153 um
candidate output                       35     5,623      542 um
=====================================  =====  =========  ========

The standard cells take 0.760 mm2 and the SRAMs 1.096 mm2. The columns are only 28% full: most of the channels hold the banks' control and little else, while the spine carries the score path, vote generator, NMS and register block at 46%. The bank read data is registered within 22 um of every macro, and the long nets are the vote generator's fan-out, with a full cycle, and the SRAM inputs, which get the period less the 0.9 ns SRAM clock lead (7.14 - 0.9 - 0.26 = 5.98 ns before the SRAM's own setup). A smaller outline must therefore take its area out of the channels and the spine width, and keep the spine's density below the level that global routing can carry.

Arrangements
------------

The two-column form stays in every arrangement, because every SRAM has its pins on one long edge, which must face the logic, and three banks in a row (2,056 um plus halos) do not fit any outline of 2.64 mm2 within the aspect limit (a 2,100 um wide die is at most 1,258 um tall at 2.64 mm2, 1.67:1). Turned banks would bring their Metal2 pins onto a vertical edge against the routing direction, so they were not tried. Each outline keeps 3.0's margins of 21 sites and 3 rows, the macro halo of 10 x 5 um, the hold bands along the pin edges and the pin pitches (2.52 um on the side edges, 2.88 um on the south edge).

==============  ===================  ================  ===========  ===================  ==================================
arrangement     die um (ratio)       die um2           spine        channels west/east   change
==============  ===================  ================  ===========  ===================  ==================================
columns         1900.80 x 1387.26    2,636,904         475 um       279 / 207 um         3.0's columns, narrower spine
                (1.370:1)                                                                and shorter channels
flow            1900.80 x 1387.26    2,636,904         475 um       279 / 207 um         the score line store at the top of
                (1.370:1)                                                                the east column, so that NMS and
                                                                                         candidate list end the data flow
                                                                                         in the northeast; candidate pins
                                                                                         follow it
ratio           1924.80 x 1372.14    2,641,095         499 um       272 / 200 um         3.0's columns at the 1.4:1 of the
                (1.403:1)                                                                earlier releases, at the area limit
wide            2050.08 x 1281.42    2,627,014         624 um       226 / 154 um         3.0's columns on the widest outline
                (1.600:1)                                                                allowed, a wider spine and lower
                                                                                         channels
==============  ===================  ================  ===========  ===================  ==================================

In all four, cells and SRAMs fill about 72% of the core (3.0: 57.6%), and the standard cells fill 52 to 59% of the rows in each region. The requirement of a 1.4:1 outline at 52% starting utilization was the rule of release 1.0's outline, fixed at its RTL freeze. The 4.0 limits replace it with at most 2,641,300 um2 and 1.0 to 1.6:1, and 52% cannot be met below 3.23 mm2 of core, so the 4.0 floorplan check holds the outline to those limits instead (ratio keeps 1.4:1 for comparison). The pixel pins stay at the middle of the west channel B and the candidate pins at the east channel B (for flow, the channel between the score line store and r3), and the south row keeps 2.0's order with the clocks and resets at the middle of the spine. With the same pitches the row is 377 um long, but it is not centred: the 99 AXI4-Lite and irq pins run west of the clocks, so the row starts at 645 um, 68 um west of the spine, and its first 24 pins stand below the luma line store. They are reached along the 11 um margin below the store, and their budget is the AXI4-Lite half of the 14.28 ns cfg_clk period. Moving the row east by 68 um would centre it on the spine; it was left as the pin script places it, since the routed layout has no DRC marker there and the AXI4-Lite ports keep more than 1 ns (the run record).

Judging
-------

Each arrangement is built to global route with the same settings (``make compact-trial-NAME``, in build/compact_140/trial_NAME/), with the 3.0 placement density of 0.60, timing- and routability-driven placement, the same spare set, clock tree settings and SRAM clock lead. It is judged by the router's overflow and congestion picture, worst setup at slow and hold at fast per path group with global-route parasitics (``flow/group_slack.tcl``), the vote generator's fan-out length, the clock insertion at registers and SRAMs, and the layout picture. The runs and pictures are in the run record "Release 4.0, compact outline".

==========================  ==========  ==========  ==========  ==========
at global route             columns     flow        ratio       wide
==========================  ==========  ==========  ==========  ==========
overflow, tracks            0           50          0           9
worst setup, slow           +0.411      +0.197      +0.383      +0.370
vote bank loop              +1.270      +1.116      +1.004      +1.231
vote generator fan-out      +1.812      +1.829      +1.929      +1.875
SRAM read                   +0.411      +0.410      +0.383      +0.370
clock gate enables          +1.610      +1.418      +1.675      +1.387
ports, worst                +0.433      +0.197      +0.400      +0.397
worst hold, slow            +0.219      +0.118      +0.203      +0.181
worst hold, fast            +0.101      +0.100      +0.100      +0.100
fan-out wire, farthest      22,056 um,  23,338 um,  18,448 um,  15,801 um,
                            893 um      894 um      890 um      686 um
core_clk mean at registers  1.685 ns    1.672 ns    1.726 ns    1.727 ns
core_clk mean at SRAMs      0.819 ns    0.857 ns    0.859 ns    0.903 ns
==========================  ==========  ==========  ==========  ==========

We build columns. It has no overflow and the most setup slack at global route, and ratio, the other arrangement without overflow, gives 0.03 ns less on the SRAM read and 0.27 ns less on the vote bank loop. Flow crowds the NMS, candidate list and score line store into the corner under the keep-out, which is where its overflow sits, and moves the candidate outputs further from their registers. Wide shortens the fan-out by a quarter, but the binding path is the SRAM read, which does not depend on it, and its east channels of 154 um hold the bank control with less margin. The detailed route starts from columns.

What stays from 3.0
-------------------

- Clock tree: the same root, cluster size and skew bound, the SRAM clock pins 0.9 ns ahead of the registers at slow, and the cfg_clk chain trimmed on the routed extraction to within 0.15 ns of core_clk.
- Grid: TopMetal1 straps of 2.2 um at 75.6 um pitch and Metal5 straps over the SRAMs, fed at every crossing with the chip's TopMetal2 straps of 120 um pitch per net. The smaller die has 25 straps and 273 feed points per net (3.0: 28 or 29 straps and 346 to 362 feed points).
- Spares: 3.0's set and placer, a quarter of the cells in a 200 um box at the register block and 12 cfg_clk flops beside it.
- Scan: eight chains, stitched by location, and scan_mode as every clock gate's test enable.

Risks
-----

- The SRAM read binds at global route (+0.41 ns) as in 3.0, and its slack follows the SRAM clock lead nearly one for one. The SRAMs' mean arrival leads the registers' by 0.87 ns at global route. The farthest SRAM from the clock root is r3 west, 1.76 mm of trunk from the south edge. The routed clock report must give every SRAM a lead of 0.69 to 1.05 ns at slow over the registers behind its read data (0.69 ns leaves the read 0.2 ns), and a lead at fast. Hold into the SRAM inputs at slow shrinks as the lead grows (+0.219 ns at global route), so it is repaired at both corners and checked at slow too.
- The SRAM supply pins are Metal4 bands of 47 um (VDD!) at each macro's pin edge, with VDDARRAY! above. The macro grid is built per macro, with Metal5 straps of both nets at 20 um pitch, so every band is crossed by at least two straps of its net wherever the macro sits, and sign-off's grid check finds every supply pin on its net.
- Global placement fills the channels at 53% against 28% in 3.0, so the macro corners at the channel mouths carry more wires. The congestion picture of columns shows the mouths below 100%.
- The pins stand at the same pitch, 36 um lower on the west and east edges and 125 um further west on the south edge than in 2.0. The chip's own wiring to them changes, and the integration notes list the new places.
