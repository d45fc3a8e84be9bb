Release 2.1, metal-only change on 2.0
=====================================

Release 2.1 is the routed 2.0 database with the READY interrupt and ID revision 2 made in metal and vias on 2.0's spare and tie cells (the release 2.1 plan in doc/). ``make eco140-views`` builds it from the 2.0 final database to the filled GDS and the views in build/eco_140/views, in about 7 minutes after 2.0: synthesis of the 2.1 RTL, the patch onto the spares, rewiring and incremental routing, hold repair on a spare buffer, fill and views. No cell was added, removed, moved or resized, and no base layer changed.

.. image:: eco_area_2_1.png

The picture shows the change's area: the spares that it took (green), the four registers whose input it rewired (yellow) and their nets (cyan). The CORE_READY wire leaves the picture to the north, towards the bank that drives it.

The difference
--------------

The patch script (``eco_140/spare_patch.py``) simulated the routed 2.0 netlist and the 2.1 synthesis on 65,536 random values of their shared registers and ports. Three registers are new and four register inputs differ::

    spare_patch: u_axil_regs.rdata[0]$_DFFE_PP_/D from old net and candidates
    spare_patch: u_axil_regs.rdata[1]$_DFFE_PP_/D from old net and candidates
    spare_patch: u_axil_regs.rdata[5]$_DFFE_PP_/D from old net and new registers
    spare_patch: u_axil_regs.irq$_DFF_P_/D from old net and candidates
    spare_patch: 3 new registers on spare flops, 4 pins rewired, 21 spare gates

Each rewired input is the net it read in 2.0 with one term more or less. rdata[0] loses the ID's bit 0 term (old & ~(X & ~Y)), rdata[1] gains bit 1 (old | (~X & Y & Z)), rdata[5] gains READY and IRQ_ENABLE bit 5 behind their decodes, and irq gains the READY term. A first version of the script copied whole cones from the 2.1 netlist instead, which took 49 gates, 16 of them a22oi_1 against 15 spares, and an nor4_1 and an and3_1 of which the base has none. Expressing each point through the old net brought it to 17 gates before mapping.

The mapping onto free spares fitted at a reach of 400 um from the rewired registers. Within 150 and 250 um the spare grid holds too few inverters and NAND gates for any mapping. The equivalence checker proves the patched layout equal to the 2.1 RTL (``make eco140-equivalence``, EQUIVALENT, exit 0) and tells it from the 2.0 RTL (``make eco140-equivalence-fault``, first difference at s_axil_rdata[5]).

Layouts
-------

=======  ========  ================================================  =============================  ===================================
layout   commit    change                                            func slow setup / fast hold    result
=======  ========  ================================================  =============================  ===================================
A        17f08e5   the plan: 21 gates, 3 flops, no repair            +0.384 / +0.059 (flow)         frozen failed on the layers key
B        2f39435   review R2: hold repair on spare buffers to 0.08   +0.3835 / +0.0795 (sign-off)   SIGNOFF PASS, 30 checks, recorded
=======  ========  ================================================  =============================  ===================================

Layout A met every timing figure of 2.0 but its fast hold, which fell to +0.059 ns on the new CORE_READY copy, 9 ps above the build's target. Its sign-off run (logic, timing and layout only) failed the frozen check on nine items::

    fail layer/Metal1: 40 changes: _02236_ (Via1_XY new at 839.515 171.935), ...
    fail layer/Metal2: 64 changes: ...

The layers key of the frozen table holds the layers it names, and the configuration had named the layers that the change may touch. It now names TopVia1 and TopMetal1, which must stay, and base_layers holds the rest below Metal1.

Layout B took the review's R2: an endpoint of the change below 2.0's worst signed-off fast hold (0.08 ns) gets the nearest free spare buffer in front of it, decided on the extraction made as sign-off makes it (``eco_140/repair.tcl``)::

    ECO patched: setup 0.384 / 0.959 ns, hold 0.207 / 0.059 ns (slow / fast), 0 slew, load or fanout misses
    ECO: hold at spare_cfg_flop_6/D 0.060 ns, spare_sg13g2_buf_1_9 put in front of it

The copy's hold is now +0.11 ns at fast and +0.48 ns at slow, and the block's worst fast hold is 2.0's own (+0.0795 ns, an SRAM data input in u_bank_r5_odd). The router's own extraction read the copy's hold at +0.019 ns before and +0.063 ns after the repair, 40 to 50 ps below OpenROAD's extractor, which is why the repair decides on the latter.

What the change took
--------------------

=========================  =====================  ===================  =============================================
element                    spare                  place, um            connection
=========================  =====================  ===================  =============================================
core_ready_copy            spare_cfg_flop_6       (865, 130)           D from CORE_READY through spare_sg13g2_buf_1_9
status[5], READY           spare_cfg_flop_1       (828, 112)           RESET_B from the cfg reset tree
irq_enable[5]              spare_cfg_flop_4       (827, 134)           RESET_B from the cfg reset tree
hold buffer                spare_sg13g2_buf_1_9   near (865, 130)      CORE_READY to the copy
=========================  =====================  ===================  =============================================

The 21 gates are spare_sg13g2_inv_1 1, 2, 13 to 18, spare_sg13g2_nand2_1 4 to 7, spare_sg13g2_o21ai_1 4 to 6, spare_sg13g2_a22oi_1 1 and 2, spare_sg13g2_nand4_1 5 and 6, spare_sg13g2_a21oi_1_7 and spare_sg13g2_nand3_1_12, between x = 855 and 1066 um and y = 153 and 406 um (build/eco_140/flow/reports/spares_used.txt lists each with its place). 53 tie pins were cut from their tie nets (52 by the change, one by the repair), and one tie net, spare_tie_net_34, is left with its driver alone. The spare flops keep their clock and scan connections, so the eight chains are those of 2.0.

Sign-off's frozen figures: 0 cells added, removed, moved or resized, 67 nets rerouted (goal at most 100). Of these, 22 are new (4,053 um of wire) and 45 existing nets changed their pins or their route, from 9,260 to 12,341 um. The block's wire grew by 7,135 um, 0.36%.

Slack per group
---------------

Worst endpoint per group in sign-off's timing (``scripts/worst_paths.py``), the 2.0 layout against layout B:

=====================  ===============  ===============  ===============  ===============
group                  2.0, slow setup  2.1, slow setup  2.0, fast hold   2.1, fast hold
=====================  ===============  ===============  ===============  ===============
SRAM read              +0.384           +0.384           +1.408           +1.408
SRAM inputs            +4.292           +4.292           +0.080           +0.080
vote bank loop         +1.222           +1.222           +0.131           +0.131
between clocks         +3.156           +3.148           +0.126           +0.107
ports                  +1.050           +1.046           +0.094           +0.094
scan                   +3.605           +3.605           +0.093           +0.093
reset recovery         +2.776           +2.775           +0.338           +0.338
other logic            +1.019           +1.019           +0.109           +0.109
=====================  ===============  ===============  ===============  ===============

The fast hold between clocks is the repaired CORE_READY copy. The AXI4-Lite inputs lost most: their worst setup at slow went from +1.845 to +1.130 ns (s_axil_araddr[4] to rdata[0], through the spares of the read multiplexer), below the candidate input, which binds the ports group at +1.046 ns. The worst setup of that group and of the between-clocks group moved by 4 and 8 ps, on paths that were not traced further. The paths of the change at slow: rdata[0] +1.12 ns, irq +1.14, rdata[1] +1.44, rdata[5] +1.53, READY's input +2.29 and IRQ_ENABLE bit 5's +1.81 ns, all with the 8.5 ns AXI4-Lite input budget, and CORE_READY into the copy more than +3 ns.

Masks
-----

``make eco140-compare-masks`` compares the 2.0 and 2.1 filled GDS layer by layer, cell by cell and instance by instance::

    layer                    gds     class             added   removed
    Metal1.drawing             8/0   interconnect         44        23
    Metal2.drawing            10/0   interconnect        384       255
    Metal2.filler             10/22  interconnect        185       210
    Via1.drawing              19/0   interconnect         44        23
    Via2.drawing              29/0   interconnect        132        71
    Metal3.drawing            30/0   interconnect        419       177
    Metal3.filler             30/22  interconnect        283       340
    Via3.drawing              49/0   interconnect        110        15
    Metal4.drawing            50/0   interconnect        414        39
    Metal4.filler             50/22  interconnect        867      1100
    Via4.drawing              66/0   interconnect        122        10
    Metal5.drawing            67/0   interconnect        200        31
    Metal5.filler             67/22  interconnect       1854      2011
    compare_masks: 13 layers differ, masks Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    compare_masks: no base layer differs

``make eco140-fill-density`` runs sign-off's DRC with the kit's density rules on the filled 2.1 GDS: every rule passes but TM2.c, the global TopMetal2 minimum, as for the earlier releases, since TopMetal2 is the chip's (a listed miss).

The masks to redo are Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1 and every front-end layer are unchanged, fill included. The comparison fails on a copy of the 2.1 GDS with one nand2_1 moved by a site (``make eco140-compare-masks-fault``: Cont, pSD and NWell differ). The 2.1 LEF is byte for byte 2.0's (``make eco140-compare-lef``).

Clock report on the routed tree
-------------------------------

The clock report now reads the final database with the extracted parasitics. The tree builder aims at 0.15 ns. From the estimate at the tree stage to the routed extraction, the registers' spread grew by 0.026 ns in 1.0 and 0.124 ns in 2.0 at slow, so the routing reserve is 0.13 ns and the skew limit 0.28 ns. The two clocks' mean register latencies take the same limit, because the cfg_clk delay buffers balance them on the same estimated wires. On the routed 2.0 tree the core_clk registers came 0.146 ns earlier than the estimate at slow while cfg_clk stayed, so the gap that read -0.069 ns on the estimate at the tree stage (in the report's measure) reads -0.213 ns routed. That is over the 0.15 ns to which the tree was built and within the routed limit. Every path between the clocks is timed by sign-off, and the tightest, the 2.1 CORE_READY copy, keeps +0.107 ns at fast.

===========  =====================  =====================  ==================  ==================
release      skew, slow / fast      mean gap, slow / fast  SRAM lead, slow     SRAM lead, fast
===========  =====================  =====================  ==================  ==================
1.0          0.182 / 0.098          -0.067 / -0.023        not scheduled       not scheduled
1.1          0.183 / 0.099          -0.068 / -0.023        not scheduled       not scheduled
2.0          0.202 / 0.078          -0.213 / -0.050        0.786 to 0.899      0.316 to 0.375
2.1          0.201 / 0.078          -0.214 / -0.050        0.786 to 0.899      0.316 to 0.375
===========  =====================  =====================  ==================  ==================

Figures in ns, skew over the registers (and the SRAM pins in 1.0 and 1.1). The SRAM leads at slow are within the schedule's 0.69 to 1.05 ns. The reserve comes from the 1.0 and 2.0 trees themselves, so for those it describes what routing did, and for a later layout it is a limit. A tighter aim fails the report (``CTS_MAX_SKEW=0.04`` gives 0.17 ns and fails the 1.0 tree at 0.182 ns), and ``make grade-clock-report-fault`` still fails the routed 1.0 tree against the 2.0 schedule.

Refusal
-------

``make eco140-spare-fault`` puts an 8-bit scratch register on top of the 2.1 RTL and runs the patch script on the placed 2.0 netlist. It refuses and writes no patch::

    spare_patch: REFUSED: the change needs 11 new cfg_clk registers and the layout has 6 free spare flops on that clock: ...

Spares left for a next change
-----------------------------

Of the 260 spare cells, 235 are free after 2.1: 30 scan flops on core_clk and 3 on cfg_clk, 192 gates and buffers (31 inv_1, 21 buf_1, 17 a21oi_1, 17 nand3_1, 16 o21ai_1, 13 a21o_1, 13 a22oi_1, 12 nor3_1, 10 nand2_1, 8 a221oi_1, 6 nand4_1, 4 nand2b_1, 4 buf_2, 3 each of buf_4, buf_8, and2_1, and4_1, nor2_1 and nor2b_1, 2 xor2_1) and the 10 spare tie cells. Only three flops remain on cfg_clk, and the register block's own 200 um has too few inverters and NAND gates, so a next base should put more of both, and more cfg_clk flops, beside the register block.

Sign-off of layout B
--------------------

``make eco140-signoff-run SIGNOFF_FLAGS=--record`` on commit 90e6830, beside the locked limits, in 26 minutes::

    PASS  frozen       7 of 7 items passed, 127 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  bench        16 of 16 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 375 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  rtl          7 of 7 items passed, 463 s
    PASS  mutants      11 of 11 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: bench_pixels_per_cycle=0.9947 synth_cells=32467 ... power_mw=51.058 period_ns=7.14 setup_slack_ns=0.38351 hold_slack_ns=0.079541
    SIGNOFF PASS sittella_rsd_140_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The rtl check rests one compare point, u_pix_front.s2_gate, on random cycles, as in 2.0. The mutants were drawn in axil_regs and the top: 27 of 30 and 19 of 20 caught. The survivors are release 1.1's unread settings bit at the smoothing stage's input (in the top), s_axil_awvalid stuck high inside the write handshake, which only a master that drops AWVALID against the protocol could show, and the register clock gate's enable stuck open (drawn twice), which changes power alone and whose proof did not finish.

The own checks (``make eco140-own-checks``) passed on the same layout: the 2.1 model (41 tests), score unit (66,688 cells) and same-word tests (221 pairs at least), the routed clock report, the LEF against 2.0's, the masks and their damaged copy, the abstract and its trial chip, the hand-off SDC and the timing models, the feed points, the shift simulation through all eight chains, the four-state reset check, the equivalence with the 2.1 RTL and its difference from the 2.0 RTL, the refusal, the grid's current density and the flow against sign-off::

    mode   corner check    flow ns  sign-off ns  diff ps
    func   slow   setup     0.3839       0.3835      0.4
    func   fast   hold      0.0796       0.0795      0.1
    0 figures differ by more than 10 ps, 0 missing

The abstract check failed in the first pass of the own checks, because its rule read the facts of the 1.0 abstract, which had not been written in that build folder. It now reads those that the 2.1 views write, and passes.

Release run
-----------

A fresh clone of commit cf56bb3 beside the locked limits, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in 73 minutes. It rebuilt 1.0, the 1.1 ECO, 2.0 and the 2.1 change on it, and gave::

    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 144 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittella_rsd_140_eco: 31 passed; not applicable: rebuilt, levels, faults

with the own checks passing on all four layouts and nothing open, exit 0. The rebuilt final DEFs hash as those of the working checkout: 1.0 28e3b043..., 1.1 689011c8..., 2.0 5253c755... (as before this release) and 2.1 04d271aa....

