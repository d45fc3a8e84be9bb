Hand-off constraints and timing models
======================================

The hand-off views must time the same in a chip team's own static timer as in sign-off. We checked this
with plain OpenSTA sessions (``sta``) that read only the kit's Liberty for the corner, the hand-off
netlist, its SPEF and an SDC file, and compared them with sign-off on the same layout.

Cause
-----

- The views step copied ``constraints/func.sdc`` and ``constraints/shift.sdc`` into the views. Both
  compute the port budgets with the sign-off command's helper, sourced from its install path
  (``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``), and the functional file reads the flow's
  ``FLOW_SCAN_FREE`` variable. Outside this machine a timer stops at the ``source`` line, and where the
  variable happens to be set the test inputs are left free.
- The Liberty models had never been timed against the block.

Fix
---

``make handoff-sdc`` reads the final database in the layout tool with one corner loaded, reads that
corner's SPEF of the views, sets ``::clock_tree_built`` and reads the project's SDC as sign-off does. The
helper then picks the register whose clock arrives nearest the mean, and ``write_sdc`` writes every
budget against that register's clock pin (``-reference_pin``). The result has no helper, no variable and
no path. The register differs between the corners (at slow ``u_cand_list.u_dump_input.entries[1][25]``
and ``u_axil_regs.committed[6]``, at fast ``u_bank_r7_even.access_op[12]`` and
``u_axil_regs.staging[25]``), so there is one file per mode and corner:

- ``sittella_rsd_func_slow.sdc``, ``sittella_rsd_func_fast.sdc``
- ``sittella_rsd_shift_slow.sdc``, ``sittella_rsd_shift_fast.sdc``

The target then holds each file to a few rules (no ``source``, environment variable, helper call, Tcl
variable or control flow, no absolute path, and every port delay counted from a reference register) and
reads it in a plain session on the hand-off netlist, where any warning fails it. ``constraints/`` stays
the source.

Plain sessions against sign-off
-------------------------------

``make handoff-sta`` runs the four plain sessions with on-chip variation, recovery and removal checks
and gated clock checks on, as sign-off does, and fails when a worst slack differs from the sign-off
report by more than 10 ps, when a figure is missing, when a loaded net has no parasitics, or when the
report's hash of ``build/flow/sittella_rsd.final.def`` is not that of the current file.

On the layout before the views took OpenROAD's extraction, the plain session already matched sign-off
when it read sign-off's own SPEF (setup 0.9470 ns, hold 0.1560 ns at slow func), but with the views'
SPEF from the layout tool's extraction hold was 10.6 ps off:

==============================  ============  ============
func, slow                      setup (ns)    hold (ns)
==============================  ============  ============
sign-off                        0.9470        0.1560
plain, sign-off's SPEF          0.9470        0.1560
plain, views' SPEF (before)     0.9486        0.1666
==============================  ============  ============

Since the views are extracted as sign-off extracts, the sessions agree on the current layout. The
sign-off figures below come from ``signoff run --only slack`` on that layout (``SIGNOFF_DIR`` pointed at
its output), because the last full report then belonged to the layout before, and ``make handoff-sta``
failed on it at the layout hash as it should. A full sign-off run of the same layout gave the same
figures. The largest difference is 1.0 ps (func setup at fast):

======  ======  ================  ================  ================  ================
mode    corner  setup, sign-off   setup, plain      hold, sign-off    hold, plain
======  ======  ================  ================  ================  ================
func    slow    0.9471            0.9471            0.1907            0.1907
func    fast    3.5082            3.5092            0.0805            0.0805
shift   slow    8.1853            8.1853            0.1907            0.1907
shift   fast    9.2513            9.2513            0.0805            0.0805
======  ======  ================  ================  ================  ================

Timing models in a wrapper
--------------------------

``make handoff-models`` times a wrapper (``scripts/handoff_sta/wrapper.v``) that holds the block as the
hand-off Liberty model, with the specification's budgets: 3.4 ns on the pixel stream, 3.8 ns on the
candidate stream and 8.5 ns on AXI4-Lite and irq. The budgets count from the block's reference register,
whose clock arrives after the block's insertion delay, so the wrapper places the outside registers at that
register's arrival in the flat session (slow: core_clk 1.156 / 1.277 ns early / late, cfg_clk 1.220 /
1.349 ns). The wrapper applies the 5% cell derates to the model's delay arcs, as a chip does, because the
model's clock-to-output arcs are nominal while its setup and hold arcs already hold the derates. Without
that the output groups were 0.1 ns optimistic in both setup and hold.

Worst slack per port group, flat block against wrapper (ns, difference in ps):

==========  =====  ========  ========  ======  ========  ========  ======
group       check  slow                        fast
----------  -----  --------------------------  --------------------------
\                  flat      wrapper   diff    flat      wrapper   diff
==========  =====  ========  ========  ======  ========  ========  ======
pixel_in    setup  3.2755    3.2798    +4.4    4.2300    4.2339    +3.9
pixel_in    hold   0.4543    0.4441    -10.2   0.1572    0.1509    -6.3
pixel_out   setup  3.9663    3.9549    -11.4   4.5287    4.5218    -6.9
pixel_out   hold   0.7187    0.7281    +9.3    0.2302    0.2357    +5.5
cand_in     setup  2.0737    2.0565    -17.2   3.5092    3.4966    -12.6
cand_in     hold   0.6149    0.6285    +13.6   0.2131    0.2234    +10.3
cand_out    setup  2.8804    2.8687    -11.7   3.8754    3.8690    -6.4
cand_out    hold   0.6191    0.6266    +7.5    0.2141    0.2196    +5.4
axil_in     setup  4.5503    4.5504    +0.2    6.8462    6.8453    -0.9
axil_in     hold   0.3330    0.3319    -1.1    0.0939    0.0938    -0.1
axil_out    setup  7.4467    7.4453    -1.4    7.9511    7.9508    -0.4
axil_out    hold   0.5014    0.5017    +0.3    0.1702    0.1701    -0.0
==========  =====  ========  ========  ======  ========  ========  ======

What remains is on core_clk alone. The cfg_clk groups agree within 1.4 ps, and the cfg_clk port net
carries 1.4 fF of wire. The core_clk port net carries 51 fF of wire to its first buffer and
m_axis_cand_tready 122 fF. The model holds such a net as a lumped pin capacitance, where the flat block
drives its RC from the port's driving cell. At equal total capacitance (68.6 fF and 124 fF) the driving
cells' delays differ by 8.6 ps on core_clk and 11.3 ps on m_axis_cand_tready between the two sessions,
and the setup arc of m_axis_cand_tready is a further 21 ps pessimistic at the wrapper's slews. The
comparison therefore allows 20 ps (``HANDOFF_MODEL_LIMIT_PS``). The worst difference is 17.2 ps, and the
model is pessimistic in setup there.

Pins of the models
------------------

Every input pin's capacitance in the models matches its first loads' Liberty capacitance plus the wire of
its net in the views' SPEF within 1.5 fF at both corners (core_clk 68.60 fF at slow and 59.77 fF at fast,
one sg13g2_buf_16 input and its wire).

The transition limits do not hold on the clock pins. The models take the design's 1.0 ns limit at every
input, so core_clk allows 0.981 ns and cfg_clk 0.999 ns, where the constraints limit the clock paths to
0.5 ns. ``make handoff-models`` failed on these four pins::

    FAIL slow cfg_clk: model max_transition 0.999 ns, first loads sg13g2_buf_4/A allow 0.500 ns
    FAIL slow core_clk: model max_transition 0.981 ns, first loads sg13g2_buf_16/A allow 0.500 ns
    FAIL fast cfg_clk: model max_transition 0.999 ns, first loads sg13g2_buf_4/A allow 0.500 ns
    FAIL fast core_clk: model max_transition 0.982 ns, first loads sg13g2_buf_16/A allow 0.500 ns
    handoff-models: 4 failed

The views step now lowers each clock pin's ``max_transition`` by the difference of the two limits
(``flow/views.tcl``), which gives core_clk 0.481 ns and cfg_clk 0.499 ns at slow, and the check passes on
the views of commit de916c8 with every group as above. Data inputs are within the 1.0 ns limit of their
first loads. Nine inputs that the block does not read (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``,
``s_axil_wdata[31:27]``) have no load and carry the kit's default of 2.507 ns, which we leave as it is.

Bad inputs
----------

- ``make handoff-sdc-fault`` reads ``tests/faults/handoff/helper_budget.sdc``, which sources the helper
  and reads ``FLOW_SCAN_FREE``. The rules fail on it with 8 items. Note that the plain read alone passes
  here, because the helper is installed on this machine.
- ``make handoff-sta-fault`` adds ``tests/faults/handoff/core_uncertainty.sdc`` (core_clk uncertainty
  0.02 ns larger for setup and hold) after each resolved SDC. Every figure that
  the change reaches moves by 19 to 20 ps, and the check fails on six of the eight.
- ``make handoff-models-fault`` edits both models with ``tests/faults/handoff/model.sed``: the core_clk
  pin loses its wire capacitance (15.9 fF) and the s_axis_pix_tvalid arcs name cfg_clk. The check fails
  on the capacitance at both corners and on pixel_in setup (-157.3 ps at slow, -115.4 ps at fast).

Not checked
-----------

- The shift mode has no model, so the wrapper is timed in the functional mode alone.
- The resets and scan ports are left out of the wrapper, because their budgets are not port budgets of
  the specification. Their paths are in the plain sessions against sign-off.
- The typical corner is not compared.
- Output pins' ``max_capacitance`` (0.3 pF, the sg13g2_buf_1 driver's own limit) is not checked against
  the driver's load inside the block. Their 1.0 ns transition limit binds first.
