Design review
=============

The architecture plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding below is a failing case worked through the plan. A second round of cases (S1 to S4) was found later by reading the plan and the requirements, with nothing run. The fixes are in the specification, and the last column names the testbench run (``+test=NAME``) or the layout check that covers each case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row R was retired once the generator passed it, but Sobel row 2R+8 still votes into it at r = 7, about 1,500 cycles later. The vote lands in the slot of row R+16.
     - serious
     - A row-close marker goes into every bank queue after the last vote of Sobel row 2R+8 (or the frame's end), and a bank retires R when the marker leaves its queue.
     - ``row_close``, ``workload``
   * - R2
     - In dump mode a half-rate DMA lets retirement fall behind voting. After about 24 cell rows votes overwrite rows not yet sent.
     - serious
     - The generator holds a pixel until every ring row its votes can reach is retired in all six banks, so back-pressure reaches s_axis_pix_tready.
     - ``backpressure``
   * - R3
     - The end-of-frame drain (about 2,600 cycles) either costs throughput (under 0.9 for frames of fewer than about 90 lines) or puts the next frame's votes on undrained rows.
     - serious
     - The ring row is a running count that carries on across frames, and the next frame votes during the drain.
     - ``workload`` (pixels_per_cycle)
   * - R4
     - A frame's tail was scored with the next frame's settings (a change of K7 from 31 to 4 clamps a count of 31 to 4).
     - serious
     - Two settings sets, selected by a frame bit that travels with all data, each released after its frame's last record.
     - ``settings``, ``workload``
   * - R5
     - A reset of one domain alone clears a toggle and creates a frame-done interrupt for a frame that was cut off, or replays the last event.
     - serious
     - The cfg copy of each event toggle follows the toggle while either domain is in reset, and the core flips a toggle only when the copy has caught up.
     - ``resets``
   * - R6
     - Hold into the SRAMs binds at the slow corner: up to 1.38 ns needed against about 0.4 ns of clock-to-output on some 430 pins.
     - serious
     - Hold is repaired at slow and fast with the macro views at both, channels leave room for delay cells, and the accumulate loop takes the result flop's output ahead of them.
     - placed hold report at both corners; sign-off hold check on the routed layout
   * - R7
     - With a one-cycle hop each way the credit loop holds four more votes, so Q = 4 runs a horizontal edge at 0.44 to 0.73 pixels per cycle.
     - serious
     - Q = 8, the requirements' depth, covers the loop. Releases 1.0 to 4.0 and the derivative's first layout used Q = 9, chosen then from the trial synthesis for its cell count.
     - ``workload`` (pixels_per_cycle at Q = 8)
   * - R8
     - The cell ceiling of 60,000 lets the netlist hold 90,000 cells.
     - not changed
     - The ceiling is a bound on the size check, not a target. The size is held by the queue depth and the area by the outline, fixed at RTL freeze.
     - queue depth record in runs/

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A frame cut short after 100 of 240 lines has voted into cell rows past its last line. Closing only its own rows leaves those votes in the ring rows that the next frame uses.
     - serious
     - A cut frame closes every row its votes can reach, up to (yl + 6) >> 1 for its last line yl, and the running row count starts the next frame after them.
     - ``frame_errors``
   * - S2
     - An asynchronous reset of one domain clears registers that the other domain samples at any time, so a frame can load a height that is neither the old value nor the reset value.
     - serious
     - Each synchronizer synchronizes assertion as well as release. Registers read by the other domain or driving ports take that reset synchronously, so each change is launched by a clock edge and timed. The minimum lengths cover the synchronizer.
     - ``resets``; sign-off setup and hold in both modes, where these are ordinary clock-launched paths
   * - S3
     - Frame settings take more than one 32-bit write. A frame that starts between two writes runs with a mixture of old and new settings.
     - serious
     - Software writes staging registers and then CTRL.COMMIT, which copies them all into the committed set on one cfg_clk edge. A frame loads only the committed set.
     - ``axil``, ``settings``
   * - S4
     - A dump frame's records can leave before the previous candidate frame's list, so the DMA assigns them to the wrong frame.
     - serious
     - Records leave in frame order. No record of a frame is offered until the previous frame's last record is accepted.
     - ``order``

Release 1.1 change
------------------

The plan of the release 1.1 change (the dropped-candidate count, in the release 1.1 plan) was read by a reviewer who had no part in it and had only the specification and the plan, and who worked the cases at its limits. The fixes are in the plan, the interface description and the ECO scripts. Cases that the plan's text allowed but the 1.0 candidate list already excludes (E3) are answered in the plan with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A layout taken to a netlist synthesized from the patched RTL loses the 1.0 clock tree, scan stitching and hold cells (such as the delay cells on the SRAM address pins), or no longer matches that netlist.
     - serious
     - The patch is made on the netlist of the routed 1.0 layout. Only the cones of the registers that the two syntheses disagree on are copied in, and dead gates are removed and listed.
     - sign-off equiv (ECO layout against the patched synthesis) and rtl (against the patched RTL); ``make eco-equivalence``; frozen placement against the 1.0 layout
   * - E2
     - A new flop put on the nearest clock leaf can sit behind a candidate-list entry gate, which stays closed when a 33rd survivor ranks below the list, so DROPPED misses the count.
     - serious
     - New flops take leaves of the ungated core_clk tree only, or a new leaf buffer on an ungated parent with room.
     - sign-off equiv, clocks item (source and edge of every register)
   * - E3
     - A dump frame stalled in the output is followed by a candidate frame whose end marker overwrites ``frame_dropped`` before the dump frame's last record is accepted.
     - serious as written
     - No change to the logic: the list is in DRAIN from the dump frame's last record until it is accepted, and takes records only of the next frame to finish. The plan now says so.
     - 1.1 ``overflow`` run, case ``dropped``: a dump frame between frames of 294 and 32 survivors, with the sink taking one record every two cycles; CAND_LAST checked after each frame
   * - E4
     - Cells that repair adds after the last routing reach the GDS unplaced or open, and slew, capacitance and antennas of the new long nets are never repaired.
     - serious
     - Patch, place, route, extract, repair design rules and timing, place and route the repair's cells, check antennas, then fill.
     - sign-off placement, routing, antenna and electrical checks on the ECO layout
   * - E5
     - A new leaf buffer on a parent net at the fanout limit breaks it, and new loads shift the latency of existing sinks, such as flops beside SRAM pins, on paths through no new cell.
     - minor
     - Only parents with room are taken, and leaves that drive a macro pin are skipped. Sign-off times the whole block in both modes at both corners, not the new paths alone.
     - sign-off slack, clocks and electrical checks on the ECO layout; ``make eco-clock-report``
   * - E6
     - An unchanged wire on a filler site can block the pin access of a new cell, which the plan's routing of changed nets alone can't move.
     - minor
     - The detailed router works incrementally and may rip up neighbouring wires. The frozen check counts every rerouted net.
     - sign-off routing, DRC and LVS on the filled ECO GDS; frozen figure nets_rerouted
   * - E7
     - The new flops lengthen one chain by up to 24 flops, which invalidates the chain description, and the new scan connections are not timed in shift mode.
     - minor
     - The insertions and chain lengths are recorded, the shift simulation runs through every chain of the ECO layout, and shift mode is timed at both corners. 1.0 has no test patterns beyond the shift.
     - ``make eco-scan-sim`` (chains 0 and 1 at 1,003 and 1,012 flops); sign-off slack in shift mode
   * - E8
     - Software that reads CAND_LAST on the CAND_OVERFLOW interrupt gets the previous frame, and the table row for core_rst_n says the flag is not raised although it may have been.
     - minor
     - DROPPED holds until the next frame's last record is accepted, and FRAME_COUNT, read after CAND_LAST, shows when it has been replaced. The row follows the 1.0 event rules.
     - every 1.1 case run reads CAND_LAST after each finished frame and every 24 cycles between
   * - E9
     - core_rst_n whose first edge accepts the last record leaves the master with a whole frame while both fields and FRAME_COUNT show none.
     - minor
     - The outcome is stated in the plan and the interface description: the reset wins.
     - 1.1 ``resets`` run: core_rst_n acting from 2 core_clk edges before to 3 after the acceptance of the 294-survivor frame's last record, with the acceptance on a cfg_clk edge and between two
   * - E10
     - The register table gives both fields of the last finished candidate frame while the text gives 0 after a dump frame.
     - minor
     - Both fields are of the last finished frame, with 0 for an empty or a dump frame.
     - 1.1 ``overflow`` run, case ``dropped``: the dump frame after a frame with DROPPED 255 reads 0 in both fields
   * - E11
     - One saturating case can't tell a saturating counter from a wrapping one, the read case covers one edge only, no case file holds CAND_LAST per frame, and the 1.0 ID expectation would fail on 1.1.
     - minor
     - Cases of 287 and 288 survivors, reads before, at and after the update for both clock alignments, a per-frame expectation from the model, and 1.1 expectations in the 1.1 testbench.
     - 1.1 ``overflow`` run, case ``dropped`` (287 survivors, 255; 294, 255 where a wrapping count gives 6); 1.1 ``axil`` run, reads from 2 cycles before to 3 after the update in both directions of change; meta.txt lines of each frame from the 1.1 model
   * - E12
     - "Counts each insert while entry 31 is valid" reads as missing a survivor that ranks below a full list.
     - wording
     - Each survivor taken while entry 31 is valid counts, placed or not.
     - 1.1 ``overflow`` run, case ``dropped``, frame of 33 survivors (DROPPED 1)
   * - E13
     - The plan places the list beside the score line SRAM and then calls the new logic far from the SRAM reads.
     - wording
     - The plan gives the list's and the register block's places in the 1.0 layout, far from the vote bank SRAM reads that bind setup.
     - sign-off slack on the ECO layout

Release 2.0 plan
----------------

The plan of the 140 MHz grade (in the release 2.0 plan) was read by a reviewer who had no part in it and had only the specification, the grade's limits and the plan. The reviewer worked the SRAM clock schedule at both corners and in shift mode, hold at the SRAM pins, the ports at their budgets, the vote loop with back-to-back same-word votes and the spare cells, and found no serious fault. The read at fast and in shift, SRAM input setup and hold, hold behind A_DOUT, both SRAM ports moving together, the vote loop (+0.64 ns projected, five cycles unchanged) and the port budgets were found sound. The fixes are in the plan, the clock report and the spare-cell script, and the last column names the run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The clock report took each SRAM pin within 0.15 ns of the advance against the registers' mean, with 0.30 ns of skew among them. A pin 0.15 ns late with its capture register at the early end of the span leads by 0.35 ns, which leaves the read at -0.11 ns. With reconvergence credit lost, the advance of 0.8 ns gives +0.25 ns rather than +0.30.
     - moderate
     - The advance is 0.9 ns, and the report holds each SRAM's A_CLK against the earliest register that its read data reaches: at least 0.69 ns ahead and at most 1.05 ns at slow, ahead at fast.
     - ``make grade-clock-report``; sign-off slack, SRAM read group at slow
   * - F2
     - The clock gate in front of each SRAM arrives earlier again than the SRAM pins, so its enable's setup check loses the advance on top of the 1.37 ns of the period, 2.2 ns against 1.1. The plan's table does not show it.
     - moderate
     - The gating checks are read from the 2.0 sign-off run and listed in the 2.0 record beside the groups.
     - sign-off slack (gating checks are setup checks there); 2.0 record, table of groups
   * - F3
     - If the output stage moves to the east edge, 1.2 mm from the register block, no 600 um box reaches both ends of a change like 1.1's.
     - moderate
     - No change: the box is centred on the 2.0 global placement of the candidate list and the register block, and in the 2.0 layout the output stage sits 770 um from the east edge, the three units within 534 x 209 um. The plan now gives the places as found.
     - spare places in the 2.0 record, from the placed DEF
   * - F4
     - All spare flops are on core_clk, so a metal-only change that adds a register-block bit has no flop on cfg_clk.
     - moderate
     - Six spare flops sit beside the register block on cfg_clk, in chain 7.
     - ``make grade-check-floorplan`` (chain lengths), ``make grade-scan-sim``
   * - F5
     - The registers' mean clock arrival, from which the port budgets count, moves later with the deeper tree. A chip tree balanced to 1.0's insertion leaves s_axis_pix_tready 0.8 ns less of its budget.
     - moderate
     - The integration notes give the 2.0 insertion delay at both corners, and the Liberty views carry it in their port timing.
     - integration notes, release 2.0; ``make grade-handoff-models``
   * - F6
     - The plan counted 254 spare cells and no tie cells, and a 60/10 split has no meaning for a type of three cells.
     - minor
     - The plan gives the tie cells (about 72) and the rounding: shares are rounded down, and the first box takes the rest.
     - spare count in the 2.0 record
   * - F7
     - The plan said a later change cuts the scan links to reach a spare flop, which leaves the next flop's scan input open.
     - minor
     - A spare flop keeps its scan connections. A change cuts only its D and reset ties.
     - plan, spare cells
   * - F8
     - The cfg_clk delay buffers and the core_clk tree may scale differently between corners and use up the 0.15 ns balance window at fast.
     - minor
     - No change: the delay buffers are plain buffers like the tree's, and the balance is checked at both corners.
     - ``make grade-clock-report`` (mean latencies at slow and fast)
   * - F9
     - Smaller figures: the projection leaves out OCV on the deeper tree (about 0.08 ns), 7.14 - 3.8 is 3.34 ns, sign-off's skew figure would span the advance and the register skew, and two upper bounds on the advance read 4.5 and 3.4 ns where 4.87 and 3.2 ns follow.
     - minor
     - Corrected in the plan. Sign-off's skew figure read 0.149 to 0.203 ns on the 2.0 layouts, so it leaves the SRAM pins out, and the plan says so.
     - plan

Release 2.1 change
------------------

The plan of the metal-only change (the release 2.1 plan) was read by a reviewer who had no part in it and had only the specification and the plan. The reviewer worked the READY flag through both resets in every order, the cfg_clk edges that coincide with a core_clk edge or not, the crossing of CORE_READY at 7.14 ns at both corners, the ungated spare flop for IRQ_ENABLE bit 5, the read multiplexer, the spare and tie counts and their places, and found no serious fault. The copy and READY logic, IRQ_ENABLE bit 5 on an ungated flop, the ID and read multiplexer change, irq with IRQ_ENABLE written in the edge of the rise, the 52 cut tie pins, the layers and the CORE_READY setup budget were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - core_rst_n falling one or two core_clk cycles before the clearing ends asserts its synchronizer only after CORE_READY has risen, so CORE_READY is high for one or two cycles. READY is then set (if a cfg_clk edge samples it) and set again after the next clearing, where the documents promised one READY for a reset during the clearing.
     - minor
     - No logic change. The interface description and the specification define the case by the synchronizer's output and give the outcome of a reset just after the clearing ends.
     - interface description, Requests that meet; testbench resets run (core_rst_n swept over eight core_clk cycles at the end of the clearing, scenarios core_at_end_on and core_at_end_between)
   * - R2
     - The CORE_READY copy had +0.059 ns of fast hold against the 0.05 ns target, closer than the 10 ps allowed between the flow and sign-off. A hold miss there could lose READY: the copy takes the new level while the READY set logic still sees the old one.
     - minor
     - Hold repair on spare buffers to 2.0's worst fast hold (0.08 ns): one sg13g2_buf_1 spare in front of the copy's D input. The copy's hold is now +0.11 ns at fast and +0.48 ns at slow.
     - layout 2.1-B, sign-off slack; goal on fast hold
   * - R3
     - An event or a rise of CORE_READY seen at the cfg_clk edge at which the register domain's synchronizer asserts sets its flag, and irq, for one cycle before the reset clears them, while the interface said irq is low while cfg_rst_n holds the slave in reset. The same holds for bits 4:0 in every release.
     - minor
     - No logic change. The interface description states that the outputs and irq fall at the third cfg_clk edge after cfg_rst_n falls and gives the one-cycle irq as a case.
     - interface description, AXI4-Lite behavior and Requests that meet; testbench scenario cfg_assert_at_rise (irq high for one cfg_clk cycle)
   * - R4
     - The specification and the port table gave only the 117.5 MHz clocks, the reset table's READY had no release, and the model's status file was defined for bits 4:0.
     - minor
     - The specification's Clocks section and the port table give the 2.0 and 2.1 clocks, the reset table marks READY as release 2.1.
     - specification, Clocks and Resets
   * - R5
     - The plan's test list left out IRQ_ENABLE written in the edge of the rise, a CORE_READY high shorter than a cfg_clk period, both cfg_clk phases of the rise and a random start state for the copy flop, which has no reset.
     - minor
     - The testbench's 2.1 patch replays the model's scenarios for each listed case, with core_rst_n released on a cfg_clk edge and between edges. A random start state of the copy flop is not driven by the testbench, which runs the RTL from one start; it rests on sign-off's gate-level runs, which start at random.
     - testbench, resets and axil runs (scenarios enable_at_rise, clear_at_rise, core_at_end_on and core_at_end_between); sign-off gatesim
   * - R6
     - The plan did not say whether a write of 1 to bit 5 or the set wins in one edge.
     - note
     - The plan says the set wins, as the interface description does.
     - release 2.1 plan, Logic of the change
   * - R7
     - The 2.0 plan's "stays whole in the first box" named the wrong box, and the mapping refused the 150 and 250 um reaches for want of a buffer that the final mapping does not use.
     - note
     - Wording corrected. The mapping is offered the inverter, buffer and two-input NAND spares of the whole block at every reach. At this change it still fits only at 400 um, because the nearer spares hold too few inverters and NAND gates.
     - patch log of layout 2.1-B
   * - R8
     - The CORE_READY budget left out the setup uncertainty.
     - note
     - The plan gives 7.14 - 0.26 - 0.1 = 6.78 ns before setup and OCV.
     - release 2.1 plan, Timing

Release 3.0 plan
----------------

The power plan (the release 3.0 plan) was read by a reviewer who had no part in it and had the requirements, the specification and the plan alone. The reviewer worked a gate's enable at slow and its hold at fast, the vote bank's forward path with back-to-back same-word votes, an enable that changes as a reset ends, both resets in each order, scan shift and capture through the new gates, the SRAM clock schedule and the cfg_clk domain, and added cases on registers behind write-only enables, the gate activity check, the power arithmetic, the spares and the ID. Two findings were serious faults of the plan's wording, which did not say which registers stay ungated and claimed a saving from held operands that could only come from registers differing from 2.1. The RTL had neither fault: the plan was corrected to what the RTL does, and no RTL change followed from the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan checked a gate's enable against the falling edge with half a period of budget. The gate's latch closes at the rising edge, so setup and hold are both checked there, with one period less the gate's clock advance over the enable's register. The plan also said every enable comes from its own unit, but the vote generator's buffer gates and the NMS input gate take valids from the unit before.
     - minor
     - The plan states the rising-edge check and names the two enables from another unit with the retire buffer's as the paths to watch. Nothing fails: in the released layout the worst enable at slow keeps +1.23 ns (+1.66 ns for the new gates) and the worst at fast hold +0.20 ns.
     - sign-off slack, both modes and corners; worst per group "clock gate enables" in the run record (layout 3.0-A)
   * - L2
     - Back-to-back same-word votes through a gated forward path. No 3.0 gate is on the bank's pipeline, history or compare flags, and the loop's registers keep 2.1's clock branch, so the five-cycle bound and the one-cycle loop are unchanged, but the plan did not say so.
     - minor
     - The plan lists the forward-and-add pipeline and its history among the registers that stay on 2.1's clocks. The loop's worst slack at slow is +1.180 ns in the released layout against +1.222 ns in 2.0.
     - testbench sameword run on the 3.0 RTL; same-word unit counts on 3.0 (``make lp140-sameword-counts``); sign-off slack; routed netlist throughput in sign-off's gatesim
   * - L3
     - An enable that changes in the cycle that a reset ends. The plan's "taken at the next falling edge" misdescribed the latch, and the latches' unknown start was not mentioned.
     - note
     - Wording corrected: the enable is passed while the clock is low and held from the rising edge, computed from reset values in that cycle, and the latches settle in the first low phase.
     - testbench resets run on 3.0 (minimum-length resets); sign-off gatesim, which runs the routed netlist from a random start
   * - L4
     - The plan's enables read as if valid bits and pointers were gated by a write term. A skid register whose valid sat behind the push gate would send a record twice after a pop without a push, and would not withdraw TVALID in a core reset with TREADY low.
     - serious
     - The plan lists what stays ungated: every valid, full and occupancy flag, every count and pointer that moves on a pop, every port driver, every register crossing between the clocks and the bank pipeline. The RTL gates data registers alone, with 2.1's load conditions.
     - workload comparison of every register with 2.1 (``make lp140-register-compare``); proof of the 3.0 synthesis against the 2.1 RTL at the outputs; testbench stalls and backpressure runs (pops without pushes) and resets run
   * - L5
     - Both resets in each order hold only if no crossing register is behind a 3.0 gate, which the plan did not state.
     - note
     - The plan names the crossing registers as ungated. core_events and axil_regs are unchanged from 2.1.
     - testbench resets and axil runs on 3.0; equivalence with the 2.1 RTL
   * - L6
     - Scan: with scan_mode as the test enable, the enable pins of the new gates add untestable stuck-at faults, and a gate that synthesis inserted on its own would have no test enable.
     - minor
     - The plan lists 258 untestable enable-pin faults as a test gap of the specification's gating rule, and states that synthesis adds no gate (174 latch gates in the netlist, each in a wrapper). scan_mode must be high one low phase before the first shift edge.
     - scan shift simulation through the eight chains of the routed netlist (``make lp140-scan-sim``); sign-off structure check of the gates' test enables
   * - L7
     - The SRAM lead was bounded only on the mean; each gated branch must keep its lead over the SRAM branch, and hold into the SRAMs binds at slow, which the targets did not list.
     - minor
     - The plan gives the lead of each macro against the schedule's band and lists hold at every corner in both modes as a target. In the released layout the routed leads are 0.823 to 0.927 ns at slow and 0.337 to 0.363 ns at fast, and hold into the SRAMs at slow is +0.207 ns.
     - routed clock report (``make lp140-clock-report``); sign-off slack
   * - L8
     - The cfg_clk trim comes after routing; each removed buffer takes hold from paths between the clocks, one chain serves both corners and the spare flops count in the mean.
     - minor
     - The plan says which gap the step minimizes, that the spares count in the mean, and that the ECO hold repair and sign-off's hold check follow the trim. Two buffers came out, and the worst hold between the clocks at fast is +0.130 ns in the released layout.
     - routed clock report (balance -0.055 / +0.015 ns); sign-off slack at fast
   * - L9
     - The retire buffer gate is open while the pointer is on the entry, wider than the writes of a word, and keeps one entry per bank clocked at idle.
     - minor
     - Not changed. That is 2.1's load condition, and a narrower enable would make 768 flops hold values unlike 2.1's. The plan lists it as measure P8, not taken, with its saving.
     - gate activity check; idle power run
   * - L10
     - The plan claimed a saving from operands held still, which would need registers that load in cycles where the gate is closed, and then they would differ from 2.1 and the paired proof would fail.
     - serious
     - The measure was dropped from the plan: every gated register had the gate's condition as its enable in 2.1, so its operands were already held, and the saving is the clock pins and the tree.
     - workload comparison of every register with 2.1 (``make lp140-register-compare``); power table by group, 2.0 against 3.0
   * - L11
     - The gate activity check misses a wrong enable below its allowance, netlist changes, flops left ungated, and idle behaviour, and its allowances come from the RTL it checks. The plan's table gave 0.05 where the rule gives 0.10 for three gate groups.
     - minor
     - The plan states these limits and the table was corrected. The flops behind each gate are counted in the netlist by the power table, and idle power is measured.
     - ``make lp140-gate-activity`` and its fault; power table's gate list; idle and blanking runs
   * - L12
     - Power arithmetic: the clock parts did not add up, the gate counts of P3 and P4 were wrong, and the tree saving had no derivation.
     - note
     - Counts and figures corrected, the tree saving derived from the 2.0 tree's levels. The reviewer's own estimate without the tree saving was 41.1 mW.
     - power of the released layout 3.0-C, 34.324 mW, with the 2.0 against 3.0 table by unit, group and clock level
   * - L13
     - The 12 cfg_clk spare flops are registers that no output reads and need ties and a scan place.
     - minor
     - The plan states that they hold tied values and are left out of the placed comparison as every spare is. They are scan flops on chain 7, as 2.0's six were.
     - floorplan and scan checks; scan shift simulation; placed-netlist equivalence
   * - L14
     - The ID 0x5253_0102 is 2.1's, so software cannot tell 3.0 from 2.1.
     - note
     - Not changed: the release keeps 2.1's register map and every port's behaviour, so the ID stays, and the chip tells the two by the macro it places.
     - testbench axil run (ID read)

Release 4.0 plan
----------------

The compact floorplan (the release 4.0 plan) was read by a reviewer who had no part in it and had the requirements, the specification, the 4.0 limits and the plan alone, with the kit's SRAM and cell data for figures. The reviewer worked a same-word vote pair on the longest push from the vote generator, the SRAM read and its lead on r3 west, the ports and the south pin row, the keep-out corner against east r3, the feed points and IR drop, the spare box and the congestion at the channel mouths, and recomputed the plan's areas, ratios, channels and densities. No finding was serious. The vote pair (893 um of push against +1.8 ns), the read (+0.4 to +0.5 ns), the port budgets, the 5.6 um between east r3's halo and the keep-out, the grid (273 feed points, about 0.13 mA each) and the plan's arithmetic were found sound. The fixes are in the plan, and no layout change followed. One more fault of the plan (C7) was found later by reading the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan kept 3.0's 0.9 ns SRAM clock lead but gave no pass figure for it, while its own table shows SRAMs 0.87 ns ahead of the register mean at global route. Within the tree's 0.15 ns skew bound, r3 west, 1.76 mm of trunk from the root, could lead by as little as 0.72 ns, and the read slack follows the lead one for one.
     - minor
     - The plan states the pass band of the routed clock report: every SRAM leads the registers behind its read data by 0.69 to 1.05 ns at slow, and leads at fast.
     - ``make compact-clock-report`` on the routed layout; sign-off slack of the SRAM read
   * - C2
     - The requirements fix a 1.4:1 outline at 52% starting utilization, which columns (1.370:1, cells and SRAMs at 65% of the core before repair) does not keep, and the plan neither said so nor tried a 1.4:1 outline, which fits at 1924.80 x 1372.14 um.
     - minor
     - The plan says that the 4.0 limits replace release 1.0's outline rule and that 52% cannot be met below 3.23 mm2 of core. The 1.4:1 outline was built as a fourth arrangement (ratio): no overflow, 0.03 ns less on the SRAM read and 0.27 ns less on the loop than columns.
     - trial ratio in the run record; ``make compact-check-floorplan`` against the 4.0 limits and its fault on the 3.0 outline
   * - C3
     - The trials reported hold at fast alone, but the SRAM input hold binds at slow, and with a 0.87 ns lead the slow DIN hold leaves about 0.14 ns before OCV.
     - minor
     - The trials report hold at slow per group too (SRAM inputs +0.219 ns at slow in columns), and the flow repairs hold at both corners as before.
     - ``flow/group_slack.tcl`` in every trial; sign-off hold at slow, +0.244 ns
   * - C4
     - The plan gave no Metal5 pitch or anchor over the SRAMs, whose VDD! pins are Metal4 bands of 47 um at the pin edge, and the macros moved by up to 147 um against 3.0. A grid anchored to the core with more than 47 um between straps of one net could miss a band.
     - minor
     - No fault in the layout: the macro grid is built per macro with straps of both nets at 20 um pitch, so every band is crossed by at least two straps of its net. The plan says so.
     - sign-off grid check (every supply pin on its net); static IR drop
   * - C5
     - The 3.0 table said the banks sit at their macro's pin edge, while up to 93% of a bank's flops are in the spine, so at least one bank's result register sat away from its macro and the loop crossed the channel twice (0.3 to 0.45 ns at slow, within the +1.27 ns of loop slack).
     - minor
     - The table's wording is corrected: the read data flops sit at the macro and the rest of a bank's registers spread into the spine. No region was added, because the loop keeps more than 1 ns.
     - worst per group "vote bank loop" in every trial; sign-off slack
   * - C6
     - The plan gave the SRAM inputs a full cycle, but they get the period less the 0.9 ns lead.
     - minor
     - The plan gives 7.14 - 0.9 - 0.26 = 5.98 ns before the SRAM's setup.
     - worst per group "SRAM inputs" (+4.18 ns at slow in columns)
   * - C7
     - Found after the review by reading the routed layout, not by the reviewer: the plan said the 121 south pins fit within the spine, but the pin script puts the AXI4-Lite and irq pins west of the clocks, so the row starts 68 um west of the 475 um spine and 24 pins stand below the luma line store.
     - minor
     - The plan states where the row lies and why it was left there. Those pins are reached along the margin below the store, the router left no marker there, and the AXI4-Lite inputs keep +1.975 ns of setup at slow.
     - sign-off routing, DRC and port slack; ``make compact-compare-lef`` (row from 645.02 to 1022.30 um)

Release 5.0 plan
----------------

The plan of the 512-pixel derivative (the release 5.0 plan) was read by a reviewer who had no part in it and had the requirements, the specification, the interface description and the plan alone, with the kit's SRAM Liberty and LEF files for figures. The reviewer worked back-to-back same-word votes on address 1023 and then address 0, the ring's wrap within and across frames, votes at pixel columns 0, 255, 256 and 511, lines of 511 and 513 pixels and a cut frame, the dump frame, core_rst_n mid-frame and during the clearing, the candidate record at cell column 255 and the empty record, the SRAM read and its lead at slow and hold at fast, and the outline and channel arithmetic. Those cases were found to hold. Two findings were serious gaps of the specification, which still described the 256-pixel clocking and floorplan. No RTL change followed from the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The specification put the derivative on release 1.0's clocking, with the SRAM clock pins balanced with the flops. The 1024x32 read then keeps +0.02 ns at slow (7.85 ns derated) and -0.23 ns at the table's worst slew and load, while the plan builds the SRAM clocks 0.9 ns early.
     - serious
     - The specification's derivative section gives the 0.9 ns lead (0.69 to 1.05 ns accepted), why it is needed, and that the 1.0 rule of balanced SRAM clocks does not apply to the derivative.
     - the clock report's lead bounds (``make wide-clock-report``); sign-off setup at slow on the SRAM reads
   * - D2
     - Under "every rule above holds", the 256-pixel outline, columns floorplan and pin places applied to the derivative, which the rows arrangement on a 2614.08 x 1867.32 um die contradicts.
     - serious
     - The specification has a floorplan subsection of its own for the derivative (rows, orientations, pin edges and places) and says that the 256-pixel Outline and Floorplan do not apply to it.
     - ``make wide-check-floorplan`` and its fault on a wrong outline
   * - D3
     - Several SRAM figures were off the Liberty tables: the read is 7.48 ns at 0.11 ns slew and 10 fF (not 7.44), the clock item 0.04 ns, WEN hold at fast 0.48 ns (the 0.94 ns figure was REN at slow), and MEN/WEN setup 0.97 ns. With the lead, ADDR rather than WEN has the largest hold shortfall.
     - minor
     - The plan's figures are corrected, and the hold band is sized on ADDR. No conclusion changes: the read keeps about +0.78 ns with the lead.
     - sign-off setup and hold at slow and fast on the SRAM pins
   * - D4
     - The interface description switched only the candidate and empty records to the derivative's layout, so a dump record of c = 255, ri = 2 (0x01FE_1464) decodes as c = 127 with the 256-pixel layout.
     - minor
     - The interface description gives the derivative's dump layout and how the radius index follows from the record's place in its row.
     - ``+test=radius_k`` and the dump frames of the derivative's cases, compared bit for bit
   * - D5
     - The specification quoted the accepted queue depths as 8 to 16, the requirements 4 to 16, and the derivative keeps Q = 9 with no depth trial of its own.
     - minor
     - The specification quotes 4 to 16, with 8 or more needed for throughput. The derivative takes Q = 8 with the 256-pixel block, and its own workload run measures the rate at that depth.
     - ``+test=workload`` (throughput at Q = 8)
   * - D6
     - The plan's fan-out wire figures could not be checked against its geometry: about 950 um from the vote generator to each bank in columns against a farthest wire of 329 um in the table.
     - minor
     - The plan defines the figures (half-perimeter of each net and the farthest load from its driver, from the placed trial) and gives the vote generator's push to each bank queue.
     - ``scripts/placement_regions.py`` in each trial; sign-off setup on the fan-out group
   * - D7
     - The score path waits during each frame's bottom flush, so frames of 18 lines or fewer cannot reach 0.9 pixels per cycle, and no document said so.
     - minor
     - The specification gives the bound on a frame's rate and the heights that reach 0.9, and the reference scenes use frames of 32 lines or more.
     - ``+test=workload`` (four frames of 32 lines)
   * - D8
     - The requirements name 256-pixel lines, 512x32 banks and about 30,000 cells, and the plan departs from them with no cited source, and keeps targets for both arrangement trials.
     - not changed
     - The derivative is the chip team's request for its next SoC, stated in the plan's first paragraph, and the 256-pixel block stays as released. The trials are part of designing the floorplan, as in release 4.0, and their targets rebuild the runs that the record cites.
     - the release 5.0 run records
