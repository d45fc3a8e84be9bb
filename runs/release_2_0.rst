Release 2.0 at 140 MHz
======================

Release 2.0 is a new layout of the release 1.1 function at core_clk 7.14 ns, on the 1.0 outline and pins (the release 2.0 plan in doc/). ``make grade-views`` builds it from the patched copy of the sources to the filled GDS and the views in build/grade_140/views, in about 10 minutes. The plan closes it by the physical design alone, and no RTL change was needed: the first layout met 7.14 ns with +0.35 ns at sign-off.

.. image:: routed_layout_2_0.png

Schedule trial
--------------

Before the first layout we tried the tree builder's schedule on the routed 1.0 flow's placed database, with the functional constraints at 7.14 ns, in a scratch session (not kept): a clock latency on the 16 SRAM clock pins, built as skew. Mean latencies at slow, after the tree:

======================  ==============  =============  ==================
SRAM pin latency set    registers, ns   SRAM pins, ns  worst setup, ns
======================  ==============  =============  ==================
none                    1.207           1.12 to 1.18   -0.38 (SRAM read)
-0.6 ns                 1.666           1.03 to 1.12
+0.6 ns                 1.652           2.20 to 2.27
======================  ==============  =============  ==================

The builder makes the lead by delaying the registers' branches, not by shortening the SRAMs'. That decided the mechanism of the plan.

Layouts
-------

Each layout was judged at global route against the groups of the plan, then routed, repaired on sign-off's extraction and timed in full. Flow figures are the functional mode at slow (setup, hold) and fast (hold).

============  ========  ===============================================  ====================  ==========================  ===========================
layout        commit    change                                           global route          final                       sign-off
============  ========  ===============================================  ====================  ==========================  ===========================
A             af8d893   plan: SRAM pins 0.8 ns early, 254 spares         +0.307, hold +0.100   +0.271 / +0.151 / +0.066    +0.349, hold +0.066; record has no row
B             53c6388   review: 0.9 ns, 6 cfg_clk spare flops            +0.314, hold +0.100   +0.419 / +0.230 / +0.079    PASS, 29, recorded; models check fails
C             ff97f65   core_clk root buffer beside its pin              +0.326, hold +0.101   +0.384 / +0.207 / +0.080    PASS, 29, recorded; own checks pass
============  ========  ===============================================  ====================  ==========================  ===========================

Layout A came out of the first run of the plan as written. Two script faults stopped it on the way: the SRAM clock query matched 32 pins, the BIST clocks among them, and the spare tie cells were held before their outputs were joined (ODB-0369). Both were fixed before the layout was built. Its sign-off run passed every check but the record, which had no row for the new configuration yet. Worst per group, functional mode (``scripts/worst_paths.py``)::

    func slow setup: SRAM read +0.349, SRAM inputs +4.446, vote bank loop +0.873, between clocks +3.715, ports +1.016, scan +3.708, reset +3.132, other logic +0.876
    func fast hold:  SRAM read +1.417, SRAM inputs +0.077, vote bank loop +0.145, between clocks +0.136, ports +0.083, scan +0.066, reset +0.366, other logic +0.131

Every group closed with the margins the plan projected or better. The SRAM read is +0.349 ns against the plan's +0.30, the vote loop +0.873 against +0.72, and the candidate ready input +1.016 against +0.49. The output stage was placed about 770 um from the east edge, between the candidate list and the pins, and its input path met by a wide margin.

Layout B took the plan's review (F1 to F9 in the design review). The advance went to 0.9 ns, and six spare flops on cfg_clk joined chain 7. The SRAM read improved to +0.419 ns. The recorded sign-off run gave SIGNOFF PASS (29 checks, 0.9947 pixels per cycle, 50.88 mW), but the own model check failed::

    FAIL slow pixel_out setup: wrapper 2.6292 ns against flat 2.6517 ns, -22.6 ps (limit 20.0 ps)
    FAIL slow cand_out setup: wrapper 1.6586 ns against flat 1.6841 ns, -25.5 ps (limit 20.0 ps)

The wrapper's clock arrivals were about 20 ps later than the flat block's, on outputs and inputs alike. The core_clk pin is on the south edge and the tree's root had been placed 750 um north of it, so the port net carried 86 fF (52 fF in 1.0, where the same check gave 17 ps). A timing model lumps that wire into the pin's capacitance. The wrapper's own constraints were also still at 8.51 ns, which the first run of the check showed as 1.37 ns of setup on every core_clk group. They now take CORE_PERIOD as the block's constraints do.

Layout C puts a held sg13g2_buf_16 beside the core_clk pin, so that the port net is its input alone, and the tree is built behind it. The model check then gives 15.5 ps at most (cand_in setup at slow), and the flow's final setup is +0.384 ns.

Sign-off of layout C
--------------------

``make grade-signoff-run SIGNOFF_FLAGS=--record`` on commit ff97f65, beside the locked limits, in 26 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 24141 compare points rest on 20000 random cycles (u_pix_front.s2_gate)
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_pixels_per_cycle=0.9947 synth_cells=32420 die_area_um2=3.3016e+06 ... power_mw=51.056 period_ns=7.14 setup_slack_ns=0.38351 hold_slack_ns=0.079541
    SIGNOFF PASS sittella_rsd_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst per group (``scripts/worst_paths.py``), against the plan's projection from 1.1:

=====================  ==============  ==================  ==================
group                  plan, 7.14 ns   func slow setup     func fast hold
=====================  ==============  ==================  ==================
SRAM read              +0.34           +0.384              +1.408
other logic            +0.616          +1.019              +0.109
vote bank loop         +0.722          +1.222              +0.131
ports                  +0.491          +1.050              +0.094
between clocks         +3.352          +3.156              +0.126
scan                   +3.730          +3.605              +0.093
reset recovery         +2.476          +2.776              +0.338
SRAM inputs            about +4.2      +4.292              +0.080
=====================  ==============  ==================  ==================

The clock gates in front of the SRAMs (review F2) keep +2.005 ns of enable setup at slow (u_bank_r7_odd), and the worst gate of any kind +1.719 ns (u_pix_front.u_start_gate, from s_axis_pix_tvalid). Shift mode has +7.394 ns of setup at slow, hold as in the functional mode.

The own checks (``make grade-own-checks``) all passed on the same layout: the 1.1 model, score unit (66,688 cells) and same-word tests (221 to 333 pairs per bank), the clock report and its fault case, the floorplan and scan check with the fixed outline, the abstract and its trial chip, the LEF against 1.0's (8 items) and its damaged copy, the hand-off SDC against this run and the timing models in a wrapper (15.5 ps at most), the flow check, feed points, the shift simulation through all eight chains and the reset check, the placed netlist's equivalence with the 1.1 RTL, the grid's current density (16.1% of a limit at most, Via4) and the flow against sign-off::

    mode   corner check    flow ns  sign-off ns  diff ps
    func   slow   setup     0.3839       0.3835      0.4
    func   fast   hold      0.0796       0.0795      0.1
    0 figures differ by more than 10 ps, 0 missing

=================================  ===================================================
figure                             release 2.0, layout C
=================================  ===================================================
setup, func slow / shift slow      +0.384 / +7.394 ns
hold, func fast / slow             +0.080 / +0.207 ns (post-route target 0.05 ns)
port register skew                 0.063 ns
power, workload                    51.06 mW (11.57 clock, 9.32 SRAMs, 27.88 registers)
IR drop                            1.02 mV (0.085%)
coverage, lines / branches         99.796% / 99.765%
mutants, every module              30 of 30, control 20 of 20
throughput, routed netlist         0.9947 pixels per cycle
cells                              32,420 synthesized, 754,750 um2 of cells
wire                               1.96 m, Metal2 to Metal5
=================================  ===================================================

Release run
-----------

A fresh clone of commit 9015772 (layout C and its records), beside the locked limits and with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release`` in 43 minutes. It rebuilt 1.0, the 1.1 ECO and 2.0, and gave::

    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittella_rsd_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the own checks passing on all three layouts and the figures of the recorded run. Nothing was open. The rebuilt final DEFs hash as those of the working checkout: 1.0 28e3b043..., 1.1 689011c8... (as before the flow was shared between the grades) and 2.0 5253c755.... CI (``bash .ci/run``, empty HOME) passed in a fresh clone of commit 77e5be3, 16 steps, 0 failed.

Clock tree
----------

Layout C, at slow on the placement's estimate (``make grade-clock-report``)::

    clock     corner  flops     min    mean     max    skew   SRAM pins
    core_clk  slow     7024   1.942   1.967   2.021   0.078   1.047 to 1.172
    core_clk  fast     7024   0.889   0.969   1.008   0.119   0.549 to 0.623
    cfg_clk   slow      202   2.032   2.036   2.040   0.008   -
    cfg_clk   fast      202   0.866   0.871   0.875   0.009   -

Sign-off's clock skew figure reads 0.203 ns on the routed layout (0.150 ns in 1.0, against the tree builder's aim of 0.15 ns with its routing reserve), and the clock report's spread of the registers alone is 0.078 ns at slow and 0.119 ns at fast on the placement's estimate, within its limit of 0.30 ns. The tree builder made 1,338 core_clk buffers (1,156 in 1.0) and 45 on cfg_clk, and 11 delay buffers bring cfg_clk's mean latency to core_clk's (-0.036 ns at slow, +0.115 ns at fast after the tree). Each SRAM's A_CLK leads the earliest register behind its read data by 0.79 to 0.91 ns at slow and 0.33 to 0.39 ns at fast on that estimate (0.786 to 0.899 and 0.316 to 0.375 ns on the routed tree, read later with the routed clock report of the release 2.1 record, which also finds the two clocks' mean latencies -0.213 ns apart at slow, against -0.069 ns on the estimate in the report's own measure). Hold repair put 250 buffers in after the tree and 189 at global route, against 808 and 77 in 1.0, since the SRAM inputs, which needed most of them, now have the advance to spare.

Spare cells
-----------

``grade_140/spares.tcl`` made 260 spare cells and 74 tie cells for their inputs, 4,844 um2 in all (0.6% of the cell area): 36 sg13g2_sdfrbpq_1 (30 on core_clk, 6 on cfg_clk), 3 buf_8, 3 buf_4, 4 buf_2, 22 buf_1, 39 inv_1, 19 o21ai_1, 18 a21oi_1, 18 nand3_1, 15 a22oi_1, 14 nand2_1, 13 a21o_1, 12 nor3_1, 8 a221oi_1, 8 nand4_1, 4 nand2b_1, 3 each of and2_1, and4_1, nor2_1 and nor2b_1, 2 xor2_1, and 5 each of tielo and tiehi. In the routed layout 200 of them lie in the main box (x 819 to 1,421 um, y 76 to 446 um) around the candidate list and the register block, with the six cfg_clk flops at x 819 to 861 um, y 110 to 132 um, beside the register block, and 15 in each box around the pixel front end (x 395 to 540, y 215 to 370), the vote generator (x 818 to 947, y 911 to 1,066), the score path (x 1,243 to 1,382, y 866 to 1,021) and the suppression stage (x about 1,400 to 1,722, y 83 to 306). Instance names start with ``spare_``, and tie cells with ``spare_tie_``.

The 36 spare flops are in the scan chains (chains 0 to 6 of 1,003 or 1,004 flops, chain 7 of 202) and on ungated leaves of their clocks. A later change uses a spare gate by cutting its tie net and routing to its pins, and a spare flop by cutting its D and reset ties. Its clock and scan connections stay.

Density
-------

``make grade-fill-density`` runs sign-off's DRC with the kit's density rules on the 2.0 filled GDS. As for 1.0 and 1.1, it fails on the global TopMetal2 minimum alone, the chip's layer, and stays in as a listed miss::

    FAIL  drc          3 of 4 items passed, 1202 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1075.68, 767.34) in sittella_rsd

What is not checked
-------------------

- The spares have not been used by a trial metal-only change.
- The schedule trial ran in a scratch session, and its script was not kept.
