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
0x34    CAND_LAST   1.0, 1.1  bits 5:0 records in the last finished candidate frame (0 to 32)
0x34    CAND_LAST   1.1       bits 15:8 DROPPED, survivors of that frame that found no place among its 32 records, saturating at 255
======  ==========  ========  ====================================================================

DROPPED and bits 5:0 change at the same core_clk edge, the one at which the frame's last record is accepted. Both read 0 after an empty frame, after a dump frame and after core_rst_n. In 1.0, bits 15:8 read 0.

Logic
-----

A survivor is lost whenever it reaches a full list. Either it ranks below the 32 entries and is not inserted, or it ranks inside the list and pushes out the last entry. In both cases the list's insert condition is met while entry 31 is valid, which is the condition that already raises CAND_OVERFLOW. For a frame with N survivors DROPPED is therefore ``min(max(N - 32, 0), 255)``.

The count sits in the candidate list, beside the record count that CAND_LAST already takes:

- ``dropped_count`` (8 bits) counts, during collection, each insert while entry 31 is valid, and stops at 255.
- At the frame's end marker it is copied into ``frame_dropped`` and cleared, in the same cycle as ``frame_records`` takes the list count.
- A dump record that moves to the output clears ``frame_dropped``, as it clears ``frame_records``.
- In the output stage, ``cand_dropped`` takes ``frame_dropped`` at the edge at which the frame's last record is accepted, in the same condition as ``cand_last`` takes ``frame_records``. The local synchronous reset that clears ``cand_last`` clears it too.

``dropped_count`` and ``frame_dropped`` are cleared asynchronously by the core reset, as ``frame_records`` is. Between the end marker and the last record's acceptance the list is in SEND or DRAIN, and no survivor is taken, so the next frame can't count into ``dropped_count`` before ``frame_dropped`` has been read out.

Crossing into the register block
--------------------------------

``cand_dropped`` is a core_clk register that the register block reads directly, exactly as it reads ``cand_last`` in 1.0. cfg_clk is core_clk divided by two and edge-aligned, so the path from ``cand_dropped`` to ``rdata`` is an ordinary synchronous path of one core_clk period, timed by sign-off in the functional mode. The read multiplexer for CAND_LAST becomes ``{16'd0, cand_dropped, 2'd0, cand_last}``, and ``rdata`` loads it at the cfg_clk edge that completes the read address handshake.

A read whose handshake edge is the core_clk edge of the update returns both fields from before that frame, and a read one core_clk edge later or more returns both fields of that frame. Both fields come from flops that change at the same edge, so no read mixes two frames.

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
core_rst_n during a frame              0              0         not raised
=====================================  =============  ========  =============

After core_rst_n, the frames in flight are lost and no frame finishes until a new frame is sent, so CAND_LAST reads 0 with DROPPED 0 until then. cfg_rst_n alone does not change CAND_LAST.

Physical plan
-------------

The change adds three 8-bit registers and about 60 gates beside the candidate list, and changes the read multiplexer for bits 15:8 and the ID's bit 0. The candidate list sits beside the east edge, at the score line SRAM, and the read multiplexer beside the south edge, so the new logic is far from the SRAM reads that bind setup.

- The start is the routed and hold-repaired 1.0 database that make builds from the frozen scripts.
- The patched RTL is synthesized with the 1.0 synthesis script and settings, which keep the registers' names. The layout tool's netlist update takes the routed design to the new netlist and keeps every cell that still serves. A script then checks that only cells inside the three changed modules were added or removed, and lists the removed ones.
- New registers are scan flops, as every other flop. Each one is stitched into the core_clk chain whose flop lies nearest, ahead of that flop, so no chain gains more than a few flops and none ends on a synchronizer's first stage.
- Each new flop takes its clock from the nearest leaf of the core_clk tree that has room under the fanout limit of 8. If none is within 100 um, a leaf buffer is added beside an existing one on the same parent net. The tree's skew target of 0.15 ns holds.
- New cells go into free sites near their loads, taking the place of filler cells. Every other cell is locked during legalization, so no start cell moves.
- Only the nets whose pins changed are routed again, globally and then in detail. Setup and hold are repaired on the paths through the new cells alone, to the 1.0 hold target of 0.05 ns.
- Filler cells and the block's metal fill are laid again, then the GDS and the hand-off views are written into a folder of their own.

1.0 has no spare cells, so the change can't be made in metal alone. The record of the ECO says which spare cells would have made it so.

Verification
------------

- The model gives DROPPED for each candidate frame, and the testbench reads CAND_LAST after every frame of every run that has candidates and checks both fields against the model.
- Directed cases: exactly 32 and exactly 33 survivors, a frame that saturates DROPPED, a dump frame, core_rst_n in mid-frame, and a read whose handshake falls in the cycle of the update.
- The patched RTL passes the whole testbench, with the same coverage and mutant bars as 1.0.
- Sign-off runs on the ECO's own configuration, with the same limits, a frozen check against the 1.0 database and its own targets on the cells and nets that the ECO changed.
