# Sittella-RSD

Sittella-RSD is the traffic-sign shape detector of an ADAS camera SoC, built as one flat hard macro on IHP SG13G2 at 117.5 MHz. It takes one RGB888 pixel per cycle over AXI4-Stream, keeps red and blue Sobel edges, votes along each edge's gradient at radii of 3, 5 and 7 pixels into six SRAM vote banks, scores every 2x2-pixel cell as its row retires, smooths the scores, suppresses non-maxima and sends up to 32 candidates per frame over a second AXI4-Stream. Settings and status are on AXI4-Lite. The design has about 30,000 logic cells, eight SRAM macros, full scan and clock gating.

![Routed layout: the two SRAM columns, the logic spine between them and the northeast keep-out](runs/routed_layout.png)

## Targets and results

Figures come from the recorded full sign-off run on commit 6f14cbe, which gave SIGNOFF PASS (the record is [runs/signoff_run.rst](runs/signoff_run.rst), the figures are in [runs/signoff.csv](runs/signoff.csv)).

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV | 8.51 ns | setup slack +0.947 ns (func), +8.19 ns (shift) | met |
| hold, every mode, slow and fast | 0.05 ns uncertainty | hold slack +0.028 ns (fast), +0.156 ns (slow) | met |
| setup uncertainty | 0.26 ns | in the constraints, plus 0.1 ns clock alignment between domains | met |
| port budgets | pixel 3.4 ns, candidate 3.8 ns, AXI4-Lite 8.5 ns | from the mean clock arrival; port register skew 0.064 ns | met |
| modes | functional, scan shift at 25 MHz | both timed at slow, typical and fast | met |
| outline | 1.4:1, 52% starting utilization | 2151.36 x 1534.68 um (1.402:1), 3.302 mm2, 51.9% at the floorplan | met |
| keep-out | 150 x 150 um, northeast | placement and routing blockage on every layer, checked by `make check-floorplan` | met |
| pin edges | pixel west, candidate east, AXI4-Lite and irq south | checked by `make check-floorplan` | met |
| layers | Metal1 to TopMetal1, no TopMetal2 | no wire on TopMetal2, signals on Metal2 to Metal5 | met |
| static IR drop | 3% per rail | 0.119% (1.43 mV), fed where a chip TopMetal2 grid of 120 um pitch per net lands | met |
| throughput | 0.9 pixels per cycle | 0.9947 on RTL and on the routed netlist (gate-level workload) | met |
| same-word votes in every bank | bit for bit with the model | testbench run `sameword`, passing | met |
| score arithmetic | bit for bit for every radius and clamp | `make score-unit`, every count and magnitude at each radius | met |
| DRC, LVS | clean, no waiver | 0 DRC markers, LVS clean (SRAMs as the kit's black boxes) | met |
| size | about 30,000 cells | 29,801 logic cells, 32,308 synthesized, 39,924 placed; queue depth 9 | met |
| power, workload at 117.5 MHz | | 40.6 mW (typical corner, workload activity) | recorded |

## Status

Signed off: the full sign-off run on commit 6f14cbe gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), and the project's own checks (`make own-checks`) passed on the same layout. No item is pending, so there is no signoff/pending file.

- All twelve testbench runs pass against the model, on RTL and at gate level (three random starts and all ones). Coverage is 99.8% of lines and 98.1% of branches, and all 30 drawn mutants and all 20 control mutants are caught.
- The layout goes from synthesis through floorplan, scan, clock tree, repair, routing, ECO and the hand-off views in about two minutes. DRC takes about 24 minutes of the sign-off run.
- The project's own checks cover the scan shift through all eight chains, the four-state reset check, the clock tree report, the floorplan and scan targets and the placed-design flow check.

Open or unchecked:

- Density rules are not checked, because the layout has no metal fill.
- The IR drop is static, with the chip's grid modelled only by its landing points.
- Fast-corner hold has 28 ps of margin. The ECO stage can raise it with a larger hold margin, as runs/eco.rst shows.

## RTL freeze

The RTL is frozen at commit b679495, the last commit that changed rtl/ (it set the queue depth to 9). The outline for that netlist, at 1.4:1 and 52% starting utilization, is 2151.36 x 1534.68 um (die_area_um2 = 3,301,649.16). Later RTL changes need a reason from a report, a review or a failing test.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (the plan with floorplan and clocking), interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python reference model and the generator of the test cases |
| tb/, tests/ | self-checking testbench, the score path unit test, generated cases and deliberate bad inputs |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | floorplan, pins, power grid, scan, clock tree, repair, routing, ECO and view scripts on OpenROAD-flow-scripts |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run records, the table of runs and the layout pictures |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Yosys and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-checks, case check, score unit test, testbench with coverage and mutants, flow through placement with its checks, equivalence of the placed netlist and early sign-off |
| `make bench` | the testbench alone |
| `make place` | synthesis, floorplan, scan and placement |
| `make views` | the whole layout to GDS and the hand-off views in build/views/ |
| `make signoff` | the layout, the full sign-off run and the project's own checks |

build/ may be a link to a cache folder. Each stage is redone when the content of its inputs changes.
