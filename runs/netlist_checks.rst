Netlist checks
==============

The scan shift simulation and the four-state reset check run on the routed netlist of the hand-off views
(``make views``), here built from commit cfba57a: 38,965 cells, 7,044 scan flops and the eight SRAMs. The
simulator reads the kit's cell models where they lie and runs the SRAMs as the kit's functional model. Cells
switch in zero time and every flop and memory word starts at X. ``make scan-sim`` and ``make xcheck`` run
the checks, and ``make scan-sim-fault`` and ``make xcheck-fault`` run each on a broken copy of the netlist.
The simulator's own notes are in tools/.

Scan shift
----------

Both clocks run at 40 ns with scan_en and scan_mode high, and both reset pins are held low so that the
chains shift only because scan_mode holds the resets inactive. Every chain gets the same sequence:

- zeros for the longest stitched length plus 16 cycles, so that the first 1 of the flush marks its head
- a flush of 0011 for 1,960 cycles, twice the longest chain
- a random pattern for 1,958 cycles, then ones until it has left every chain
- scan_mode low for 64 cycles with random scan inputs, while every chain ends in a 1

A chain's length is the delay of the flush's first 1 from scan_in to scan_out. It must equal the length
that the stitching stage logged, and every flush and random bit must arrive unchanged after that delay.
``scripts/scan_shift/chains.py`` reads the logged lengths and also traces each chain backwards through the
netlist. Besides the port buffers, repair left 41 buffers, 32 inverters in pairs and 2 delay cells on the
links, and no chain inverts.

=====  ========  ========  ======  ========  =============  ==============
chain  clock     stitched  traced  measured  flush, random  gated by mode
=====  ========  ========  ======  ========  =============  ==============
0      core_clk  978       978     978       unchanged      low
1      core_clk  978       978     978       unchanged      low
2      core_clk  978       978     978       unchanged      low
3      core_clk  979       979     979       unchanged      low
4      core_clk  978       978     978       unchanged      low
5      core_clk  978       978     978       unchanged      low
6      core_clk  979       979     979       unchanged      low
7      cfg_clk   196       196     196       unchanged      low
=====  ========  ========  ======  ========  =============  ==============

The closing lines of the run::

    shift: 5908 cycles of 40 ns, seed 1
    32 passed, 0 failed

Reset check
-----------

The clocks run at 8.51 and 17.02 ns with their rising edges aligned. scan_en and scan_mode are 0, the
valid inputs low and the ready inputs high. Both resets are low from time 0 and are released after their
minimum lengths (core_rst_n after 4 core_clk cycles, cfg_rst_n after 3 cfg_clk cycles). Later, core_rst_n
alone and then cfg_rst_n alone are asserted for the same lengths, 2 ns after a falling edge.

The bound is four edges of an output's own clock after its reset's first release, which covers the two
synchronizer stages, the output register and one spare edge. From then on, through both later resets, the
control outputs are sampled in the middle of every core_clk cycle and must never be X or Z: s_axis_pix_tready,
m_axis_cand_tvalid, m_axis_cand_tlast, scan_out, s_axil_awready, s_axil_wready, s_axil_bvalid,
s_axil_arready, s_axil_rvalid and irq. s_axis_pix_tready must also stay low for the 512 clearing cycles and
rise within 600 cycles of each core release.

==================  =======  =======  ========================
phase               samples  unknown  s_axis_pix_tready rose
==================  =======  =======  ========================
power-up            577      none     517 cycles after release
core_rst_n alone    585      none     517 cycles after release
cfg_rst_n alone     133      none     not checked
==================  =======  =======  ========================

With the check armed from time 0 instead, s_axis_pix_tready, m_axis_cand_tvalid and m_axis_cand_tlast were X
for the first two core_clk samples and s_axil_arready and irq for four, until the synchronizers had passed
the reset on. So the run does start from X, and nothing in the netlist or the RTL leaves an X behind.

Broken netlists
---------------

``tests/faults/netlist/swap_chain_links.py`` swaps the scan inputs of the flops at positions 100 and 400 of
chain 3. The 300 flops between them close into a loop, so the chain is 679 flops long.
``tests/faults/netlist/open_reset.py`` leaves open the reset pin of the flop of
u_bank_r3_even.clear_count[9], whose value raises s_axis_pix_tready through core_ready. Both copies are
written to build/netcheck/faults/.
``tests/faults/netlist/tie_gate_test_enable.py`` ties to 0 the test enable (SCE) of the clock gate of
u_cand_list.g_entry[16], the gate of the mutant that survives the release 1.1 testbench. Its registers then
take no shift edge while the entry's functional enable is low. ``make scan-sim-gate-fault`` runs it on the
1.0 netlist and ``make eco-scan-sim-gate-fault`` on the 1.1 netlist, here both built at commit 260daf1.

=====================  ===================  =================================================================
check                  routed netlist       broken copy
=====================  ===================  =================================================================
scan shift             32 passed, 0 failed  31 passed, 1 failed: chain 3 length measured 679, stitched 979
reset check            5 passed, 0 failed   0 passed, 5 failed: s_axis_pix_tready unknown from 4,425 ns on
scan shift, tied gate  32 passed, 0 failed  28 passed, 4 failed: chain 0 length, flush, random pattern and
                                            low output, on the 1.0 and the 1.1 netlist
=====================  ===================  =================================================================

From the reset check on the broken copy::

    FAIL power-up: 660 mid-cycle samples, unknown: s_axis_pix_tready (148 samples from 4425.20 ns)
    FAIL power-up: s_axis_pix_tready did not rise within 600 core_clk cycles of the release

Run times
---------

===============  ======  ==================================================
target           wall    of which
===============  ======  ==================================================
scan-sim         1.7 s   0.6 s reading and tracing the netlist, 1.1 s simulation
xcheck           0.6 s   simulation of 1,303 core_clk cycles
scan-sim-fault   2.6 s   broken copy, tracing and simulation
xcheck-fault     1.3 s   broken copy and simulation
===============  ======  ==================================================

Not checked
-----------

- Timing. The cells' delays and timing checks are off, so the shift at 40 ns and the hold margins of the
  chain links are left to sign-off's shift mode.
- The capture cycle and the SRAMs in test. Only shift is simulated, and no pattern is generated.
- Random start states. The reset check starts from X only, with idle inputs, and does not reset in the
  middle of a transfer.
- Values between samples. Glitches inside a cycle are not looked for.
- The chains are only as current as the views. ``make scan-sim`` and ``make xcheck`` do not rebuild them,
  and the expected lengths come from the log of the same layout run.
