Sittella-RSD specification
==========================

Sittella-RSD finds circular and polygonal traffic signs in the upper region of the front camera image. It takes one RGB888 pixel per cycle over AXI4-Stream, keeps red and blue edges, votes along each edge's gradient at radii of 3, 5 and 7 pixels into six SRAM vote banks, scores every 2x2-pixel cell as its row retires, smooths the scores, keeps the local maxima and sends up to 32 candidates per frame over a second AXI4-Stream. Settings and status are on AXI4-Lite. The block is one flat hard macro on IHP SG13G2, clocked at 117.5 MHz, with about 30,000 cells and eight SRAM macros.

This document fixes every rule that the reference model, the RTL and the testbench need. Ports, registers and the outcome of colliding requests are in the interface description (doc/interface.rst). The Python model in model/ implements this text bit for bit.

Conventions
-----------

- Pixel coordinates are (x, y) with x the column (0 to 255, left to right) and y the line (0 at the top, growing downward). Angles are measured from the +x axis toward +y, so 90 degrees points down.
- A frame has W = 256 columns and H lines, where H = LINES_M1 + 1 (1 to 256) is taken from the frame's settings.
- A cell is a 2x2 block of pixels. Cell (c, R) covers pixels x = 2c, 2c+1 and y = 2R, 2R+1, so c is 0 to 127 and the frame has NR = (H + 1) >> 1 cell rows.
- ``>>`` is an arithmetic right shift, ``clamp(v, lo, hi)`` limits v to [lo, hi] and ``sat(v, m)`` is ``min(v, m)``.
- The three radii are indexed ri = 0, 1, 2 for r = 3, 5, 7.

Pixel input
-----------

Each AXI4-Stream beat carries one pixel: R = TDATA[23:16], G = TDATA[15:8], B = TDATA[7:0]. TUSER marks the first pixel of a frame and TLAST the last pixel of a line. The block keeps its own column counter x and line counter y. TLAST is checked but never moves the counters.

Framing
~~~~~~~

The input is idle (waiting for a start) after reset and after a frame's last pixel (x = 255, y = H - 1).

- In the idle state a beat with TUSER = 1 starts a frame at (0, 0). A beat with TUSER = 0 is accepted and dropped, and sets START_MISSING.
- Inside a frame a beat with TUSER = 0 is the next pixel. A beat with TUSER = 1 cuts the current frame short, sets START_EARLY, and starts the next frame at (0, 0) with this beat.
- A beat whose TLAST differs from (x == 255) sets LINE_LENGTH. The beat is processed as a normal pixel. A beat dropped for START_MISSING is not checked for TLAST.

A frame's settings are the committed settings at the cycle its first pixel is accepted (see Settings sets). A frame that is cut short is otherwise processed like a complete one, and its cell rows are closed as described under Row closing.

Luma and color gate
~~~~~~~~~~~~~~~~~~~

- Luma: ``Y = (2*R + 5*G + B) >> 3`` (8 bits).
- Red test: ``R * 256 > T_RED * (R + G + B)``. Blue test: ``B * 256 > T_BLUE * (R + G + B)``. Both sides are exact unsigned integers, so no divider is needed.
- The pixel's gate bit is ``red_test OR blue_test``. It is stored with the pixel's luma in the luma line buffer.

Sobel gradient
~~~~~~~~~~~~~~

When pixel (x, y) of a frame is accepted with x >= 2 and y >= 2, the block forms the 3x3 window of lines y-2, y-1, y and columns x-2, x-1, x, centered on (xs, ys) = (x - 1, y - 1). Name the window's luma values by row (T, M, B for top, middle, bottom) and column (L, C, R):

- ``gx = (TR + 2*MR + BR) - (TL + 2*ML + BL)`` (signed, -1020 to 1020)
- ``gy = (BL + 2*BC + BR) - (TL + 2*TC + TR)``
- ``mag = |gx| + |gy|`` (0 to 2040)
- ``gate3 = OR of the nine gate bits``

The pixel passes when ``mag >= MIN_MAG`` and ``mag > 0`` and ``gate3 = 1``. Centers on the frame's border (xs = 0 or 255, ys = 0 or H - 1) never pass, because their window is never formed. The window only uses lines of the current frame, so the luma line buffer needs no clearing.

Direction sectors
~~~~~~~~~~~~~~~~~

The direction is quantized into 12 sectors of 30 degrees, sector s centered on 30*s degrees. With ``a = |gx|`` and ``b = |gy|`` the folded index q (0 to 3, for 0, 30, 60 and 90 degrees) is, in this order of tests:

#. q = 0 if ``256*b < 69*a``
#. q = 1 if ``b <= a``
#. q = 2 if ``256*a >= 69*b``
#. q = 3 otherwise

69/256 is 0.2695, slightly above tan(15 degrees), and both products are shift-adds (69 = 64 + 4 + 1). The sector follows from the signs:

====================  ===============
signs                 sector s
====================  ===============
gx >= 0, gy >= 0      q
gx < 0, gy >= 0       6 - q
gx < 0, gy < 0        6 + q
gx >= 0, gy < 0       (12 - q) mod 12
====================  ===============

Offset table
~~~~~~~~~~~~

For radius r and sector s the offset is ``dx = round(r * cos(30 s))`` and ``dy = round(r * sin(30 s))``, rounded to nearest with ties away from zero. The cosines and sines are 0, 1/2, sqrt(3)/2 and 1 with signs, so the table is exact. r/2 always ties (1.5, 2.5, 3.5), and r*sqrt(3)/2 never does (2.598, 4.330, 6.062). The model computes the table with integer arithmetic (``r*sqrt(3)/2`` rounds to n where ``(2n-1)^2 < 3 r^2 < (2n+1)^2``), and the RTL holds it as constants.

=====  ========  ========  ========
s      r = 3     r = 5     r = 7
=====  ========  ========  ========
0      (3, 0)    (5, 0)    (7, 0)
1      (3, 2)    (4, 3)    (6, 4)
2      (2, 3)    (3, 4)    (4, 6)
3      (0, 3)    (0, 5)    (0, 7)
4      (-2, 3)   (-3, 4)   (-4, 6)
5      (-3, 2)   (-4, 3)   (-6, 4)
6      (-3, 0)   (-5, 0)   (-7, 0)
7      (-3, -2)  (-4, -3)  (-6, -4)
8      (-2, -3)  (-3, -4)  (-4, -6)
9      (0, -3)   (0, -5)   (0, -7)
10     (2, -3)   (3, -4)   (4, -6)
11     (3, -2)   (4, -3)   (6, -4)
=====  ========  ========  ========

Sectors 1, 2, 4, 5, 7, 8, 10 and 11 contain the tie cases.

Votes
-----

A passing pixel at (xs, ys) casts, for each radius, a positive vote at ``(xs + dx, ys + dy)`` and a negative vote at ``(xs - dx, ys - dy)``. A vote whose target lies outside ``0 <= vx <= 255`` and ``0 <= vy <= H - 1`` is dropped. The vote weight is ``w = sat(mag >> 4, 31)`` (5 bits). At most 48 votes reach one cell of one radius in a frame, so the magnitude sum can saturate at 1023 only with strong edges all round the cell.

A vote on target (vx, vy) updates cell (vx >> 1, vy >> 1) of its radius:

- ``count = clamp(count + sign, -K, +K)`` with sign +1 for a positive vote and -1 for a negative one, and K the frame's K3, K5 or K7 (0 to 31).
- ``magnitude = sat(magnitude + w, 1023)``, for both signs.

Votes of one frame are applied in the order the pixels arrived, and for one pixel in the order r = 3, 5, 7, positive before negative. The order matters only through the clamp and saturation, and the RTL keeps it because each bank applies its votes in arrival order.

Cell storage
~~~~~~~~~~~~

A cell is 16 bits: ``count`` (6-bit two's complement) in bits 15:10 and ``magnitude`` (10-bit unsigned) in bits 9:0. Cell column c lies in word pair p = c >> 1, in bits 15:0 for even c and bits 31:16 for odd c. The bank of radius index ri and parity p[0] is bank ``2*ri + p[0]``. Its word address is ``{ring[3:0], p[5:1]}``, so each 512-word bank covers 16 cell rows. For a vote target, p = vx >> 2, the half is vx[1] and the bank parity is vx[2].

The ring row of a cell row is ``(G + R) mod 16``, where G is the running count of cell rows that all earlier frames closed since reset. The count carries on from frame to frame, so a new frame never lands on the tail rows of the previous one.

Row closing
~~~~~~~~~~~

Cell row R takes votes from Sobel rows up to 2R + 8, so it is closed when the votes of Sobel row 2R + 8 have been issued, which is when input line 2R + 9 ends:

- When line y ends (x = 255) with y odd and y >= 9, row (y - 9) / 2 is closed.
- When a frame ends normally (after pixel (255, H - 1)), every row of the frame not closed yet is closed, up to NR - 1.
- When a frame is cut short, its last accepted pixel being on line yl, every row not closed yet is closed up to ``min((yl + 6) >> 1, NR - 1)``. Votes of that frame can reach no further, because the last Sobel row that voted is yl - 1.

Closing row R of a frame sends a row-close marker into every bank queue behind all votes issued before it. A bank retires the row when the marker leaves its queue. Retiring reads each of the row's 32 words in the bank, passes it to the score path and writes zero. Rows close, retire and are scored strictly in order, across frames too. The last row closed for a frame is that frame's last row.

A pixel's votes are held until every ring row that they can reach holds no unretired row of the past. Together with the markers this means that no vote is lost, no retired row is read twice, and output back-pressure reaches ``s_axis_pix_tready``.

Score
-----

For each retired cell and each radius the score path computes ``term_ri = (count_ri^2 * magnitude_ri) >> 8`` (at most 31^2 * 1023 >> 8 = 3840, 12 bits). The cell's score is ``score = sat(term_0 + term_1 + term_2, 4095)``. The cell's radius index is the ri of the largest term, ties going to the smaller radius (so 0 when all terms are 0).

The score path receives one word (two cells) per radius every eight cycles and shares one squarer and one multiplier among the three radii, one radius per cycle in three of every four cycles.

Smoothing and non-maximum suppression
-------------------------------------

Scores of one frame form a grid of 128 columns and as many rows as the frame closed (NR for a complete frame, fewer for a cut one), with score 0 outside it. The smoothed score is

``S(c, R) = (sum over i, j in {-1, 0, 1} of w(i) * w(j) * score(c+i, R+j)) >> 4``, with weights of 1, 2 and 1 for offsets -1, 0 and +1.

S is 12 bits and is 0 outside the grid. Cell (c, R) survives when all of the following hold:

- ``S(c, R) >= SCORE_THR``
- S(c, R) is greater than S at the four neighbors that come earlier in raster order: (c-1, R-1), (c, R-1), (c+1, R-1), (c-1, R).
- S(c, R) is greater than or equal to S at the four that come later: (c+1, R), (c-1, R+1), (c, R+1), (c+1, R+1).

On a plateau the first cell in raster order survives. A cell with S = 0 never survives.

The smoother works in two-cycle steps, one per cell column. Each row takes two more steps for its right border, and after a frame's last row two more rows of steps (520 cycles) flush the bottom border before the frame's end goes to the candidate list. The score path waits during that flush, while the next frame votes into the free rows of the ring.

Candidate list
--------------

The list keeps the 32 best survivors of a frame, ordered by S from high to low, equal S in raster order. A survivor that ranks below a full list is dropped, and one that ranks inside it pushes out the last entry. Either case sets CAND_OVERFLOW, and from release 1.1 either case counts as one dropped survivor of the frame. After the frame's last cell has passed the suppression, the list is sent, best first, with TLAST on the last record. A frame with no survivor sends one empty record (TLAST set).

Output records
~~~~~~~~~~~~~~

Every record is one 32-bit beat on ``m_axis_cand``.

===============  ===========  ===========================================
record           bits         field
===============  ===========  ===========================================
candidate        31:25        cell row R
\                24:18        cell column c
\                17:16        radius index ri of cell (c, R)
\                15:12        zero
\                11:0         smoothed score S
empty frame      31:0         0x0003_0000 (radius index 3 marks it)
dump             31:25        cell row R
\                24:18        cell column c
\                17:16        radius index ri
\                15:10        count (two's complement)
\                9:0          magnitude
===============  ===========  ===========================================

Dump mode
~~~~~~~~~

A frame whose DUMP bit is set sends every retired cell instead of candidates: for each cell row R from 0, for each c from 0 to 127, one record for ri = 0, 1, 2 in that order, holding the cell's count and magnitude as retired. TLAST is on the frame's last record. A dump frame sends no candidate record and no empty record. Dump mode lets the vote accumulation be compared with the model bit for bit.

Frame order
~~~~~~~~~~~

Records leave in frame order. No record of a frame is offered until the previous frame's last record has been accepted. A dump frame that follows a candidate frame therefore waits for the list, and the wait reaches the input through the ring.

A frame is finished when its last record is accepted. FRAME_DONE is then raised, FRAME_COUNT counts it, CAND_LAST takes the number of records of a candidate frame (0 for an empty one, 0 for a dump frame), and the frame's settings set is released. From release 1.1 CAND_LAST also takes, in the same edge, the frame's count of dropped survivors, saturated at 255 (0 for an empty or a dump frame).

Settings sets
-------------

Software writes the staging registers (FRAME, GATE, CLAMP, SCORE) and then writes CTRL.COMMIT. The commit copies all staging registers into the committed set on one cfg_clk edge. A frame takes the committed set, as a whole, at the cycle its first pixel is accepted, and never runs with a mixture. A COMMIT applies to first pixels accepted from the core_clk edge after its write handshake. A first pixel accepted at that edge or earlier takes the older set.

The core holds two sets, selected by a frame bit that toggles at every frame start and travels with every pixel, vote, marker, retired word, score and record. A set is loaded at its frame's first pixel and released when its frame is finished. A first pixel that arrives while the set it needs is still held by the frame before the previous one is accepted and takes the committed set of its acceptance edge. s_axis_pix_tready then stays low until that set is released. Every unit reads the settings of the frame bit that travels with its data, so a frame's tail is scored with its own settings while the next frame is already voting.

Clocks and resets
-----------------

Clocks
~~~~~~

core_clk runs at 117.5 MHz (8.51 ns). cfg_clk is core_clk divided by two in the SoC's clock controller (17.02 ns), and both arrive edge-aligned within 0.1 ns at the block's pins. The constraints add that alignment error to the uncertainty of every path between the two clocks. Inside the block both trees are built with a skew bound of 0.15 ns, and the cfg_clk tree, which has about 200 registers against about 7,000 on core_clk, gets delay buffers next to its port until the mean register latencies of the two clocks are equal at the slow corner. The SRAM clock pins are balanced with the flops of core_clk, because the hold budget of their pins assumes it. Every path between them is timed as a synchronous path, with at least one core_clk period. Releases 2.0 and 2.1 run core_clk at 7.14 ns (140 MHz) and cfg_clk at 14.28 ns, and their SRAM clock pins are scheduled 0.9 ns ahead of the registers that their read data reaches, as the release 2.0 plan describes. Values pass between the domains as held levels or toggles, never as one-cycle pulses, because a one-cycle core pulse can fall between cfg_clk edges.

Resets
~~~~~~

core_rst_n and cfg_rst_n are active low and may be asserted and released at any time. At power-up, core_rst_n must be low before cfg_rst_n rises. The block has no power-on reset, so an unreset core can flip its event toggles, and a register domain that is already out of reset would count them. Each reset passes a two-flop synchronizer clocked by its own domain's clock, which synchronizes the assertion as well as the release, and the synchronizer's output clears the domain's flops. The clear therefore always starts just after a clock edge of its own domain. Registers that the other domain reads (the committed set, the event toggles, CAND_LAST, CORE_READY) and registers behind output ports take the synchronized reset as a synchronous reset, so every change they make at a reset is launched by a clock edge and timed as an ordinary path into the other domain or to the port. The clocks must run while a reset is asserted. In scan mode both resets are held inactive.

Every ready and valid output of a port is its flop ANDed with the domain's synchronized reset, because the flop itself clears only one edge after the synchronizer asserts. The outputs of a domain's ports are therefore low from the edge at which its synchronizer asserts, the second edge of the domain's clock after the reset falls, and no transfer is handshaken on those ports from the third edge until the domain leaves reset. A request whose response has not been handshaken by the second edge gets no response, so a master must be reset with the block or have nothing outstanding. In scan mode the gate is open, as the resets are held inactive.

=================  ====================  ===============================================
reset              minimum low time      what it clears
=================  ====================  ===============================================
core_rst_n         4 core_clk cycles     all core state: input, votes, ring, score path, smoother, list, frames in flight, both settings sets; afterwards the banks and the score lines are cleared (512 cycles) before s_axis_pix_tready rises
cfg_rst_n          3 cfg_clk cycles      all register state: staging and committed settings to their reset values, STATUS (with READY in release 2.1), IRQ_ENABLE, FRAME_COUNT, and the AXI4-Lite slave
=================  ====================  ===============================================

The minimum lengths hold each synchronizer's output low for at least two edges of the other domain's view, which the event crossings below rely on. Shorter pulses are not supported.

A reset of one domain alone:

- core_rst_n alone: frames in flight are lost, and a record offered on m_axis_cand is withdrawn. No FRAME_DONE, error or overflow event is raised for them. Register values are kept, and the next frame takes the committed set. s_axis_pix_tready and m_axis_cand_tvalid are low from the core_clk edge at which the synchronizer asserts, and s_axis_pix_tready stays low until the clearing is done.
- cfg_rst_n alone: the core keeps running, and frames already started keep their loaded sets. A frame that starts after the committed set is reset takes the reset values. Events that occur while the cfg domain is in reset are dropped. The AXI4-Lite slave accepts nothing and answers nothing while it is in reset (all ready and valid outputs low from the cfg_clk edge at which its synchronizer asserts), and an interrupt is not asserted.

Events from core to cfg (FRAME_DONE, START_EARLY, START_MISSING, LINE_LENGTH, CAND_OVERFLOW) each use a toggle in the core and a copy of it in the cfg domain, which the core reads back. An event is raised in STATUS when the toggle and its copy differ at a cfg_clk edge at which neither domain is in reset, and the copy then takes the toggle's value. The core flips a toggle only while the copy equals it, and holds later events of that type as pending until then. When a second event of one type comes within this round trip (two to three core_clk cycles), it is held and raised once the first has crossed, and further events of that type while one is held merge with it. Frames are always far enough apart for FRAME_COUNT to count each of them.

While either domain is in reset the copy follows the toggle, so a reset of one domain alone neither creates nor repeats an event. An event whose toggle flips while either domain is in reset, or that is pending when the core is reset, is dropped. An event whose toggle has already flipped when a reset starts is delivered if a cfg_clk edge sees the difference before that reset's synchronizer output falls, and dropped otherwise. It is never delivered twice.

From release 2.1 the register domain also keeps a copy of CORE_READY, taken at every cfg_clk edge and in reset too, and sets STATUS bit 5 (READY) at an edge that sees CORE_READY high, the copy low and its own domain out of reset. CORE_READY is a level, so this needs no toggle. A rise while the register domain is in reset is dropped, as an event is, and a core reset whose synchronizer asserts while the memories are being cleared gives one READY, at the end of the clearing that follows it. A core reset whose synchronizer asserts just after the clearing ends leaves CORE_READY high for one or two core_clk cycles, which READY catches if a cfg_clk edge falls in them. The cases are listed in the interface description (Requests that meet).

Units and interfaces
--------------------

=============  =========  ===================================================================
unit           clock      contents
=============  =========  ===================================================================
axil_regs      cfg_clk    AXI4-Lite slave, staging and committed settings, status, interrupt, event copies
pix_front      core_clk   input skid buffer, framing, luma, color gate, luma line buffer, Sobel, direction, magnitude, settings sets
vote_gen       core_clk   offset table, vote targets, per-bank credit counters, row closing, ring hold
vote_bank x6   core_clk   vote queue, accumulate pipeline, retire sequencing, one 512x32 macro
score_path     core_clk   per-bank retire buffers, shared squarer and multiplier, radius sum, dump records
nms            core_clk   smoother, suppression, score line buffer
cand_list      core_clk   sorted 32-entry list, frame order, output skid buffer
=============  =========  ===================================================================

Flow control is valid and ready with registered ready signals, or credits. No stall is combinational across the die. The interfaces between units:

- pix_front to vote_gen: one record per accepted pixel (valid/ready), with the frame bit, the flags ``first`` (first pixel of a frame), ``cut`` (this pixel cut the previous frame; the record also carries that frame's last line yl), ``line_end`` with the line y, ``frame_end``, and, when the pixel passes, (xs, ys), the sector and the weight. Dropped beats (START_MISSING) make no record.
- vote_gen to each vote_bank: up to two entries a cycle, under credits. An entry is a vote (frame bit, word address, half, sign, weight) or a marker (frame bit, ring row, frame row R, last row of its frame). Markers go to all six banks in the same cycle. The bank returns one credit per entry popped, through a register. Each bank also reports its count of retired rows, from which vote_gen holds pixels whose votes could reach a ring row still in use.
- vote_bank to score_path: retired words, one at a time, under credits for a per-bank retire buffer in the score path, with the frame bit, frame row, word index and last-row flag.
- score_path to nms: one record per cell in raster order (score, radius index, c, R, frame bit, last row of frame), valid/ready. In a dump frame the score path sends dump records towards the output instead, and nothing to nms. The candidate list tells the frames apart by the frame bit, because at most two frames are in flight.
- nms to cand_list: survivors (S, radius index, c, R, frame bit) and each frame's end, valid/ready.

Vote bank
~~~~~~~~~

The bank queue holds Q = 8 entries, the depth that the requirements give, which meets the throughput target (see Queue depth and throughput). It takes two pushes and one pop a cycle. Retire operations for closed rows are issued by a sequencer beside the queue, one word at a time, whenever the score path has room. A marker only hands its row to the sequencer, so votes behind it flow on. Those votes can't touch the retiring row, because every vote for it was issued before its marker.

The accumulate pipeline has five stages and each bank takes one operation, vote or retire, per cycle:

#. The operation leaves the queue, and its address is registered beside the macro's address pins.
#. The macro reads on port A.
#. Read data is captured in flops at the DOUT pins, with no logic in between.
#. Forward select, clamp and saturating add, in one cycle. This loop is never split.
#. The result register drives port B, which writes at the end of this cycle.

A read misses the three older operations still in the pipeline, including the one whose write lands on the same edge, because the macro has no read-during-write bypass. The pipeline keeps the last three results with their addresses and forwards the youngest match. The address compares are registered one stage early, so the loop holds only the forward mux, the clamp adder and the saturating adder. A retire operation sends the forwarded word to the score path and writes zero. From an operation leaving its queue to its write takes five cycles without contention.

Clearing
~~~~~~~~

Macro contents are not reset. After core_rst_n is released the core writes zero to all 512 words of every bank and all 256 words of the score lines before it raises s_axis_pix_tready. Every row is zeroed as it retires, so the ring stays clean afterwards.

Sizes and margins
-----------------

Memories
~~~~~~~~

==============  ================================  =====  ================================
use             macro                             count  use of the ports
==============  ================================  =====  ================================
vote banks      RM_IHPSG13_2P_512x32_c2_bm_bist   6      A reads, B writes
score lines     RM_IHPSG13_2P_256x32_c2_bm_bist   1      A reads, B writes, two words a cell column
luma lines      RM_IHPSG13_2P_256x32_c2_bm_bist   1      A reads, B writes, one word a pixel column
==============  ================================  =====  ================================

Every macro is behind the wrapper sram_2p. BIST inputs are tied off, A_DLY and B_DLY tied to 1 and the write port's bit mask to all ones, so each macro has about 54 driven pins.

The luma line word of column x holds {gate, Y} of lines y-1 (bits 8:0) and y-2 (bits 17:9). While row R enters the smoother, the score line words of cell column c are word 2c (raw scores of rows R-1 and R-2, with the radius index of row R-1) and word 2c+1 (smoothed scores of rows R-2 and R-3, with the radius index of row R-2, which is the row being suppressed). Each word holds the older row in bits 25:14, the radius index in bits 13:12 and the newer row in bits 11:0.

SRAM timing budget
~~~~~~~~~~~~~~~~~~

At the slow corner the 512x32 read takes 6.56 to 6.70 ns from the clock (5.25 to 5.39 ns for the 256x32). Of the 8.51 ns period, 0.26 ns goes to uncertainty and about 0.35 ns to the 5% late derate on the read, which leaves about 1.2 ns for the DOUT wire and the capturing flop's setup. Read data is therefore registered at the pins, and every input pin is driven by a flop beside it, whose own path then has the whole period for the address and data from the queue and the adders. MEN and WEN need up to 0.85 ns of setup.

Hold binds at the slow corner too: the macros need up to 1.2 ns of hold on DIN and BM and 1.38 ns on ADDR (0.46 and 0.64 ns at fast), against about 0.4 ns of flop clock-to-output. About 430 driven pins need delay cells, so every channel leaves room for one or two per pin along the pin edge. The accumulate loop takes the result flop's own output, ahead of any delay cell on the DIN path.

Queue depth and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

A passing pixel sends on average one vote to each bank, and retirement takes 32 of every 512 bank slots at one pixel per cycle (6.25%). Along a horizontal edge both votes of a radius land in one bank for four pixels and in the other bank for the next four, so a queue fills by four and drains in the gap. The credit loop adds the hop to the bank and back, so about eight credits are in use before the first returns. Q = 8 covers that, and Q = 4 would run such an edge at 0.44 to 0.73 pixels per cycle. Of the accepted 4 to 16, throughput therefore needs 8 or more, and Q = 8 is taken. A ninth entry in each bank would add about 780 logic cells and raise the workload's rate only from 0.9921 to 0.9947 pixels per cycle (the trial synthesis record in runs/). The end-of-frame drain (four or five cell rows at 512 cycles each) overlaps the next frame, whose first row closes about ten lines after its start. The testbench's workload measures the sustained rate, which must be at least 0.9 pixels per cycle.

The rate also depends on the frame height, because the score path waits during each frame's bottom flush. A frame of H lines keeps the score path busy for NR * 512 + 520 cycles and arrives in H * 256 cycles at one pixel per cycle, so its rate is at most H * 256 / (NR * 512 + 520). That is 0.9 or more for even H of 20 and above and odd H of 29 and above. The reference scenes use frames of 32 lines or more.

Outline
~~~~~~~

The outline is a rectangle of 1.4:1 at 52% starting utilization, computed from the synthesized netlist and fixed at RTL freeze. The frozen netlist has 0.581 mm2 of standard cells and 1.096 mm2 of SRAMs, so the core needs 1.677 / 0.52 = 3.23 mm2. Rounded to whole rows and sites with margins of about 10 um, that gives:

=========================  ==========================================================
figure                     value
=========================  ==========================================================
die                        2151.36 x 1534.68 um (1.402:1), 3.302 mm2
core                       2131.2 x 1512.0 um
west column                three 512x32 banks (219.77 um each) and the luma lines (136.97 um), 796 um of macros, so channels A and B get about 353 um each
east column                the same with the score lines, starting about 155 um lower below the keep-out, so its channels get about 281 um each
spine                      2131.2 - 685.49 - 702.83 = 743 um between the columns at their widest
=========================  ==========================================================

The channels are far wider than the hold band of one or two delay cells per pin, so the bank pipelines and their hold buffers fit along the pin edges with room to spare.

Floorplan
---------

The macros form two columns with a logic spine of about 650 um between them. Macro pins are all on one long edge (Metal2), so macros are placed R0 or MX and face each other across channels.

=====================================  ===========  ====================================
column, top to bottom                  orientation  pins face
=====================================  ===========  ====================================
bank r3 (west even, east odd)          R0           channel A
channel A                                           r3 and r5 pipelines
bank r5                                MX           channel A
bank r7                                R0           channel B (back to back with r5)
channel B                                           r7 pipeline; front end (west), nms and cand_list (east)
luma lines (west), score lines (east)  MX           channel B
=====================================  ===========  ====================================

The east column starts 150 um lower, below the 150 x 150 um keep-out at the northeast corner. The keep-out is a placement blockage and a routing blockage on every layer, supply included, and no pin lies in it. Pixel pins are on the west edge at channel B, beside the luma lines. Candidate pins are on the east edge at channel B, beside the score lines. AXI4-Lite, irq, clocks, resets and scan pins are on the south edge, with the clocks and resets near its middle. vote_gen and score_path sit in the middle of the spine, the same distance from both columns. Each bank's queue and pipeline sit in its channel, with the control at the middle of the pin edge. The longest hop (spine to the far end of a bank, about 1.5 mm) has a full registered cycle.

Power
~~~~~

The block has its own grid: Metal1 rails along the rows, Metal5 straps east-west crossing the macros' Metal4 supply pins, and TopMetal1 straps north-south that carry the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. Signals route on Metal2 to Metal5. The static IR drop limit is 3% per rail, fed at the TopMetal1 straps where the chip's TopMetal2 grid lands. The chip's own grid takes the rest of the chip-level budget.

Design for test
---------------

Every flop is a scan flop. The chains are kept within one clock domain and stitched by location after global placement: scan_in[6:0] and scan_out[6:0] are the core_clk chains and scan_in[7] and scan_out[7] the cfg_clk chain. No chain ends on a synchronizer's first stage. Each scan output is the chain's last flop ANDed with scan_mode, so the outputs are low in functional mode. Clock gates are instances of the clock_gate wrapper around sg13g2_slgcp_1, with scan_mode as their test enable. They gate the bank pipelines, the front end's pipeline and settings sets, the candidate list entries and the register file. In shift mode both clocks run at 40 ns, scan_en and scan_mode are high and both resets are held inactive by scan_mode.

Reference model and test cases
------------------------------

The model (model/) implements this specification at the level of frames, votes and records, with no cycle timing (release 2.1 adds a cycle model of the register domain, below). It generates the project's test scenes and expected outputs into tests/cases/, one folder per case, and every generated file says which generator made it. The formats, all readable by ``$readmemh``:

- ``pixels.hex``: one line per input beat, 7 hex digits ``{tuser, tlast, tdata[23:0]}`` (bits 25:0).
- ``settings.hex``: four lines per frame, in frame order: FRAME, GATE, CLAMP and SCORE as written to the registers (8 hex digits each).
- ``expect.hex``: one line per output record, 9 hex digits ``{tlast, tdata[31:0]}``.
- ``status.hex``: one line, the STATUS bits 4:0 expected after the case with every event enabled.
- ``meta.txt``: the number of frames, beats and records, and the settings in words.

From release 2.1 the model also steps the register domain once per cfg_clk edge, with both reset synchronizers at core_clk resolution, for the READY flag. Its folder ``registers`` holds ``registers.txt`` (the ID value and the STATUS bit masks) and ``ready.txt``, a list of reset and register scenarios. Each scenario places resets, writes and reads at edge offsets from anchors that the testbench measures (the start, each core reset's release and the first cfg_clk edge that sees CORE_READY high after it), and gives the data that every read must return and the irq level after every cfg_clk edge. The generator refuses a scenario whose outcome depends on the exact length of the clearing.

Each frame's settings must be committed after the previous frame's first pixel has been accepted and before its own first pixel is offered. The block signals no frame start, so software takes frame starts from the pixel source.

512-pixel derivative
--------------------

The derivative (release 5.0) serves a scaler whose pyramid levels are 512 pixels wide. Its function is that of release 2.1 with the clock gating of release 3.0, at W = 512 columns, on the 117.5 MHz grade of release 1.0 (core_clk 8.51 ns, cfg_clk 17.02 ns, with the same uncertainties, port budgets, modes and corners). Every rule above holds with W = 512. The rules that follow from the width are these.

- Pixel columns x run from 0 to 511 and cell columns c from 0 to 255. H stays 1 to 256, so cell rows R stay 0 to 127 and the row field stays 7 bits wide.
- A line ends at x = 511. LINE_LENGTH is set by a beat whose TLAST differs from (x == 511), a cell row closes when line y ends at x = 511, and a frame ends after pixel (511, H - 1). Sobel centers with xs = 511 never pass, and a vote whose target lies outside 0 <= vx <= 511 is dropped.
- Word pair p = c >> 1 runs from 0 to 127. The bank of radius index ri and parity p[0] is still bank 2*ri + p[0], and its word address is ``{ring[3:0], p[6:1]}``, so each 1024-word bank covers the same 16-row ring with 64 words a row. For a vote target p = vx >> 2, the half is vx[1] and the bank parity vx[2], as before.
- Retiring a row reads each of its 64 words in every bank and writes zero. The score path still takes one word per radius every eight cycles, so a retired row takes 1024 cycles, as long as two input lines at one pixel per cycle.
- The smoother grid has 256 columns. A row takes 258 two-cycle steps, and the bottom border flush after a frame's last row takes two rows of steps (1032 cycles).
- After core_rst_n is released the core writes zero to all 1024 words of every bank and all 512 words of the score lines, in 1024 cycles, before s_axis_pix_tready rises.
- A dump frame sends 768 records per cell row: for each c from 0 to 255, one record for ri = 0, 1, 2 in that order.
- ID reads 0x5253_0200. Bits 15:8 tell the 512-pixel derivative (2) from the 256-pixel block (1), and bits 7:0 are the revision (0).
- The derivative's synthesized netlist has 32,535 cells (release 4.1: 31,642) by the sign-off count. Its outline was fixed at the freeze on the 33,456 cells of its first netlist, with Q = 9, against the planned 33,500.
- The queue depth is Q = 8, as in the 256-pixel block, because the throughput argument (Queue depth and throughput) does not depend on the width. The derivative's workload run gives 0.9902 pixels per cycle at that depth (0.9942 at Q = 9).
- A frame of H lines keeps the score path busy for NR * 1024 + 1032 cycles and arrives in H * 512 cycles at one pixel per cycle, so the bound on its rate is the same as in the 256-pixel block: 0.9 or more for even H of 20 and above and odd H of 29 and above.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x32 read takes about 7.48 ns from the clock at slow (0.11 ns clock slew, 10 fF), 7.85 ns with the 5% late derate, against 6.62 ns for the 512x32. With the SRAM clock pins balanced with the flops, as in release 1.0, the read would keep about +0.02 ns of the 8.51 ns period and less than nothing at the table's worst slew and load. The derivative therefore schedules its SRAM clock pins 0.9 ns ahead of the registers at slow, as releases 2.0 to 4.0 do (the clock report accepts 0.69 to 1.05 ns), and the rule above that balances them with the flops does not apply to it. The read then keeps about +0.8 ns. The lead costs about 0.95 ns of the SRAM inputs' setup, which keep more than 5 ns, and it adds to their hold margin. The largest hold shortfall is then that of ADDR, about 0.2 ns at fast and slow, which the hold repair fills along the pin edges. The cfg_clk tree is balanced to the mean latency of the core_clk registers, as before. The derivation is in the release 5.0 plan (SRAM timing).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline follows the rule of Outline (1.4:1, 52% starting utilization of its own synthesized netlist, 1.0's margins), and its macros stand in rows rather than columns. The Outline and Floorplan sections above describe the 256-pixel block and do not apply to it.

=====================================  ===========  ====================================
place, north to south                  orientation  pins face
=====================================  ===========  ====================================
north row: banks r3, r5, r7 even,      R0           the logic band
from the west, ending west of the
keep-out
logic band: luma lines at its west     R0           the south row
end, score lines at its east end
south row: banks r3 and r5 odd in the  MX           the logic band
west, a gap, bank r7 odd in the east
=====================================  ===========  ====================================

Every bank's queue and pipeline sit in the band along its pin edge, and the vote generator and the score path take the middle of the band. Pixel pins are on the west edge in the channel below the luma lines, candidate pins on the east edge in the channel below the score lines, and the AXI4-Lite, irq, clock, reset and scan pins on the south edge in the gap of the south row, in the order of release 2.0 with the clocks and resets at the middle of the gap. The keep-out, layers and grid are those of the 256-pixel block. Sizes, channels and the choice between arrangements are in the release 5.0 plan (Outline, Floorplan).

Records of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The cell column takes 8 bits, so the derivative's records have a layout of their own. The 256-pixel releases keep theirs (Output records).

===============  ===========  ===========================================
record           bits         field
===============  ===========  ===========================================
candidate        31:25        cell row R
\                24:17        cell column c
\                16:15        radius index ri of cell (c, R)
\                14:12        zero
\                11:0         smoothed score S
empty frame      31:0         0x0001_8000 (radius index 3 marks it)
dump             31:25        cell row R
\                24:17        cell column c
\                16           zero
\                15:10        count (two's complement)
\                9:0          magnitude
===============  ===========  ===========================================

A dump record has no room for the radius index (7 + 8 + 2 + 16 bits would be 33). The three records of a cell always come together in the order ri = 0, 1, 2, so the index follows from the record's place in its row: record k of a row (from 0) holds cell column k / 3 and radius index k mod 3.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =================================  =====  ================================
use             macro                              count  use of the ports
==============  =================================  =====  ================================
vote banks      RM_IHPSG13_2P_1024x32_c2_bm_bist   6      A reads, B writes
score lines     RM_IHPSG13_2P_512x32_c2_bm_bist    1      A reads, B writes, two words a cell column (2c and 2c + 1)
luma lines      RM_IHPSG13_2P_512x32_c2_bm_bist    1      A reads, B writes, one word a pixel column
==============  =================================  =====  ================================

Every macro stays behind the sram_2p wrapper, with the pin ties of the 256-pixel block. Word layouts are unchanged.
