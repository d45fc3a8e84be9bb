Clock tree
==========

The first trial of the stock clock tree stage gave core_clk 2.69 ns of insertion delay and cfg_clk 0.62 ns.
Every path between the domains is timed as synchronous, so the 2 ns between the trees fell on each crossing,
and the scan_mode to scan_out[7] path missed setup by 0.46 ns. We took the placement of the current RTL
through the tree stage several times with one setting changed at a time, and measured each tree with
``scripts/clock_report.tcl``.

Cause
-----

Two settings made the core_clk tree deep and uneven:

- The buffer distance of 100 um. The router takes any distance as at least 151 um and then repeats a buffer
  at that pitch along every trunk, so paths across the 2.1 mm die were 18 to 28 cells deep, most of them
  with a fanout of one.
- No bound on skew. The router then spends skew on timing, and it put the SRAM clock pins on a shorter
  branch of their own, 0.7 ns ahead of the flops. That helps the read path but is not the balanced tree
  that the hold budget of the SRAM pins assumes.

cfg_clk has 196 registers against about 6,800 on core_clk, so its tree is shallower whatever the settings.

==================================  ===========  ===================  ==================  ==============
core_clk tree at slow               path depth   flops (ns)           SRAM pins (ns)      cfg_clk mean
==================================  ===========  ===================  ==================  ==============
distance 100 um, no skew bound      18 to 28     1.63 to 2.55         1.63 to 1.82        0.76 ns
distance 400 um, no skew bound      10 to 19     1.98 to 2.06         1.09 to 1.30        0.67 ns
no distance, no skew bound          3 to 9       1.72 to 1.84         0.82 to 1.07        0.68 ns
no distance, skew bound 0.15 ns     6 to 7       1.35 to 1.44         1.29 to 1.36        0.68 ns
==================================  ===========  ===================  ==================  ==============

Fix
---

- The flow gives no buffer distance and bounds the skew at 0.15 ns (``CTS_ARGS``). The cluster size stays
  at 8, the fanout limit of the cell library.
- After the tree, ``flow/post_cts.tcl`` adds buffers between the cfg_clk port and its tree, one at a time,
  while each one brings the larger of the two corners' gaps between the clocks' mean register latencies
  closer to zero. Six buffers were added, and the gap went from 0.78 ns at slow and 0.37 ns at fast to
  0.00 ns and 0.04 ns.
- The constraints are then read again with ``clock_tree_built`` set, and setup and hold are repaired at
  both corners with the SRAM views loaded at both and a hold margin of 0.1 ns.

The clock report of the flow's tree::

    clock     corner  flops     min    mean     max    skew   SRAM pins
    core_clk  slow     6766   1.266   1.363   1.415   0.149   1.266 to 1.341
    core_clk  fast     6766   0.563   0.625   0.683   0.120   0.563 to 0.633
    cfg_clk   slow      196   1.358   1.372   1.378   0.020   -
    cfg_clk   fast      196   0.575   0.589   0.598   0.023   -

    Mean latency at slow: core_clk - cfg_clk = -0.009 ns
    Mean latency at fast: core_clk - cfg_clk = 0.036 ns

    PASS skew, insertion and balance within limits

The same report on the trial tree fails, as it must (limits: 0.30 ns of skew, 2.00 ns of insertion and
0.15 ns between the clocks' means)::

    FAIL core_clk at slow: skew 0.921 ns over 0.30 ns
    FAIL core_clk at slow: insertion 2.552 ns over 2.00 ns
    FAIL core_clk at fast: skew 0.402 ns over 0.30 ns
    FAIL clocks at slow: mean latencies 1.735 ns apart, over 0.15 ns
    FAIL clocks at fast: mean latencies 0.769 ns apart, over 0.15 ns

Results
-------

=======================  =====================  =====================
figure                   placed (ideal clocks)  after tree and repair
=======================  =====================  =====================
WNS, setup, slow         +1.015 ns              +0.798 ns
TNS, setup, slow         0                      0
WNS, setup, fast         +1.533 ns              +1.315 ns
hold, slow               -0.666 ns (326 ends)   +0.182 ns
hold, fast               -0.270 ns (327 ends)   +0.100 ns
cells                    37,058                 38,418
area                     1.797 mm2 (56.4%)      1.816 mm2 (57.0%)
=======================  =====================  =====================

Every hold miss before the tree was an SRAM input pin, as design review R6 foresaw. Repair added 808 hold
buffers and removed 899 buffers that placement had put on paths with slack. The worst setup path is now
scan_mode to scan_out[7] at +0.63 ns once routed, against -0.46 ns in the trial. No chain of more than two
repair buffers in series was left, and scan_en reaches its 6,962 scan flops through a buffer tree. The tree
stage takes 6 s on four threads.

Not checked
-----------

- The clock report times estimated wires. Sign-off's clocks check on the routed layout passed (see the
  first route record).
- Useful skew on the SRAM read path was not tried, because the tree is meant to be balanced.
