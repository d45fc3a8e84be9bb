Release 5.0: the 512-pixel derivative
=====================================

The chip team's next SoC has a front camera twice as wide, and its scaler sends pyramid levels of 512 pixels a line. Release 5.0 is a derivative of the block for it: the same detector and the same ports, with memories twice as deep, at the 117.5 MHz grade of release 1.0. Its function is release 2.1's with release 3.0's clock gating, so the 3.0 RTL is the base and the derivative's RTL is a patch on it (wide/rtl.patch), as the earlier releases are patches on theirs. The rules that follow from the width are written once, in the specification (512-pixel derivative) and the interface description (512-pixel derivative). Releases 1.0 to 4.0 stay as released, and the same checkout builds and signs off all of them.

What changes and why
--------------------

We keep the detector's geometry in cells and rings and double only the horizontal extent.

- The radii, the cell size and the 16-row ring do not depend on the width, so the bank count, the ring depth, the queue depth of 9 and the accumulate loop stay as they are. Only the number of words in a ring row doubles, from 32 to 64, and each bank doubles to 1024 words.
- The width is one parameter of the RTL package. Column counters, word indices, the cell column of the score and survivor records and the line store addresses follow from it.
- The score path keeps its rate of one word per radius every eight cycles. A cell row now holds 256 cells, and retiring it takes 1024 cycles, which is also the time that the two input lines of a cell row take at one pixel per cycle. The score path's share of the time is therefore the same as in the 256-pixel block.
- The smoother and the suppression keep their two-cycle step per cell column. The score line store doubles to 512 words, two per cell column.
- The luma line store doubles to 512 words, one per pixel column.
- The clearing after core_rst_n doubles to 1024 cycles, since it writes one word of every bank and, in the first 512 cycles, one word of the score lines each cycle.

Address map and ring
--------------------

A vote target (vx, vy) falls in cell (vx >> 1, vy >> 1). The cell column c = vx >> 1 runs 0 to 255 and its word pair p = c >> 1 runs 0 to 127. The lowest bit of p selects the bank of the radius (even or odd), as before, so neighbouring word pairs alternate between the two banks and a horizontal edge spreads its votes over both. Within a bank, word ``{ring[3:0], p[6:1]}`` holds cells 2p and 2p + 1 of ring row ``ring``.

=====================  ==================  ===================
figure                 256-pixel block     derivative
=====================  ==================  ===================
cell columns           128                 256
word pairs p           0 to 63             0 to 127
words a ring row       32                  64
bank address           {ring, p[5:1]}      {ring, p[6:1]}
bank words             512                 1024
retire reads a row     32 a bank           64 a bank
score line words       256                 512
luma line words        256                 512
=====================  ==================  ===================

The last word of a bank is ring row 15, word 63 (address 1023), which holds cells 252 to 255 of its radius with the bank's parity: cells 252 and 253 in the even bank (p = 126) and 254 and 255 in the odd one (p = 127). The ring wraps from address 1023 to address 0 as the running row count G + R passes a multiple of 16, across frames too.

Record format
-------------

The 256-pixel record spends 7 bits on the row, 7 on the column, 2 on the radius index and 12 on the score (candidate) or 16 on the cell (dump). The derivative's 8-bit column takes one more bit. The candidate record keeps the row at the top and the score at the bottom, and moves the radius index down by one bit into the zero field, so the empty record, which marks radius index 3, becomes 0x0001_8000. The dump record would need 33 bits with the radius index, and its three records of a cell always come in radius order, so it leaves the index out and keeps row, column and cell. Software that reads a dump counts records within a row, as the order is fixed.

Reset and clearing
------------------

The memories are not reset. After the core's reset synchronizer releases, a counter walks the 1024 bank addresses and writes zero through port B of every bank, and the score line store takes zeros at its 512 addresses in the same walk. CORE_READY and s_axis_pix_tready rise when the walk ends. A core reset during the walk starts it again from address 0 after the release. The luma line store needs no clearing, since the window only uses lines of the current frame.
