Checks of the placed design
===========================

CI places the design and then runs three checks on the placed database: ``make flow-check``, ``make early``
and ``make placed-equivalence``. We ran each on the placement of the third route, and each once on a bad input.

Flow check
----------

``scripts/check_flow.tcl`` reads each mode's SDC as sign-off reads it and fails on any warning while
reading, on check_setup's findings, on a macro that is illegal, outside the core, overlapping another or not
fixed, on a supply net that check_power_grid finds broken, on a supply pin on no net, and on scan_en without
a buffer tree.

Its first run failed on a real fault::

    FAIL 16 supply pins on no net, such as scan_out_gate_0/VDD

The AND gates that scan stitching adds at the scan outputs were never joined to the grid. The final stage
joined them by itself, but the placed database had them open. Scan
stitching now ends with a global connection, and both modes pass::

    PASS constraints, endpoints, macros and supply pins of 3_place.odb with constraints/func.sdc
    PASS constraints, endpoints, macros and supply pins of 3_place.odb with constraints/shift.sdc

``make flow-check-faults`` adds ``tests/faults/flow/missing_port.sdc``, a budget on a port that the block
does not have, and passes only if the check fails. It fails with one line, which names the file and the
timer's warning that s_axis_pix_tkeep was not found.

Early sign-off
--------------

``make early`` runs sign-off's early checks on the placed DEF. Lock, constrained (19 items), exceptions
(3) and sdc (21) pass, and placement is not applicable on this kit, so the run ends SIGNOFF PARTIAL with
exit 0. It took 25 s. The resets are timed by their set_max_delay bound alone, as the constraints intend.

Equivalence
-----------

``make placed-equivalence`` writes the placed database's netlist, scan stitched and without the scan outputs, and
proves it equal to the RTL with scan_en held at 0, both clocks listed and the SRAMs compared at their pins.
The checker found them equivalent (exit 0) in 61 s on four threads. The tools notes keep its verdict line.

A copy of the netlist with one and2 cell turned into an or2 ended without an answer (exit 2), which the
target counts as a failure. A proof of difference (exit 1) was not obtained on that copy.

Clock report
------------

``make clock-report`` fails on skew, insertion or imbalance between the clocks beyond its limits. It
passes on the flow's tree and failed on the trial tree, as the clock tree record shows.

Not checked
-----------

- The flow check's check_setup branch was not seen to fail, because no bad input left an endpoint
  unconstrained without also warning while the SDC was read.
- The placed netlist is proved against the RTL. The routed netlist is left to sign-off's equiv and rtl
  checks, which were not run.
