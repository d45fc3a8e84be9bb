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

Routed layout
-------------

Columns was routed with the 3.0 flow unchanged: the clock tree with the 0.9 ns SRAM lead, global and detailed routing, and the ECO stage with the cfg_clk balance step, which took one delay buffer out of the chain. The router left no DRC marker and no antenna violation, and the ECO stage found no setup, hold, slew or load miss to repair::

    ECO before: setup 0.413 / 0.953 ns, TNS 0.000 / 0.000 ns, hold 0.244 / 0.081 ns (slow / fast), 0 slew, load or fanout misses
    ECO balance: 9 delay buffers, core_clk - cfg_clk -0.102 ns at slow, -0.000 ns at fast, step 0.131 / 0.054 ns
    ECO balance: change of -1 buffers, expected worst gap 0.054 ns (aim 0.15 ns)

The first sign-off run (``make compact-signoff-run``) passed every check but the record, which had no row for the new configuration yet::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sittella_rsd_140_compact (not signed off): 29 passed; failed: record

The recorded run of the same layout, built from commit d33f6f8 (final DEF e7dd5948...), gave::

    PASS  drc          3 of 3 items passed, 1546 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sittella_rsd_140_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run
-----------

In a fresh clone of commit 0df96a8 beside the locked limits, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt and signed off all six releases in four lanes in 59 minutes (lanes of 1.0 and 1.1, 2.0 and 2.1, 3.0, and 4.0, sign-off on 4, 4, 3 and 3 cores), with every own check passing. The final DEFs of 1.0 to 3.0 hashed as released (28e3b043..., 689011c8..., 5253c755..., 04d271aa..., 38ac8706...) and 4.0's as recorded (e7dd5948...). The 4.0 layout carried its own fill there, and sign-off's DRC and LVS passed on it::

    lane 1 passed
    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults
    lane 2 passed
    SIGNOFF PASS sittella_rsd_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140_eco: 31 passed; not applicable: rebuilt, levels, faults
    lane 3 passed
    SIGNOFF PASS sittella_rsd_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    lane 4 passed
    SIGNOFF PASS sittella_rsd_140_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 3.0 configuration ran there without its retimed entry, and its rtl check passed.

Area
----

====================================  ===============  ===============
figure                                3.0              4.0
====================================  ===============  ===============
die                                   3,301,649 um2    2,636,904 um2 (-20.1%)
core                                  3,222,374 um2    2,566,284 um2
cells and SRAMs over the core         57.6%            72.3%
standard cells (placed, with repair)  759,753 um2      759,043 um2
SRAMs                                 1,096,434 um2    1,096,434 um2
cell density, west columns            27.9%            53.7%
cell density, spine                   46.0%            57.5%
cell density, east columns            27.0%            52.5%
placed cells                          40,629           40,521
routed wire                           2,094,122 um     2,157,166 um
====================================  ===============  ===============

Densities are the standard cells' share of the row area in each region (``make compact-regions``). The vote generator's push to the bank queues runs up to 893 um (3.0: 520 um), the score line store's read data up to 681 um (704 um) and the candidate outputs up to 65 um from their registers (542 um), because the candidate list now sits in the east channel B at the pins.

Power against 3.0
-----------------

Both figures are sign-off's power check on the workload at the typical corner with the routed parasitics (``make compact-power-table compact-power-compare``). The RTL and the activity are the same, so the difference is the layout's wires and clock tree.

=====================  ======  ======  ======
figure, mW             3.0     4.0     change
=====================  ======  ======  ======
workload power         34.324  34.105  -0.218
clock network          7.970   7.658   -0.312
registers              14.659  14.688  +0.029
SRAMs                  9.317   9.315   -0.002
logic                  2.377   2.444   +0.067
=====================  ======  ======  ======

By unit, the clock tree buffers fall by 0.31 mW (7.49 to 7.18 mW), top-level logic rises by 0.07 mW, and every unit stays within 0.03 mW. By clock level, the core_clk trunk from the root to the gates and ungated flops has 227 buffers against 262 (3.91 mW against 4.21), the 173 gates draw 0.475 mW in both, and the buffers behind them 2.92 mW against 2.96. The register groups stay within 0.012 mW of 3.0's (u_vote_gen.push_entry 1.267 against 1.257 mW). Out of reset with both clocks running and no pixels the block draws 13.97 mW, and 13.41 mW in the blanking between frames (3.0: 14.31 and 13.76 mW), from 4,000-cycle windows on the routed netlist (``make compact-idle-power``).

Slack per group
---------------

Worst slack per group from the two recorded sign-off runs (``scripts/worst_paths.py``), functional mode:

==================  ===============  ===============  ===============  ===============
group               setup slow 3.0   setup slow 4.0   hold fast 3.0    hold fast 4.0
==================  ===============  ===============  ===============  ===============
SRAM read           +0.418           +0.458           +1.419           +1.400
SRAM inputs         +4.101           +3.923           +0.091           +0.088
vote bank loop      +1.180           +1.016           +0.135           +0.145
clock gate enables  +1.226           +1.585           +0.200           +0.228
between clocks      +3.571           +3.448           +0.130           +0.084
ports               +1.030           +1.288           +0.101           +0.096
scan                +3.505           +3.999           +0.089           +0.081
other logic         +0.844           +0.872           +0.095           +0.128
==================  ===============  ===============  ===============  ===============

Hold at slow is +0.244 ns (3.0: +0.207 ns), into the score line store's data inputs. The loop lost 0.16 ns to the longer wires of the smaller channels and keeps more than 1 ns.

Clock insertion, SRAM leads and grid
------------------------------------

The routed clock report (``make compact-clock-report``)::

    clock     corner  flops     min    mean     max    skew   SRAM pins
    core_clk  slow     7024   1.653   1.733   1.818   0.165   0.764 to 0.872
    core_clk  fast     7024   0.736   0.771   0.795   0.060   0.359 to 0.409
    cfg_clk   slow      211   1.704   1.713   1.722   0.018   -
    cfg_clk   fast      211   0.714   0.719   0.724   0.010   -
    Mean latency at slow: core_clk - cfg_clk = 0.021 ns
    Mean latency at fast: core_clk - cfg_clk = 0.052 ns

Every SRAM leads the registers behind its read data by 0.871 to 0.936 ns at slow (r3 west 0.882 ns) and 0.341 to 0.395 ns at fast, within the 0.69 to 1.05 ns band. core_clk's mean register latency is 1.733 ns at slow against 1.727 ns in 3.0. Static IR drop is 1.01 mV (0.084%) on VDD and 0.69 mV on VSS, fed at 273 points per net, and the grid's DC current density is at most 16.1% of a limit, at a Via4 cut of VDD next to an SRAM (``make compact-em-check``).

Spares
------

The 328 spare cells of 3.0 (``make compact-spare-report``): 87 lie within 200 um of the register block's centre and 140 within 400 um (3.0: 87 and 122), and the 12 cfg_clk spare flops stand 11 to 41 um from it.

Density
-------

The kit's density rules on the filled GDS (``make compact-fill-density``, and ``make lp140-fill-density`` for 3.0):

- 3.0, released layout: every rule but TM2.c, the global TopMetal2 minimum, which belongs to the chip, as on every release.
- 4.0 with the earlier releases' fill rules: M2.j failed as well, with Metal2 at 32.17% against the 35% global minimum (windows 27.81 to 36.10%). The SRAMs cover 41.6% of the smaller die against 33.2%, and the fuller channels leave less room for fill, so the fill added 10.8 points of Metal2 against 21 in 3.0.
- 4.0 with its own fill rules (compact_140/fill.json, Metal2 fill down to 1 um squares at 0.45 um): Metal2 at 37.64% (windows 35.46 to 39.60%) by the project's density script. The kit's deck on that fill passes every rule but TM2.c, in 22 minutes::

    FAIL  drc          3 of 4 items passed, 1313 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (950.40, 693.63) in sittella_rsd

  The release run's sign-off DRC and LVS passed on the same fill.

Checks
------

The own checks on the recorded layout (``make compact-own-checks``) passed: the 4.0 sources equal the 3.0 sources file for file, so the 3.0 unit tests stand for them (score unit test, same-word counts, the NMS unit test and both mutant answers), the floorplan and scan checks against the outline limit and their fault on the 3.0 outline, the abstract and its fault, the abstract trial, the LEF comparison with 2.0 (names, edges and order equal, outline and places reported) and its fault, the hand-off SDC and timing sessions, the hand-off models, the flow checks, the feed points, the shift simulation through all eight chains, the X check, the placed netlist's equivalence with the RTL, the grid's current density and the flow against sign-off (within 2.7 ps on all eight figures).

Not done: no trial metal-only change on the 4.0 spares.
