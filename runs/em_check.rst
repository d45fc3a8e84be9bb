Power grid current density
==========================

Sign-off's IR drop run writes the current of every grid segment and via connection of VDD and VSS
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in the configuration's sign-off folder, in amperes) and
judges only the drop. ``make em-check`` (1.0) and ``make eco-em-check`` (1.1) hold those currents to the
technology LEF's DCCURRENTDENSITY AVERAGE figures with ``scripts/em_check.py``: 1 mA/um on Metal1, 2 mA/um
on Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on TopVia1.

The check is conservative by construction:

- A segment's width is the narrowest power shape on its layer: the grid's wires in the layout's DEF
  (Metal1 rails 0.44 um, Metal5 straps 2.0 um with 0.62 um patches, TopMetal1 straps 2.2 um) and the SRAMs'
  supply pins in their LEFs (Metal4, 2.81 um the narrowest).
- A via connection counts as one cut, where the grid's arrays hold 2 to 36.

The currents are sign-off's: the workload's average power, 40.6 mW at the typical corner (1.2 V, 25 C), fed
at the landing points of the assumed chip TopMetal2 grid (doc/integration.rst, Power).

Results
-------

Both runs read the files of the release sign-off runs of commit 260daf1 (``make signoff
SIGNOFF_FLAGS=--release``, SIGNOFF PASS for both configurations). Release 1.0, 522,249 segments::

    layer       kind     worst current  width/cuts  density      limit   use of limit
    Metal1      routing      49.99 uA     0.44 um   0.1136 mA/um   1.00       11.36%
    Via1        cut          40.05 uA       1 cut   0.0400 mA/cut  0.40       10.01%
    Via2        cut          40.05 uA       1 cut   0.0400 mA/cut  0.40       10.01%
    Via3        cut          40.05 uA       1 cut   0.0400 mA/cut  0.40       10.01%
    Metal4      routing     127.80 uA     2.81 um   0.0455 mA/um   2.00        2.27%
    Via4        cut          54.17 uA       1 cut   0.0542 mA/cut  0.40       13.54%
    Metal5      routing      83.65 uA     0.62 um   0.1349 mA/um   2.00        6.75%
    TopVia1     cut         107.20 uA       1 cut   0.1072 mA/cut  1.40        7.66%
    TopMetal1   routing     328.80 uA     2.20 um   0.1495 mA/um  15.00        1.00%
    em-check: PASS

Release 1.1 (ECO layout), 523,494 segments: every layer within 0.5 uA of 1.0's figures, the worst again
Via4 at 13.52% of its limit.

The worst use of any limit is 13.5%, so the grid carries about seven times the workload's current before a
one-cut via reaches its limit. The fast corner's supply (1.32 V) raises the switching current by about a
tenth.

Bad input
---------

``make em-check-fault`` sets the first Metal1 segment of a copy of the 1.0 VDD currents to 1 mA. The check
fails on it, as it must::

    FAIL Metal1: 2.2727 mA/um at VDD.current.csv:2, limit 1.0
    em-check-fault: the check failed on a 1 mA segment on a Metal1 rail, as it must

Not checked
-----------

- The LEF's limits state no temperature, and none is applied.
- Signal and clock wires (AC, RMS and peak current limits) are not checked.
- The inside of the SRAMs, whose currents sign-off spreads over their supply pins.
- Dynamic (vectored) voltage drop and decoupling.
