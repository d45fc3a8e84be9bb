Release 1.1: dropped-candidate count
====================================

Release 1.1 adds one figure for software. When CAND_OVERFLOW is set, software can't tell whether one survivor was lost or two hundred, and it needs that number to move SCORE_THR from frame to frame. CAND_LAST gains the count of dropped survivors, and ID gains a revision so that software can tell the two releases apart. Nothing else changes.

The change is made as an ECO on the signed-off layout of release 1.0. The RTL and scripts of 1.0 stay as they are, so that the same checkout still rebuilds and signs off 1.0. The RTL and testbench changes are patches in eco/, which make applies to a copy, and the layout change is a script that runs on the routed 1.0 database.

Register changes
----------------

======  ==========  ========  ====================================================================
offset  name        revision  content
======  ==========  ========  ====================================================================
0x00    ID          1.0       0x5253_0100
0x00    ID          1.1       0x5253_0101 (bits 7:0 are the revision)
0x34    CAND_LAST   1.0, 1.1  bits 5:0 records of the last finished frame (0 to 32, 0 for an empty or a dump frame)
0x34    CAND_LAST   1.1       bits 15:8 DROPPED, survivors of the last finished frame that found no place among its 32 records, saturating at 255 (0 for an empty or a dump frame)
======  ==========  ========  ====================================================================

DROPPED and bits 5:0 change at the same core_clk edge, the one at which the frame's last record is accepted, and hold until the next frame's last record is accepted, which can follow within a few core_clk cycles when m_axis_cand has been stalled. Software reads CAND_LAST before FRAME_COUNT. A FRAME_COUNT that has advanced by more than one since the last read shows that earlier frames' fields were replaced. Both read 0 after core_rst_n until a frame finishes. In 1.0, bits 15:8 read 0. CAND_OVERFLOW is unchanged: its event is raised during collection, at the 33rd survivor, so a read of CAND_LAST on that interrupt still returns the previous frame.

Logic
-----

A survivor is lost whenever it reaches a full list. Either it ranks below the 32 entries and is not inserted, or it ranks inside the list and pushes out the last entry. In both cases the list's insert condition is met while entry 31 is valid, which is the condition that already raises CAND_OVERFLOW. For a frame with N survivors DROPPED is therefore ``min(max(N - 32, 0), 255)``.

The count sits in the candidate list (module cand_list and its output stage cand_output), beside the record count that CAND_LAST already takes. The register block (axil_regs) and the top level only carry it to the read multiplexer.

- ``dropped_count`` (8 bits) counts each survivor taken from the suppression stage while entry 31 is valid, whether the survivor is placed in the list or not, and stops at 255.
- At the frame's end marker it is copied into ``frame_dropped`` and cleared, in the same cycle as ``frame_records`` takes the list count.
- A dump record that moves to the output clears ``frame_dropped``, as it clears ``frame_records``.
- In the output stage, ``cand_dropped`` takes ``frame_dropped`` at the edge at which the frame's last record is accepted, in the same condition as ``cand_last`` takes ``frame_records``. The local synchronous reset that clears ``cand_last`` clears it too.

``dropped_count`` and ``frame_dropped`` are cleared asynchronously by the core reset, as ``frame_records`` is.

``frame_dropped`` can't be overwritten before its frame's last record is accepted. The list takes a survivor, an end marker or a dump record only in COLLECT, and only when the record's frame bit is that of the next frame to finish. After a candidate frame's end marker it is in SEND and then DRAIN, and after a dump frame's last record has moved to the output it is in DRAIN, until the last record is accepted. The next frame's survivors and end marker wait in the input register, so a candidate frame after a stalled dump frame, or any frame after a stalled candidate frame, is collected only after that edge.

Crossing into the register block
--------------------------------

``cand_dropped`` is a core_clk register that the register block reads directly, exactly as it reads ``cand_last`` in 1.0. cfg_clk is core_clk divided by two and edge-aligned, so the path from ``cand_dropped`` to ``rdata`` is an ordinary synchronous path of one core_clk period, timed by sign-off in the functional mode. The read multiplexer for CAND_LAST becomes ``{16'd0, cand_dropped, 2'd0, cand_last}``, and ``rdata`` loads it at the cfg_clk edge that completes the read address handshake.

A read whose handshake edge is the core_clk edge of the update returns both fields from before that frame, and a read one core_clk edge later or more, up to and including the next frame's update edge, returns both fields of that frame. The update edge may fall on a cfg_clk edge or between two, so a read at the cfg_clk edge before an in-between update and at the one after it see the two frames. Both fields come from flops that change at the same edge, so no read mixes two frames.

A core reset whose first edge is the edge at which the master accepts the last record wins: the master has the record, but no FRAME_DONE is raised and FRAME_COUNT does not count the frame. CAND_LAST shows the frame to a read handshaken one or two core_clk edges later, and reads 0 in both fields from the third. This follows from the synchronous clear of the output stage in 1.0 and holds for bits 5:0 in both releases.

Cases at the limits
-------------------

=====================================  =============  ========  =============
frame                                  CAND_LAST 5:0  DROPPED   CAND_OVERFLOW
=====================================  =============  ========  =============
no survivor (one empty record)         0              0         not set
exactly 32 survivors                   32             0         not set
exactly 33 survivors                   32             1         set
287 survivors                          32             255       set
288 survivors or more                  32             255       set
dump frame                             0              0         not set
core_rst_n during a frame              0              0         as 1.0: set if the 33rd survivor came before the reset
=====================================  =============  ========  =============

After core_rst_n, the frames in flight are lost and no frame finishes until a new frame is sent, so CAND_LAST reads 0 with DROPPED 0 until then. cfg_rst_n alone does not change CAND_LAST.

Physical plan
-------------

The change adds three 8-bit registers and, in the synthesized netlist, about 140 gates: the counter, the two copies and the rebuilt read multiplexer for bits 0 and 8 to 15. In the 1.0 layout the candidate list lies in the south half, right of the middle (x 980 to 1376 um, y 94 to 446 um), and the register block beside it at the south edge (x 803 to 932 um, y 38 to 227 um). The vote bank SRAM reads that bind setup are far from both.

- The start is the routed and hold-repaired 1.0 database that make builds from the frozen scripts, with its own extraction.
- The patched RTL is synthesized with the 1.0 synthesis script and settings, which keep the registers' names. The equivalence checker compares the two syntheses register by register and lists the registers whose next state differs and the new ones.
- The patch is made on the netlist of the routed 1.0 layout, not on the new synthesis, so the clock tree, the scan chains, the hold cells and the repair buffers of 1.0 stay. Each listed register's cone is copied from the new netlist, back to the nets that the layout already has. A net is taken as an existing one when both netlists give it the same values on 16,384 random values of their common registers, ports and macro outputs, and never when a new register reaches it. The old cone's gates that no longer drive anything are removed and listed.
- New registers are scan flops, as every other flop. Each group of eight is chained in order of place and put into the core_clk chain ahead of the nearest core_clk scan flop, so the chain ends stay where they were. The chain lengths after the ECO are recorded, and the shift simulation runs through every chain of the ECO layout. 1.0 has no test patterns beyond that shift, so there are none to regenerate.
- New registers take the ungated core_clk, as the new netlist gives it. Each goes on the nearest leaf of the ungated core_clk tree that drives no macro pin and has room under the fanout limit of 8. Where no such leaf lies within 100 um, a leaf buffer of the same type is added on the parent net of the nearest leaf whose parent has room. The clock report of the ECO layout gives the skew of the whole core_clk tree.
- New cells are placed at the mean place of the cells that they connect to and legalized with every start cell locked, so no start cell moves. Filler cells give way where a new cell needs room.
- The router then works incrementally: the new and changed nets are routed globally and in detail, and the detailed router may rip up and reroute neighbouring wires where a new pin needs access. The frozen check counts every net whose wiring changed.
- The patched layout is extracted as sign-off extracts it. Design rules, setup and hold are repaired where they miss, to the 1.0 hold target of 0.05 ns, and the repair's cells are placed and routed the same way. Antennas are checked, filler cells are laid, and the 1.0 fill and view rules write the filled GDS and the hand-off views into build/eco.
- Sign-off then times the whole block, in both modes at both corners, and runs the frozen check against the 1.0 layout, equivalence against the new synthesis, and DRC and LVS on the filled GDS.

1.0 has no spare cells, so the change can't be made in metal alone. The record of the ECO says which spare cells would have made it so.

Verification
------------

- The model gives DROPPED for each frame, and the testbench reads CAND_LAST after every finished frame of every run, dump-only runs included, and checks both fields against the model. The ID and CAND_LAST expectations of the 1.1 testbench are those of 1.1. The 1.0 testbench stays as it is and runs on the 1.0 RTL.
- Directed cases: exactly 32 and exactly 33 survivors (the 33rd once ranking below the list and once pushing out the last entry), 287 and 288 survivors, a dump frame and an empty frame each after a frame with DROPPED above 0, a candidate frame after a stalled dump frame, core_rst_n in collection, in SEND and during the last record's drain after a frame with DROPPED above 0, and reads of CAND_LAST one core_clk edge before, at and after the update for an update on a cfg_clk edge and between two.
- The patched RTL passes the whole testbench, with the same coverage and mutant bars as 1.0.
- Sign-off runs on the ECO's own configuration, with the same limits, a frozen check against the 1.0 layout and its own targets on the cells and nets that the ECO changed.
