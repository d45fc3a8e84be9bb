Sittella-RSD interface
======================

This is what the block shows at its ports and registers. The function behind it is in the specification, whose names are used here.

Ports
-----

=============================  ======  =====  ========  ===================================================
port                           dir     width  clock     function
=============================  ======  =====  ========  ===================================================
core_clk                       in      1                core clock, 117.5 MHz (140 MHz in releases 2.0 and 2.1)
cfg_clk                        in      1                register clock, core_clk divided by two, edge-aligned
core_rst_n                     in      1      async     core reset, active low
cfg_rst_n                      in      1      async     register reset, active low
s_axis_pix_tdata               in      24     core_clk  pixel, R in 23:16, G in 15:8, B in 7:0
s_axis_pix_tuser               in      1      core_clk  first pixel of a frame
s_axis_pix_tlast               in      1      core_clk  last pixel of a line
s_axis_pix_tvalid              in      1      core_clk  beat valid
s_axis_pix_tready              out     1      core_clk  beat accepted when high with tvalid
m_axis_cand_tdata              out     32     core_clk  candidate, empty or dump record
m_axis_cand_tlast              out     1      core_clk  last record of a frame
m_axis_cand_tvalid             out     1      core_clk  record valid
m_axis_cand_tready             in      1      core_clk  record accepted when high with tvalid
s_axil_awaddr                  in      8      cfg_clk   write address (bytes, bits 1:0 ignored)
s_axil_awvalid, _awready       in/out  1      cfg_clk   write address handshake
s_axil_wdata                   in      32     cfg_clk   write data
s_axil_wstrb                   in      4      cfg_clk   byte enables
s_axil_wvalid, _wready         in/out  1      cfg_clk   write data handshake
s_axil_bresp                   out     2      cfg_clk   always OKAY (0)
s_axil_bvalid, _bready         out/in  1      cfg_clk   write response handshake
s_axil_araddr                  in      8      cfg_clk   read address
s_axil_arvalid, _arready       in/out  1      cfg_clk   read address handshake
s_axil_rdata                   out     32     cfg_clk   read data
s_axil_rresp                   out     2      cfg_clk   always OKAY (0)
s_axil_rvalid, _rready         out/in  1      cfg_clk   read data handshake
irq                            out     1      cfg_clk   level interrupt, high while any enabled STATUS bit is set
scan_en                        in      1      both      scan shift enable (0 in functional mode)
scan_mode                      in      1      both      test mode: opens clock gates, holds resets inactive (0 in functional mode)
scan_in                        in      8      both      chain inputs, 6:0 on core_clk, 7 on cfg_clk
scan_out                       out     8      both      chain outputs, low unless scan_mode is high
=============================  ======  =====  ========  ===================================================

All outputs come from flops, scan_out aside. Every ready and valid output is its flop ANDed with its domain's synchronized reset (specification, Resets), so no input reaches an output in the same cycle.

Pixel stream
------------

The block accepts a beat when s_axis_pix_tvalid and s_axis_pix_tready are both high at a core_clk edge. s_axis_pix_tready is low from the second core_clk edge after core_rst_n falls, during the 512-cycle clearing after the reset, and whenever the core holds the input (a full vote queue, a ring row still in use, output back-pressure reaching the input, a first pixel whose settings set is still held, or the cycle after a frame's first pixel, in which the frame's settings are taken). A first pixel whose set is still held by the frame before the previous one is accepted and takes the committed set of its acceptance edge, and s_axis_pix_tready then stays low until that set is released. It may fall while tvalid is high and the master must then hold the beat. Framing, errors and the use of TUSER and TLAST are in the specification (Pixel input).

Candidate stream
----------------

A record leaves when m_axis_cand_tvalid and m_axis_cand_tready are both high at a core_clk edge. Once tvalid is high the record and tlast stay unchanged until accepted, except that core_rst_n withdraws it. tvalid is low from the second core_clk edge after core_rst_n falls, so a record not taken by that edge is lost. Records of a frame end with tlast. Frames leave in order. A candidate frame sends its sorted list, or one empty record. A dump frame sends 384 records per cell row. The record formats are in the specification (Output records).

Register map
------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Addresses not listed read 0 and ignore writes, with an OKAY response.

======  ============  ======  =========================================================================
offset  name          access  content
======  ============  ======  =========================================================================
0x00    ID            RO      0x5253_0100 in release 1.0, 0x5253_0101 in releases 1.1 and 2.0, 0x5253_0102 in release 2.1 (bits 7:0 are the revision)
0x04    CTRL          WO      bit 0 COMMIT: writing 1 copies the staging registers 0x10 to 0x1C into the committed set; reads 0
0x08    STATUS        R/W1C   bits 4:0 event flags and, from release 2.1, bit 5 READY (below); bit 8 CORE_READY (RO)
0x0C    IRQ_ENABLE    RW      bits 4:0, and bit 5 from release 2.1, enable the matching STATUS flags onto irq
0x10    FRAME         RW      staging: LINES_M1 in 7:0 (reset 63), DUMP in 8 (reset 0)
0x14    GATE          RW      staging: T_RED in 7:0 (reset 120), T_BLUE in 15:8 (reset 120), MIN_MAG in 26:16 (reset 96)
0x18    CLAMP         RW      staging: K3 in 4:0 (reset 8), K5 in 12:8 (reset 10), K7 in 20:16 (reset 10)
0x1C    SCORE         RW      staging: SCORE_THR in 11:0 (reset 64)
0x20    FRAME_ACT     RO      committed FRAME
0x24    GATE_ACT      RO      committed GATE
0x28    CLAMP_ACT     RO      committed CLAMP
0x2C    SCORE_ACT     RO      committed SCORE
0x30    FRAME_COUNT   RO      bits 15:0 frames finished since cfg_rst_n, wrapping
0x34    CAND_LAST     RO      bits 5:0 records in the last finished candidate frame (0 to 32; 0 for empty and dump frames)
                              bits 15:8 DROPPED (release 1.1): survivors of the last finished frame that found no place among its 32 records, saturating at 255 (0 for empty and dump frames)
======  ============  ======  =========================================================================

STATUS flags, each set by its event and cleared by writing 1:

===  ==============  ===============================================================
bit  name            set when
===  ==============  ===============================================================
0    FRAME_DONE      a frame's last record was accepted
1    START_EARLY     TUSER arrived inside a frame, which was cut short
2    START_MISSING   a beat without TUSER arrived while a frame start was expected
3    LINE_LENGTH     TLAST disagreed with the end of a 256-pixel line
4    CAND_OVERFLOW   a frame had more than 32 survivors
5    READY           CORE_READY rose (release 2.1)
===  ==============  ===============================================================

START_EARLY, START_MISSING and LINE_LENGTH are set within eight core_clk cycles of the beat that causes them, FRAME_DONE within six of the last record's acceptance, and CAND_OVERFLOW no later than eight after the frame's first record. For a first pixel that waits for a held set, its START_EARLY and LINE_LENGTH come within eight cycles after that set is released.

CORE_READY is high while the core is out of reset and has finished clearing its memories. It rises one core_clk edge before s_axis_pix_tready. CAND_LAST and CORE_READY are core values read directly (the clocks are synchronous). CAND_LAST is 0 after core_rst_n.

READY lets software wait for the end of the clearing on irq instead of polling CORE_READY. The register domain keeps a copy of CORE_READY, taken at every cfg_clk edge and in reset too. READY is set at a cfg_clk edge at which CORE_READY is high, the copy is low and the register domain is out of reset. CORE_READY rises once after each core reset, when the clearing ends, and falls at the first core_clk edge after the core's reset synchronizer asserts. A rise that comes while the register domain is in reset is dropped, as events are, and CORE_READY then reads 1 with READY at 0. A high level of CORE_READY that no cfg_clk edge samples sets nothing. READY is cleared by writing 1 to bit 5 of STATUS and by cfg_rst_n, and core_rst_n leaves it as it is. Up to release 2.0, bit 5 of STATUS and of IRQ_ENABLE reads 0 and ignores writes.

In release 1.0 CAND_LAST bits 15:8 read 0. In release 1.1 DROPPED and bits 5:0 change together, at the core_clk edge at which the frame's last record is accepted, so a frame with N survivors reads ``min(N, 32)`` in bits 5:0 and ``min(max(N - 32, 0), 255)`` in DROPPED. Both fields hold until the next frame's last record is accepted, which can follow within a few core_clk cycles when m_axis_cand has been stalled. Software reads CAND_LAST before FRAME_COUNT. A FRAME_COUNT that has advanced by more than one since the last read shows that earlier frames' fields were replaced. They read 0 after core_rst_n until the next frame finishes. cfg_rst_n does not change them.

AXI4-Lite behavior
------------------

- A write is accepted when both s_axil_awvalid and s_axil_wvalid are high: awready and wready rise together for one cycle. The response follows in the next cycle and is held until bready. No new write is accepted while a response is waiting.
- A read is accepted when arvalid is high and no read data is waiting. rvalid follows in the next cycle with the data and is held until rready.
- wstrb is honored byte by byte on the RW registers. CTRL.COMMIT and the STATUS clears act only when byte 0 is enabled.
- awready, wready, arready, bvalid and rvalid are low from the cfg_clk edge at which the register domain's synchronizer asserts, the second after cfg_rst_n falls, until the slave leaves reset, so no request or response is handshaken from the third edge on. A request whose response has not been handshaken by the second edge gets none. irq falls at the third edge and stays low during the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read and write of one register accepted in the same cycle
     - the read returns the value from before the write
   * - W1C of a STATUS bit in the cycle its event sets it
     - the bit stays set (the event wins)
   * - two events of one type closer than the crossing round trip
     - the second is held and raised once the first has crossed; further events of that type while one is held merge with it. FRAME_DONE events are always far enough apart to be counted
   * - COMMIT close to the acceptance of a frame's first pixel
     - a COMMIT applies to first pixels accepted from the core_clk edge after its write handshake; a first pixel accepted at that edge or earlier takes the older set, as a whole
   * - staging write during a frame
     - no effect on frames in flight; the next COMMIT carries it
   * - COMMIT during a frame
     - no effect on frames in flight; the next frame start takes the new set
   * - settings change between two frames with no gap
     - each frame uses its own set to its last record, including the drain
   * - core_rst_n alone during a frame or during an event crossing
     - frames in flight are lost, pending events are dropped, no event is raised or repeated; registers keep their values
   * - cfg_rst_n alone during a frame or during an event crossing
     - registers go to their reset values, events during the reset are dropped, the core runs on; frames starting afterwards take the reset values
   * - both resets together
     - as each alone; after release the core clears its memories, then accepts pixels
   * - read of CAND_LAST whose handshake edge is the core_clk edge at which a frame's last record is accepted (release 1.1)
     - both fields from before that frame; a handshake one core_clk edge later or more returns both fields of that frame, and no read mixes two frames
   * - frame with exactly 32 survivors, and with exactly 33 (release 1.1)
     - 32 records and DROPPED 0 with CAND_OVERFLOW not set; 32 records and DROPPED 1 with CAND_OVERFLOW set
   * - frame with 287 survivors or more (release 1.1)
     - 32 records and DROPPED 255
   * - core_rst_n during a candidate frame (release 1.1)
     - the frame is lost and its dropped count with it; CAND_LAST reads 0 in both fields until a later frame finishes
   * - core_rst_n whose first core_clk edge is the edge at which the master accepts a frame's last record
     - the reset wins: the master has the record, but no FRAME_DONE is raised and FRAME_COUNT does not count the frame. CAND_LAST shows the frame to a read handshaken one or two core_clk edges later, and reads 0 in both fields from the third
   * - core_rst_n whose first core_clk edge comes one to three edges after the acceptance of a frame's last record
     - CAND_LAST shows the frame until the reset clears it; the frame's FRAME_DONE event is then in its crossing and may be dropped by the reset, so FRAME_COUNT may not count it
   * - CORE_READY already high when cfg_rst_n releases (release 2.1)
     - READY stays 0, because the copy followed CORE_READY during the reset; CORE_READY reads 1
   * - CORE_READY rises while the register domain is in reset (release 2.1)
     - dropped: READY reads 0 after the release and CORE_READY reads 1
   * - core_rst_n whose synchronizer asserts while the memories are still being cleared (release 2.1)
     - CORE_READY stays low and the clearing starts again after the release; READY is set once, when the last clearing ends
   * - core_rst_n whose synchronizer asserts within two core_clk cycles after the clearing ends, so that core_rst_n fell up to two cycles before its end (release 2.1)
     - CORE_READY is high for one or two core_clk cycles; READY is set if a cfg_clk edge samples it high and is set again when the next clearing ends, so software can see two READY events for one reset sequence
   * - an event or a rise of CORE_READY seen at the cfg_clk edge at which the register domain's synchronizer asserts (READY from release 2.1, the event flags in every release)
     - the flag is set at that edge and cleared by the reset just after it; irq, if the flag is enabled, is high for that one cfg_clk cycle, and the flag reads 0 after the reset
   * - both resets, in either order, once the block has been reset after power-up (release 2.1)
     - READY is set when the clearing ends if the register domain is out of reset at the first cfg_clk edge that sees CORE_READY high, and is dropped otherwise; with both released together it is set, since the register domain leaves reset within three cfg_clk edges and the clearing takes 512 core_clk cycles
   * - write of 1 to STATUS bit 5 in the cfg_clk edge at which READY is set (release 2.1)
     - READY stays set (the event wins, as for bits 4:0)
   * - write of IRQ_ENABLE in the cfg_clk edge at which READY is set (release 2.1)
     - irq takes the new flag and the new enable from that edge: with bit 5 written 1 irq is high after the edge, with bit 5 written 0 READY does not raise irq
   * - scan mode (release 2.1)
     - READY, its copy of CORE_READY and IRQ_ENABLE bit 5 are scan flops in the cfg_clk chain like the rest of the register domain; after a test their content is what was shifted in, so cfg_rst_n and core_rst_n are applied before use, as for every register
   * - pixel beat or register access in the first cycle after a reset ends
     - not accepted until the domain's synchronizer has released (two edges of its clock) and the ready output has risen at the third edge, then accepted normally; pixels also wait for the 512-cycle clearing

Reset values and lengths
------------------------

core_rst_n must stay low for at least 4 core_clk cycles and cfg_rst_n for at least 3 cfg_clk cycles, with both clocks running. After core_rst_n rises, s_axis_pix_tready rises within 520 core_clk cycles, once the clearing is done. After cfg_rst_n rises, the ready outputs rise at the third cfg_clk edge, so a waiting request is accepted at the fourth. At power-up, core_rst_n must be low before cfg_rst_n rises.

512-pixel derivative
--------------------

The derivative (release 5.0) has the same ports, widths, register map, handshakes and reset lengths as release 4.1. What changes with its 512-pixel lines:

=============================  ========================================================================
item                           derivative
=============================  ========================================================================
ID                             0x5253_0200 (bits 15:8 = 2 mark the 512-pixel derivative, revision 0)
LINE_LENGTH                    set when TLAST disagrees with the end of a 512-pixel line
clearing after core_rst_n      1024 core_clk cycles; s_axis_pix_tready rises within 1032 core_clk cycles after core_rst_n rises
dump frame                     768 records per cell row
candidate and empty records    the derivative's layout (specification, Records of the derivative); the empty record is 0x0001_8000
dump records                   the derivative's layout: row in 31:25, column in 24:17, bit 16 zero, count in 15:10, magnitude in 9:0, with no radius index; record k of a row (from 0) is cell column k / 3 at radius index k mod 3
=============================  ========================================================================

Wherever the cases above name the 512-cycle clearing, the derivative's clearing takes 1024 cycles. Every other row of Requests that meet holds as written.
