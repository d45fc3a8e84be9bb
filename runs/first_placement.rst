First placement
===============

We took the first synthesis of the full RTL through floorplan, global placement, scan stitching and
detailed placement (stage 3_place), and timed the placed design with estimated wires and ideal clocks:
setup at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of setup uncertainty, and hold at the
slow and fast corners. The RTL had not been committed yet when this run was made, so the figures will move
a little with its first commit.

.. image:: first_placement.png
   :alt: Placement density of the first placement, with the two SRAM columns and the northeast keep-out

Synthesis
---------

=========================================  ==============
figure                                     value
=========================================  ==============
cells, all (8 SRAMs included)              32,470
cells without buffers and ties             29,906
buffers and ties                           2,550 and 14
registers                                  6,934
clock gates                                14
area, standard cells                       573,452 um2
area, SRAMs                                1,096,434 um2
area, all                                  1,669,886 um2
=========================================  ==============

Outline
-------

At 52% of the core the cells and SRAMs need 3.21 mm2 of core. With a 1.4:1 die and core margins of
10.08 um (21 sites) and 11.34 um (3 rows), rounded to whole rows and sites, this gives:

=====================  ===================================
figure                 value
=====================  ===================================
die                    2146.56 x 1534.68 um (1.399:1)
die area               3.294 mm2
starting utilization   51.9%
channels A and B       352.9 um (west), 281.0 um (east)
spine                  720 um
=====================  ===================================

The east column starts 155 um below the top (keep-out and halo), so its channels are shorter than the
west column's.

Results
-------

======================  ==================  ==================
figure                  synthesis estimate  placed (3_place)
======================  ==================  ==================
WNS, setup, slow        +0.04 ns            +0.908 ns
TNS, setup, slow        0                   0
hold, slow              not timed           -0.661 ns (283 SRAM pins)
hold, fast              not timed           -0.268 ns (285 SRAM pins)
placement overflow                          0.098
design area                                 1.807 mm2 (56%)
======================  ==================  ==================

The worst setup endpoints are the flops that capture SRAM read data::

    u_bank_r7_odd.captured_data[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.92    7.02    0.91 (MET)
    u_bank_r7_odd.captured_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)     7.92    7.01    0.91 (MET)
    u_bank_r7_odd.captured_data[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)     7.92    7.01    0.91 (MET)

         1    0.005    0.070    6.899    6.899 ^ u_bank_r7_odd.u_sram.g_512.u_sram/A_DOUT[10] (RM_IHPSG13_2P_512x32_c2_bm_bist)
         1    0.004    0.033    0.117    7.015 ^ rebuffer10106/X (sg13g2_buf_2)
                                -0.327    7.923   library setup time

The accumulate loop (forward select, clamp and saturating add) closes with 2.17 ns to spare, and the
worst cfg_clk path with 2.37 ns. The worst hold misses are the SRAM data pins::

       0.303    0.303 ^ u_nms.write_data[28]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.000    0.304 ^ u_nms.u_score_lines.g_256.u_sram/B_DIN[28] (RM_IHPSG13_2P_256x32_c2_bm_bist)
       0.915    0.965   library hold time
               -0.661   slack (VIOLATED)

Cause and fix
-------------

Setup is bound by the SRAM read (6.57 ns at slow, 6.90 ns with the late derate) into flops that sit at
the DOUT pins, as the plan intends. The 0.9 ns left covers the clock tree's skew between SRAM and flop,
which the next stage must keep small.

The hold misses are design review R6's case: the SRAMs need 0.9 to 1.4 ns of hold at slow against
0.3 ns of flop clock-to-output. Nothing repairs hold before the clock tree, so the figures are the raw
ones. The flow repairs hold after the tree at both corners with the SRAM views loaded at both, and the
soft bands along each pin edge (two rows deep) keep room for the delay cells.

Detailed placement moved a few repair buffers and one flop by up to 0.21 mm, out of SRAM areas where
global placement had left them. Timing did not suffer, but the next stage should check that no flop at
an SRAM pin is among them.

Run times on four threads: synthesis 3 s, floorplan and grid 6 s, placement with scan stitching 11 s,
timing report 3 s, picture 2 s, floorplan check 1.5 s.

Clock tree trial
----------------

To try the step that reads the constraints again after the tree, we ran the stock clock tree stage once on
this placement (not part of the make targets yet). Hold repair at a 0.1 ns margin added 526 delay buffers,
and hold then read +0.199 ns at slow and +0.097 ns at fast. Setup fell to -0.460 ns on one port-to-port
path::

    11.196 ^ u_bank_r5_odd.clear_count[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     2.128   13.324 ^ input external delay
     0.019   13.343 ^ scan_mode (in)
     0.245   13.587 ^ scan_out_gate_7/X (sg13g2_and2_2)
    17.644 ^ u_axil_regs.rdata[17]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     -0.460   slack (VIOLATED)

The core_clk tree came out 2.69 ns deep and the cfg_clk tree 0.62 ns. Since scan_mode's budget counts from
core_clk's mean arrival and scan_out[7]'s from cfg_clk's, the 2.07 ns between the trees falls on this path,
and on every path between the domains. The two trees must therefore be balanced to each other, as the
plan's edge-aligned clocks assume, and the core tree's chain of small buffers shortened. This is work for
the clock tree stage.

Not run or unchecked
--------------------

- Clock tree and hold repair: one trial only (above). Routing: not run.
- The early sign-off run on the placed DEF: not run, because the sign-off configuration was not in
  place yet.
- Equivalence of the placed netlist with the RTL: not run.
- At the time of this run the specification stated no alignment error between core_clk and cfg_clk,
  so the constraints used each clock's own uncertainty between them. It now gives 0.1 ns, which the
  constraints add between the clocks.
- The floorplan check passes on this placement and fails on the deliberately bad one in
  tests/faults/floorplan, with six of its seven items failing.
