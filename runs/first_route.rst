First route
===========

We took the balanced clock tree (see the clock tree record) through global routing, antenna repair, fill
and detailed routing to the final DEF and GDS, and checked each routed layout with the sign-off command's
layout and timing checks (placement, grid, macros, antenna, parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions and routing). Three routes were needed before all thirteen passed. The figures
below are those of the third.

.. image:: routed_layout.png
   :alt: Routed layout with the two SRAM columns, the logic spine and the signal wiring

Global route
------------

Signals route on Metal2 to Metal5 with a share of each layer's tracks held back (0.65 on Metal2, 0.5 on
Metal3 and 0.15 above). The first routes overflowed on 717 tracks, and the router's own iterations cleared
all of them. After repair the router's congestion report read:

======  ===================  ===================  =====
layer   resource             demand               usage
======  ===================  ===================  =====
Metal2  189,769              49,932               26.3%
Metal3  330,244              66,205               20.1%
Metal4  460,160              71,101               15.5%
Metal5  774,322              74,438               9.6%
======  ===================  ===================  =====

The tightest gcell is in the spine at 72% of what detailed routing can fill, and none is above 100%. The
congestion picture (``make congestion-picture``) shows the load along the spine and the mouths of channel B,
and nothing in the SRAM channels stands out. Repair on the global routes added 77 hold buffers. Three
antenna violations were repaired with diodes at a 30% ratio margin, and 107,368 fill cells (no decap) then
closed the rows.

Detailed route
--------------

The first pass left 251 violations, the third none. After routing the router bridged 41 nets whose antenna
ratio the longer detailed wires had raised, and the antenna check found nothing. The wire is 1.88 m long
with 286,313 vias, and no signal wire lies on TopMetal1 or TopMetal2.

Results
-------

==========================  ==============  ==============  ==============  =============================
figure                      after the tree  global route    detailed route  sign-off, routed
==========================  ==============  ==============  ==============  =============================
WNS, setup, slow            +0.798 ns       +0.577 ns       +0.633 ns       +1.001 ns (all modes)
TNS, setup, slow            0               0               0               0
WNS, setup, fast            +1.315 ns       +1.245 ns       +1.280 ns
hold, slow                  +0.182 ns       +0.195 ns       +0.152 ns       +0.018 ns (all modes, corners)
hold, fast                  +0.100 ns       +0.100 ns       +0.045 ns
overflow                                    0
router violations                                           0               0
cells (no fill)             38,418          38,848          38,850
area                        1.816 mm2       1.819 mm2       1.819 mm2       0.723 mm2 of cells, no SRAMs
==========================  ==============  ==============  ==============  =============================

The stage figures are the flow's own, with the functional SDC's test inputs left free. The worst setup
path at detailed route is scan_mode to scan_out[7], which sign-off holds constant in functional mode.
Its worst path is the read of bank r3 (even) into its capture flop, at +1.00 ns. The hold margin is
thinnest at the fast corner, on an address pin of bank r7 (odd). Extraction for the stage figures is nominal at both corners, while sign-off takes
the capacitance times 1.12 at slow and 0.88 at fast, which is why its hold figure is lower.

Failures and fixes
------------------

=====  =================================================================  ==========================================
route  sign-off lines                                                     fix
=====  =================================================================  ==========================================
1      ``fail port_buffers: 8 ports meet logic with no buffer or pad      the scan output gates get a port buffer
       between: scan_out[0], scan_out[1] ...``                            each
1      ``fail load/shift: s_axis_pix_tready: 20 fF (above 0 and at        shift.sdc loads the pixel output with
       least 30)``                                                        30 fF
2      ``fail port_buffers: 1 ports meet logic with no buffer or pad      every chain's head gets a port buffer
       between: scan_in[2]``
3      all 13 checks pass
=====  =================================================================  ==========================================

The scan ports had no load when placement buffered the ports, because the RTL ties the outputs low and leaves
the inputs unread, and the chains are stitched only afterwards. The other seven scan inputs already reached
their chains through hold delay cells, which count as buffers.
The new placed-design check also found the scan output gates' supply pins on no net, which the final stage
had mended by itself. Scan stitching now joins new cells to the grid.

Run times on four threads, as make reports them: placement with scan stitching 9 s, tree and repair 12 s,
global route 6 s, detailed route and fill 10 s, finishing with the GDS 12 s. The sign-off subset took
1 min 48 s.

Not run or unchecked
--------------------

- DRC and LVS of the GDS, power and IR drop, and the simulation checks were not run.
- The hold margin at sign-off is 18 ps. The ECO record shows the ECO raising it.
- The congestion picture comes from a second global route of the same placement, drawn with the open
  tools. Its figures differ a little from the router's.
