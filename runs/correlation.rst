Flow and sign-off timing
========================

Until commit 8b8e689 the flow judged the routed layout on other parasitics than sign-off. Its stage
reports, the repair after global route and the ECO read the layout tool's own extraction at nominal
capacitance for both corners, with the via resistance that the platform's RC script sets for wire
estimates. Sign-off extracts the final DEF with OpenROAD's extractor and the kit's rules, keeps the
technology LEF's resistance per cut, and scales capacitance by 1.12 at slow and 0.88 at fast. The ECO saw
sign-off's figures only when a sign-off extraction newer than the layout happened to exist.

Cause
-----

We timed the layout of the recorded sign-off run (commit 6f14cbe) one mode and one corner per session, as
sign-off does, and changed one ingredient at a time. Three things differed:

- Capacitance scaling. Nominal capacitance at both corners makes fast-corner wires 12% too heavy and
  slow-corner wires 11% too light.
- Via resistance. The platform's RC script sets Via1 to Via4 at 2 ohm per cut (the LEF has 20) and
  TopVia1 at 0.4 ohm (the LEF has 4), and the layout tool's extraction read those values.
- The extractor. The layout tool extracts with an engine of its own. With the LEF's via resistance and
  sign-off's scaling it still read a median of 7% more capacitance per net than OpenROAD's extractor on the
  same DEF. On the worst hold path (``u_bank_r7_even.read_op[19]`` to the A_ADDR[4] pin of its SRAM) each
  stage then came out 1 to 2.5 ps slower, which put hold 8.6 ps above sign-off's figure.

The timer itself was not the cause. Sign-off's own SPEF files, read into the flow's timing sessions, gave
sign-off's eight figures within 0.3 ps.

Fix
---

- ``flow/extract.tcl`` runs OpenROAD's extractor on a routed DEF with the kit's rules and writes one SPEF
  per corner, with capacitance scaled by 1.12 at slow and 0.88 at fast (``scripts/scale_spef.py``).
- The ECO stage extracts the routed DEF before it starts and reads those files for both corners. After the
  ECO the final DEF is extracted again. Those files are also the hand-off SPEF views.
- ``flow/final_timing.tcl`` times the final layout once per mode and corner, with the test inputs held as
  in sign-off, and reports slack, clock arrival per clock and port slack per interface.
  ``make correlation`` sets its figures against a sign-off report.
- ``make route-timing`` extracts the routed stage in the same way.

``make correlation`` fails when a figure is missing or differs by more than 10 ps. On the old parasitics
below it failed as it must, with ``4 figures differ by more than 10 ps, 0 missing``.

Correlation
-----------

Slack in ns on the layout of commit 6f14cbe, against the recorded sign-off run of that commit. "Before" is
the flow's old parasitics (the layout tool's nominal SPEF at both corners), "LEF vias" the layout tool's
extraction with the LEF's via resistance and sign-off's scaling, and "after" the flow as it is now.

=====  ======  ======  ========  =========  ========  ========  ===================
mode   corner  check   before    LEF vias   after     sign-off  after minus sign-off
=====  ======  ======  ========  =========  ========  ========  ===================
func   slow    setup   0.9525    0.9487     0.9469    0.9470    -0.1 ps
func   slow    hold    0.1530    0.1681     0.1560    0.1560    0.0 ps
func   fast    setup   3.4900    3.5037     3.5080    3.5083    -0.3 ps
func   fast    hold    0.0515    0.0366     0.0279    0.0280    -0.1 ps
shift  slow    setup   8.2092    8.1766     8.1851    8.1853    -0.2 ps
shift  slow    hold    0.1530    0.1681     0.1561    0.1560    0.1 ps
shift  fast    setup   9.2536    9.2493     9.2514    9.2513    0.1 ps
shift  fast    hold    0.0515    0.0366     0.0279    0.0280    -0.1 ps
=====  ======  ======  ========  =========  ========  ========  ===================

The old flow read fast-corner hold 23.5 ps kinder than sign-off, and the stage report of the third route,
which also left the test inputs free, 27 ps kinder. After the fix every figure is within 0.3 ps. We did not
trace that rest. The flow scales each value and prints it to six significant digits, where sign-off scales
the SPEF's capacitance unit instead.

The same comparison after the ECO below, on the layout that commit 8b8e689 builds, against a full sign-off
run of that layout without --record:

=====  ======  ======  ========  ========  ==========
mode   corner  check   flow      sign-off  difference
=====  ======  ======  ========  ========  ==========
func   slow    setup   0.9470    0.9471    -0.1 ps
func   slow    hold    0.1902    0.1907    -0.5 ps
func   fast    setup   3.5080    3.5082    -0.2 ps
func   fast    hold    0.0807    0.0805    +0.2 ps
shift  slow    setup   8.1851    8.1853    -0.2 ps
shift  slow    hold    0.1902    0.1907    -0.5 ps
shift  fast    setup   9.2514    9.2513    +0.1 ps
shift  fast    hold    0.0807    0.0805    +0.2 ps
=====  ======  ======  ========  ========  ==========

The 0.5 ps on hold at slow is the timer's. The fill timing (runs/fill.rst) read one SPEF file of this
layout with both timers: OpenROAD's gave +0.1907 ns, as sign-off does, and the layout tool's +0.1902 ns.

Hold target after routing
-------------------------

With the flow and sign-off in agreement, the remaining error is that of the repair itself: it sizes hold
buffers on estimated wires, and the router then draws them. The ECO's hold target is now 0.05 ns at every
corner by default (``flow/eco.tcl``), on top of the 0.05 ns hold uncertainty of the constraints, which it
does not use. On the routed layout it found two endpoints under that target::

    ECO before: setup 0.602 / 1.259 ns, TNS 0.000 / 0.000 ns, hold 0.156 / 0.028 ns (slow / fast), 0 slew, load or fanout misses
    [INFO RSZ-0132] Resized 49 instances.
    [INFO RSZ-0032] Inserted 120 hold buffers.
    ECO: 334 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The repair's own estimate at its end was +0.079 ns at fast, and the routed, extracted result +0.0807 ns,
so the router added 1.7 ps. The measured error between the ECO's view and sign-off is thus about 2 ps
(1.7 ps from routing the new buffers, 0.5 ps from the timer), against 24 ps before. A target of 0.05 ns
covers that error 20 times over, leaves room for what flat timing inside the chip may take, which was not
measured here, and costs little (below). It leaves about 80 ps of signed-off fast hold in the default
build, where the earlier 28 ps rested on the flow's error. The setup figure of the flow is lower than
sign-off's because the flow leaves the test inputs free, and its worst path then ends at scan_out[7].

====================================  ==============  ==============
figure                                routed layout   after the ECO
====================================  ==============  ==============
sign-off setup, func slow             +0.947 ns       +0.947 ns
sign-off hold, fast                   +0.028 ns       +0.0805 ns
sign-off hold, slow                   +0.156 ns       +0.1907 ns
cells (fill and tap aside)            39,932          40,052
cell and SRAM area                    1,842,553 um2   1,843,453 um2
hold buffers                          903             1,023
ECO stage time                                        45 s
====================================  ==============  ==============

The cost is 120 buffers (0.3% of the cells), 900 um2 (0.05% of the area) and no setup.

Output ports in the two timers
------------------------------

On release 4.1 the worst fast setup path ends at an output port (m_axis_cand_tvalid, through its reset
gate), and ``make compact-correlation`` reads it 51 ps below sign-off, the only figure of the eight beyond
10 ps. The port budgets are measured from a register's clock pin (the constraints' ``-reference_pin``), and
the two timers take that pin's arrival differently at an output:

- The router's timer treats the reference pin's clock path as the capture side: its early arrival at setup,
  its late arrival at hold, with the common path's pessimism given back (0.0295 ns at fast).
- Sign-off's timer takes the late arrival at setup and the early arrival at hold, with no common-path
  credit.

At fast the reference pin's clock arrives between 0.753 and 0.833 ns, so the router's setup check of an
output stands 0.080 - 0.0295 = 0.051 ns below sign-off's. At inputs both timers take the same arrivals.
``make compact-port-reference`` times the final layout of 4.1 (final DEF 46d43c11, rebuilt at commit
c35b8cb) in each timer with the flow's final parasitics, the router on its database and sign-off's timer on
the database of the sign-off run of the same build (SIGNOFF PASS, 30 checks), and gives, in ns:

======  =========  ======  =====  ==========  ===========  ========
corner  ports      dir     check  router      sign-off     diff ps
======  =========  ======  =====  ==========  ===========  ========
slow    pixel      input   setup  1.4175      1.4154       2.1
slow    candidate  input   setup  1.0656      1.0638       1.8
slow    registers  input   hold   0.3492      0.3490       0.2
slow    pixel      output  setup  1.2138      1.3595       -145.7
slow    pixel      output  hold   0.7311      0.8725       -141.4
slow    candidate  output  setup  0.8383      0.9841       -145.8
slow    candidate  output  hold   0.3704      0.5116       -141.2
slow    registers  output  setup  3.5734      3.6431       -69.7
slow    registers  output  hold   0.4370      0.5068       -69.8
fast    pixel      output  setup  2.5812      2.6320       -50.8
fast    pixel      output  hold   0.3101      0.3591       -49.0
fast    candidate  output  setup  2.1976      2.2486       -51.0
fast    candidate  output  hold   0.1230      0.1598       -36.8
fast    registers  output  setup  4.7502      4.7806       -30.4
fast    registers  output  hold   0.1355      0.1659       -30.4
======  =========  ======  =====  ==========  ===========  ========

The other input rows, 12 in all, agree within 2.2 ps (the whole table is written to
reports/port_reference/table.txt of the build). So the flow reads every output port 30 to 146 ps below
sign-off, at setup and at hold, and the flow's closure at the ports is the more cautious of the two. Where
an output port sets a corner's worst figure, as on 4.1 at fast, the correlation check misses by that amount.
It stays a listed miss. The check's limit is not widened, and the flow's timing session is not changed to
copy sign-off's reading. For chip integration, the port slack of the sign-off reports takes the output
budget against the late arrival of the reference pin at setup.

Not checked
-----------

- The typical corner is not timed by the flow. Sign-off reads +0.145 ns of hold there after the ECO.
- A larger or smaller target was not tried on the routed layout of this commit. The earlier trial with
  0.05 ns on the flow's old parasitics is in runs/eco.rst.
