Release 5.0, floorplan trials
=============================

The derivative's two macro arrangements, columns and rows (the release 5.0 plan, Floorplan), were built to global route from the first synthesis of its RTL patch, with the same settings: placement density 0.60, timing- and routability-driven placement, 3.0's spares and clock tree, and the 0.9 ns SRAM clock lead. Each run is ``make wide-trial-NAME`` in build/wide/trial_NAME/, on four threads, in about two minutes. Slack per path group comes from ``flow/group_slack.tcl`` with global-route parasitics, the crossing nets and densities from ``scripts/placement_regions.py`` on the global-route DEF.

Both trials have the provisional outline of the first synthesis (33,456 standard cells, 601,430 um2, with 1,886,304 um2 of SRAMs): a die of 2614.08 x 1867.32 um at 1.400:1 and 52.0%.

Results
-------

==============================  ==================  ==================
at global route                 columns             rows
==============================  ==================  ==================
overflow, tracks                1                   0
tightest gcell                  85% (1138, 144)     91% (1886, 994)
SRAM read, setup slow           +0.892              +0.819
vote bank loop, setup slow      +2.302              +2.321
vote generator fan-out          +3.240              +3.096
clock gate enables              +2.479              +2.578
SRAM inputs, hold slow / fast   +0.179 / +0.100     +0.221 / +0.101
stream and AXI4-Lite ports      +2.045              +2.124
worst hold, fast                +0.100              +0.101
fan-out wire, farthest load     6,637 um, 329 um    8,352 um, 479 um
bank inputs, farthest load      38,988 um, 455 um   29,029 um, 325 um
candidate output, farthest      883 um              689 um
core_clk mean, registers        1.938 ns            1.939 ns
core_clk mean, SRAM pins        1.066 ns            1.088 ns
cells                           41,949              41,493
global route wire               2,994,114 um        2,944,983 um
==============================  ==================  ==================

The slack script's port group reads +0.589 ns (columns) and +0.364 ns (rows). Both figures are the path from scan_mode through the scan output gate to scan_out[7], which the flow times because it leaves the test inputs free, and which sign-off's functional mode holds by case analysis. The stream and AXI4-Lite row above was taken from the same global-route databases with the ports named one group at a time.

In both the binding path is the SRAM read. Rows' worst is u_bank_r5_odd, A_DOUT[15] into captured_data[15]::

    1.196    1.196   clock network delay (propagated)
    7.811    9.008 ^ u_bank_r5_odd.u_sram.g_1024.u_sram/A_DOUT[15] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    1.790   10.300   clock network delay (propagated)
   -0.260   10.040   clock uncertainty
    0.109   10.150   clock reconvergence pessimism
   -0.323    9.827   library setup time
    0.819   slack (MET)

The read is the 7.44 ns of the Liberty table with the 5% derate, and the lead that the tree built for this macro is 0.59 ns between the late SRAM clock and the early capture clock, 0.70 ns with the reconvergence credit. The worst other logic path in rows is the front end's color gate into u_pix_front.s2_gate, at +1.785 ns.

Pictures
--------

Placement density, columns and rows:

.. image:: placement_5_0_columns.png
.. image:: placement_5_0_rows.png

Congestion at global route, columns and rows:

.. image:: congestion_5_0_columns.png
.. image:: congestion_5_0_rows.png

- Columns keeps 3.0's two columns. Its channels are 229 um in the west and 158 um in the east, under the keep-out, and its spine is 1,223 um wide. Global placement pulled every bank's queue into the spine (60% to 93% of each bank's flops there), which keeps the vote generator's fan-out short, but the bank inputs then run back out to the pins, 455 um at most. The one track of overflow and the tightest gcell sit at the foot of the spine, where the register block meets the south pins.
- Rows faces all six banks to one band. The banks' flops stay at their pin edges, which makes the fan-out longer and the bank inputs shorter. The candidate list sits in the east channel below the score lines, 689 um at most from the candidate pins, and the suppression at the west end of the score lines. The tightest gcell, 91%, is beside the suppression there.

Choice
------

Rows is routed. It has no overflow, 456 fewer cells and 49 mm less wire, and its binding path keeps +0.82 ns, 0.07 ns less than columns and well above the 0.2 ns reserve. Neither trial has a logic path within 5% of the period at slow, so nothing goes back to the RTL.

Not checked here: the trials ran with one synthesis of the first RTL patch, one placement seed and the estimated parasitics of global routing, and neither was routed in detail.
