Same-word votes in every bank
=============================

Each vote bank reads a word on port A and writes the updated word back on port B four cycles later. A vote
that hits the word of one of the three operations ahead of it takes the in-flight value through
forward_select instead of the stale read (Sittella-RSD specification, section Vote bank). The testbench run
``sameword`` matches the model bit for bit, but it cannot see whether every bank actually took same-word
votes on consecutive cycles. We added a probe bench that counts them from the bank pipelines.

``tests/unit/sameword_probe_tb.sv`` instantiates sittella_rsd and drives a case through its ports in the
same way as the main testbench. Both resets are held for eight cycles, each frame's settings are committed
over AXI4-Lite after the previous first pixel, the pixels of ``pixels.hex`` are streamed with every first
pixel held until its settings are committed, and m_axis_cand_tready stays high. Every record is compared
with ``expect.hex`` and STATUS with ``status.hex``. One ``sameword_bank_counter`` per bank watches
``u_bank_*`` hierarchically. ``make sameword-counts`` runs it on the sameword case.

What is counted
---------------

The counts are taken at the add stage (stage 4, forward select, clamp and saturating add), from the signals
that decide forwarding:

- In every core_clk cycle where a bank's add stage holds an operation (add_valid), the probe reads
  forward_select.
- Bit k-1 of forward_select is the compare of this operation's word address with that of the operation k
  cycles ahead of it (the result register for k = 1, the two history entries for k = 2 and 3). The bank
  registers it one stage early, qualified by that stage's valid bit. Each set bit counts one pair at
  distance k.
- A pair counts as a vote pair when both operations are votes. Pairs that include a retire operation are
  counted apart.
- A word holds two cells, so votes to both halves of one word form a pair.
- An operation that matches several older ones counts once at each distance.

Cycles are core_clk cycles. The bank's gated clock stops only when every stage is empty, so it runs on
every core_clk edge while a pair is in the pipeline. The probe also keeps its own history of the add
stage's last three operations and checks every forward_select bit against its own address compare. A
difference fails the run, so the counts are the forwarding decisions that the RTL made.

The run passes when every bank has at least one vote pair at distance 1, every record and STATUS match,
no bit disagrees and the run ends within 100,000 core cycles (``SAMEWORD_WATCHDOG``).

Results
-------

RTL of commit b679495 (the frozen RTL), run with ``make sameword-counts`` on the two frames of the
sameword case.

=======  =====  =================  ==========  ==========  ==========  ===================
bank     votes  retire operations  distance 1  distance 2  distance 3  pairs with a retire
=======  =====  =================  ==========  ==========  ==========  ===================
r3_even  1,267  768                247         595         134         0
r3_odd   1,394  768                245         677         145         0
r5_even  1,137  768                221         494         85          0
r5_odd   1,284  768                251         553         117         0
r7_even  1,049  768                310         377         86          0
r7_odd   1,107  768                333         407         121         0
=======  =====  =================  ==========  ==========  ==========  ===================

The closing lines::

    SAMEWORD PASS: fewest same-word vote pairs at distance 1 is 221 (r5_even), 9216 records match, 14899 cycles
    sameword-counts: exit 0, 1 s

The vote totals equal the model's 7,238 votes for the case, and the retire operations are 24 cell rows of
32 words per bank. The case generator counts the votes that follow a vote to the same word in each bank's
order (286, 286, 227, 277, 326 and 391). That is an upper bound for the distance-1 count, because it ignores
the cycles between the two votes, and every bank stays below it.

The make target took 0.8 s of wall time, compile included. The case takes 14,899 core cycles from the first
accepted beat to the last record. The workload case, run the same way for comparison, has at least 541 vote
pairs at distance 1 in every bank, so it cannot serve as the bad input.

Bad input
---------

``tests/faults/sameword/full_width_bars`` is one 32-line dump frame with two red bars across the whole
width, written by ``tests/faults/sameword/make_fault_case.py`` from the model. With no vertical edge and no
corner every passing pixel votes straight up and down. A bank then gets the positive and the negative vote of
each pixel, which hit two different words, in turn. The generator checks that every bank gets votes and that
no bank gets the same word twice in a row.

``make sameword-counts-fault`` first checks that the committed case is what the generator writes. It passes
only when the probe fails with the missing distance-1 pairs as the reason and no record differs::

    r3_even   2032      512           0        1359         161              0
    ...
    r7_odd    2032      512           0        1370         150              0
    SAMEWORD FAIL: no same-word vote pair at distance 1 in r3_even r3_odd r5_even r5_odd r7_even r7_odd
    sameword-counts-fault: the probe failed on the bad input, as it must

We also saw the other failures once, on copies in the build folder that are not committed:

=============================================  ==============================================================
copy                                           closing line
=============================================  ==============================================================
one record of ``expect.hex`` changed           ``SAMEWORD FAIL: 1 of 9216 records differ from expect.hex``
watchdog at 5,000 cycles                       ``SAMEWORD FAIL: timed out after 5000 core cycles``
counter history shifted by one cycle           forward_select disagreements reported, exit 1
=============================================  ==============================================================

Not checked
-----------

- The probe runs on the RTL only, not on a netlist.
- It runs only in the simulator of the make include in tools/. Without it the target fails, and no open
  simulator stands in.
- The design's own assertions are switched off for the first eight cycles, until both resets are released.
  They see unknown resets before the synchronizers have clocked twice.
- Pairs with a retire operation were zero in both cases. No case forces a vote and a retire operation onto
  one word within three cycles, so that column has never counted anything.
- The counts are totals over the case, not per frame, and same-cell pairs are not counted apart from
  same-word pairs.
- FRAME_COUNT and CAND_LAST are not read, while the main testbench checks both.
