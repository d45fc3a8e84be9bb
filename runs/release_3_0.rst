Release 3.0, power at 140 MHz
=============================

Release 3.0 is a new layout, all layers, of the release 2.1 function with 129 more clock gates, on the 2.0 outline, pins, keep-out and grid (the release 3.0 plan in doc/). ``make lp140-views`` builds it from the 3.0 RTL (the 2.1 sources with lp_140/rtl.patch) to the filled GDS and the views in build/lp_140/views/, in about 12 minutes: synthesis, placement with the corrected spares and scan stitching, the clock tree with 2.0's SRAM lead, routing, the ECO stage with the cfg_clk balance step, fill, density and views. The first layout built from the plan met the power goal by 8.6 mW and every timing figure, so the plan's second and third attempts (a smaller SRAM lead, the narrower retire buffer enable) were not needed.

.. image:: routed_layout_3_0.png

Layouts
-------

======  ========  ==============================================  ===========================  ========  ================================================
layout  commit    change                                          func slow setup / fast hold  power mW  result
======  ========  ==============================================  ===========================  ========  ================================================
3.0-A   d1023bc   the plan: 129 gates, spares, balance step       +0.392 / +0.067              34.784    sign-off FAIL: rtl (RTL not read), record (no row)
3.0-B   72b5851   gated arrays packed                             +0.423 / +0.067              34.285    SIGNOFF PASS recorded; equivalence without answer
3.0-C   1820387   each gated entry a register of its own          +0.418 / +0.089              34.324    SIGNOFF PASS, 29 checks, recorded; the release
======  ========  ==============================================  ===========================  ========  ================================================

Layout A passed every check of sign-off but two. The record had no row for the new configuration yet, and the rtl check could not read the RTL::

    ERROR rtl          0 of 1 items passed, 76 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The check's RTL reader takes an unpacked array whose entries are written in processes of their own as a memory, and with a gated clock per entry it became a memory with write ports on several clocks, which the reader's memory mapping leaves unmapped. Seven arrays were read so: the entries of the four gated record FIFOs (score path dump and cell FIFOs, NMS output FIFO, candidate dump input), the score path's retire buffer data and word information, and the pixel front end's line queue. The vote queues and the vote generator's buffer were packed arrays already and were read as registers.

Layout B declared the seven as packed arrays. Its recorded sign-off run passed, but the equivalence checker then found no relation between the registers of the 3.0 synthesis and either RTL, its own included, and CI failed on it::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

With both resets named, the search used up its share at 842 s. Layout C keeps the arrays unpacked and makes each gated entry a register of its own in its generate block, which drives its place in the array by a continuous assignment. The reader sees no memory, and the checker proves the 3.0 synthesis equal to the 2.1 RTL in 57 s. The rtl check then left the score path's read pointer bits and slot counter without a partner, though synthesis keeps both under their names, and 2,448 registers behind them differed in its comparison. The configuration listed the two under [[retimed]] with that reason, and the check passed with one compare point (u_pix_front.s2_gate) on random cycles, as in 2.0. Run again later without the entry, the check paired and proved both, and the entry left the configuration (run record "RTL check of 3.0 without the retimed entry"). Every figure below is layout C's.

Power, 2.0 against 3.0
----------------------

Both figures are sign-off's power check on the workload at the typical corner, with the testbench's activity and the routed parasitics. The 3.0 figure is that of the recorded run of layout C (``make lp140-signoff-run SIGNOFF_FLAGS=--record``), the 2.0 figure that of a power run on 2.0 rebuilt from this checkout (final DEF 5253c755..., ``signoff run signoff/sittella_rsd_140.toml --only power``), equal to its recorded 51.056 mW. ``make grade-power-table lp140-power-table lp140-power-compare`` breaks them down.

=====================  =========  =========  ==================
figure, mW             2.0        3.0        change
=====================  =========  =========  ==================
workload power         51.056     34.324     -16.733 (-32.8%)
clock network          11.570     7.970      -3.600
registers              27.884     14.659     -13.225
SRAMs                  9.316      9.317      +0.001
logic                  2.286      2.377      +0.091
leakage                0.011      0.011      0
=====================  =========  =========  ==================

By unit (each unit with its flops, gates and SRAMs; the clock tree apart)::

    unit                           2.0     3.0     change
    clock tree buffers             11.452  7.494   -3.958
    u_pix_front                    10.027  9.747   -0.280
    u_score_path                   7.018   1.776   -5.242
    u_nms                          3.379   2.556   -0.823
    u_vote_gen                     2.948   2.720   -0.228
    top-level logic                2.286   2.377   +0.091
    u_bank_r3_odd                  2.186   1.147   -1.039   (each of the six banks -0.88 to -1.04)
    u_cand_list                    1.338   0.692   -0.646

The register groups that the plan gated, and two that it left (loads % is the share of workload cycles in which the group takes a new value, on the 2.1 RTL). The entries that 3.0 gates one by one are registers of their own and are summed under the 2.0 array's name::

    register group                    flops  2.0    3.0    change  loads %
    u_score_path.buffer_data          768    4.211  0.511  -3.700  22.7
    u_vote_gen.push_entry             220    1.254  1.257  +0.002  51.9   (not gated)
    u_score_path.u_dump_fifo.entries  136    0.807  0.133  -0.675
    u_bank_*.u_queue.entries (six)    990    4.612  0.119  -4.493  about 7
    u_vote_gen.current                104    0.578  0.577  -0.001  52.0   (not gated)
    u_score_path.buffer_info          112    0.563  0.068  -0.495
    u_nms.u_output_fifo.entries       90     0.537  0.002  -0.535  0.2
    u_vote_gen.buffer                 90     0.488  0.244  -0.244
    u_cand_list.u_dump_input.entries  68     0.410  0.063  -0.347
    u_pix_front.line_queue            54     0.295  0.010  -0.285
    u_score_path.u_cell_fifo.entries  46     0.283  0.060  -0.224

Clock network by level (buffers, then mW). 3,995 flops were clocked without a gate in 2.0 and 1,067 in 3.0::

    level                                         2.0           3.0
    core_clk root buffer                          1     0.042   1     0.056
    core_clk root to gates and ungated flops      721   7.995   262   4.214
    core_clk clock gates                          44    0.117   173   0.475
    core_clk behind the gates                     609   3.126   1305  2.959
    core_clk SRAM branch                          8     0.060   10    0.060
    cfg_clk, all levels                           56    0.229   48    0.206
    clock network                                 1395  11.570  1626  7.970

Against the plan: the queues (P1) gave 4.5 mW against 4.1 estimated, the retire buffer (P2) 4.2 against 4.1, the five FIFO and line queue groups of P3 in the table 2.1 against 1.3 estimated for all of P3, and the tree (P5) 3.6 against 2.3. The trunk lost 459 buffers, because the tree builder put the newly gated sinks behind their gates, and the gates themselves cost 0.36 mW. The SRAMs are unchanged to a few microwatts, as the plan expected: every access stays.

SRAM accesses per accepted pixel on the workload, the same in both releases: the luma line store 1.0 read and 1.0 write (7.23 mW), the score line store 0.39 and 0.38 (1.13 mW), each vote bank 0.17 reads and 0.18 writes (about 0.16 mW).

Idle and blanking
-----------------

The project's own runs (``make grade-idle-power lp140-idle-power``) simulate the routed netlist with the kit's models, take 4,000 core_clk cycles of activity and time the power on a typical extraction of the final DEF. Idle starts 66 cycles after the memory clearing with no pixel sent, and blanking after the last record of a 16-line frame. These figures have no target.

==========  ========  ========
window      2.0 (mW)  3.0 (mW)
==========  ========  ========
idle        32.839    14.308
blanking    32.415    13.759
==========  ========  ========

In 2.0 both windows are the clock pins of the ungated flops (23.9 mW) and the tree (8.4 mW). In 3.0 these fall to 8.1 and 5.5 mW. The score line store still draws 0.30 mW at idle from its address pins, and one retire buffer entry per bank stays clocked (review L9), both left as the plan says.

Timing
------

Worst slack per group, functional mode, from sign-off's timing of each layout (``scripts/worst_paths.py`` on the run folders; 2.0 is its rebuilt release layout)::

    group                 setup at slow        hold at fast
                          2.0      3.0         2.0      3.0
    SRAM read             +0.384   +0.418      +1.408   +1.419
    SRAM inputs           +4.292   +4.101      +0.080   +0.091
    vote bank loop        +1.222   +1.180      +0.131   +0.135
    clock gate enables    +1.906   +1.226      +0.426   +0.200
    between clocks        +3.156   +3.571      +0.126   +0.130
    ports                 +1.050   +1.030      +0.094   +0.101
    scan                  +3.605   +3.505      +0.093   +0.089
    reset                 +2.776   +2.623      +0.338   +0.326
    other logic           +1.019   +0.844      +0.109   +0.095

Hold into the SRAMs at slow is +0.207 ns, as in 2.0. The shift mode's worst setup at slow is +7.600 ns, on the path delay from cfg_rst_n to the first stage of its synchronizer, and its clocked paths keep at least +26.703 ns (the 3.0 part of the timing and power-grid summary). The worst gate enable at slow is a candidate list entry gate of 2.1, fed by another entry's valid flag (+1.226 ns); the worst of the new gates is an NMS output FIFO entry gate, whose enable comes from the candidate list's input FIFO (+1.660 ns). The worst fast hold of the block, +0.089 ns, is a scan path, above the build's 0.05 ns target. Static IR drop is 0.948 mV (0.079%, 1.02 mV in 2.0), and the grid's current density is in the own checks' run (``make lp140-em-check``).

Cells and area
--------------

==============================  ==========  ======================
figure                          2.0         3.0
==============================  ==========  ======================
synthesized cells               32,420      32,537 (2.1: 32,467)
clock gates                     45          174
flops                           7,190       7,193 (as 2.1)
clock tree buffers, both        1,395       1,626
spare cells (ties apart)        260         328
standard cell area, um2         754,752     759,753 (+5,001, +0.7%)
cells and macros, um2           1,851,143   1,856,154
utilization of the core         57.4%       57.6%
==============================  ==========  ======================

Spares
------

``lp_140/spares.tcl`` places 328 spare cells and 90 tie cells (5,792 um2): 2.0's types with 60 inv_1, 32 nand2_1, 12 nor2_1, 8 nand2b_1, 4 xor2_1, 4 and2_1, 4 nor2b_1 and 20 each of o21ai_1, a21oi_1 and nand3_1, and 42 spare flops, 12 of them on cfg_clk. ``make lp140-spare-report`` counts them around the register block (cells from x 770 to 1,017 um and y 11 to 219 um, centre (868, 114))::

    type        2.0: total / within 200 um / within 400 um    3.0: total / within 200 um / within 400 um
    inv_1       39 /  6 / 20                                  60 / 15 / 27
    nand2_1     14 /  0 /  7                                  32 /  8 / 12
    a21oi_1     18 /  4 /  8                                  20 /  5 / 10
    o21ai_1     19 /  5 / 12                                  20 /  5 /  5
    nand3_1     18 /  3 /  8                                  20 /  5 /  6
    a22oi_1     15 /  0 /  8                                  16 /  4 /  6
    nand4_1      8 /  0 /  4                                   8 /  2 /  2
    all        260 / 42 / 129                                328 / 87 / 122

The 2.1 change took 8 inv_1, 4 nand2_1, 3 o21ai_1, 2 a22oi_1, 2 nand4_1, 1 a21oi_1 and 1 nand3_1 and fitted only at 400 um in 2.0. Within 200 um of the block, 3.0 holds each of these types in that number or more. Within 400 um it holds fewer o21ai_1 than 2.0 (5 against 12), because the register block's box took a quarter of the set and the rest spread wider. The 12 cfg_clk spare flops lie 9 to 40 um from the block's centre, at x 846 to 896 um and y 87 to 147 um, and sit on chain 7 (211 flops). No trial metal-only change has been mapped onto the 3.0 spares.

Clock tree on the routed layout
-------------------------------

``make lp140-clock-report`` reads the final database with its extraction::

    clock     corner  flops     min    mean     max    skew   SRAM pins
    core_clk  slow     7024   1.640   1.727   1.834   0.194   0.830 to 0.916
    core_clk  fast     7024   0.717   0.769   0.802   0.085   0.374 to 0.422
    cfg_clk   slow      211   1.735   1.781   1.799   0.064   -
    cfg_clk   fast      211   0.720   0.754   0.769   0.049   -
    Mean latency at slow: core_clk - cfg_clk = -0.055 ns
    Mean latency at fast: core_clk - cfg_clk = 0.015 ns
    PASS skew, insertion and balance within limits

Each SRAM leads the earliest register behind its read data by 0.823 to 0.927 ns at slow and 0.337 to 0.363 ns at fast, within the schedule's 0.69 to 1.05 ns. The balance step found core_clk 0.304 ns early at slow and 0.090 ns at fast against cfg_clk after routing, with eleven delay buffers in the chain, and took two out (``ECO balance: change of -2 buffers, expected worst gap 0.043 ns (aim 0.15 ns)``). The report reads -0.055 and +0.015 ns after the ECO's routing, 12 ps off the step's estimate at slow. In 2.0 the gap was -0.213 ns at slow, which 2.1 listed as open. The mean register arrival of core_clk is 1.727 ns at slow, 0.09 ns earlier than 2.0's 1.821 ns.

Function and checks
-------------------

- The 2.1 testbench with both patches, unchanged, passes on the 3.0 RTL and at gate level in sign-off (bench 16 of 16, gatesim 24 of 24), with 0.9947 pixels per cycle on the routed netlist. Coverage is 99.798% of lines and 99.766% of branches, against 99.797% and 99.765% in 2.1.
- Mutants drawn in the changed modules: 29 of 30 and 20 of 20 control mutants caught. The survivor, the clock inverted at the clock pin of the NMS vertical gate, moves the registers behind that gate to the falling edge, which a zero-delay RTL simulation cannot tell when their inputs hold over the half cycle. It was listed at release. The NMS unit test added later kills it (``make lp140-nms-mutant-answer``): the test enable is held high across every falling edge and low at every rising edge, which a gate clocked from the inverted clock takes and a correct one ignores, and all 95 records compared then fail. With the test enable held low the mutant passes, because the registers' data comes only from registers clocked on the rising edge. The draw of layout B left a second survivor, the last flag of the r3 even bank's word information in retire buffer entry 3 inverted where it is written, which the testbench does not reach; the score unit test catches it on the layout C sources (``make lp140-mutant-answers``).
- The score unit test passes 66,688 cells on the 3.0 sources and the same-word counts pass.
- The 3.0 synthesis is proved equal to the 2.1 RTL at every output with the registers free, and the proof fails on the 2.0 RTL and on a copy with the register block's gate tied closed. The register-by-register form ends without an answer and stays a listed miss (tools/README.rst gives the checker's lines).
- The workload runs of the 2.1 and 3.0 RTL agree in every variable of 2.1 at every time step (all 6,657 by name, the arrays of gated entries now driven by the entry registers), and the comparison finds the registers behind a retire buffer gate held closed (``make lp140-register-compare lp140-register-compare-fault``).
- The gate activity check passes for all 174 gates (``make lp140-gate-activity``) and fails, as it must, on a copy whose retire buffer gate g_buffer[4].g_entry[1] has its enable held high (``make lp140-gate-activity-fault``).
- The LEF's outline, keep-out, pin names, edges, order and places equal 2.0's (``make lp140-compare-lef``).
- The own checks on layout C (``make lp140-own-checks``): the score unit test (66,688 cells), the same-word counts (at least 221 pairs at distance 1 per bank, 9,216 records matching), the floorplan and scan checks (eight chains of 1,003 to 1,004 flops and chain 7 of 211), the abstract and its trial, the LEF comparison, the hand-off SDC and timing sessions, the flow checks, the feed points, the shift simulation, the X check, the placed netlist's equivalence with the 3.0 RTL, the grid's current density (at most 16.1% of a limit, at a Via4 cut of VDD), the flow against sign-off (within 1 ps on every figure) and the checks listed above all passed. The hand-off model check failed on one pin, s_axis_pix_tdata[2], whose model capacitance was 1.93 fF above the netlist's first loads and wire against a tolerance of 1.5 fF. Every pin that differed by more than 0.05 fF carried an antenna diode, which the router had put on the port net and which the netlist view leaves out. The check now reads the diodes from the layout's DEF and passes on 3.0 and 2.0, and still fails on its edited models (commit 89744fd).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 3924c2f, beside the lock, rebuilt all five releases in its three lanes and gave SIGNOFF PASS under the release bars for each configuration, in 46 minutes::

    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 16 of 16 items for each. The final DEFs of 1.0, 1.1, 2.0 and 2.1 hash as released (28e3b043..., 689011c8..., 5253c755..., 04d271aa...), and 3.0's equals that of the recorded run (38ac8706...). Lanes 1 and 2 passed their own checks. Lane 3 failed one, lp140-handoff-models, on the antenna diode above: the clone was of the commit before the check's fix. In the same clone, pulled to commit f0867b2, ``make lp140-handoff-models`` passes without rebuilding anything, its fault still fails as it must, and the model checks of 1.0, 1.1 and 2.1 pass with the fix too.

Not run or not met
------------------

- The register-by-register proof against the 2.1 RTL (``make lp140-rtl-equivalence-paired``) ends without an answer, a listed miss (tools/README.rst).
- The kit's density rules were not run on the 3.0 filled GDS (``make lp140-fill-density``); sign-off's DRC of the filled GDS passed.
- No trial metal-only change has been mapped onto the 3.0 spares.
- The idle and blanking windows and the workload comparison start every register at 0; the gate activity and register comparison cover the workload alone.
