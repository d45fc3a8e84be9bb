Sign-off runs
=============

Release 1.0
-----------

Release 1.0 was signed off on commit e8a2fb7, in a clean clone beside the locked limits, with an empty
build folder. The first call, ``make signoff SIGNOFF_FLAGS="--release --record"``, built the layout from
synthesis to the filled GDS and the views in 8 minutes, and the sign-off command then refused the two
flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks of that call passed but ``handoff-sta``, which found no sign-off report to compare with. In
the same clone we then ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt nothing, and
``make signoff SIGNOFF_FLAGS=--release`` after it. The recorded run, 26 minutes long::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  power        4 of 4 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 464 s
            note: not a full proof: 1 of 24069 compare points rest on 20000 random cycles (u_pix_front.s2_gate)
    PASS  ir           2 of 2 items passed, 482 s
    PASS  lvs          11 of 11 items passed, 560 s
    PASS  drc          3 of 3 items passed, 1511 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_pixels_per_cycle=0.9947 synth_cells=32308 die_area_um2=3.3016e+06 core_area_um2=3.2224e+06 cell_area_um2=7.4702e+05 wire_length_um=1.9163e+06 power_mw=40.618 period_ns=8.51 setup_slack_ns=0.94709 hold_slack_ns=0.080499 timed_endpoints=30663 exceptions=8 excepted_endpoints=8 max_delays_ns=18.51
    SIGNOFF PASS sittella_rsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the project's copy of the locked limits, and both goals were met: die_area_um2 =
3,301,649.16 (3,301,640 to 3,301,660) and bench_pixels_per_cycle = 0.9947 (0.9 at least). DRC and LVS read
the filled GDS. The project's own checks passed after the run (model self-checks, case check, score unit
test, same-word probe, clock tree report, floorplan and scan, abstract and its trial chip, hand-off SDC
against this run, timing models in a wrapper, placed-design flow check, feed points, scan shift through
all eight chains and the four-state reset check).

The release run that followed in the same clone applied the release bars, which leave out the kit's extra
DRC rules for a block of over 10,000 cells, and compared its figures with the record just written (the
runs/signoff.csv of commit 5d35aa8)::

    PASS  drc          3 of 3 items passed, 604 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, since there is no pending list, and the own checks passed again after it.

The records, the timing summary, the fill's timing sessions and the flow check's printout changed after
e8a2fb7, and nothing that the layout or sign-off reads. ``make signoff`` in a fresh clone of commit
6476d35, beside the locked limits, rebuilt everything in the same way and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sittella_rsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks passed after it, in 31 minutes in all.

=============================  ===========================  ===============================
figure                         value                        note
=============================  ===========================  ===============================
setup slack, func, slow        +0.947 ns                    shift mode +8.185 ns
hold slack, func, fast         +0.080 ns                    slow +0.191 ns
clock skew, latency            0.150 ns, 1.283 ns           slow corner
port register skew             0.064 ns
power, workload                40.6 mW                      7.7 mW clock, 7.8 mW SRAMs
IR drop                        0.119% (1.43 mV)             limit 3% per rail
die                            2151.36 x 1534.68 um         3.302 mm2
cells                          29,801 logic, 40,044 placed  queue depth 9
utilization                    57.2%                        cells and SRAMs over the core
wire                           1.92 m, 295,227 vias         Metal2 to Metal5
DRC, router violations, LVS    0, 0, clean                  filled GDS
throughput                     0.9947 pixels per cycle      RTL and routed netlist alike
coverage                       99.8% lines, 99.8% branches  30 of 30 and 20 of 20 mutants
=============================  ===========================  ===============================

The routed layout of this run is runs/routed_layout.png. Its DEF was byte for byte the one built in the
working checkout, so the run records of that layout (runs/correlation.rst, runs/fill.rst,
runs/handoff_views.rst) hold for it.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make correlation`` in the clone, against this run's report::

    mode   corner check    flow ns  sign-off ns  diff ps
    func   slow   setup     0.9470       0.9471     -0.1
    func   slow   hold      0.1902       0.1907     -0.5
    func   fast   setup     3.5080       3.5082     -0.2
    func   fast   hold      0.0807       0.0805      0.2
    shift  slow   setup     8.1851       8.1853     -0.2
    shift  slow   hold      0.1902       0.1907     -0.5
    shift  fast   setup     9.2514       9.2513      0.1
    shift  fast   hold      0.0807       0.0805      0.2
    0 figures differ by more than 10 ps, 0 missing

What binds
~~~~~~~~~~

We read the ten worst setup and the ten worst hold endpoints of each mode and corner from this run's
reports (``scripts/worst_paths.py``, which sorts them by what they pass through). Worst slack per group, ns:

==================  ==========  ==========  ==========  ==========  ============  ============
group               func slow   func slow   func fast   func fast   shift slow    shift fast
                    setup       hold        setup       hold        setup         setup
==================  ==========  ==========  ==========  ==========  ============  ============
SRAM read           +0.947      +4.941      +5.584      +1.771      +32.437       +37.074
SRAM inputs         +6.484      +0.191      +7.541      +0.080      +37.974       +39.031
vote bank loop      +2.092      +0.409      +5.855      +0.135      +33.582       +37.345
between clocks      +4.724      +0.546      +6.773      +0.125      +36.530       +38.385
ports               +2.072      +0.333      +3.508      +0.094      +8.185        +9.251
scan                +5.102      +0.325      +5.734      +0.089      +28.198       +29.135
reset recovery      +3.881      +0.968      +6.536      +0.347
other logic         +1.986      +0.395      +5.737      +0.109      +33.476       +37.227
==================  ==========  ==========  ==========  ==========  ============  ============

Hold in shift equals hold in func to the picosecond, group by group, because the same paths bind.

- Setup, func at slow: all ten worst are SRAM reads, the A_DOUT pins of u_bank_r7_even and u_bank_r3_odd
  into their capture registers (+0.947 to +0.996 ns). The SRAM's read, 6.93 ns from A_CLK to A_DOUT
  with the derate, takes most of the 8.51 ns period. Next come the vote generator's buffer read into its
  current entry (other logic, +1.99 ns), the candidate ready input (+2.07 ns) and the bank's
  forward-and-add loop (u_bank_r3_odd.forward_select to write_data, +2.09 ns).
- Setup, func at fast: all ten are the candidate stream's ready input (m_axis_cand_tready) into the
  output skid buffer, +3.508 to +3.517 ns, with its 3.8 ns budget.
- Hold, func at slow: nine of ten are the data inputs of the luma and score line SRAMs (B_DIN), from
  +0.191 ns. The SRAMs ask for more hold than any flop.
- Hold, func at fast: the SRAMs' read and write enables and addresses bind, from +0.080 ns
  (u_nms.read_enable to A_REN of the score line SRAM). Scan input scan_in[3] at +0.089 ns and the
  AXI4-Lite write data at +0.094 ns are among the ten. Paths between the clocks have +0.125 ns.
- Setup, shift: the bounded paths from core_rst_n and cfg_rst_n into their synchronizers (+8.185 ns at
  slow), then AXI4-Lite inputs at +26 ns. Shift runs at 40 ns, so nothing in it is close.

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

- Density, in the block's configuration. ``make fill-density`` runs the kit's density rules on the same
  filled GDS and fails on TM2.c alone (runs/fill.rst).
- The inside of the SRAM macros, which are the kit's black boxes.
- One compare point of the rtl check rests on random cycles (runs/equivalence.rst).
- The IR drop is static, and the chip's own grid and bumps are modelled only by their landing points.

Earlier runs
------------

We ran the sign-off command in full on the routed layout, both modes and all three corners, with the workload's activity for power and the IR drop fed where the chip's TopMetal2 grid lands. The first full run was made on commit a691b8d and the second, recorded with ``--record``, on commit 6f14cbe. The RTL, constraints and layout scripts are the same in both (the queue depth of 9 came in with b679495), so the layouts are the same.

First run on commit a691b8d
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check passed but two::

    FAIL  structure    4 of 6 items passed, 20 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wdata[27] and 4 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sittella_rsd: run once with --record, and commit it

Both structure items are the interface as specified: every access gets an OKAY response, the registers are word-aligned and no register has a field above bit 26. They are listed under ``[[allow]]`` with that reason. The IR check of this run fed each rail over all of its TopMetal1 straps. For the second run the feed points were moved to the crossings with a chip grid of east-west TopMetal2 straps (``scripts/power_sources.py``), which the integration notes describe.

Second run on commit 6f14cbe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  structure    7 of 7 items passed, 20 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 234 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  mutants      2 of 2 items passed, 439 s
    PASS  ir           2 of 2 items passed, 460 s
            note: static, with ideal supplies: VDD at the 362 points of power.sources; VSS at the 346 points of power.sources
    PASS  lvs          11 of 11 items passed, 546 s
    PASS  drc          3 of 3 items passed, 1446 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sittella_rsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks (``make own-checks``) passed on the same layout: model self-checks, case check, score unit test (66,688 cells), clock tree report, floorplan and scan check, placed-design flow check, feed point check, scan shift through all eight chains and the four-state reset check.

=============================  ===========================  ===============================
figure                         value                        note
=============================  ===========================  ===============================
setup slack, func, slow        +0.947 ns                    shift mode +8.185 ns
hold slack, func, fast         +0.028 ns                    slow +0.156 ns
clock skew, latency            0.150 ns, 1.283 ns           slow corner
port register skew             0.064 ns
power, workload                40.6 mW                      7.7 mW clock, 7.8 mW SRAMs
IR drop                        0.119% (1.43 mV)             limit 3% per rail
die                            2151.36 x 1534.68 um         3.302 mm2
cells                          29,801 logic, 39,924 placed  queue depth 9
utilization                    57.2%                        cells and SRAMs over the core
wire                           1.92 m, 294,774 vias         Metal2 to Metal5
DRC, router violations, LVS    0, 0, clean
throughput                     0.9947 pixels per cycle      RTL and routed netlist alike
=============================  ===========================  ===============================

Not checked here:

- Density rules, because the layout has no metal fill.
- The inside of the SRAM macros, which are the kit's black boxes.
- The IR drop is static and the chip's own grid and bumps are not modelled. The fast-corner hold margin of 28 ps is thin but positive; the ECO stage can raise it (``ECO_HOLD_MARGIN``), as the ECO record shows.

Rebuild from a clean checkout of commit 6b10776
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit 6b10776, with an empty build folder and an empty HOME, rebuilt the layout from synthesis to the hand-off views, ran the sign-off command and then the project's own checks, and exited 0 after 32 minutes. The run gave SIGNOFF PASS with the same figures, and its record check compared all 16 figures with runs/signoff.csv and passed. The clone had no locked limits beside it, so the lock check was not applicable there; the recorded run above compared them and passed.
