Release 2.1: READY interrupt as a metal-only change
===================================================

Release 2.1 is the routed release 2.0 database with one register change made in metal and vias alone. After a core reset, software can wait for the end of the memory clearing on irq instead of polling STATUS bit 8 (CORE_READY): STATUS bit 5 (READY) is set when CORE_READY rises and IRQ_ENABLE bit 5 puts it onto irq. ID reads 0x5253_0102 (revision 2). The behaviour, with every case where requests meet, is in the interface description (Register map, Requests that meet) and the specification (Resets). Every base layer of 2.0 stays as it is, so the chip's front-end masks stand: no cell is added, removed, moved or resized, and the change is made on the spare and tie cells that 2.0 placed for it. Releases 1.0, 1.1 and 2.0 stay as released and the same checkout still builds all four.

Targets
-------

The limits are release 2.0's (140 MHz, the locked limits of that grade). The configuration of 2.1 includes the 2.0 settings and adds a frozen table on the 2.0 final database.

=====================================  ============================================================
item                                   release 2.1
=====================================  ============================================================
start                                  routed 2.0 final database, as make builds it
kept                                   base layers (cells and their places, fill cells too), ports, pins, pin order, outline
layers the change may touch            Metal1 to Metal5 and Via1 to Via4
cells added, removed, moved, resized   0
worst setup at slow                    within 20 ps of 2.0 (+0.384 ns)
fast hold                              at or above the post-route hold target of the build, 0.05 ns
flow against sign-off                  within 10 ps on every figure
LEF                                    equal to 2.0's
=====================================  ============================================================

Logic of the change
-------------------

The RTL change is a patch on the release 1.1 sources and touches axil_regs alone.

- A copy of CORE_READY is taken at every cfg_clk edge. It has no reset, like the event copies, so it follows CORE_READY in reset too and a rise during a register-domain reset is dropped.
- READY (status bit 5) is set where CORE_READY is high and the copy low, and cleared by a write of 1 with byte 0 enabled. The set wins over a clear in the same edge, as for bits 4:0. READY has the asynchronous cfg reset of the other STATUS bits.
- IRQ_ENABLE grows to six bits. irq takes bit 5 of the new STATUS and IRQ_ENABLE values, as it does bits 4:0.
- The read multiplexer gives READY and IRQ_ENABLE bit 5 in bit 5, and the new ID in bits 1:0.

Synthesis of the 2.1 RTL with the 2.0 settings gives three new registers (core_ready_copy, status[5], irq_enable[5]) and four register inputs whose function differs (rdata[0], rdata[1], rdata[5] and irq). Every other register of the two netlists has the same function.

IRQ_ENABLE sits behind the register block's clock gate in the RTL, while a spare flop is clocked by an ungated cfg_clk leaf. The gate opens on a write handshake and during reset, and the register's input already holds its value in every cycle without a write, so the spare flop takes the synthesized input as it is. The patch script checks that property on the simulated values before it uses a spare on an ungated clock.

Finding and mapping the difference
----------------------------------

No tool computes a functional patch, so the script does it in three steps.

1. Both netlists are simulated on the same 65,536 random values of their shared registers and ports. A register pin of 2.0 whose values differ from those of the 2.1 netlist is a point of the change.
2. Each point is expressed through the net that the pin reads now and a product of at most three nets that the layout already has or that the change builds anyway (the new registers and their inputs). For rdata[5] the new registers' terms are found one at a time, with the others held at 0. Only a point that none of these forms fits would have its cone copied from the 2.1 netlist. The new registers' inputs are built from the 2.1 netlist's cones, stopping at layout nets of equal values.
3. The logic of all points is written as one small module and synthesized onto the spare types that are free within a reach of the rewired registers. The reach starts at 150 um and grows to 250, 400 um and the whole block until a mapping fits, and a type that runs short at a reach is left out of the next mapping there.

The layout script then takes, for each gate of the mapping, the free spare of its type nearest to the pins that it connects, and for each new register the nearest free cfg_clk spare flop. It cuts the spare's inputs from their tie nets and connects them, connects the rewired register pins, and routes the touched nets in the router's incremental session with every cell locked. Where several equal layout nets can feed a pin, it takes the nearest one whose driver has room under the library's fanout limit of eight. The script stops with an error, and makes nothing, when the change needs a spare that the layout lacks: a type, a flop of the clock, or a driver with room. Equivalence of the result with the 2.1 RTL is proved afterwards, so a form found by simulation alone is never taken on trust.

Spares used and where they lie
------------------------------

The first run of the script on the 2.0 database (run table, layout 2.1-A) maps the change onto 3 spare flops and 21 spare gates. No type was short at 150 and 250 um only because those reaches held no inverter, buffer or two-input gate together, which synthesis needs, and the mapping fitted at 400 um.

=========================  =====================  ==========================  ============================
element                    spare                  place (um)                  note
=========================  =====================  ==========================  ============================
core_ready_copy            spare_cfg_flop_6       (865, 130)                  D from CORE_READY, RESET_B stays tied high
status[5] (READY)          spare_cfg_flop_1       (828, 112)                  RESET_B to the cfg reset tree
irq_enable[5]              spare_cfg_flop_4       (827, 134)                  RESET_B to the cfg reset tree
=========================  =====================  ==========================  ============================

The 21 gates are eight inv_1, four nand2_1, three o21ai_1, two a22oi_1, two nand4_1, one a21oi_1 and one nand3_1, between x = 828 and 1066 um and y = 153 and 406 um, up to 290 um from the register block.

The register block's cells lie between x = 752 and 1017 um and y = 15 and 246 um (centre 836, 120). The four rewired registers are at (884, 76), (884, 95), (885, 102) and (839, 181). CORE_READY is the AND of the seven init_done flags. Its last gate and buffer sit at (848, 510), so the copy flop's input wire runs about 380 um north to south. 52 tie pins are cut and 61 nets are touched, and the spares' scan and clock pins keep their connections, so the eight chains are unchanged in length and order.

Timing
------

The change adds paths inside the register domain and one into it.

- CORE_READY into the register domain. The init_done flags are core_clk registers, and the copy and READY flops take them on cfg_clk. The worst launch is a core_clk edge between two cfg_clk edges, which leaves 7.14 - 0.26 - 0.1 = 6.78 ns (period, setup uncertainty and the alignment allowance) before the setup time and OCV. The path is a gate, a buffer and 380 um of wire, so it keeps several nanoseconds at slow.
- AXI4-Lite inputs into the read data. rdata[0], rdata[1] and rdata[5] gain one to three spare gates after the existing multiplexer. The input budget of 8.5 ns leaves 5.78 ns of the 14.28 ns cfg_clk period, and 2.0 had more than 1.5 ns of slack on these paths. We measure +1.14, +1.44 and +1.53 ns at slow (layout 2.1-A), so the worst setup of the block (+0.384 ns, a core_clk path in a bank) does not move.
- irq and the new registers' inputs: above +1.1 ns at slow.
- Hold. The shortest new path is CORE_READY into the copy flop at fast, +0.059 ns in layout 2.1-A against the post-route target of 0.05 ns, because the cfg_clk leaf of the copy flop is about 0.16 ns later than the init_done flags' core_clk leaves. That is closer than the 10 ps allowed between the flow and sign-off, and a hold miss there could lose READY (review R2). The layout script therefore repairs every endpoint of the change below 2.0's worst signed-off fast hold, 0.08 ns, on the extraction made as sign-off makes it, with the free spare buffer nearest to it (there are 22 buf_1 spares). The router's detour is the second means. No cell is sized and no buffer is added.
- Fanout and slew: the added loads sit on nets whose drivers had room under the limit of eight, and no slew or capacitance limit is broken.

Routing and masks
-----------------

The touched nets are routed on Metal2 to Metal5, as the 2.0 signals are, and the frozen table allows Metal1 to Metal5 with their vias. The power grid, TopMetal1 and every base layer must be unchanged. After routing, metal fill is made again on the whole block by the fill script, which is deterministic, so fill moves only where the routes changed. A per-layer comparison of the 2.0 and 2.1 filled GDS lists the masks that change and must show no difference on a base layer. The LEF of 2.1 must equal that of 2.0.

Verification
------------

- The model gives READY and the new ID, and the testbench checks them against it: core_rst_n alone, cfg_rst_n alone with CORE_READY high, both resets in each order, a core reset shorter than the memory clear, READY enabled and masked onto irq, and the write of 1 in the edge of the rise. The test change is a patch of its own on the 1.1 testbench, written from the specification.
- Coverage at the 2.0 level or better, mutants drawn in axil_regs and the top, same-word and score unit tests, and the throughput figure on the 2.1 RTL and on the routed netlist.
- Equivalence: the 2.1 layout's netlist against the 2.1 RTL by the equivalence checker, which must also tell it from the 2.0 RTL; sign-off compares it with the 2.1 synthesis (equiv) and the 2.1 RTL (rtl).
- The frozen check with base layers, ports, pins, pin order and outline; cells added, removed, moved and resized at 0; a bound on nets rerouted.
- The shift simulation through all eight chains of the 2.1 netlist.

Clock report on the routed tree
-------------------------------

The 2.0 clock report read the tree on the placement's estimate, with a skew limit of 0.30 ns. It now reads the routed database with the extracted parasitics, and its skew limit is the tree builder's aim plus a routing reserve. It gives the routed SRAM leads at slow and fast for 2.0 and 2.1.
