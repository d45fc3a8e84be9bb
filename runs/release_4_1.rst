Release 4.1 and the derivative: handshakes at a reset, queue depth
==================================================================

Two faults of the RTL were found in the delivered 256-pixel block (release 4.0, the 3.0 RTL) and in the derivative. Both are mended in compact_140/rtl.patch on the 3.0 sources, so ``make compact-views`` now builds release 4.1 on the 4.0 outline, and the derivative's patches apply on top of it. Each design was laid out once more with its own flow, as a new layout of all layers.

.. image:: routed_layout_4_1.png

Handshakes one edge into a reset
--------------------------------

Every ready and valid output (awready, wready, bvalid, arready, rvalid, s_axis_pix_tready, m_axis_cand_tvalid) came from a flop that takes the synchronized reset as a synchronous reset. It fell at the edge after the synchronizer asserted, while the rest of the domain was cleared from that output, so a transfer could be handshaken at the third edge after the reset fell and then be lost, or a record handed over from a frame that the reset had dropped. Releases 1.0 to 4.0 and the derivative's first layout all have this structure.

Each output is now its flop ANDed with the domain's synchronized reset, which holds the port low from the second edge. Clearing the flops from the synchronizer's first stage instead would give that stage a second load, which the crossing scheme of a two-flop synchronizer does not allow and which halves the first stage's settling margin.

Three RTL versions were tried:

==========================================  ==================================================================
gate                                        outcome
==========================================  ==================================================================
domain reset (scan override included)       placement: -4.421 ns at s_axil_awready, 55 endpoints. The flow leaves scan_mode free with a 1.78 ns core_clk input delay, and the gate turns it into a core_clk to cfg_clk path against the 8.5 ns output budget
synchronizer output without the override    routed and signed off except the bench (setup +0.396 ns, hold +0.087 ns, 34.35 mW); the release 2.1 test reset_in_scan_mode failed: s_axis_pix_tready low 0 cycles into a core_rst_n pulse in scan mode, where the specification holds the resets inactive
domain reset, with a flow-only exception    kept: the flow times no path from scan_mode to the seven handshake ports, and sign-off holds scan_mode by case analysis in both modes
==========================================  ==================================================================

The exception was first read by every layout. It matches no path in 1.0 to 3.0, but it still moved their final DEFs (3.0 gave ffdf4f6b for its released 38ac8706), so it is read only where the flow sets FLOW_GATED_PORTS, which the 4.1 and derivative flows do. Rebuilt with the guard, 3.0 gives 38ac8706 again and 4.1 and the derivative give the same DEFs as before it (46d43c11, 1c49247c).

The test that the project adds (tb/sittella_rsd_tb_handshakes.svh, in the resets run) runs AXI4-Lite traffic through 16 cfg_rst_n pulses at eight phases and both streams through 8 core_rst_n pulses, and counts every handshake from the third edge after the fall until the domain leaves reset. On the 3.0 RTL it finds 48 (AW 3, W 3, B 10, AR 3, R 13, pixels 8, records 8)::

    ERROR cfg_rst_n falling 1/16 of a cfg_clk cycle after its edge: handshake on s_axil R at cfg_clk edge 3 after the fall of cfg_rst_n
    ERROR core_rst_n falling 1/8 of a core_clk cycle after a cfg_clk edge: handshake on m_axis_cand at core_clk edge 3 after the fall of core_rst_n

On the 4.1 RTL it finds none, and counted from the second edge it finds 26, so the window is not empty by construction. The release 1.1 test of a core reset at a frame's last record expected the record to be taken at the third edge. It now expects it to be withdrawn from the second edge, and with that expectation it fails on the 3.0 RTL (``core_rst_n first acting 0 edges from the last record, taken on a cfg_clk edge: the master took the last record after the reset withdrew it``).

Queue depth
-----------

The package set Q = 9 because it came nearest 30,000 logic cells (the trial synthesis record "Queue depth from the trial synthesis"). Q = 8 is the requirements' depth and meets the throughput target, so it is taken.

==============================================  ===========  ===========
figure                                          Q = 9        Q = 8
==============================================  ===========  ===========
256-pixel, workload, RTL and routed netlist     0.9947       0.9921
derivative, workload, RTL and routed netlist    0.9942       0.9902
256-pixel, synthesized cells (sign-off)         32,537       31,604
derivative, synthesized cells (sign-off)        33,456       32,361
==============================================  ===========  ===========

The rate on the routed netlist is the FIGURE line of the workload run in sign-off's gate simulation of the final netlist, from all four start states.

Layouts and sign-off
--------------------

Both designs were rebuilt with their own flows at four threads (about ten minutes each) and signed off in full. A first pair of runs on the second RTL version passed every layout check, DRC and LVS included, and failed only the testbench checks and the record, because the testbench patch had not landed. The recorded runs of commit 18e6e27 (``make compact-signoff-run SIGNOFF_FLAGS=--record`` and ``make wide-signoff-run SIGNOFF_FLAGS=--record``, five threads each, side by side, about 45 minutes, most of it in DRC) gave::

    SIGNOFF PASS sittella_rsd_140_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sittella_rsd_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  =============  =============  ==================  ==================
figure                             4.0            4.1            derivative, first   derivative, now
=================================  =============  =============  ==================  ==================
final DEF                          e7dd5948       46d43c11       3897496e            1c49247c
setup slack, func, slow            +0.458 ns      +0.455 ns      +0.864 ns           +0.908 ns
hold slack, fast                   +0.081 ns      +0.086 ns      +0.072 ns           +0.068 ns
power, workload, typical           34.105 mW      34.246 mW      30.274 mW           29.994 mW
synthesized cells                  32,537         31,604         33,456              32,361
cell area                          759,043 um2    749,322 um2    777,294 um2         761,333 um2
wire length                        2.157 m        2.116 m        2.168 m             2.096 m
pixels per cycle                   0.9947         0.9921         0.9942              0.9902
coverage, lines / branches         99.8 / 99.8%   99.8 / 99.8%   100 / 100%          100 / 100%
mutants                            29/30, 20/20   29/30, 20/20   28/30, 20/20        28/30, 20/20
DRC, LVS                           0, clean       0, clean       0, clean            0, clean
=================================  =============  =============  ==================  ==================

In 4.1 the candidate output, through the gate of m_axis_cand_tvalid, is now the worst port (+0.984 ns of its 3.8 ns budget at slow). The survivors are those of the earlier draws: 3.0's clock inverted at the NMS vertical gate, and in the derivative one suppression compare stuck at 1, both caught by the NMS unit test. The global route of 4.1 left one track of overflow on one gcell edge, which detailed routing cleared with no violation.

The own checks on the same layouts (``make compact-own-checks``, ``make wide-own-checks``) passed but for the correlation of 4.1: the flow's fast setup figure is set by the same port path and comes out 51 ps below sign-off's. It stays as a listed miss; its cause is traced below. The LEF of 4.1 equals that of 4.0, rebuilt at commit 8226bad with the same final DEF e7dd5948, in outline, footprint, obstructions and every pin shape (``scripts/compare_lef.py``, run by hand).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 6b05116, from an empty build folder, rebuilt all seven layouts in five lanes in 96 minutes, with CI running beside it for the first 50. The final DEFs of 1.0 to 3.0 were the released ones (28e3b043, 689011c8, 5253c755, 04d271aa, 38ac8706), those of 4.1 and the derivative those of the recorded runs (46d43c11, 1c49247c), and every configuration gave SIGNOFF PASS under the release bars, the derivative's lane waiting for the 3.0 run as commit d49791b set up::

    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_140_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sittella_rsd_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on every layout but the correlation of 4.1, which gave the same 51 ps as before. The hand-off timing check, a plain timer on the hand-off netlist, SPEF and resolved SDC, agrees with sign-off within 4.1 ps on all eight figures of 4.1 (func fast setup 2.2474 ns against 2.2486 ns), so the difference lies in the timer of the flow's final timing session (below).

Correlation, idle power and density
-----------------------------------

The layout was rebuilt at commit c35b8cb on another machine (final DEF 46d43c11 again) and signed off with ``make compact-signoff-run``: SIGNOFF PASS, 30 checks, record 17 of 17, the figures above. ``make compact-correlation`` gave the same 51 ps. The constraints measure the port budgets from a register's clock pin, and the two timers read that pin differently at an output: the router's timer takes its early arrival at setup and its late arrival at hold, less the common path, and sign-off's timer the late arrival at setup and the early at hold. ``make compact-port-reference`` (commit 1cbbfca) times the layout in both timers with the same parasitics: the inputs agree within 2.2 ps, and every output reads lower in the router, by 51 ps at setup and 37 to 49 ps at hold at fast, 146 and 141 ps at slow on the core_clk ports, 30 and 70 ps on the AXI4-Lite outputs. Earlier layouts had no output port at a corner's worst figure, so their correlation passed. The table is in the run record "Flow and sign-off timing".

``make compact-idle-power`` on the same build: 13.90 mW out of reset with both clocks running and no pixels, and 13.35 mW in the blanking between frames (4.0: 13.97 and 13.41 mW). ``make compact-fill-density``, the kit's density rules on the filled GDS, fails only TM2.c, the global TopMetal2 minimum, which the chip fills, as on every release.

The derivative's layout was rebuilt at commit 8f19242 (final DEF 1c49247c again), and ``make wide-fill-density`` ran the kit's density rules on its filled GDS. Two rules fail: TM2.c, as on every release, and AFil.g, the global Activ minimum, where the derivative has 34.89% against 35%. Its fill takes 4.0's rules. Metal1 to Metal5 stand at 40.6 to 47.4%, and 4.1 has 37.13% of Activ. The derivative is not released, and the miss is listed in the README until its release.

Not run or open
---------------

- The new test applies each reset alone and at its minimum length or a quarter cycle more. It uses dump frames for the records, a master that offers AW and W together and never drops a request during a reset, and it watches only its own traffic.
- The exceptions are the same eight in every run. They cover 12 endpoints in 4.1 as in 4.0, 8 in the second RTL version, and 16 in the derivative against 8 in its first layout; which endpoints were added was not traced.
