# Sittella-RSD

Sittella-RSD is the traffic-sign shape detector of an ADAS camera SoC, built as one flat hard macro on IHP SG13G2 at 117.5 MHz. It takes one RGB888 pixel per cycle over AXI4-Stream, keeps red and blue Sobel edges, votes along each edge's gradient at radii of 3, 5 and 7 pixels into six SRAM vote banks, scores every 2x2-pixel cell as its row retires, smooths the scores, suppresses non-maxima and sends up to 32 candidates per frame over a second AXI4-Stream. Settings and status are on AXI4-Lite. The design has about 30,000 logic cells, eight SRAM macros, full scan and clock gating. Release 2.0 is the same block, with the release 1.1 function, laid out anew for 140 MHz on the same outline and pins, release 2.1 adds a READY interrupt to 2.0 in metal alone, release 3.0 is a new layout of the 2.1 function with finer clock gating that draws a third less power, release 4.0 is the 3.0 block on a die a fifth smaller, release 4.1 replaces 4.0 on the same outline and pins with the ports' reset timing mended and 8-entry vote queues, and release 5.0, not yet released, is a derivative of the 4.1 block for 512-pixel lines on 1024-word vote banks.

![Routed layout: the two SRAM columns, the logic spine between them and the northeast keep-out](runs/routed_layout.png)

## Targets and results

Figures come from the release 1.0 sign-off of commit e8a2fb7 in a clean checkout beside the locked limits: `make signoff SIGNOFF_FLAGS=--record`, then `make signoff SIGNOFF_FLAGS=--release`, both SIGNOFF PASS with the lock compared and the own checks passing (record: [runs/signoff_run.rst](runs/signoff_run.rst), figures: [runs/signoff.csv](runs/signoff.csv)). Rows that name a make target come from that target on the same commit.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +0.947 ns (func), +8.185 ns (shift) | met |
| hold, every mode, slow and fast | 0.05 ns uncertainty | hold slack +0.080 ns (fast), +0.191 ns (slow) | met |
| setup uncertainty | 0.26 ns | in the constraints, plus 0.1 ns clock alignment between domains | met |
| port budgets | pixel 3.4 ns, candidate 3.8 ns, AXI4-Lite 8.5 ns | from the mean clock arrival; port register skew 0.064 ns | met |
| modes | functional, scan shift at 25 MHz | both timed at slow, typical and fast | met |
| outline (locked goal) | 3,301,640 to 3,301,660 um2 | 2151.36 x 1534.68 um, 3,301,649.16 um2 (1.402:1) | met |
| keep-out | 150 x 150 um, northeast | empty on every layer, checked by `make check-floorplan`; the LEF leaves it open and gives the footprint, checked by `make check-abstract` | met |
| pin edges | pixel west, candidate east, AXI4-Lite and irq south | checked by `make check-floorplan` and `make check-abstract` | met |
| layers | Metal1 to TopMetal1, no TopMetal2 | no wire or fill on TopMetal2, signals on Metal2 to Metal5 | met |
| static IR drop | 3% per rail | 0.119% (1.43 mV), fed where a chip TopMetal2 grid of 120 um pitch per net lands | met |
| throughput (locked goal) | 0.9 pixels per cycle | 0.9947 on RTL and on the routed netlist (gate-level workload) | met |
| same-word votes in every bank | bit for bit with the model | 221 to 333 back-to-back same-word votes per bank, all 9,216 records matching (`make sameword-counts`) | met |
| score arithmetic | bit for bit for every radius and clamp | 66,688 cells in `make score-unit`; testbench run `radius_k` | met |
| density | the kit's rules | every rule on the filled GDS but TM2.c, the chip's TopMetal2 (`make fill-density`) | met at block level |
| DRC, LVS | clean, no waiver | 0 DRC markers and LVS clean on the filled GDS (SRAMs as the kit's black boxes) | met |
| size | about 30,000 cells | 29,801 logic cells, 32,308 synthesized, 40,044 placed; queue depth 9 | met |
| power, workload at 117.5 MHz | | 40.6 mW (typical corner, workload activity) | recorded |

The score unit test (`make score-unit`) drives the score path with every count from -31 to 31 combined with every magnitude from 0 to 1023, each pair in each of the three radius positions, plus sums just below, at and above the 4095 saturation in every order, ties between radii, and 2,000 random cells, 66,688 cells in all, each checked against the model's score and radius. The testbench run `radius_k` sends 33 frames in which every radius meets every clamp from 0 to 31, half of them dump frames that compare every retired cell bit for bit, and a last frame whose scores saturate. The same-word counts are in [runs/sameword.rst](runs/sameword.rst).

## Status

Closed:

- Release 1.0 is signed off. The recorded run and the release run gave SIGNOFF PASS, the second under the release bars with nothing open and its figures within the record, both with the lock check passing and both locked goals met. The project's own checks (`make own-checks`) passed after each on the same layout. A later `make signoff` in a fresh clone of commit 6476d35 gave SIGNOFF PASS with the same figures (record check 16 of 16). CI (`bash .ci/run`) passes in a fresh clone with an empty HOME, 10 steps in 3.5 minutes.
- Release 1.1 is signed off as an ECO on the 1.0 layout (the section below). The same `make signoff` rebuilds and signs off 1.0 beside it. CI now also runs the 1.1 testbench with coverage and mutants and proves the ECO layout equal to the patched RTL: 12 steps in 8.6 minutes in a fresh clone of commit a3f4475.
- The flow times every routed layout on sign-off's parasitics, and its final figures agree with sign-off's within 0.5 ps ([runs/correlation.rst](runs/correlation.rst)); release 4.1 misses by 51 ps on one figure, a listed miss, because the router's timer reads an output's reference clock pin more cautiously than sign-off's. The ECO stage's hold target of 0.05 ns then leaves 80 ps of signed-off fast hold for 120 buffers.
- The hand-off views are what chip integration reads: resolved SDC per mode and corner that a plain timer reads ([runs/handoff_views.rst](runs/handoff_views.rst)), an abstract with the keep-out open, a footprint and antenna figures ([runs/abstract.rst](runs/abstract.rst)), and a filled GDS ([runs/fill.rst](runs/fill.rst)). [doc/timing_summary.rst](doc/timing_summary.rst) gives the block's timing, clocks, power and grid.
- Release 2.0, the 140 MHz grade, is built and signed off on its own layout at 7.14 ns (the section below): SIGNOFF PASS in its recorded run with the locked 140 MHz limits, then SIGNOFF PASS under the release bars with nothing open in a fresh clone of commit 9015772, where `make signoff SIGNOFF_FLAGS=--release` rebuilt and signed off 1.0, 1.1 and 2.0 in 43 minutes with every own check passing. CI, which now places 2.0 and checks it too, passes in a fresh clone of commit 77e5be3 with an empty HOME, 16 steps in 9 minutes.
- Release 2.1, the READY interrupt made in metal on 2.0's spares, is signed off (the section below): SIGNOFF PASS in its recorded run of commit 90e6830, with the frozen check on the 2.0 database and its own goals (no cell added, removed, moved or resized, base layers unchanged), then SIGNOFF PASS under the release bars with nothing open in a fresh clone of commit cf56bb3, where `make signoff SIGNOFF_FLAGS=--release` rebuilt and signed off 1.0, 1.1, 2.0 and 2.1 in 73 minutes with every own check passing and the final DEFs of 1.0, 1.1 and 2.0 unchanged. CI, which now also runs the 2.1 testbench and makes the change on the placed 2.0 spares, passes in fresh clones of commits 068b620 and 100695a with an empty HOME, 18 steps in about 16 minutes.
- Release 3.0, the 2.1 function with finer clock gating on a new layout, is signed off (the section below): SIGNOFF PASS in its recorded run of commit 1820387 with the locked 140 MHz limits and its power goal, 34.324 mW against 43.4 mW, then SIGNOFF PASS under the release bars with nothing open in a fresh clone of commit 3924c2f, where `make signoff SIGNOFF_FLAGS=--release` rebuilt and signed off 1.0, 1.1, 2.0, 2.1 and 3.0 in three lanes in 46 minutes, with the final DEFs of 1.0 to 2.1 unchanged. One own check of that run, the hand-off model check, failed on an antenna diode that it did not count; the fix (commit 89744fd) passes on the same build ([runs/release_3_0.rst](runs/release_3_0.rst)). CI, which now also places 3.0 and proves its synthesis against the 2.1 RTL, passes in fresh clones of commits 1820387 and e96ab41 with an empty HOME, 22 steps in about 20 minutes.
- Release 4.0, the 3.0 block on a die of 2,636,904 um2 (79.9% of 3.0's), is signed off and superseded by 4.1 (the section below): SIGNOFF PASS in its recorded run with the locked compact limits, then SIGNOFF PASS under the release bars with nothing open in a fresh clone of commit 0df96a8, where `make signoff SIGNOFF_FLAGS=--release` rebuilt and signed off 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0 in four lanes in 59 minutes with every own check passing and the final DEFs of 1.0 to 3.0 unchanged. CI, which now also places 4.0 and checks its floorplan, scan and placed netlist and runs its early sign-off, and runs the NMS unit test with its mutant answer, passes in a fresh clone of commit ae90bfe with an empty HOME, 27 steps in about 23 minutes.
- Release 4.1, which replaces 4.0 on the same outline and pins with the ports' reset timing mended and 8-entry vote queues, is signed off: SIGNOFF PASS with 29 checks in its recorded run of commit 18e6e27, then SIGNOFF PASS under the release bars with nothing open and the record check passing in a fresh clone of commit 6b05116, where `make signoff SIGNOFF_FLAGS=--release` rebuilt all seven layouts. Its own checks pass but for the correlation of the flow's timing with sign-off's (51 ps on the fast setup figure), which stands in signoff/pending as a listed miss (the section below).
- In that run the final DEFs of 1.0, 1.1, 2.0, 2.1 and 3.0 were unchanged (28e3b043, 689011c8, 5253c755, 04d271aa, 38ac8706), those of 4.1 and the derivative were those of their recorded runs (46d43c11, 1c49247c), and all seven configurations gave SIGNOFF PASS under the release bars, the derivative's lane now waiting for the 3.0 run as commit d49791b set up. The whole run took 96 minutes in five lanes, and every own check passed on all seven layouts but the correlation of 4.1, the listed miss.
- Release 5.0, the 512-pixel derivative, is laid out again on the 4.1 RTL with its outline fixed at its freeze: SIGNOFF PASS with 29 checks in its recorded run and under the release bars in the run above, with every own check passing. It is not released, because its outline is not yet in the locked limits.
- CI, which now also runs the 4.1 testbench with coverage and mutants, passes in fresh clones with an empty HOME: of commit 2cad88e, 35 steps in 2,812 s of steps while the full `make signoff` ran beside it, and of commit 8f19242, on another machine, 35 steps in 2,249 s while the derivative's layout and density deck ran beside it. Both are over the 20-minute aim (the run before 4.1, with nothing beside it, took 1,783 s for 34 steps).
- All twelve testbench runs pass against the model, on RTL and at gate level (three random starts and all ones). Coverage is 99.8% of lines and 99.8% of branches, and all 30 drawn mutants and all 20 control mutants are caught.

Open or unchecked:

- Releases 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0 carry a fault of the ports at a reset, and stay as released: each ready and valid output falls one edge after its domain's reset synchronizer asserts, so a write, read, pixel or record can be handshaken at the third edge after core_rst_n or cfg_rst_n falls and then be lost, with no response for a request. Release 4.1 and the derivative mend it ([runs/release_4_1.rst](runs/release_4_1.rst)). Those releases also use 9-entry vote queues, chosen for a cell count, where 4.1 and the derivative use 8.
- The density rule TM2.c (global TopMetal2 minimum) fails at block level, because TopMetal2 belongs to the chip, which fills it. `make fill-density` stays in as a listed miss for that rule alone.
- The Liberty and SPEF views are extracted without fill. Fill taken as grounded metal costs up to 16 ps of setup and moves hold by up to 6.5 ps.
- Timed in a wrapper, the Liberty models differ from the flat block by up to 17 ps per port group, on the core_clk and m_axis_cand_tready groups, where the model lumps the port net's wire into a pin capacitance.
- Sign-off's rtl check rests one of 24,069 compare points, u_pix_front.s2_gate, on random cycles. Synthesis builds the color gate's two products as radix-4 partial products merged with the compare, which the check cannot prove at its conflict limit. The equivalence checker proves the same netlist, and ABC proves the cone alone after 2.8 million conflicts ([runs/equivalence.rst](runs/equivalence.rst)).
- The placed-netlist equivalence check reports a difference only where a run from reset shows one. Two swapped bits of s_axil_rdata are found (`make placed-equivalence-fault`), a swap in m_axis_cand_tdata gives no answer.
- The IR drop is static, with the chip's grid modelled only by its landing points, and dynamic drop is not analysed. The grid's DC current density is checked by the project's own script with conservative widths and one cut per via: at most 13.5% of a limit, in the release runs of commit 260daf1 (`make em-check`, [runs/em_check.rst](runs/em_check.rst)). Current limits of signal and clock wires are not checked.

## Release 1.0

Release 1.0 is commit e8a2fb7. `make views` builds its hand-off views into build/views/:

| file | content |
|---|---|
| sittella_rsd.gds | layout with the kit's cells, the SRAMs and the block's fill |
| sittella_rsd.lef | abstract with pins, antenna figures, obstructions on Metal1 to TopMetal1 and the footprint |
| sittella_rsd.v | routed netlist, scan stitched |
| sittella_rsd_slow.lib, sittella_rsd_fast.lib | timing models, one corner each |
| sittella_rsd_slow.spef, sittella_rsd_fast.spef | parasitics with maximum and minimum RC |
| sittella_rsd_{func,shift}_{slow,fast}.sdc | constraints per mode and corner, port budgets resolved |

What is signed off, what is open and how the views are meant to be read is in [doc/integration.rst](doc/integration.rst) and [doc/timing_summary.rst](doc/timing_summary.rst).

## Release 1.1

Release 1.1 adds one figure for software: CAND_LAST bits 15:8 (DROPPED) count the survivors of the last finished frame that found no place among its 32 records, saturating at 255, so that software can tell one lost survivor from two hundred when it moves SCORE_THR. ID reads 0x5253_0101, its low byte being the revision. The change is an ECO on the routed 1.0 layout, so the 1.0 RTL and scripts are unchanged and the same checkout still builds and signs off 1.0. The RTL and test changes are patches in eco/, applied to a copy in build/eco/src, and `make eco-views` puts the change into the 1.0 database and writes the 1.1 views into build/eco/views/. The plan and its review are in [doc/release_1_1.rst](doc/release_1_1.rst) and [doc/design_review.rst](doc/design_review.rst), the ECO's record in [runs/release_1_1_eco.rst](runs/release_1_1_eco.rst).

The 1.1 figures below come from the release run of a fresh clone of commit f89c520 with sign-off 1.6d: `make signoff SIGNOFF_FLAGS=--release` from an empty build folder gave SIGNOFF PASS for sittella_rsd and sittella_rsd_eco, with every own check passing on both layouts. The earlier 1.1 runs are in [runs/release_1_1_eco.rst](runs/release_1_1_eco.rst).

| target | 1.0 | 1.1 |
|---|---|---|
| setup slack, func, slow | +0.947 ns | +0.947 ns |
| hold slack, fast / slow | +0.080 / +0.191 ns | +0.080 / +0.192 ns |
| flow against sign-off, 8 figures | within 0.5 ps | within 0.5 ps (`make eco-correlation`) |
| cells added / removed / moved (frozen check, own goals) | | 196 / 37 / 0, goals at most 250 / 37 / 0 |
| nets rerouted (own goal at most 520) | | 418, +20.8 mm of wire (+1.1%) |
| ports, pins, pin order, outline (frozen) | | unchanged |
| throughput, RTL and routed netlist | 0.9947 | 0.9947 |
| same-word votes, score unit test | 221 to 333 pairs, 66,688 cells | the same on the patched RTL |
| coverage, lines / branches | 99.8% / 99.8% | 99.8% / 99.8% |
| mutants (all modules in 1.0; changed modules in 1.1) | 30 / 30, 20 / 20 | 28 / 30, 20 / 20 |
| power, workload | 40.6 mW | 40.8 mW |
| IR drop, DRC, LVS | 0.119%, 0, clean | 0.119%, 0, clean |

The 1.1 views are the same files as 1.0's (the table above), in build/eco/views/. The LEF is identical to 1.0's, and the other views belong to 1.1 alone; [doc/integration.rst](doc/integration.rst) says what changed for chip integration, and [doc/timing_summary.rst](doc/timing_summary.rst) gives the 1.1 timing beside 1.0's.

Open in release 1.1, besides what is open for 1.0:

- Two mutants survive. One inverts k3 bit 0 of the second settings set at the input of the score smoothing stage, which reads only SCORE_THR, so no test can see it and sign-off's proof of that did not finish. The other holds one candidate-list entry's clock gate test enable low, which only shows with scan_mode high. The testbench drives the design at its ports in functional mode, and sign-off's design check refuses a bench that reaches inside the design, so no RTL test catches it. On the layout the shift simulation does: `make eco-scan-sim-gate-fault` ties that gate's test enable low in a copy of the ECO netlist, and chain 0 then fails its length, flush and random-pattern checks.
- The read multiplexer of rdata bits 0 and 8 to 15 was rebuilt from the new synthesis, which removed 37 start cells where a hand-made patch would have removed none.
- The new cand_dropped flops sit beside the register block, far from m_axis_cand_tready, so the candidate input's setup slack at slow fell from +2.072 to +1.861 ns, and the rebuilt read multiplexer took the AXI4-Lite inputs' from +4.550 to +4.284 ns. Neither binds.
- The chain that took 16 new flops is 17 flops longer than the shortest.
- Sign-off's rtl check rests two compare points on random cycles, u_pix_front.s2_gate as in 1.0 and u_score_path.stage3_low[10], which the resynthesis built differently. Equivalence with the patched synthesis and with the patched RTL is proved in full.
- The density rule TM2.c fails on the 1.1 filled GDS as on 1.0's (`make eco-fill-density`).

## Release 2.0

Release 2.0 is the release 1.1 function (the RTL with the patch in eco/) at core_clk 7.14 ns and cfg_clk 14.28 ns, for a SoC that runs its camera pipeline at 140 MHz. It is a new layout on all layers with the 1.0 outline, keep-out and pins, so it takes the same place in the chip. The RTL did not change: the SRAM reads, which take 6.9 ns of the period, were closed by building the SRAM clock pins 0.9 ns ahead of the registers. The base carries 260 spare cells for later metal-only changes. `make grade-views` builds it into build/grade_140/, and `make signoff` builds and signs it off beside 1.0 and 1.1. The plan and its review are in [doc/release_2_0.rst](doc/release_2_0.rst) and [doc/design_review.rst](doc/design_review.rst), the runs in [runs/release_2_0.rst](runs/release_2_0.rst), and the layout picture is [runs/routed_layout_2_0.png](runs/routed_layout_2_0.png).

The figures below come from the recorded sign-off run of commit ff97f65 (`make grade-signoff-run SIGNOFF_FLAGS=--record`, SIGNOFF PASS with the locked 140 MHz limits) and the own checks on the same layout (`make grade-own-checks`). The release run of a fresh clone of commit 9015772 rebuilt the same layout (the same final DEF) and gave SIGNOFF PASS under the release bars, record 16 of 16, nothing open.

| target | specification | release 2.0 | status |
|---|---|---|---|
| core clock, slow, 5% OCV | 7.14 ns (cfg_clk 14.28 ns) | setup slack +0.384 ns (func), +7.394 ns (shift) | met |
| hold, every mode, slow and fast | 0.05 ns uncertainty | +0.080 ns (fast), +0.207 ns (slow) | met |
| port budgets | pixel 3.4 ns, candidate 3.8 ns, AXI4-Lite 8.5 ns | worst port setup +1.050 ns; port register skew 0.063 ns | met |
| outline, keep-out, pins (locked goal) | 1.0's: 3,301,640 to 3,301,660 um2 | 3,301,649.16 um2; LEF outline, keep-out, pin names, edges, order and places equal to 1.0's (`make grade-compare-lef`) | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| static IR drop | 3% per rail | 0.085% (1.02 mV); grid current density at most 16.1% of a limit | met |
| throughput (locked goal) | 0.9 pixels per cycle | 0.9947 on the routed netlist | met |
| same-word votes, score arithmetic | bit for bit | 221 to 333 pairs per bank; 66,688 cells | met |
| DRC, LVS | clean | 0 markers, clean, on the filled GDS | met |
| coverage, mutants | | 99.8% lines and branches; 30 of 30 and 20 of 20 over every module | met |
| SRAM clock schedule | plan: 0.9 ns ahead, at least 0.69 ns | SRAMs lead their capture registers by 0.786 to 0.899 ns at slow on the routed tree (`make grade-clock-report`) | met |
| flow against sign-off | within 10 ps | within 0.5 ps on 8 figures | met |
| power, workload at 140 MHz | | 51.1 mW (11.6 mW clock) | recorded |
| spare cells | the 1.1 record's set | 260 cells, 74 tie cells, 4,844 um2 | built |

The views are the same files as 1.0's, in build/grade_140/views/. [doc/integration.rst](doc/integration.rst) says what differs for the chip, above all the later clock insertion (mean register arrival 1.82 ns at slow against 1.28 ns in 1.0) to which the chip's tree must be balanced, and [doc/timing_summary.rst](doc/timing_summary.rst) gives the 2.0 timing and power.

Open in release 2.0:

- Sign-off's rtl check rests one compare point, u_pix_front.s2_gate, on random cycles, as in 1.0.
- The spares have not been exercised by a trial metal-only change.
- The density rule TM2.c (global TopMetal2 minimum) fails on the 2.0 filled GDS, as on 1.0's and 1.1's, because TopMetal2 is the chip's. Every other density rule of the kit passes (`make grade-fill-density`, a listed miss).
- As for 1.0, the Liberty and SPEF views carry no fill, dynamic IR drop and signal-wire current limits are not analysed, and equivalence of a swapped m_axis_cand_tdata pair gives no answer.

## Release 2.1

Release 2.1 is release 2.0 with one register change made in metal and vias alone, so the chip's front-end masks stand. After a core reset, software can now wait for the end of the memory clearing on irq instead of polling CORE_READY: STATUS bit 5 (READY) is set when CORE_READY rises, is cleared by writing 1, and reaches irq through IRQ_ENABLE bit 5. ID reads 0x5253_0102. The change uses 3 of 2.0's spare flops, 22 of its spare gates and buffers and 53 of its tie pins: no cell is added, removed, moved or resized. The RTL, model and testbench changes are patches in eco_140/ applied after those of eco/ to a copy in build/eco_140/src, and `make eco140-views` synthesizes the 2.1 RTL, finds the logic that differs, maps it onto the free spares, rewires and routes them in the routed 2.0 database and writes the views into build/eco_140/views/. The plan and its review are in [doc/release_2_1.rst](doc/release_2_1.rst) and [doc/design_review.rst](doc/design_review.rst), the runs in [runs/release_2_1.rst](runs/release_2_1.rst), and the picture of the change is [runs/eco_area_2_1.png](runs/eco_area_2_1.png).

The figures below come from the recorded sign-off run of commit 90e6830 (`make eco140-signoff-run SIGNOFF_FLAGS=--record`, SIGNOFF PASS, 30 checks, with the locked 140 MHz limits, the frozen check and the release's own goals) and the own checks on the same layout (`make eco140-own-checks`). The release run of a fresh clone of commit cf56bb3 rebuilt the same layout (the same final DEF) and gave SIGNOFF PASS under the release bars, record 16 of 16, nothing open.

| target | specification | release 2.1 | status |
|---|---|---|---|
| change in metal only (own goals) | 0 cells added, removed, moved or resized; base layers, ports, pins, pin order, outline, TopVia1 and TopMetal1 as in 2.0 | 0, 0, 0, 0; frozen check 7 of 7; 67 nets rerouted (bound 100) | met |
| masks | base layers unchanged | Metal1 to Metal5 and Via1 to Via4 change, no base layer (`make eco140-compare-masks`) | met |
| core clock, slow, 5% OCV | 7.14 ns (cfg_clk 14.28 ns) | setup slack +0.384 ns (func), +7.392 ns (shift); 2.0: +0.384 ns | met |
| setup against 2.0 (own goal) | within 20 ps of +0.3835 ns | +0.3835 ns | met |
| fast hold (own goal) | at or above the post-route target of 0.05 ns | +0.080 ns (fast), +0.207 ns (slow); the new CORE_READY crossing +0.107 ns | met |
| flow against sign-off | within 10 ps | within 0.5 ps on 8 figures (`make eco140-correlation`) | met |
| LEF | equal to 2.0's | byte for byte (`make eco140-compare-lef`) | met |
| port budgets | pixel 3.4 ns, candidate 3.8 ns, AXI4-Lite 8.5 ns | worst port setup +1.046 ns; AXI4-Lite inputs +1.130 ns (2.0: +1.845); port register skew 0.063 ns | met |
| static IR drop | 3% per rail | 0.085% (1.02 mV) | met |
| throughput (locked goal) | 0.9 pixels per cycle | 0.9947 on the 2.1 RTL and on the routed netlist | met |
| same-word votes, score arithmetic | bit for bit | 221 to 333 pairs per bank; 66,688 cells, on the 2.1 RTL | met |
| DRC, LVS | clean | 0 markers, clean, on the filled GDS | met |
| coverage, mutants | coverage at 2.0's level or better | 99.797% lines, 99.765% branches; 27 of 30 and 19 of 20 drawn in axil_regs and the top | met |
| scan | all eight chains through | shift simulation through chains 0 to 7 of the 2.1 netlist (`make eco140-scan-sim`) | met |
| clock report, routed | skew and balance at most 0.28 ns (aim 0.15 ns and routing reserve 0.13 ns) | skew 0.201 ns, balance -0.214 ns at slow; SRAM leads 0.786 to 0.899 ns at slow, 0.316 to 0.375 ns at fast | met |
| spares left | | 235 of 260, 3 of them cfg_clk flops | recorded |

Open in release 2.1:

- Three mutants survive in the changed module's draw: an AXI4-Lite valid stuck high inside the write handshake, which only a master that drops AWVALID against the protocol could show, and the register clock gate's enable stuck open (two draws), which changes power alone; sign-off's proof of the latter did not finish. The fourth survivor is release 1.1's unread settings bit in the top. They are listed, not answered by a test.
- The routed clock report finds core_clk's and cfg_clk's mean register latencies 0.213 ns apart at slow in 2.0 and 2.1, over the 0.15 ns to which the tree was built on the estimate. It is within the routed limit, and every path between the clocks is signed off. A next base should size the cfg_clk delay buffers on the routed extraction.
- The mapping fitted only at 400 um from the register block, because the spares near it hold too few inverters and NAND gates; the next base should put more of them, and more cfg_clk flops, beside the register block.
- TM2.c fails on the filled 2.1 GDS as for the earlier releases, every other density rule passing (`make eco140-fill-density`, a listed miss, TopMetal2 is the chip's); Liberty and SPEF carry no fill, dynamic IR and signal-wire current limits are not analysed, and sign-off's rtl check rests u_pix_front.s2_gate on random cycles, as in 2.0.

## Release 3.0

Release 3.0 is the release 2.1 function, cycle for cycle and with 2.1's ID and register map, on a new layout of all layers with the 2.0 outline, keep-out, pins and grid, for a SoC with a tighter thermal budget. Its RTL is the 2.1 RTL with a patch of its own (lp_140/rtl.patch) that puts 129 more clock gates, each behind the clock gate wrapper with scan_mode as test enable, on the vote queues, the score path's retire buffer, stages and FIFOs, the candidate and NMS FIFOs, the vote banks' control registers and the pixel front end's line queue. On the testbench's workload at 7.14 ns it draws 34.3 mW, a third less than 2.0's 51.1 mW, with 1,067 flops left on ungated leaves against 3,995. The base also takes up what 2.1 left open: the spare set has more inverters and NAND gates and 12 cfg_clk spare flops beside the register block, and the cfg_clk tree is balanced to core_clk on the routed tree. `make lp140-views` builds it into build/lp_140/ and its views into build/lp_140/views/. The plan and its review are in [doc/release_3_0.rst](doc/release_3_0.rst) and [doc/design_review.rst](doc/design_review.rst), the runs, power tables and figures in [runs/release_3_0.rst](runs/release_3_0.rst), and the layout picture is [runs/routed_layout_3_0.png](runs/routed_layout_3_0.png).

The figures below come from the recorded sign-off run of commit 1820387 (`make lp140-signoff-run SIGNOFF_FLAGS=--record`, SIGNOFF PASS, 29 checks, with the locked 140 MHz limits and the power goal) and the own checks on the same layout (`make lp140-own-checks`).

| target | specification | release 3.0 | status |
|---|---|---|---|
| workload power, typical, 7.14 ns (goal) | at most 43.4 mW (15% below 2.0's 51.06 mW) | 34.324 mW: clock network 7.97, registers 14.66, SRAMs 9.32, logic 2.38 | met |
| idle and blanking power | recorded, no target | 14.31 mW idle and 13.76 mW in blanking (32.84 and 32.42 mW in 2.0) | recorded |
| function | 2.1's, cycle for cycle | 2.1 testbench with both patches, unchanged: 16 of 16 runs, 24 of 24 at gate level; every variable of the 2.1 RTL equal in 3.0 on the workload (`make lp140-register-compare`) | met |
| 3.0 synthesis against the 2.1 RTL | register by register, gates as enables | proved at the outputs with registers free (`make lp140-rtl-equivalence`); the register-by-register job ends without an answer | open |
| core clock, slow, 5% OCV | 7.14 ns (cfg_clk 14.28 ns) | setup slack +0.418 ns (func), +7.600 ns (shift); clock gate enables +1.226 ns | met |
| hold, every mode and corner | at fast at or above the build's 0.05 ns target | +0.089 ns (fast), +0.207 ns (slow) | met |
| flow against sign-off | within 10 ps | within 1 ps on 8 figures (`make lp140-correlation`) | met |
| outline, keep-out, pins (locked goal) | 2.0's | 3,301,649.16 um2; LEF outline, keep-out, pin names, edges, order and places equal to 2.0's (`make lp140-compare-lef`) | met |
| static IR drop | 3% per rail | 0.079% (0.95 mV); grid current density at most 16.1% of a limit (`make lp140-em-check`) | met |
| throughput (locked goal) | 0.9 pixels per cycle, 2.1's 0.9947 | 0.9947 on the routed netlist | met |
| same-word votes, score arithmetic | bit for bit | at least 221 pairs per bank, 9,216 records matching (`make lp140-sameword-counts`); 66,688 cells (`make lp140-score-unit`) | met |
| DRC, LVS | clean | 0 markers, clean, on the filled GDS | met |
| coverage, mutants | coverage at 2.1's level or better; mutants in the changed modules | 99.798% lines, 99.766% branches (2.1: 99.797%, 99.765%); 29 of 30 and 20 of 20 | met |
| gate activity | no gate open in more cycles than the plan allows | 174 gates within their shares; fails on a gate held open (`make lp140-gate-activity lp140-gate-activity-fault`) | met |
| core_clk and cfg_clk mean latency, routed | within 0.15 ns | -0.055 ns at slow, +0.015 ns at fast (`make lp140-clock-report`) | met |
| SRAM clock lead | 0.69 to 1.05 ns at slow | 0.823 to 0.927 ns at slow, 0.337 to 0.363 ns at fast | met |
| spares | more inverters and NAND gates, cfg_clk flops by the register block | 328 cells; 87 within 200 um of the register block (42 in 2.0); 12 cfg_clk flops 9 to 40 um from it | met |
| area | | standard cells +5,001 um2 (+0.7%) against 2.0 | recorded |

[doc/integration.rst](doc/integration.rst) says what differs for the chip: nothing at the ports, the lower power, and a clock insertion 0.09 ns earlier than 2.0's. [doc/timing_summary.rst](doc/timing_summary.rst) gives the 3.0 timing and power.

Open in release 3.0:

- The 3.0 synthesis is proved equal to the 2.1 RTL at every output with the registers free, not register by register with the gates read as enables as the release asks: that job (`make lp140-rtl-equivalence-paired`, a listed miss) ends without an answer, because the 2.1 RTL holds x values that the checker takes as don't care only with free registers, and 83 register bits of the reference find no partner. The claim that every register holds 2.1's value rests on that proof at the outputs and on the workload comparison of every variable, which covers the workload alone.
- The rtl check listed the score path's read pointer and slot counter under [[retimed]] in the recorded run. Run again without the entry, on the released layout and on the 3.0 synthesis, it pairs and proves both, so the entry was taken out of the configuration; the run that had left them unpaired is not kept and its cause is unknown ([runs/rtl_pairing_3_0.rst](runs/rtl_pairing_3_0.rst)).
- One mutant survives sign-off's draw in the changed modules, a clock inverted at the clock pin of the NMS vertical gate, which the testbench cannot tell, because the registers behind that gate take at the falling edge the values that they would take at the next rising edge. The NMS unit test (`make lp140-nms-unit`) kills it (`make lp140-nms-mutant-answer`) by holding scan_mode, the gates' test enable, high across every falling edge and low at every rising edge, so it shows when a gate takes its enables rather than a functional-mode difference.
- The enable pins of the 129 new gates add untestable stuck-at faults with scan_mode as the test enable, as the specification's gating rule has it (review L6). The gate activity check covers the workload alone and cannot see a wrong enable below its allowance.
- No trial metal-only change has been mapped onto the 3.0 spares. The kit's density rules pass on the 3.0 filled GDS but TM2.c, the global TopMetal2 minimum, as on every earlier release, because TopMetal2 is the chip's (`make lp140-fill-density`, a listed miss, run on the released layout, final DEF 38ac8706..., in 28 minutes). Liberty and SPEF carry no fill, dynamic IR drop and signal-wire current limits are not analysed, and sign-off's rtl check rests u_pix_front.s2_gate on random cycles, as in 2.0.

## Release 4.0

Release 4.0 is the release 3.0 RTL, unchanged, on a new layout of all layers with a smaller die, for a SoC slot of at most 80% of 3.0's outline. The die is 1900.80 x 1387.26 um (2,636,904 um2, 1.370:1), with 3.0's two macro columns on a spine of 475 um, the pins on the same edges in the same order, the northeast keep-out, and a grid fed where the chip's TopMetal2 straps land. Four macro arrangements were built to global route with the same settings, and the one with no overflow and the most setup slack was routed. It is superseded by release 4.1 (below), and the same target of commit 8226bad, `make compact-views`, builds it into build/compact_140/ with its views in build/compact_140/views/ (final DEF e7dd5948..., rebuilt there on 2026-12-25). The plan and its review are in [doc/release_4_0.rst](doc/release_4_0.rst) and [doc/design_review.rst](doc/design_review.rst), the arrangement runs and the 4.0 figures in [runs/release_4_0.rst](runs/release_4_0.rst), and the layout picture is [runs/routed_layout_4_0.png](runs/routed_layout_4_0.png).

The figures below come from the recorded sign-off run of the 4.0 layout built from commit d33f6f8 (`make compact-signoff-run SIGNOFF_FLAGS=--record`, SIGNOFF PASS, 29 checks, with the locked compact limits) and the own checks on the same layout (`make compact-own-checks`). The release run of commit 0df96a8 rebuilt the same layout (final DEF e7dd5948...) with the 4.0 fill and gave SIGNOFF PASS under the release bars, its figures within the record.

| target | specification | release 4.0 | status |
|---|---|---|---|
| die area (locked goal) | at most 2,641,300 um2 (80% of 3.0's 3,301,649 um2) | 2,636,904 um2, 1900.80 x 1387.26 um | met |
| die aspect (locked goal) | width over height 1.0 to 1.6 | 1.370 | met |
| workload power, typical, 7.14 ns (goal) | at most 43.4 mW | 34.105 mW: clock network 7.66, registers 14.69, SRAMs 9.32, logic 2.44 (3.0: 34.324 mW) | met |
| idle and blanking power | recorded, no target | 13.97 mW idle and 13.41 mW in blanking (3.0: 14.31 and 13.76 mW; `make compact-idle-power`) | recorded |
| function | 3.0's (2.1's, cycle for cycle) | the 3.0 sources, file for file (`make compact-src-check`); 2.1 testbench unchanged, 16 of 16 runs, 24 of 24 at gate level; placed netlist proved equal to the RTL | met |
| core clock, slow, 5% OCV | 7.14 ns (cfg_clk 14.28 ns) | setup slack +0.458 ns (func), +7.688 ns (shift) | met |
| hold, every mode and corner | at fast at or above the build's 0.05 ns target | +0.081 ns (fast), +0.244 ns (slow) | met |
| flow against sign-off | within 10 ps | within 2.7 ps on 8 figures (`make compact-correlation`) | met |
| pins | 2.0's names, edges and order | equal; outline and places reported (`make compact-compare-lef`) | met |
| keep-out, layers | 150 x 150 um at the northeast corner; Metal1 to TopMetal1 | empty on every layer (`make compact-check-floorplan compact-check-abstract`) | met |
| static IR drop | 3% per rail | 0.084% (1.01 mV); grid current density at most 16.1% of a limit (`make compact-em-check`) | met |
| throughput (locked goal) | 0.9 pixels per cycle, 3.0's 0.9947 | 0.9947 on the routed netlist | met |
| same-word votes, score arithmetic | bit for bit | the 3.0 unit tests on the same sources: at least 221 pairs per bank, 66,688 cells | met |
| DRC, LVS | clean | 0 markers, clean, on the filled GDS | met |
| coverage, mutants | coverage at 3.0's level or better | 99.798% lines, 99.766% branches (3.0 the same); 29 of 30 and 20 of 20; the survivor is killed by the NMS unit test | met |
| scan | eight chains, scan_mode as every gate's test enable | shift simulation through chains 0 to 7 (`make compact-scan-sim`) | met |
| core_clk and cfg_clk mean latency, routed | within 0.15 ns | +0.021 ns at slow, +0.052 ns at fast (`make compact-clock-report`) | met |
| SRAM clock lead | 0.69 to 1.05 ns at slow | 0.871 to 0.936 ns at slow, 0.341 to 0.395 ns at fast | met |
| spares | 3.0's set, a quarter at the register block, cfg_clk flops beside it | 328 cells, 87 within 200 um of the register block; 12 cfg_clk flops 11 to 41 um from it (`make compact-spare-report`) | met |
| area | recorded | core 2,566,284 um2, 72.3% filled by cells and SRAMs (3.0: 57.6%); standard cells 759,043 um2 (3.0: 759,753) | recorded |

[doc/integration.rst](doc/integration.rst) says what a chip moving from 3.0 changes: the footprint, keep-out and pin places, with power and clock insertion as before. [doc/timing_summary.rst](doc/timing_summary.rst) gives the 4.0 timing and power.

Open in release 4.0:

- The kit's density rules pass on the 4.0 filled GDS but TM2.c, the global TopMetal2 minimum, as on every release, because TopMetal2 is the chip's (`make compact-fill-density`, a listed miss). With the earlier releases' fill rules M2.j failed too (global Metal2 at 32.17% against 35%), so 4.0 has fill rules of its own, which put 37.64% on Metal2.
- The rtl check rests u_pix_front.s2_gate on random cycles, as in every release since 1.0; the equivalence checker proves the netlist. Liberty and SPEF carry no fill, and dynamic IR drop and signal-wire current limits are not analysed.
- The NMS unit test kills the mutant survivor only by a test-enable pulse within a cycle, which the block never sees in functional mode.
- No trial metal-only change has been mapped onto the 4.0 spares.

## Release 4.1

Release 4.1 replaces release 4.0 in the chip: the same outline, keep-out, pins, grid and ID (0x5253_0102), with two faults of the RTL mended and a new layout of all layers. Every ready and valid output is now its flop ANDed with its domain's synchronized reset, so no port handshakes a transfer from the third edge after core_rst_n or cfg_rst_n falls until the domain leaves reset, where 4.0 could take a write, read or pixel at that edge and lose it. The vote queues have the requirements' 8 entries, where 4.0 had 9, chosen for a cell count. The RTL is the 3.0 RTL with compact_140/rtl.patch, and the testbench adds, in compact_140/tb.patch beside the locked files, a test that counts every handshake on the seven channels through 24 resets at every phase. `make compact-views` builds it into build/compact_140/ and its views into build/compact_140/views/. The faults, the three RTL versions tried, the test and the runs are in [runs/release_4_1.rst](runs/release_4_1.rst), and the layout picture is [runs/routed_layout_4_1.png](runs/routed_layout_4_1.png).

The figures below come from the recorded sign-off run of commit 18e6e27 (`make compact-signoff-run SIGNOFF_FLAGS=--record`, SIGNOFF PASS, 29 checks, with the locked compact limits, final DEF 46d43c11...) and the own checks on the same layout (`make compact-own-checks`). The release run of a fresh clone of commit 6b05116 rebuilt the same layout (final DEF 46d43c11...) and gave SIGNOFF PASS under the release bars, record 17 of 17, nothing open.

| target | specification | release 4.1 | status |
|---|---|---|---|
| no handshake while a domain is in reset | none from the third edge after the reset falls | 0 in 24 resets on the seven channels (48 on the 3.0 RTL); all 12 testbench runs pass, 24 of 24 at gate level | met |
| die area, aspect (locked goals) | at most 2,641,300 um2; 1.0 to 1.6 | 2,636,904 um2, 1.370 | met |
| outline, keep-out, pins | 4.0's | LEF outline, footprint, obstructions, pin names, edges, order and shapes equal to those of 4.0 rebuilt at commit 8226bad (`scripts/compare_lef.py`, by hand) | met |
| workload power, typical, 7.14 ns (goal) | at most 43.4 mW | 34.246 mW: clock network 7.86, registers 14.64, SRAMs 9.31, logic 2.44 (4.0: 34.105 mW) | met |
| core clock, slow, 5% OCV | 7.14 ns (cfg_clk 14.28 ns) | setup slack +0.455 ns (func), +7.670 ns (shift); worst port +0.984 ns, m_axis_cand_tvalid through its gate | met |
| hold, every mode and corner | at fast at or above the build's 0.05 ns target | +0.086 ns (fast), +0.274 ns (slow) | met |
| static IR drop | 3% per rail | 0.071% (0.85 mV) | met |
| throughput (locked goal) | 0.9 pixels per cycle | 0.9921 on RTL and on the routed netlist at Q = 8 (4.0: 0.9947 at Q = 9) | met |
| size | about 30,000 cells | 31,604 synthesized, 29,507 logic cells, 39,948 placed; queue depth 8, the requirements' depth (4.0: 32,537 synthesized with 9) | met |
| same-word votes, score arithmetic | bit for bit | at least 223 pairs per bank, 9,216 records matching (`make compact-sameword-counts`); 66,688 cells (the 3.0 unit test, whose files 4.1 does not change) | met |
| coverage, mutants | 3.0's level or better | 99.798% lines, 99.766% branches; 29 of 30 and 20 of 20, drawn in every module but the two unchanged since 2.1 | met |
| DRC, LVS | clean | 0 markers, clean, on the filled GDS | met |
| scan | eight chains, scan_mode as every gate's test enable | shift simulation through chains 0 to 7 (`make compact-scan-sim`); four-state reset check (`make compact-xcheck`) | met |
| core_clk and cfg_clk mean latency, routed | within 0.15 ns | +0.013 ns at slow, +0.058 ns at fast (`make compact-clock-report`) | met |
| SRAM clock lead | 0.69 to 1.05 ns at slow | 0.792 to 0.929 ns at slow, 0.371 to 0.443 ns at fast | met |
| grid current density | | at most 16.1% of a limit (`make compact-em-check`) | met |
| spares | 3.0's set | 328 cells, 87 within 200 um of the register block, 12 cfg_clk flops 13 to 41 um from it (`make compact-spare-report`) | met |
| flow against sign-off | within 10 ps | 7 of 8 figures within 1.9 ps; func fast setup 51 ps apart, at an output port (`make compact-correlation`, a listed miss) | not met |
| idle and blanking power, typical | | 13.90 and 13.35 mW (4.0: 13.97 and 13.41 mW) (`make compact-idle-power`) | recorded |
| density | the kit's rules | every rule on the filled GDS but TM2.c, the chip's TopMetal2 (`make compact-fill-density`) | met at block level |

`make compact-own-checks` passed on this layout but for the correlation: the worst fast setup path is now m_axis_cand_tvalid through its gate. The port budgets are measured from a register's clock pin, and at an output the router's timer takes that pin's early arrival for setup and its late arrival for hold, less the common path, where sign-off's timer takes the late arrival for setup and the early for hold. `make compact-port-reference` times the layout in both with the same parasitics: inputs agree within 2.2 ps, and the router reads every output 30 to 146 ps lower, at setup and at hold ([runs/correlation.rst](runs/correlation.rst)). The idle power, the density deck and this comparison come from a rebuild of the same layout (final DEF 46d43c11) at commit c35b8cb, whose sign-off run gave SIGNOFF PASS with the figures above. The placed netlist is proved equal to the 4.1 RTL (`make compact-placed-equivalence`).

Open in release 4.1:

- The new test applies each reset alone, at its minimum length or a quarter cycle more, with dump frames for the records and a master that offers AW and W together; the earlier reset tests apply the resets together and at other lengths but do not count handshakes.
- A request whose response has not been handshaken by the second edge after cfg_rst_n falls gets none, as the specification now says, so an AXI4-Lite master must be reset with the block.
- The comparison with 4.0's LEF was run by hand, not as a make target.
- The flow's final timing and sign-off differ by 51 ps on the fast setup figure, where an output port binds and the two timers read its reference clock pin differently (above), so `make compact-correlation` stays in as a listed miss.
- The one survivor of the draw is 3.0's, the clock inverted at the NMS vertical gate. As in 4.0, the rtl check rests u_pix_front.s2_gate on random cycles, the NMS unit test kills that survivor only by a test-enable pulse within a cycle, Liberty and SPEF carry no fill, and no trial metal-only change has been mapped onto the spares.

## Release 5.0, the 512-pixel derivative

Release 5.0 is a derivative of the block for a camera twice as wide, whose scaler sends pyramid levels of 512 pixels a line. It has the release 4.1 function, which is 2.1's with 3.0's clock gating and 4.1's reset gates and 8-entry queues, at W = 512, the same ports and register map, six RM_IHPSG13_2P_1024x32_c2_bm_bist vote banks and two RM_IHPSG13_2P_512x32_c2_bm_bist line stores, at the 117.5 MHz grade (core_clk 8.51 ns, cfg_clk 17.02 ns). ID reads 0x5253_0200. The rules that follow from the width are in the specification and the interface description (both in their section "512-pixel derivative"), and the plan, with the SRAM timing, outline and floorplan, is [doc/release_5_0.rst](doc/release_5_0.rst). The model, RTL, testbench and unit tests are patches in wide/ on the 4.1 sources, applied to a copy in build/wide/src, and the derivative's cases are in tests/cases/wide. `make wide-views` builds the layout into build/wide/ and its views into build/wide/views/. This part takes the derivative to its RTL freeze and a first full sign-off pass; its outline joins the locked limits next, and it is closed and released after that.

The 1024x32 read takes about 7.48 ns at slow, which leaves +0.02 ns of the period with balanced clocks, so the SRAM clock pins are built 0.9 ns ahead of the registers, as in releases 2.0 to 4.0. The 385 um banks stand in two rows, three along the north edge west of the keep-out and three along the south edge, all facing one logic band with the luma lines at its west end and the score lines at its east end. Two arrangements were built to global route with the same settings and judged by overflow, congestion, slack per path group, fan-out length and clock insertion: rows had no overflow, 456 fewer cells and bank inputs a quarter shorter than two macro columns, whose read had 0.07 ns more slack ([runs/release_5_0_floorplan.rst](runs/release_5_0_floorplan.rst)). The plan was reviewed by a reader who had only the specification and the plan, with eight findings, two of them serious gaps of the specification, all answered in the documents ([doc/design_review.rst](doc/design_review.rst)).

The first full pass on the provisional outline gave SIGNOFF OPEN with only the record open (commit 096410d), and the first layout on the fixed outline (final DEF 3897496e..., Q = 9 and the ports' late reset edge) gave SIGNOFF PASS with 29 checks in its recorded run of commit ff87ac2 ([runs/release_5_0_first_pass.rst](runs/release_5_0_first_pass.rst)). With 4.1's RTL the derivative was laid out again on the same outline (final DEF 1c49247c...), and its recorded run of commit 18e6e27 (`make wide-signoff-run SIGNOFF_FLAGS=--record`) gave SIGNOFF PASS with 29 checks and the derivative's locked limits, which do not yet hold its outline. The figures below come from that run ([runs/release_4_1.rst](runs/release_4_1.rst), rows in [runs/signoff.csv](runs/signoff.csv)) and from the project's own checks on the same layout.

| target | specification | release 5.0, recorded run | status |
|---|---|---|---|
| function | 4.1's at 512 pixels | 12 testbench runs pass against the model on RTL, 24 of 24 at gate level, with no handshake in 24 resets; placed netlist proved equal to the RTL | met |
| core clock, slow, 5% OCV | 8.51 ns (cfg_clk 17.02 ns) | setup slack +0.908 ns (func, the 1024x32 read on r7), +6.923 ns (shift) | met |
| hold, every mode and corner | 0.05 ns uncertainty | +0.068 ns (fast), +0.184 ns (slow) | met |
| SRAM clock lead | 0.69 to 1.05 ns at slow | 0.84 to 0.93 ns at slow, 0.34 to 0.43 ns at fast (`make wide-clock-report`) | met |
| die aspect (locked goal) | 1.39 to 1.41 | 1.400, 2614.08 x 1867.32 um | met |
| outline | 1.4:1 at 52% of the frozen netlist | 4,881,323.87 um2: 601,430 um2 of cells and 1,886,304 um2 of SRAMs at 52.0%, from the first netlist (Q = 9); the outline is kept for the 4.1-based netlist | fixed at the freeze, not yet in the limits |
| keep-out, pins, layers | 150 x 150 um northeast; 2.0's edges and order; Metal1 to TopMetal1 | `make wide-check-floorplan wide-check-abstract` pass | met |
| static IR drop | 3% per rail | 0.052% (0.628 mV); grid current density at most 12.9% of a limit (`make wide-em-check`) | met |
| throughput (locked goal) | 0.9 pixels per cycle | 0.9902 on RTL and on the routed netlist at Q = 8 (first layout: 0.9942 at Q = 9) | met |
| power, workload, typical (locked goal) | at most 43.4 mW | 29.994 mW | met |
| same-word votes, score arithmetic | bit for bit | 469 to 740 back-to-back pairs per bank, 2 to 6 on word 1023, 20,736 records matching (`make wide-sameword-counts`); 66,816 cells (`make wide-score-unit`) | met |
| coverage, mutants | 3.0's level or better | 100% of lines and branches; 28 of 30 and 20 of 20, both survivors caught by the NMS unit test (`make wide-mutant-answers`) | met |
| DRC, LVS | clean | 0 markers, clean | met |
| size | planned about 33,500 cells, limit 67,000 | 32,361 synthesized, 29,889 logic cells, 40,444 placed, queue depth 8 | met |
| scan, spares | eight chains; 3.0's spare set | chains 0 to 7 shifted and flushed (`make wide-scan-sim`); 328 spares, 112 within 200 um of the register block, 12 cfg_clk flops 12 to 41 um from it (`make wide-spare-report`) | met |

Open in release 5.0:

- The outline is fixed but is not yet a goal of the locked limits, so the derivative is not released: its run under the release bars follows once the limits hold it.
- The derivative passed the release bars in the full `make signoff SIGNOFF_FLAGS=--release` of commit 6b05116, with the lane order of commit d49791b, whose earlier five-lane run had been killed for memory. It stays unreleased until its outline is in the locked limits.
- Sign-off's rtl check rests u_pix_front.s2_gate on random cycles (1 of 24,323 compare points), as in every release.
- The kit's density deck on the filled GDS of the layout on 4.1 (final DEF 1c49247c, rebuilt at commit 8f19242, `make wide-fill-density`) fails AFil.g, the global Activ minimum, at 34.89% against 35%, as well as TM2.c, the chip's TopMetal2. The fill takes 4.0's rules, which leave too little Activ fill on this die. It stays open until the derivative's release.
- The hand-off timing model check against the flat block in a wrapper, the LEF comparison with 2.0, the idle power and the derivative's part of the timing summary were not run, on either layout.
- At power-up core_rst_n must be low before cfg_rst_n rises (specification, Resets). The block has no power-on reset, so with cfg_rst_n first an unreset core can flip its event toggles and the register domain counts them, which the four-state simulation shows as an unknown FRAME_COUNT until the core is reset. The testbench's reset run and the four-state check apply core_rst_n first, as the rule asks, and no test shows the block from a cfg_rst_n-first start.
- The reset tests were trimmed to keep the twelve runs under 40 seconds: one toggle value per reset kind at each crossing offset, 6 of 2.1's 12 steps of the reset at the last record, and no run of the settings case at full speed or of frame_errors under stalls.
- Two mutants survive the testbench: 3.0's survivor, the clock inverted at the NMS vertical gate, and one compare of the suppression stuck at 1. The NMS unit test catches both (`make wide-mutant-answers`), the first only with a within-cycle test-enable pulse, as in 3.0.
- Liberty and SPEF without fill, and dynamic IR drop, are open as in the earlier releases.

## RTL freeze

The RTL is frozen at commit b679495, the last commit that changed rtl/ (it set the queue depth to 9). The outline for that netlist, at 1.4:1 and 52% starting utilization, is 2151.36 x 1534.68 um (die_area_um2 = 3,301,649.16), which the locked limits now hold as a goal. Later RTL changes need a reason from a report, a review or a failing test.

The 512-pixel derivative's RTL is frozen at commit 7c45537, the last commit that changed wide/rtl.patch; its testbench passed on it unchanged. Its synthesized netlist (33,456 cells, sha256 80db5c7e...) gives an outline at 1.4:1 and 52% starting utilization of 2614.08 x 1867.32 um (die_area_um2 = 4,881,323.87), which wide/config.mk now fixes and which is to join the derivative's locked limits as a goal.

Release 4.1 changes the 3.0 RTL after its freeze, for two faults that a report showed: the ports' handshakes one edge into a reset, and a queue depth chosen for a cell count (commits 54bf43b and 3fe6cb8, compact_140/rtl.patch). The derivative's RTL takes the same change, and its outline stays the one fixed at its freeze, now at 51.7% starting utilization of the smaller netlist (2,472,640 um2 of cells and SRAMs against 2,487,734).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (the plan with floorplan and clocking), interface, design review, integration notes, timing and power-grid summary |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python reference model and the generator of the test cases |
| tb/, tests/ | self-checking testbench, the score path unit test, the same-word probe bench, generated cases and deliberate bad inputs |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | floorplan, pins, power grid, scan, clock tree, repair, routing, ECO, extraction, fill, abstract and view scripts on OpenROAD-flow-scripts |
| scripts/ | the project's own checks, reports and generators |
| grade_140/ | the release 2.0 flow settings, clock schedule and spare-cell hooks, and its make targets |
| lp_140/ | the release 3.0 RTL patch, its flow settings, spare set and cfg_clk balance step, the gates' allowed open shares, and the make targets of its layout, power reports, equivalence and gate activity |
| wide/ | the release 5.0 patches to the model, RTL, testbench and unit tests, its flow settings with both macro arrangements and the rows placement script, and the make targets of its sources, model checks, testbench, layout, trials and own checks |
| compact_140/ | the release 4.1 RTL and testbench patches, the flow settings of 4.0 and 4.1 with the macro arrangements and outlines, and the make targets of its layout, trials, own checks and power reports |
| eco_140/ | the release 2.1 patches to the RTL, model and testbench, the patch onto the spares, the layout and repair scripts of the metal-only change, and its make targets |
| eco/ | the release 1.1 patches to the RTL, model and testbench, and the ECO's netlist patch, layout and check scripts |
| signoff/ | sign-off configurations, locked limits |
| runs/ | run records, the table of runs and the layout pictures |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator, KLayout with its Python module, Yosys and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-checks, case check, score unit test, same-word probe, testbench with coverage and mutants, flow through placement with its checks, equivalence of the placed netlist with a broken copy, early sign-off, for release 1.1 the patched testbench with coverage and mutants and the ECO layout's equivalence with the patched RTL (and its difference from the 1.0 RTL), for release 2.0 the flow through placement with its flow, floorplan and scan checks, the placed netlist's equivalence with the 1.1 RTL and early sign-off, for release 2.1 its testbench with coverage and mutants, the change on the placed 2.0 spares with its equivalence to the 2.1 RTL, and the refusal of a change that needs new flops, for release 3.0 the flow through placement with its flow, floorplan and scan checks, the 3.0 synthesis against the 2.1 RTL, the placed netlist against the 3.0 RTL, early sign-off and the NMS unit test with its mutant answer, for release 4.1 its testbench with coverage and mutants, the flow through placement with its flow, floorplan and scan checks, the placed netlist against the RTL and early sign-off, and for release 5.0 its model checks (the 2.1 cases still written at 256 pixels), testbench with coverage and mutants, unit tests, flow through placement with its flow, floorplan and scan checks, the placed netlist against its RTL and early sign-off |
| `make bench` | the testbench alone |
| `make place` | synthesis, floorplan, scan and placement |
| `make views` | the whole layout to GDS, fill and the hand-off views in build/views/ |
| `make signoff` | every release: the 1.0 layout, the 1.1 ECO on it, the 2.0 layout, the 2.1 change on it, the 3.0 layout, the 4.1 layout and the 5.0 layout, in five lanes side by side (logs in build/lanes/), the full sign-off run of each configuration and the project's own checks on each layout (`SIGNOFF_FLAGS=--record` or `--release` for a kept run) |
| `make grade-views` | release 2.0: its own layout at 7.14 ns, fill and views in build/grade_140/views/; any 1.0 target runs for 2.0 as `grade-TARGET` |
| `make grade-own-checks` | the project's own checks on the 2.0 layout |
| `make eco140-views` | release 2.1: the change on the routed 2.0 layout's spares, its fill and views in build/eco_140/views/ |
| `make eco140-bench`, `make eco140-own-checks` | the release 2.1 testbench on its patched copy, and the own checks on the 2.1 layout |
| `make eco140-compare-masks` | the per-layer comparison of the 2.0 and 2.1 filled GDS |
| `make lp140-views` | release 3.0: its own layout of the 3.0 RTL at 7.14 ns, fill and views in build/lp_140/views/; any 1.0 target runs for 3.0 as `lp140-TARGET` |
| `make lp140-own-checks` | the project's own checks on the 3.0 layout and sources, the gate activity, register comparison and equivalence with 2.1 among them |
| `make grade-power-table lp140-power-table lp140-power-compare` | power by unit, register group and clock tree level of 2.0 and 3.0 from their sign-off runs, and the two side by side |
| `make grade-idle-power lp140-idle-power` | idle and blanking power of the routed 2.0 and 3.0 netlists |
| `make compact-views` | release 4.1: the 3.0 RTL with the patches of compact_140/ on the compact outline, fill and views in build/compact_140/views/; any 1.0 target runs for 4.1 as `compact-TARGET` (release 4.0 at commit 8226bad) |
| `make compact-own-checks` | the project's own checks on the 4.1 layout and sources, with the 3.0 score and NMS unit tests on the files that 4.1 leaves unchanged |
| `make compact-trials` | the four macro arrangements of 4.0 to global route, each with its slack per path group, clock insertion, densities and crossing nets |
| `make wide-views` | release 5.0: the 512-pixel derivative on its own outline, fill and views in build/wide/views/; any 1.0 target runs for it as `wide-TARGET` |
| `make wide-bench`, `make wide-own-checks` | the derivative's testbench, and the project's own checks on its sources and layout |
| `make wide-trials` | the two macro arrangements of 5.0 to global route with their slack per path group, densities and crossing nets |
| `make compact-power-table compact-power-compare` | power by unit, register group and clock tree level of 4.0 from its sign-off run, and 3.0 against 4.0 |
| `make eco-views` | the release 1.1 ECO on the routed 1.0 layout, its fill and its views in build/eco/views/ |
| `make eco-bench` | the release 1.1 testbench on the patched copy of the sources |
| `make eco-own-checks` | the project's own checks on the ECO layout and the patched sources |
| `make correlation` | the flow's final timing against the last sign-off report |
| `make port-reference` | the port slack of the final layout in the router's timer beside sign-off's timer, with the flow's final parasitics (a report, not a check) |
| `make em-check`, `make eco-em-check` | the power grid's current density against the technology's DC limits, from the last sign-off run of 1.0 and of 1.1 |
| `make fill-density`, `make eco-fill-density` | the kit's density rules on the filled GDS of 1.0 and of 1.1 |

build/ may be a link to a cache folder. Each stage is redone when the content of its inputs changes.
