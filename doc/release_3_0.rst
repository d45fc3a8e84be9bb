Release 3.0: power recovery at 140 MHz
======================================

Release 3.0 is a new base, all layers, of the release 2.1 function, built on the 2.0 outline, pins, keep-out and power grid so that it drops into the same place on the chip. Its aim is power: at most 43.4 mW on the testbench's workload at 7.14 ns and the typical corner, 15% below the 51.06 mW of 2.0. The function is 2.1's cycle for cycle, with ID 0x5253_0102, the same register map and the same behaviour at every port. The forward-and-add loop of the vote banks stays one cycle and unsplit, with its bound of five cycles from queue to write-back. The RTL is the 2.1 RTL with a patch of its own (lp_140/rtl.patch), applied after the 1.1 and 2.1 patches to a copy. Releases 1.0, 1.1, 2.0 and 2.1 stay as released and the same checkout builds all five.

Targets
-------

The limits are release 2.0's (core_clk 7.14 ns, cfg_clk 14.28 ns, the locked limits of that grade). The configuration sittella_rsd_140_lp includes the 2.0 block settings and adds the power goal.

=====================================  ============================================================
item                                   release 3.0
=====================================  ============================================================
function                               2.1's, cycle for cycle; testbench with the 1.1 and 2.1 patches, unchanged
workload power, typical, 7.14 ns       at most 43.4 mW (2.0: 51.06 mW)
throughput on the workload             0.9947 pixels per cycle, as 2.1
setup, both modes, every corner        met under the locked limits
hold, both modes, every corner         met, and at fast at or above the post-route target of the build, 0.05 ns
flow against sign-off                  within 10 ps on every figure
outline, pins, order, keep-out, grid   2.0's (LEF compared by script)
scan                                   eight chains; scan_mode opens every clock gate
core_clk / cfg_clk mean latency        within 0.15 ns on the routed tree, as the clock report reads it
spares                                 corrected set: more inverters and NAND gates, 12 cfg_clk flops by the register block
=====================================  ============================================================

Where the power goes in 2.0
---------------------------

The figures are from 2.0's sign-off power run on the workload (typical corner, workload activity from the testbench, routed parasitics), broken down by ``scripts/power_table.py`` into units, register groups and clock tree levels (``make grade-power-table``; the tables themselves are in the run record "Release 3.0, power"). In short:

- Total 51.06 mW: clock network 11.57, registers 27.88, SRAMs 9.32, logic 2.29.
- Registers: about 7,200 flops, of which 3,995 are clocked by an ungated leaf in every cycle. Most register power is internal power at the clock pin, which a flop draws whether its value changes or not. A group's load share, the share of workload cycles in which its flops take a new value, says how much of that is spent for nothing.
- The largest ungated groups are the score path's retire buffer (768 data flops, 4.21 mW, load share 22.7%, plus 112 word-information flops, 0.56 mW), the nine-entry vote queues of the six banks (about 165 flops each, 0.75 to 0.80 mW each, load share about 7%), the score path's dump record FIFO (136 flops, 0.81 mW), the vote generator's pixel buffer (104 flops, 0.58 mW), the NMS output FIFO (90 flops, 0.54 mW, 0.2%) and the candidate list's input FIFOs and output skid register. The vote queue's push_entry (220 flops, 1.25 mW) loads in 51.9% of cycles and gains little from a gate.
- Clock network, 11.57 mW: on core_clk the root buffer draws 0.04 mW, the 721 buffers from the root to the gates and the ungated sinks 8.00 mW, the 44 clock gates 0.12 mW, the 609 buffers behind them 3.13 mW and the SRAM branch 0.06 mW, and cfg_clk 0.23 mW. Most of the trunk's power goes to the ungated leaves.
- SRAMs: the luma line store draws 7.23 mW with one read and one write per pixel, which the function needs. The score line stores make 0.39 reads and 0.39 writes per pixel, the vote banks about 0.17 reads and 0.18 writes. The score line stores also draw about 0.30 mW at idle from address toggling while they are not enabled.
- Idle power, out of reset with both clocks running and no pixels, is 32.84 mW, and power in the blanking between frames 32.41 mW (4,000-cycle windows of the project's own runs, ``make grade-idle-power``). About 24 mW of either is the clock pins of flops and 8.4 mW the clock tree, which is the same case: the ungated sinks cost power whether data flows or not.

Measures
--------

Each measure is judged against that table. The savings are estimates from the 2.0 groups and the gates' open shares that the workload gives on the 3.0 RTL (``make lp140-gate-activity``); the run record gives the measured result.

=====  ==================================================================  ===============  ======================================
id     measure                                                             est. saving      cost
=====  ==================================================================  ===============  ======================================
P1     A clock gate for each vote queue entry, open in the cycle that      4.1 mW           54 gates; the queue pointers stay
       writes it (open about 1.1% of cycles)                                                ungated
P2     A clock gate for each retire buffer entry of the score path, open   4.1 mW           24 gates
       while the write pointer is on it and the buffer is not full; the
       word information shares the gates of the r3 banks (open 8.5 to
       16% of cycles)
P3     Entry gates on the record FIFOs (score path dump and cell FIFOs,    1.3 mW           18 gates
       NMS output FIFO, candidate inputs), the candidate output skid
       register, the NMS input and step registers, and the pixel front
       end's line queue
P4     Entry gates on the vote generator's pixel buffer, gates on the      0.5 mW           33 gates
       score path's stage, issued and finished registers, and on the vote
       banks' retire sequencer, clearing counter and rows-retired count
P5     A clock tree built for the gated sinks: once about 2,900 more       2.3 mW           none; the tree builder balances the
       flops sit behind gates, the trunk from the root to the gates and                     gated branches as it does in 2.0
       the ungated sinks loses its leaf buffers, which run in every cycle
P6     A smaller SRAM clock lead                                           up to 1 mW       read at slow, see below; not taken
P7     Fewer SRAM accesses                                                 0.3 mW at idle   not taken, every access is needed
P8     A narrower retire buffer enable (word valid and pointer)            0.5 mW, 1.2 mW   not taken, see below
                                                                           at idle
=====  ==================================================================  ===============  ======================================

P1 to P5 together give an estimate of 12.3 mW, which would bring the workload to about 38.8 mW, with a margin of about 4.6 mW to the goal. P1 and P2 alone give 8.2 mW (42.9 mW) and reach 43.4 mW on their own, so the goal does not rest on the smaller measures or on the tree. P5 is taken from the 2.0 tree. About 60% of the trunk's 8.0 mW is in its leaf level (4.8 mW), and with the ungated sinks down from 3,995 to about 1,100 some 3.5 mW of it goes, less about 1.2 mW for the leaf buffers that the newly gated sinks need behind their gates. A gate draws about 3 uW when it runs, so the 129 gates cost about 0.4 mW, counted in the estimate.

Every register behind a new gate already had an enable in 2.1, and the gate's enable is exactly that load condition, so the hold multiplexers of 2.1 stay and each register keeps 2.1's value in every cycle. The operands of the score path's multipliers and comparators were already held still by those enables in 2.1, so holding operands gives no saving of its own here, and the saving is that of the flops' clock pins and the tree. P8 would clock a retire buffer entry only when a word arrives, where 2.1 loads the entry under the write pointer in every cycle. The entries would then hold values that differ from 2.1's, read by no output, and the workload comparison of every register with 2.1 would no longer hold for 768 flops, so P8 is left for a later release that needs it.

Costs in timing and area. Each enable is the same condition that loads the registers in 2.1, so the hold multiplexers stay. The 3.0 synthesis has 70 cells more than 2.1's (32,545 against 32,475): 129 gates, no flop more or less, and 59 fewer logic cells where synthesis shared the enable decode with the gates. Every enable is combinational from registers, through at most a pointer compare. The gate's latch is transparent while its clock is low and closes at the rising edge, so the enable's setup and hold are both checked at the rising edge that the gate passes, and the setup budget is one period less the amount by which the gate's clock is earlier than that of the register that launches the enable. The gates sit in front of the leaves, so the tree gives them an earlier clock than their registers, typically by a few buffers. Two enables come from another unit: the vote generator's buffer entries take pix_valid and pix_ready from the pixel front end, and the NMS input gate takes the cell valid of the score path. These and the retire buffer's enable, the widest fanout of the change (24 gates), are the paths to watch at placement.

The SRAM clock lead. The 2.0 tree makes the SRAMs' lead of 0.9 ns by delaying the registers' branches, not by advancing the SRAMs', so the lead deepens the whole register tree. The 1.0 tree has no lead: its clock network draws 7.70 mW at 117.5 MHz, 9.17 mW scaled to 140 MHz, against 11.57 mW in 2.0, so at most 2.4 mW of 2.0's clock power comes from the differences of the two trees, the lead among them (2.0 has 214 more core_clk buffers). The SRAM read at slow closes with -0.424 + 0.95 A - 0.087 ns (the release 2.0 plan), which is +0.34 ns at A = 0.9 ns and zero at A = 0.54 ns. A lead of 0.65 ns would leave about +0.10 ns on the read and might save up to 1 mW, but it moves the hold margin of the SRAM inputs and the tree of every register, so it is a second attempt, taken only if the first misses the goal. At the SRAM inputs, whose hold binds at slow (up to 1.38 ns needed against the lead plus about 0.4 ns of clock-to-output), a lead of 0.7 ns would need about 0.33 ns of delay cells per pin on some 430 pins, against about 0.08 ns at 0.9 ns, which is more than the channels hold. P6 is not taken in the first attempt.

Fewer SRAM accesses. The luma line store, the largest SRAM load, is read and written once per pixel, and the score line stores and vote banks are accessed only where the function needs it. The one saving found is the 0.30 mW that the score line stores draw at idle from their address bits changing with the chip select off. It lies at idle alone, is below the margin, and is not taken.

Gates of 3.0
------------

Every gate is an instance of the clock gate wrapper (rtl/clock_gate.sv, the library's latch-based gate), with scan_mode as its test enable. The table lists the gates that 3.0 adds, with the open share that the workload gives and the share that the gate activity check allows. The check allows each gate its measured share rounded up to 0.05 and 0.05 more, so that a gate open in more cycles than its plan says, as a gate whose enable is held high, fails; the table in lp_140/gate_budget.tsv holds the same figures per instance, and the gates of 2.1 are held to their own measured shares in the same way.

====================================================  ==============================  ===========  ==========
gates (instances)                                     enable                          open share   allowed
====================================================  ==============================  ===========  ==========
u_bank_*.u_queue.g_entry[0:8].u_entry_gate (54)       write of that entry             0.011-0.012  0.10
u_score_path.g_buffer[0:5].g_entry[0:3] (24)          write pointer on the entry,     0.085-0.165  0.15-0.25
                                                      buffer not full
u_score_path.u_dump_fifo, u_cell_fifo entries (6)     entry written or shifted        0-0.35       0.05-0.40
u_nms.u_output_fifo entries (3)                       entry written or shifted        0-0.002      0.05-0.10
u_cand_list.u_dump_input, u_survivor_input (3)        entry written or shifted        0-0.23       0.05-0.30
u_cand_list.u_output.u_skid_gate (1)                  push                            0.175        0.25
u_nms.u_input_gate, u_step_gate (2)                   input accepted; slot end        0.174; 0.50  0.25; 0.55
u_pix_front.g_line_queue[0:2].u_entry_gate (3)        push or shift of the entry      0-0.013      0.05-0.10
u_vote_gen.g_buffer[0:1].u_entry_gate (2)             pixel taken into the entry      0.464        0.55
u_score_path stage 1 to 4 and sum gates (5)           valid of the stage before       0.696        0.75
u_score_path.u_issued_gate, u_finished_gate (2)       issue; slot 3                   0.232        0.30
u_bank_*.u_pending_gate, u_retired_gate (12)          marker taken; row written       0.002        0.10
u_bank_*.u_retire_gate (6)                            retire operation                0.058        0.15
u_bank_*.u_clear_gate (6)                             clearing                        0.007        0.10
====================================================  ==============================  ===========  ==========

These are 129 gates, which with the 45 of 2.1 make 174. The open shares are from the workload on the 3.0 RTL (``make lp140-gate-activity``, 70,637 core_clk cycles).

What stays ungated. The gates take data registers alone: FIFO and queue entries, the skid register's data and last flag, stage and step registers, and the vote banks' pending and retire pointers, clearing counter and rows-retired count, whose 2.1 load conditions are the marker, the retire operation, the clearing and the row write. Every valid, full and occupancy flag, every count and pointer that moves on a pop, every register that drives a port, every register that crosses between the clocks (the event toggles and their copies, the committed settings, CAND_LAST, CORE_READY and the READY copy) and the vote bank's forward-and-add pipeline with its history stay on the clocks of 2.1. Synthesis adds no clock gate of its own: the 3.0 netlist holds 174 latch gates, each the cell of a wrapper instance. Each entry that has a gate of its own (FIFO, retire buffer and line queue entries) is a register of its own in its generate block that drives its place in the array, so that no array is written under several clocks (the run record gives the tool faults that this avoids).

Registers that may hold a value no output reads. A gate opens in every cycle in which its registers take a new value in 2.1, and each gated register keeps its hold branch, so each register of 3.0 holds the value of the 2.1 register of the same name in every cycle, and none holds a value that differs from 2.1's where no output reads it. Two checks stand for that claim. The equivalence checker proves the 3.0 synthesis equal to the 2.1 RTL at every output with the registers free, and the workload runs of the 2.1 and 3.0 RTL are compared variable by variable, every register of 2.1 taking the same value at the same time in 3.0 (``make lp140-register-compare``). The register-by-register proof with the gates read as enables, which the release asks for, ends without an answer on this design (see Verification), so the claim rests on the proof at the outputs and on the workload comparison, not on a paired proof. The 12 cfg_clk spare flops hold their tied values, are read by no output and are left out of the placed netlist's comparison as every spare is.

Resets, scan and the cfg_clk domain
------------------------------------

- Resets. The gated registers with an asynchronous reset (the vote banks' pending and retire pointers, clearing counter and rows-retired count) are reset through their reset pins whatever the gate does. A gate's latch passes its enable while the clock is low and holds it from the rising edge, so an enable that changes in the cycle that a reset ends gates the next rising edge as it gates any other. In that cycle every register still holds its reset value and the enables are computed from those values. The clearing gate is open out of reset (the counter starts at 0), so the clearing starts on the first edge, as in 2.1. The latches have no reset and power up unknown, and they settle in the first low phase of the clock once the enables come from reset registers. core_rst_n and cfg_rst_n keep their synchronizers and their order rules; no gate of 3.0 is in the cfg_clk domain.
- Scan. scan_mode is the test enable of every gate, so in shift and in capture every gated register is clocked, and the chains are those of 2.0's method (eight chains, stitched by place). scan_mode must be high for one low clock phase before the first shift edge. The enable logic of the gates cannot be observed through scan with scan_mode high, as for the 45 gates of 2.1: the enable pins of the 129 new gates add 258 stuck-at faults that no scan pattern tests, and so does the enable decode of the retire buffer gates, which drives no hold multiplexer of its own. A fault that holds an enable low loses data that passes every scan pattern. The specification takes scan_mode as the test enable of every gate, so this stays a listed test gap of the gated design.
- SRAM clocks. No gate of 3.0 is in front of an SRAM: the RTL patch leaves the sram_2p clocks on core_clk and the tree builder adds no gate. The SRAM clock pins stay on their own ungated branch with 2.0's lead of 0.9 ns, and their chip selects, write enables and the flops that drive their inputs stay as in 2.1. The lead must hold for the gated branches too, so the clock report gives each macro's lead against the earliest register behind its read data, at slow and fast, against the schedule's band of 0.69 to 1.05 ns at slow. Hold into the SRAMs binds at slow as well as fast, and sign-off checks hold at every corner in both modes.
- cfg_clk. The register block keeps its one gate of 2.0. The cfg_clk tree's mean latency is brought to core_clk's within 0.15 ns on the routed tree by the ECO stage's balance step, which trims the cfg_clk delay chain that the tree stage builds (removes buffers nearest the port or adds buf_4), reading the routed extraction at slow and fast. One chain sets both corners, so the step takes the change that gives the smallest worst gap of the two. The mean counts the 12 spare flops, which sit on cfg_clk leaves like the register block's flops. A trim moves the hold of paths between the clocks, so the ECO stage's hold repair and sign-off's hold check at every corner follow it.

Spares
------

2.1 showed that the spare set near the register block held too few inverters and NAND gates for a change there, and only six cfg_clk flops. 3.0 places 60 inv_1, 32 nand2_1, 12 nor2_1, 8 nand2b_1, 20 each of o21ai_1, a21oi_1 and nand3_1, 16 a22oi_1, 4 xor2_1, 4 and2_1 and 2.0's other types, with a quarter of the set in a 200 by 200 um box at the register block and the rest spread over the block, and 12 cfg_clk spare flops beside the register block.

Verification
------------

- The 2.1 testbench with its 1.1 and 2.1 patches, unchanged, on the 3.0 RTL and on the routed netlist (throughput 0.9947); the same-word and score unit tests on the 3.0 sources; coverage at 2.1's level or better; mutants drawn in the changed modules, each survivor answered by a test or listed.
- Equivalence: the 3.0 synthesis against the 2.1 RTL, first with registers paired one to one and the clock gates read as enables (``make lp140-rtl-equivalence-paired``). That form ends without an answer: the 2.1 RTL holds x values where the vote queues and the score path read past their entries, which the checker takes as don't care only with free registers, and 83 register bits of the reference find no partner, 77 of them bits that synthesis dropped as unused. It stays as a listed miss, and the proof with free registers (mode replace) stands in for it (``make lp140-rtl-equivalence``). That proof must fail on the 2.0 RTL and on a copy of the 3.0 netlist with the register block's gate tied closed. The placed 3.0 netlist is proved against the 3.0 RTL.
- Registers against 2.1: the workload runs of both RTL releases dump every variable, and every variable of 2.1 must take the same values at the same times in 3.0. The comparison must fail on a copy whose retire buffer gate g_buffer[4].g_entry[1] is held closed. It covers the workload alone, with every register starting at 0.
- The gate activity check reads the workload's gate counts and fails on a gate open in more cycles than its allowance. It is seen to fail on a copy with one retire buffer gate's enable held high. A mutant that holds a gate open changes power alone, so sign-off's draw cannot kill it; such mutants stay listed as survivors, and this check covers them. The check reads the RTL run alone, so it cannot see a netlist change, idle or blanking behaviour, flops left on an ungated leaf, or a wrong enable that stays below its allowance (a vote queue gate without its pointer compare is open about 7% of cycles, under 0.10). The allowances come from the 3.0 RTL itself and bound a later change, not this one. The power table's count of flops behind each gate and the idle and blanking power runs cover the netlist side.
- Power: sign-off's power check with the goal; the power table by unit, group and clock level, 2.0 against 3.0 on the same workload; idle and blanking power from the project's own runs.
- Clock report on the routed tree: skew, the SRAM leads at slow and fast, and the core_clk and cfg_clk mean latencies within 0.15 ns.
