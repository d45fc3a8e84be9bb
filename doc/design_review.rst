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
     - Q is chosen within 8 to 16 from the trial synthesis (Q = 9).
     - ``workload`` (pixels_per_cycle at the chosen Q)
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
