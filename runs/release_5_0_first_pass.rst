Release 5.0, first full pass
============================

The derivative's RTL patch was synthesized, laid out in the rows arrangement on the provisional outline of its first synthesis (2614.08 x 1867.32 um, 1.400:1, 52.0%), routed, filled and run through the whole sign-off in both modes at every corner. ``make wide-views`` builds it into build/wide/flow/ and its views into build/wide/views/ in about ten minutes on four threads, half of it in the fill. The netlist is the same in the trials and in this layout (sha256 80db5c7e...), and a second build from the same sources gave the same final DEF (3897496e...).

.. image:: routed_layout_5_0.png

Flow
----

=================================  ==========================================================
stage                              result
=================================  ==========================================================
synthesis (``make wide-cell-count``)  33,456 standard cells, 601,430 um2; 7,368 flops, 174 clock gates
floorplan                          rows, outline by the rule, 16 SRAM clock pins 0.9 ns ahead
placement                          328 spares and 90 ties, 8 chains of 1,028 or 1,029 flops and 211 on cfg_clk
clock tree                         1,561 core_clk and 40 cfg_clk buffers
hold repair                        219 buffers after the tree, 32 at global route
routing                            0 overflow, 0 DRC markers, 2,167,927 um of wire, 309,499 vias
ECO                                no setup, slew or load miss, one cfg_clk delay buffer taken out
fill                               Metal2 at 47.2% with release 4.0's rules, Activ 34.9%
=================================  ==========================================================

The ECO stage started from::

    ECO before: setup 0.319 / 1.096 ns, TNS 0.000 / 0.000 ns, hold 0.199 / 0.072 ns (slow / fast), 0 slew, load or fanout misses
    ECO balance: 12 delay buffers, core_clk - cfg_clk -0.187 ns at slow, -0.031 ns at fast, step 0.128 / 0.053 ns
    ECO balance: change of -1 buffers, expected worst gap 0.059 ns (aim 0.15 ns)

Its setup figure of +0.319 ns is the path from scan_mode to scan_out[7], which the flow's constraints leave free and sign-off's functional mode holds at 0.

Sign-off runs
-------------

The first run (``make wide-signoff-run``, out build/wide/signoff/full) came before the derivative's testbench patch had landed. The configuration then ran the 256-pixel testbench on the 512-pixel RTL, and the bench configuration kept the top from the mutant draw, which sign-off refuses::

    FAIL  bench        0 of 12 items passed, 107 s
            fail run/test=workload: BENCH FAIL, after: ERROR core cycle 528: s_axis_pix_tready still low 520 cycles after core_rst_n
            fail run/test=axil: BENCH FAIL, after: ERROR core cycle 21: ID: register 00 reads 52530200, expected 52530102
    ERROR mutants      0 of 1 items passed, 0 s
            error run: [[mutants.keep]] cannot name the top
    SIGNOFF FAIL sittella_rsd_wide (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: frozen, rebuilt, levels, faults

Every layout check passed there: placement, macros, grid, antennas, routing, DRC, LVS, timing at every corner in both modes, equivalence and the rtl check. The failures of coverage, gate simulation, power, IR drop and the goals all followed from the workload run.

The second run, on the same layout with the testbench patch and the corrected keep list, with signoff/pending listing the record alone (``make wide-signoff-run WIDE_SIGNOFF_OUT=build/wide/signoff/second``, 42 minutes on eight threads, most of them in DRC (2,335 s))::

    PASS  bench        16 of 16 items passed, 272 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  mutants      9 of 9 items passed, 781 s
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  goals        4 of 4 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN sittella_rsd_wide (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

The only miss is the record, since runs/signoff.csv has no row for the derivative. It is listed in signoff/pending and stays until the recorded run on the frozen outline.

==============================  ====================  ====================
figure                          first run             second run
==============================  ====================  ====================
verdict                         FAIL, 8 checks        OPEN, record alone
setup slack, func slow          +0.864 ns             +0.864 ns
hold slack, fast / slow         +0.072 / +0.199 ns    +0.072 / +0.199 ns
shift setup, slow               +7.337 ns             +7.337 ns
throughput, workload            no figure             0.9942 pixels per cycle
power, workload, typical        no figure             30.274 mW
static IR drop                  no figure             0.073% (0.878 mV)
coverage, mutants               not run               pass, 28 of 30 and 20 of 20
DRC, LVS, router markers        0, clean, 0           0, clean, 0
==============================  ====================  ====================

The two mutant survivors are in the suppression (the clock inverted at the NMS vertical gate, and one compare stuck at 1 in later_held). Their answers belong to the testbench's record.

Recorded run on the fixed outline
---------------------------------

At the RTL freeze the outline was fixed in wide/config.mk at the figures that flow/outline.tcl had computed from the same netlist, and the floorplan check now takes it with ``--outline 2614.08x1867.32``. The rebuilt layout has the same final DEF (3897496e...). With the record row taken off the pending list, its recorded run (``make wide-signoff-run SIGNOFF_FLAGS=--record JOBS=6``, commit ff87ac2) gave::

    PASS  rtl          7 of 7 items passed, 828 s
            note: not a full proof: 1 of 24707 compare points rest on 20000 random cycles (u_pix_front.s2_gate)
    PASS  gatesim      24 of 24 items passed, 1057 s
    PASS  mutants      9 of 9 items passed, 1669 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sittella_rsd_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the second run above.

Every release in one make signoff
---------------------------------

``make signoff`` in a fresh clone of commit d508527 rebuilt all seven layouts in five lanes. The final DEFs of 1.0 to 4.0 hash as released (28e3b043, 689011c8, 5253c755, 04d271aa, 38ac8706, e7dd5948) and the derivative's as recorded (3897496e). Every sign-off run of 1.0 to 4.0 gave SIGNOFF PASS and their own checks passed.

The derivative's sign-off run failed. It started while four other runs were going, the machine ran out of memory and the kernel killed its process::

    Out of memory: Killed process 20260 (python3) total-vm:10651636kB, anon-rss:6254616kB
    make[2]: *** [wide/flow.mk:68: wide-signoff-run] Killed
    own check wide-handoff-sta FAILED
    own check wide-em-check FAILED
    own check wide-correlation FAILED

The three own checks read that run's reports. Since commit d49791b, the derivative's lane waits for the 3.0 sign-off run to end before it starts its own, so at most four runs overlap, as in the four-lane runs of release 4.0. On the same build, the lane's two steps were repeated by hand with three other sign-off runs still going (``make wide-signoff-run JOBS=4``, then ``make wide-own-checks`` under the lanes' lock)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sittella_rsd_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed. The full five-lane ``make signoff`` has not been repeated end to end with the new order.

Worst paths
-----------

From ``scripts/worst_paths.py build/wide/signoff/full``, functional mode:

====================  =================  ===============
group                 setup, slow        hold, fast
====================  =================  ===============
SRAM read             +0.864             +1.823
SRAM inputs           +5.620             +0.082
vote bank loop        +2.078             +0.148
clock gate enables    +2.413             +0.258
between clocks        +4.101             +0.120
ports                 +2.192             +0.094
scan                  +4.606             +0.072
reset                 +4.413             +0.412
other logic           +1.738             +0.095
====================  =================  ===============

The worst setup path is u_bank_r5_even, A_DOUT[27] into captured_data[27], at +0.864 ns. The worst hold at fast is a scan path in u_bank_r7_even's queue (+0.072 ns), above the ECO's target of 0.05 ns. The worst logic path outside the SRAMs is +1.738 ns, so none comes near 5% of the period.

Global route against sign-off, for the groups that the trial measured:

============================  =====================  ==============
group                         rows at global route   signed off
============================  =====================  ==============
SRAM read, setup slow         +0.819                 +0.864
vote bank loop, setup slow    +2.321                 +2.078
clock gate enables            +2.578                 +2.413
stream and AXI4-Lite ports    +2.124                 +2.192
SRAM inputs, hold fast        +0.101                 +0.082
============================  =====================  ==============

Clocks
------

The routed clock report (``make wide-clock-report``) passes. core_clk reaches its 7,199 flops from 1.897 to 2.108 ns at slow (skew 0.211 ns) and cfg_clk its 211 flops at 2.048 ns, 0.065 ns after core_clk's mean. Every SRAM's clock leads the earliest register behind its read data by 0.791 to 0.925 ns at slow and 0.316 to 0.406 ns at fast, within the schedule's 0.69 to 1.05 ns. The smallest leads are those of the two middle banks, r5 even and r5 odd, which also have the worst reads.

Own checks run on this layout
-----------------------------

- ``make wide-flow-check`` and ``make wide-flow-check-faults``: both modes clean on the placed database, and the check fails on the SDC that names a missing port.
- ``make wide-check-floorplan``: all passed, with the rows arrangement, the outline by the rule, the keep-out, pins, layers and eight chains. ``make wide-check-floorplan-fault`` fails the same placement against the 4.0 outline (``FAIL outline: die is 2614.080 x 1867.320 um from (0.000, 0.000), not 1900.800 x 1387.260 um``), and the rows check also fails the columns trial's placement on every macro's orientation and on the pins.
- ``make wide-placed-equivalence``: EQUIVALENT, registers free, scan_en held at 0.
- ``make wide-early``: SIGNOFF PARTIAL with lock, constrained, sdc and exceptions passing.
- ``make wide-scan-sim``: 32 passed, chains 0 to 7 flushed and shifted.
- ``make wide-xcheck``: 5 passed. The reset check had waited 600 cycles for s_axis_pix_tready, which the 1024-cycle clearing missed on its first run. It now takes the clearing length as a define (512 unless set), and the derivative gives it 1024. The 4.0 netlist still passes with 512.
- ``make wide-power-sources``: the committed feed points match the final DEF (508 for VDD, 523 for VSS).
- ``make wide-em-check``: PASS, Via4 the highest at 12.9% of its limit.
- ``make wide-correlation``: the flow's final timing within 2 ps of sign-off on all eight figures.
- ``make wide-check-abstract``: all passed on the derivative's LEF.

Not run or open
---------------

- The outline is fixed, but it is not yet a goal of the locked limits, so no run under the release bars was made.
- The kit's density rules on the filled GDS (``signoff/sittella_rsd_wide_filled.toml``) were not run, nor the LEF comparison with 2.0 or the idle power. ``make wide-spare-report`` finds 3.0's set: 328 spares, 87 within 200 um of the register block, and 12 cfg_clk flops 6 to 40 um from its centre.
- Liberty and SPEF carry no fill, and dynamic IR drop is not analysed, as in the earlier releases.
