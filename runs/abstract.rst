LEF abstract
============

The hand-off LEF is the block as chip integration sees it. Until now the views step wrote it with the
layout tool's ``write_abstract_lef -bloat_occupied_layers`` and then cut the TopMetal2 obstruction back to
the keep-out. Chip integration could not have used it, for two reasons that we looked at in turn.

Cause
-----

Bloating closes every layer in use over the whole die. The database carries the keep-out as a routing
obstruction on all seven routing layers, so TopMetal2 counted as in use, and the cut-back left exactly the
keep-out obstructed there. The old abstract ended::

    OBS
      LAYER Metal1 ;
       RECT  0 0 2151.36 1534.68 ;
      ...
      LAYER TopMetal1 ;
       RECT  0 0 2151.36 1534.68 ;
      LAYER TopMetal2 ;
       RECT  2001.360 1384.680 2151.360 1534.680 ;
    END

The chip could neither place its temperature sensor in the corner nor route to it. Nothing told a chip
tool that the corner is outside the block, because the abstract had no footprint shape.

The second reason was expected to be missing antenna data. That part did not hold for the layout tool
that the flow uses. Its abstract already gives ANTENNAGATEAREA on the 90 inputs that reach a cell and
ANTENNADIFFAREA on all 85 outputs and on the 8 inputs that carry an antenna diode. The 9 inputs without
figures reach no cell at all (s_axil_araddr[1:0], s_axil_awaddr[1:0] and s_axil_wdata[31:27]).

Fix
---

``make views-abstract`` now writes the abstract from the final database (``flow/abstract.tcl``). It
writes the bloated abstract as before, together with the die, the keep-out (the hard placement blockage at
the northeast corner) and the cell pins on the net of every signal pin. ``scripts/lef_abstract.py`` then
makes the changes below. The views step runs the same recipe into build/views/.

- Metal1 to TopMetal1 are obstructed over the die less the keep-out, as two rectangles.
- No shape is left on TopMetal2.
- The footprint is a polygon on the kit's OVERLAP layer, which the technology LEF defines (``LAYER OVERLAP``, ``TYPE OVERLAP``).
- The layout tool's antenna figures are kept. A pin without figures gets them from the cell LEFs, which gives ``ANTENNAGATEAREA 0`` on the 9 unconnected inputs.

The new OBS section::

    OBS
      LAYER OVERLAP ;
        POLYGON 0 0 2151.36 0 2151.36 1384.68 2001.36 1384.68 2001.36 1534.68 0 1534.68 ;
      LAYER Metal1 ;
        RECT 0 0 2151.36 1384.68 ;
        RECT 0 1384.68 2001.36 1534.68 ;
      ...
      LAYER TopMetal1 ;
        RECT 0 0 2151.36 1384.68 ;
        RECT 0 1384.68 2001.36 1534.68 ;
    END

Pins and SIZE are unchanged (2151.36 x 1534.68 um). Both the layout tool and OpenROAD read the new file
and split the polygon into the two rectangles.

Antenna figures
---------------

We compared a few pins with the cells that the layout puts on their nets and with the kit's cell LEF:

=======================  ============================================================  =========================  =============================
pin                      cells on the net                                              cell LEF values, um2       abstract, um2
=======================  ============================================================  =========================  =============================
cfg_clk (in)             cfg_clk_delay15324 (sg13g2_buf_4, A)                          gate 0.3146                gate 0.3146
core_clk (in)            clkbuf_0_core_clk (sg13g2_buf_16, A)                          gate 1.4508                gate 1.4508
m_axis_cand_tready (in)  input9706 (sg13g2_buf_1, A), ANTENNA_8 (sg13g2_antennanp, A)  gate 0.1807, diode 2.0154  gate 0.1807, diffusion 2.0154
irq (out)                output9784 (sg13g2_buf_1, X)                                  diffusion 0.7086           diffusion 0.7086
s_axil_bresp[0] (out)    sittella_rsd_1 (sg13g2_tielo, L_LO)                           diffusion 0.2992           diffusion 0.2992
s_axil_araddr[0] (in)    none                                                          none                       gate 0 (added)
=======================  ============================================================  =========================  =============================

Every net behind a pin holds at most one buffer and one diode, so each sum has one or two terms. No output
net reaches a gate inside the block. The check below makes the same comparison for all 184 signal pins.

At chip level the router's antenna check reads a zero gate area as no gate. It warns that the pin does
not count as a gate and counts no violation, which is the right result for a pin that reaches nothing.

Checks
------

``scripts/check_floorplan.py --abstract`` (``make check-abstract``) holds the abstract to the floorplan
rules. It also compares each pin's figures with the cells on its net. ``make check-abstract-fault`` runs
the check on a copy that ``tests/faults/floorplan/damage_abstract.py`` damages and requires six of the
seven items to fail. ``make abstract-trial`` reads the abstract into a small chip with a 100 um square
sensor stand-in in the middle of the keep-out. It checks the placement and routes four nets (sensor output,
s_axil_araddr[0], s_axis_pix_tvalid, and one net from west to east across the block). Bands in the chip's
margins north and south of the block are closed on every layer, so the crossing net can pass only over the
block. ``make abstract-trial-fault`` runs the trial on the damaged copy.

===============================  =======================================  ========================  =========================================
item                             old abstract                             new abstract              damaged copy
===============================  =======================================  ========================  =========================================
outline                          pass                                     pass                      pass
keep-out free on every layer     fail, 7 layers cover 22,500 um2          pass                      fail, Metal3 and TopMetal2
nothing on TopMetal2             fail                                     pass                      fail
Metal1 to TopMetal1 obstructed   fail, each reaches into the keep-out     pass                      fail, Metal3
footprint on OVERLAP             fail, none                               pass, 3.279 mm2           fail, none
pins on edges and layers         pass                                     pass                      fail, s_axis_pix_tlast on TopMetal1
antenna figures                  fail, 9 inputs without                   pass, 184 pins equal      fail, tvalid gate area, irq diffusion
trial chip placement             fail, ``u_sensor overlaps u_block``      legal                     fail, ``u_sensor overlaps u_block``
trial chip routing               fail, GRT-0116 at the sensor             0 DRC, 0 antenna          routed
crossing net layers                                                       Metal3 to TopMetal2       Metal3 to TopMetal2
===============================  =======================================  ========================  =========================================

With the old abstract the global router found no track that crosses into the sensor's pin area, between
the block's obstructions and the sensor, and stopped with GRT-0116.

We also ran the trial once with the obstructions opened but without the OVERLAP shape. The placement check
still reported the overlap. A chip tool therefore needs the footprint shape to place the sensor, and open
obstructions are not enough. A chip flow on this kit reads the kit's technology LEF, which defines the
OVERLAP layer, so it needs nothing more.

Not checked
-----------

- The figures come from the ECO database of the current flow run (eco/6_final.odb). The first tries used a copy of the earlier ECO database, which gave a byte-identical abstract.
- The layout tool's partial metal and cut areas and its ANTENNAMAXAREACAR figures are kept as written and were not recomputed.
- The trial uses a stand-in for the sensor and no chip power grid, so the TopVia2 landings on the block's TopMetal1 straps were not routed.
- OpenROAD ran the same trial once, outside make. Its placement check accepted the sensor in the corner. Its global router overflowed in the closed band instead of climbing to TopMetal2 (GRT-0116), so the TopMetal2 crossing was shown with the flow's router alone. Without the bands it routed around the block, and its antenna checker found one chip-level violation on s_axis_pix_tvalid (cumulative area ratio 732 against 200), which shows that it uses the gate area of the abstract.
- Sign-off does not read the LEF, so no sign-off check was rerun.
