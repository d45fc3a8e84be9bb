Release 1.1 ECO
===============

Release 1.1 puts the dropped-candidate count (CAND_LAST bits 15:8) and the ID's revision byte into the routed 1.0 layout as a functional ECO. The plan, with the cases that its review found, is the release 1.1 plan in doc/. ``make eco-views`` runs every step from the patched copy of the sources to the filled GDS and the hand-off views in build/eco, in about five minutes, of which the netlist patch, placement, routing and repair take under one.

What the ECO did
----------------

The two syntheses, 1.0 and patched, were compared register by register in the equivalence checker. It listed 9 registers whose next state differs (``u_axil_regs.rdata`` bits 0 and 8 to 15) and 24 new ones (``dropped_count``, ``frame_dropped`` and ``cand_dropped``). ``eco/netlist_patch.py`` then copied their cones from the new netlist onto the netlist of the routed 1.0 layout, back to nets that the layout already has, and the layout script placed and routed the result. The logs of the first layout on commit d698374::

    netlist_patch: 24 new registers, 9 pins rewired, 140 gates copied
    ECO start: setup 0.602 / 1.259 ns, hold 0.190 / 0.081 ns (slow / fast)
    ECO: 172 cells added, 9 pins rewired
    ECO: 37 dead cells removed
    ECO: leaf buffer eco_clkbuf_leaf_1 added on clknet_6_28__f_core_clk beside clkbuf_leaf_196_core_clk
    ECO: placed and routed, overflow 0.0 edges 0 violations 0
    ECO patched: setup 0.600 / 1.258 ns, hold 0.191 / 0.081 ns (slow / fast), 16 slew, load or fanout misses
    ECO repaired: setup 0.661 / 1.271 ns, hold 0.169 / 0.085 ns (slow / fast), 0 slew, load or fanout misses
    ECO: 0 antenna violations

The flow's setup figure is below sign-off's because the flow's constraints leave scan_mode free. The 16 fanout misses are existing nets that the patch gave new loads past the limit of 8 (the entry 31 valid flag, the core reset and the scan enable among them). Repair put 21 buffers on them. The new flops went into two chains, ahead of ``u_cand_list.next_frame`` (16 flops, chain 1, now 1,012 flops) and of ``u_cand_list.u_output.cand_last[5]`` (8 flops, chain 0, now 1,003 flops). The other chains keep 995 to 996.

Cost
----

=========================  =====  ===============================================================================
cells                      count  types
=========================  =====  ===============================================================================
scan flops                 24     sg13g2_sdfrbpq_1
gates of the copied cones  140    31 inv_1, 15 o21ai_1, 14 a21oi_1, 14 nand3_1, 12 a22oi_1, 11 nand2_1, 10 a21o_1, 9 nor3_1, 6 a221oi_1, 6 nand4_1, 3 nand2b_1, 2 and2_1, 2 and4_1, 2 nor2_1, 2 nor2b_1, 1 xor2_1
tie cells                  8      sg13g2_tiehi, one for each new flop with a synchronous reset
clock leaf buffers         3      sg13g2_buf_8 (2) and sg13g2_buf_4 (1), as the neighbouring leaves
repair buffers             21     17 buf_1, 3 buf_2, 1 buf_4 (fanout of existing nets)
added                      196    sign-off figure cells_added (goal at most 250)
removed                    37     14 a22oi_1, 6 nor2_1, 4 a21oi_1, 3 inv_1, 3 nand2_1, 7 others: the 1.0 read multiplexer for rdata bits 0 and 8 to 15 (cells_removed, at most 37)
moved, resized             0, 0   no start cell moved or changed size (cells_moved, at most 0)
filler cells               -168   409 removed where the new cells went, 241 laid again in the gaps
=========================  =====  ===============================================================================

Each leaf buffer copies the type of the leaf beside it. Of the nets, 196 are new, 37 went with the removed cells and 186 were rewired, 419 in all by ``make eco-wire-change``. Sign-off's frozen check counts 418 rerouted nets (figure nets_rerouted, goal at most 520). We did not find the net that the two counts treat differently. ``make eco-wire-change`` gives the wiring::

    nets: 196 added, 37 removed, 186 rewired
    wire of added nets: 19804 um, of removed nets: 764 um
    wire of rewired nets: 17102 um before, 18816 um after
    total wire: 1916283 um before, 1937038 um after (+20755 um)

So the change costs 1.1% of the block's wire. Most of it is the new nets between the new flops, which the placement put between the register block and the candidate list's output stage (x 870 to 950 um), and the list's state near x 1,340 um.

.. image:: eco_area.png

The picture (``make eco-picture``) shows the cells of the area, the 175 cells that the patch added in one colour (repair buffers aside), the nine rebuilt rdata flops at the south edge in another, and the signal nets of the new cells.

Timing before and after
-----------------------

Worst slack by group in the functional mode, ns, from sign-off's reports sorted by ``scripts/worst_paths.py``. 1.0 is the 1.0 sign-off in the clean checkout of commit 8c2a12c (``make signoff SIGNOFF_FLAGS=--record``), 1.1 the ECO's sign-off of the same layout, which is identical in that checkout and in the working one (the final DEFs hash alike).

==============  ======  ======  ======  ======  ======  ======  ======  ======
group           setup slow      setup fast      hold slow       hold fast
--------------  --------------  --------------  --------------  --------------
\               1.0     1.1     1.0     1.1     1.0     1.1     1.0     1.1
==============  ======  ======  ======  ======  ======  ======  ======  ======
SRAM read       +0.947  +0.947  +5.584  +5.584  +4.941  +4.941  +1.771  +1.771
SRAM inputs     +6.484  +6.484  +7.541  +7.541  +0.191  +0.192  +0.080  +0.080
vote bank loop  +2.092  +2.092  +5.855  +5.855  +0.409  +0.409  +0.135  +0.135
between clocks  +4.724  +4.722  +6.773  +6.758  +0.546  +0.561  +0.125  +0.132
ports           +2.072  +1.861  +3.508  +3.479  +0.333  +0.334  +0.094  +0.094
scan            +5.102  +5.100  +5.734  +5.733  +0.325  +0.326  +0.089  +0.089
reset           +3.881  +3.846  +6.536  +6.522  +0.968  +0.974  +0.347  +0.349
other logic     +1.986  +1.986  +5.737  +5.737  +0.395  +0.395  +0.109  +0.109
==============  ======  ======  ======  ======  ======  ======  ======  ======

The SRAM read that binds setup, and the SRAM enables that bind hold, did not move. The one group that lost slack is ports: the new cand_dropped flops take the last record's acceptance from m_axis_cand_tready at the east edge, and the placement put them beside the register block, where their loads are, about 1.2 mm from that pin (+1.861 ns at slow, from +2.072 on the output stage's own flops). Within the ports group, the AXI4-Lite inputs into the rebuilt read multiplexer lost 0.266 ns at slow (+4.550 to +4.284 ns, ``s_axil_araddr[3]`` to ``rdata[8]``), which the group's worst figure does not show. The shift mode is unchanged within 25 ps in every group. The ECO's flow timing agrees with its sign-off within 0.5 ps on all eight figures (``make eco-correlation``).

Metal alone
-----------

1.0 has no spare cells, so the change could not have been made in metal alone. It needed 24 flops, 140 gates and 3 clock buffers in new sites, besides the 21 repair buffers and 8 tie cells, 3,043 um2 of cells in all. A spare set that would have made it a metal-only change takes each type that this ECO used, a quarter more of it, spread over the south half around the candidate list and the register block (about 600 x 400 um):

- 30 sg13g2_sdfrbpq_1 on ungated core_clk leaves, stitched into the chains, and 3 sg13g2_buf_8 and 3 sg13g2_buf_4 on parents with room, for leaves and repair;
- the gates: 39 inv_1, 19 o21ai_1, 18 a21oi_1, 18 nand3_1, 15 a22oi_1, 14 nand2_1, 13 a21o_1, 12 nor3_1, 8 a221oi_1, 8 nand4_1, 4 nand2b_1, 3 each of and2_1, and4_1, nor2_1 and nor2b_1, and 2 xor2_1;
- 22 buf_1 and 4 buf_2 for fanout repair, and 10 tie cells.

That set takes about 3,900 um2, 0.5% of the cell area. A metal-only ECO would still need its inputs tied and its flops held, and its routes would be longer than those of cells placed where the logic wants them.

Checks of the ECO layout
------------------------

- Sign-off's equivalence check proves the ECO layout's netlist equal to the patched synthesis, register by register, and its rtl check compares it with the patched RTL. ``make eco-equivalence`` proves the same netlist equal to the patched RTL in the equivalence checker, and ``make eco-equivalence-fault`` shows that the checker tells it apart from the 1.0 RTL (s_axil_rdata[11] differs).
- The frozen check finds ports, pins, pin order and outline unchanged, and only the 37 listed cells removed.
- The clock report of the ECO layout (``make eco-clock-report``) gives the same core_clk latencies as 1.0, 1.206 to 1.388 ns at slow with 6,994 flops on the tree, so its skew of 0.183 ns stays within the report's limit of 0.30 ns. Sign-off's clock skew figure went from 0.1504 ns in 1.0 to 0.1515 ns, against the tree builder's aim of 0.15 ns, which 1.0 already passed by 0.4 ps, and its port register skew from 0.0641 to 0.0648 ns (limit 0.5 ns).
- The scan shift simulation runs through all eight chains of the ECO netlist at the lengths above.
- The kit's density rules on the ECO's filled GDS (``make eco-fill-density``) fail on TM2.c alone, the global TopMetal2 minimum that the chip meets, as for 1.0::

    FAIL  drc          3 of 4 items passed, 1193 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1075.68, 767.34) in sittella_rsd


Sign-off runs
-------------

In a clean checkout of commit 8c2a12c beside the locked limits, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the 1.0 layout and the ECO and ran both configurations and the own checks on both layouts, in 57 minutes::

    SIGNOFF PASS sittella_rsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sittella_rsd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The same checkout at commit c9d3b9c, which added the records, then ran the ECO's configuration under the release bars (``make eco-signoff-run SIGNOFF_FLAGS=--release``)::

    PASS  frozen       6 of 6 items passed, 116 s
            note: placement: frozen.except allows 37 changes
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  rtl          7 of 7 items passed, 401 s
            note: not a full proof: 2 of 24141 compare points rest on 20000 random cycles (u_pix_front.s2_gate, u_score_path.stage3_low[10])
    PASS  mutants      11 of 11 items passed, 534 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults

A fresh clone of commit a3f4475 (the 1.1 testbench with the review's reset case E9, the ECO scripts sharing their slack figures, the layout unchanged) ran ``make signoff SIGNOFF_FLAGS=--release`` in 27 minutes, with the own checks passing on both layouts::

    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults

With sign-off version 1.6d, the checkout at commit caef297 rebuilt both layouts and their views from an empty
build folder in 9 minutes. At commit 260daf1, which adds the shift simulation's tied clock gate case and
changes no input of the layouts, ``make signoff SIGNOFF_FLAGS=--release`` then gave the same two lines in 19
minutes, with every own check passing on both layouts, ``eco-scan-sim-gate-fault`` among them (then on
entry 0's gate). The current density checks (``make em-check``, ``make eco-em-check``) came in the next
commit and passed on the files of this run.

Last, a fresh clone of commit f89c520 ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in 26 minutes: the same two lines, and every own check passing on both layouts, the current density
checks and the tied clock gate case on entry 16's gate among them.

What failed on the way
----------------------

- The first patch put a wrong gate into ``dropped_count[6]``: sign-off's equivalence check failed on that register. A net of the new netlist that the new ``dropped_count`` reaches only when the count is 127 had been taken, by its random values, as the complement of an existing layout net. The patch now copies every net that a new register reaches, and nets that random values seldom move, and the check passes.
- The first clock placement added a leaf buffer for each new flop and stopped, because it timed each new leaf from the origin and took a parent net with no room. Leaves now count from their own new places, and parents are taken only with room under the fanout limit.
- The first full sign-off of the ECO failed its mutant check on the configuration alone: keep entries for the modules that are built only with parameters matched no instance. They are left out, and no mutant was drawn in them.

Unchecked
---------

- Sign-off's rtl check rests two compare points on random cycles in 1.1, where 1.0 had one: u_pix_front.s2_gate as before, and u_score_path.stage3_low[10], which the resynthesis of the unchanged score path built differently. The equivalence check proves the ECO netlist against the patched synthesis in full, and the equivalence checker proves it against the patched RTL (``make eco-equivalence``).

- The read multiplexer was rebuilt from the new synthesis, so 37 start cells went where a hand-made patch would have added one AND-OR term per bit and removed none.
- Two mutants survive. One inverts bit 22 of settings set 1 (k3 bit 0) at the score smoothing stage's input, which reads only SCORE_THR, so no test can see it and sign-off's proof did not finish. The other holds one list entry's clock gate test enable at 0, which shows only with scan_mode high. The RTL testbench drives the design at its ports in the functional mode. A bench run with a checker bound into every clock gate cell, counting gated against free clock edges with scan_mode high, was tried: sign-off's design check refused it (``bench/inside: 1 places where the bench reaches inside the design``, and 13 runs where at most 12 are allowed), so it was not kept and no RTL test catches this mutant. The shift simulation on the routed netlist does: ``make eco-scan-sim-gate-fault`` ties the test enable of u_cand_list.g_entry[16]'s gate to 0 in a copy of the ECO netlist, and chain 0 then fails its length, flush and random-pattern checks (the same target on 1.0's netlist, ``make scan-sim-gate-fault``, fails likewise).
