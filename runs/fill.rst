Metal fill of the final layout
==============================

The block had no fill, and its density had never been checked. We filled a copy of the final layout (the
ECO database with the 0.05 ns hold target, as recorded at commit ab62d69), extracted and timed it beside
the unfilled layout, and ran sign-off's DRC with the kit's density rules on the filled GDS.

Method
------

``make fill`` works on the final database and leaves the final DEF and GDS unfilled.

- The layout tool's ``density_fill`` fills the routing layers from ``flow/fill.json`` in two areas, one
  below the northeast keep-out across the die and one beside it. The filler ignores routing obstructions
  and the outline spacing of its rules, so both areas stay 1.2 um inside the die edge and outside the
  keep-out. Without that, the first trial put over 1,000 shapes of each metal into the keep-out.
- TopMetal2 gets no fill, because it belongs to the chip.
- Activ fill is drawn in KLayout, since the layout tool only knows the layers of the technology LEF. It
  goes only where no cell lies (the strip along the die edge and the macro halos), 1.1 um from any cell
  outline.
- ``scripts/fill/add_fill.py`` puts both kinds of fill into the top cell of the final GDS on datatype 22.
  ``scripts/fill/check_fill.py`` then requires every other shape and instance to be unchanged, no fill in
  the 150 x 150 um keep-out on any layer, none on TopMetal2, and no Activ fill over a cell.

======================  ================  =====================  ====================
layer                   shapes (um)       spacing to fill (um)   spacing to wires (um)
======================  ================  =====================  ====================
Metal1                  5 x 2, 2.5 x 1    0.6                    0.6
Metal2, Metal3          5 x 2, 2.5 x 1    0.6                    0.8
Metal4, Metal5          5 x 2, 2.5 x 1    1.2                    1.0
TopMetal1               10 x 5, 5 x 5     3.0                    3.0
Activ                   3.2 x 3.2         1.0                    1.1 to any cell
======================  ================  =====================  ====================

The first trial used 1.0 um to wires and 1.2 um between fill shapes on every metal. Metal1, Metal2 and
Metal3 then stayed at 33.3%, 31.2% and 33.3%, under the kit's 35%, so those three layers were packed
closer. Metal1 carries no signal routing, so it is packed closest.

Density
-------

The filled figures are the kit's density deck as sign-off ran it. The unfilled figures come from
``scripts/fill/density.py``, which gave the same areas as the deck on the filled GDS to within 1 um2 a
layer. Windows are 800 um square at a 400 um step.

==========  ==============  =========  =============  ========================
layer       kit limits (%)  unfilled   filled         filled, windows (%)
==========  ==============  =========  =============  ========================
Activ       35 to 55        34.01      35.32          34.04 to 36.76
GatPoly     15 or more      23.62      23.62          21.51 to 24.92
Metal1      35 to 60        26.41      43.34          41.69 to 44.28
Metal2      35 to 60        17.20      38.11          29.91 to 42.40
Metal3      35 to 60        19.32      40.76          33.38 to 44.68
Metal4      35 to 60        18.04      38.83          30.30 to 42.62
Metal5      35 to 60        8.81       41.18          36.14 to 44.48
TopMetal1   25 to 70        5.71       43.74          42.40 to 44.63
TopMetal2   25 to 70        0          0              0
==========  ==============  =========  =============  ========================

Unfilled, the block misses the global minimum on Activ, on every metal and on TopMetal1, and the 25%
window minimum on every metal. Filled, sign-off's
DRC ran 862 rules of the kit's main and extra decks and the density deck. The GDS matched the database,
and the only marker is TM2.c, because the block draws nothing on TopMetal2::

    PASS gds/wires  0 shapes of the database are missing from the GDS
    PASS gds/cells  0 cells differ between the GDS and the database
    FAIL rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1075.68, 767.34)
    FAIL  drc       3 of 4 items passed, 1394 s

Activ passes by only 0.32%. The free area outside the cells is used up, and decap cells, which would add
diffusion in the rows, break rule M1.b.

Timing
------

Both layouts are extracted as sign-off extracts: the kit's rules file, the resistance of each cut layer,
then the capacitance times 1.12 at slow and 0.88 at fast (``scripts/scale_spef.py``). The extractor passes
over the DEF's fill, so the fill shapes are handed to it as wires of a grounded special net. Grounded fill
is the upper bound of what floating fill adds. The nominal wire capacitance rises from 254.67 pF to
287.83 pF (13.0%).

Each mode and corner is timed in its own session as sign-off times it: the SDC read with the test inputs
held by its case analysis (``FLOW_SCAN_FREE`` unset), propagated clocks, on-chip variation, and recovery,
removal and clock gating checks. On the signed-off layout before this ECO, the same scripts gave func
setup and hold at slow of +0.9470 and +0.1560 ns, where sign-off gave +0.94697 and +0.15597 ns.

======  ======  =============  ===========  ========  ============  ==========  ========
mode    corner  setup, before  setup, fill  change    hold, before  hold, fill  change
======  ======  =============  ===========  ========  ============  ==========  ========
func    slow    +0.9471        +0.9322      -0.0149   +0.1907       +0.1847     -0.0060
func    fast    +3.5082        +3.4922      -0.0160   +0.0805       +0.0870     +0.0065
shift   slow    +8.1853        +8.0851      -0.1002   +0.1907       +0.1847     -0.0060
shift   fast    +9.2513        +9.2140      -0.0373   +0.0805       +0.0870     +0.0065
======  ======  =============  ===========  ========  ============  ==========  ========

The table above was timed with OpenROAD's timer. The sessions now run in the layout tool, whose timer
reads the same SPEF files to within 0.6 ps (func hold at slow: 0.1902 ns unfilled and 0.1841 ns filled),
and gives the same changes to within 0.1 ps (-14.9 and -16.0 ps of setup, -6.1 and +6.6 ps of hold in func).

Slacks are in ns. The func setup path stays the SRAM read of ``u_bank_r7_even`` into ``captured_data[19]``.
The largest change, 100 ps in shift at slow, is on the bounded paths from the reset pins into their
synchronizers: the one from ``core_rst_n`` arrives 140 ps later and still has 8.09 ns to spare. Hold at
fast rises by 6.5 ps, because the worst endpoints, the read enables of two SRAMs, gain about 50 ps of data
delay against 40 ps of clock delay.

Run times
---------

==========================================================  ========
step                                                        time
==========================================================  ========
``make fill``: fill, GDS merge, check, density of both GDS  230 s
``make fill-timing``: two extractions, 16 timing sessions   87 s
kit density deck in sign-off                                378 s
sign-off DRC with density, main and extra rules             1394 s
sign-off LVS of the filled GDS                              449 s
==========================================================  ========

Checks
------

- ``make fill`` passes its check: 504,682 fill shapes in the top cell, the rest of the GDS unchanged.
- ``make fill-check-fault`` fills with ``tests/faults/fill/topmetal2_fill.json``, whose rules add
  TopMetal2, and the check fails as it must: ``FAIL check_fill: 31299 fill shapes on TopMetal2 (134/22),
  which belongs to the chip``.
- ``make fill-timing-fault`` gives the slack table a timing run that stopped after reading the DEF, and
  the table fails: ``FAIL slack_table: no slack line in tests/faults/fill/timing/filled_func_slow.log``.
- Sign-off's LVS on the filled GDS passes (11 of 11 items), so no fill shape shorts a net.

Proposal
--------

We propose that release 1.0 is delivered filled, with the block filling Metal1 to TopMetal1 and Activ
and the chip filling TopMetal2.

- The block's LEF closes Metal1 to TopMetal1 over the whole macro, so a chip fill would not reach inside
  it unless it ran on the flat GDS, where the block's timing would change unseen.
- Filled, the block passes every density rule of the kit but TM2.c. Unfilled, it misses eight global
  minimums and the window minimum on five layers.
- The fill costs 16 ps of setup at most in func (+0.9322 ns left at slow) and moves hold by 6.5 ps at
  most (+0.0870 ns at fast), with the fill taken as grounded.
- ``make fill-density`` fails on TM2.c until the chip's TopMetal2 is counted, so the release
  configuration cannot hold the density rules at block level.

Not checked
-----------

- The fill is timed as grounded metal. Floating fill adds less, so the slack change is an upper bound.
- Static IR drop, power and antennas were not rerun. Fill is not connected to any net, so it adds no
  antenna area.
- The hand-off views (Liberty and SPEF) still come from the unfilled extraction.
- TopMetal2 density and the density of the chip around the block are the chip's to check.
