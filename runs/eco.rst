ECO stage
=========

``make eco`` runs ``flow/eco.tcl`` on the routed database of the third route. It reads sign-off's own
extraction when that was made from the same layout, repairs whatever misses setup, hold or the slew,
capacitance and fanout limits, routes the touched nets again and refills the rows. The result is finished
as a variant of its own and becomes the final DEF and GDS.

Routed layout as it stands
--------------------------

With sign-off's parasitics of the third route, the ECO found nothing to do::

    ECO parasitics: sign-off's extraction from build/flow/signoff_layout/parasitics
    ECO before: setup 0.589 / 1.282 ns, TNS 0.000 / 0.000 ns, hold 0.168 / 0.018 ns (slow / fast), 0 slew, load or fanout misses
    ECO: nothing to repair

The final DEF is then the routed one, byte for byte. The setup figure is lower than sign-off's +1.00 ns
because the flow's constraints leave scan_mode free, and its path to scan_out[7] is the worst one.

Repair path
-----------

To see the repair work, we ran the stage once with a hold margin of 0.05 ns (``ECO_HOLD_MARGIN=0.05``). The
final DEF had been written again since sign-off ran, so the stage extracted the layout itself::

    ECO before: setup 0.633 / 1.280 ns, TNS 0.000 / 0.000 ns, hold 0.152 / 0.045 ns (slow / fast), 0 slew, load or fanout misses
    ECO: 109 nets to route again
    ECO after: setup 0.633 / 1.280 ns, TNS 0.000 / 0.000 ns, hold 0.196 / 0.095 ns (slow / fast), 0 slew, load or fanout misses

Repair added 36 hold buffers and resized 22 cells. The incremental route started from 10 violations and
ended with none, and no antenna violation was left. The stage took 16 s. We then ran sign-off's slack,
electrical, clocks, placement, grid, routing and antenna checks on the result:

====================  ===============  ===============
sign-off figure       routed layout    after the ECO
====================  ===============  ===============
setup slack           +1.001 ns        +1.001 ns
hold slack            +0.018 ns        +0.074 ns
router violations     0                0
checks passed         13 of 13         7 of 7 run
====================  ===============  ===============

The final DEF and GDS were set back to the routed layout afterwards by running the stage without a margin,
since nothing misses there.

Not checked
-----------

- The ECO with a margin was not taken through DRC or LVS.
- When sign-off's parasitics are older than the final DEF, or belong to an earlier ECO, the stage extracts
  the layout itself at nominal capacitance for both corners, so its hold figures then read about 30 ps
  higher than sign-off's at fast.
