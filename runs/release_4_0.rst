Release 4.0, compact outline
============================

Release 4.0 is a new layout, all layers, of the 3.0 RTL on a die of 1900.80 x 1387.26 um (2,636,904 um2, 1.370:1, 79.9% of 3.0's), with the pins on the same edges in the same order, the northeast keep-out and a grid fed where the chip's TopMetal2 straps land (the release 4.0 plan in doc/). ``make compact-views`` builds it from the 3.0 sources to the filled GDS and the views in build/compact_140/views/, in about 8 minutes. Four macro arrangements were built to global route first, and the one with no overflow and the most setup slack was routed.

.. image:: routed_layout_4_0.png

Arrangements at global route
----------------------------

Each run is ``make compact-trial-NAME`` on commit d33f6f8 (ratio added there, the other three built on 16f4f97 and their reports written again), in build/compact_140/trial_NAME/, with the same settings: placement density 0.60, timing- and routability-driven placement, 3.0's spares, clock tree and SRAM lead. Slack per path group is ``flow/group_slack.tcl`` with global-route parasitics, the densities and crossing nets ``scripts/placement_regions.py`` on the global-route DEF.

==========================  ===========  ===========  ===========  ===========  ==============
at global route             columns      flow         ratio        wide         3.0 (for scale)
==========================  ===========  ===========  ===========  ===========  ==============
die, um                     1900.80 x    1900.80 x    1924.80 x    2050.08 x    2151.36 x
                            1387.26      1387.26      1372.14      1281.42      1534.68
spine / channels W, E, um   475 / 279,   475 / 279,   499 / 272,   624 / 226,   725 / 353,
                            207          207          200          154          281
density W / spine / E       54 / 58 /    53 / 58 /    54 / 58 /    52 / 59 /    28 / 46 / 27 %
                            53 %         53 %         52 %         52 %
overflow, tracks            0            50           0            9            1
worst setup slow            +0.411       +0.197       +0.383       +0.370       +0.240
worst hold slow / fast      +0.219 /     +0.118 /     +0.203 /     +0.181 /     +0.203 /
                            +0.101       +0.100       +0.100       +0.100       +0.100
vote bank loop              +1.270       +1.116       +1.004       +1.231       +1.221
vote generator fan-out      +1.812       +1.829       +1.929       +1.875       +1.755
SRAM read                   +0.411       +0.410       +0.383       +0.370       +0.377
SRAM inputs, hold slow      +0.219       +0.118       +0.203       +0.181       +0.203
clock gate enables          +1.610       +1.418       +1.675       +1.387       +1.447
ports                       +0.433       +0.197       +0.400       +0.397       +0.240
fan-out wire / farthest     22,056 um /  23,338 um /  18,448 um /  15,801 um /  9,893 um /
                            893 um       894 um       890 um       686 um       520 um
core_clk mean, registers    1.685 ns     1.672 ns     1.726 ns     1.727 ns     1.700 ns
core_clk mean, SRAM pins    0.819 ns     0.857 ns     0.859 ns     0.903 ns     0.884 ns
==========================  ===========  ===========  ===========  ===========  ==============

Congestion at global route, columns, flow and wide:

.. image:: congestion_4_0_columns.png
.. image:: congestion_4_0_flow.png
.. image:: congestion_4_0_wide.png

- Columns keeps 3.0's macro order with a spine of 475 um and channels of 279 and 207 um. Global routing ended without overflow, its tightest gcell at 92% of what detailed routing can fill (748.8, 676.8 um, the west edge of the spine at the height of r5 and r7). It was routed.
- Flow moves the score line store to the top of the east column under the keep-out, so that the NMS and the candidate list end the data flow in the northeast. They crowd the corner between the score store, r3 and the keep-out, where global routing ended with 50 tracks of overflow (the tightest gcell at 102%), and the candidate outputs, whose registers spread across the east column, lost 0.24 ns. Not kept.
- Ratio keeps the 1.4:1 of the earlier releases at the area limit (2,641,095 um2). It routed globally without overflow too, but with 0.03 ns less on the SRAM read and 0.27 ns less on the vote bank loop than columns, since its banks stand further from the spine's centre. Not kept.
- Wide gives the spine 624 um on the widest allowed die and shortens the vote generator's fan-out by a quarter, but it ended with 9 tracks of overflow at the macro mouths of the shorter channels, and the SRAM read, which binds, lost 0.04 ns against columns. Not kept.

The vote generator's fan-out grew from 520 to 893 um against 3.0 in columns, because the banks' queue registers follow their macros into the narrower channels, and still keeps +1.8 ns. Every arrangement meets the 2,641,300 um2 goal, so no arrangement was needed for area alone.
