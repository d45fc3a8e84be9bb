Timing and power-grid summary
=============================

This note gives the chip team the timing, clocks, power and supply grid of the sittella_rsd macro as it is
handed over. Every figure comes from the sign-off run of release 1.0 on commit e8a2fb7, the recorded run
(runs/signoff_run.rst), except the clock arrivals and the port slacks, which come from the flow's final
timing of the same layout (``make final-timing``). That timing agreed with sign-off within 0.5 ps on every
setup and hold figure (runs/correlation.rst). The tables were printed by ``scripts/timing_summary.py``
from those two runs' reports.

Corners are slow (1.08 V, 125 C, maximum RC) and fast (1.32 V, -40 C, minimum RC), with 5% cell derates.
The functional mode (func) runs core_clk at 8.51 ns and cfg_clk at 17.02 ns. The scan shift mode (shift)
runs both at 40 ns with scan_mode and scan_en high.

Setup and hold
--------------

No endpoint has negative slack in either mode at either corner, so every TNS is zero.

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.947     0.000      +0.191    0.000     15812       15810
func   fast    +3.508     0.000      +0.080    0.000     15812       15810
shift  slow    +8.185     0.000      +0.191    0.000     14851       14849
shift  fast    +9.251     0.000      +0.081    0.000     14851       14849
=====  ======  =========  =========  ========  ========  ==========  =========

Worst path per path group, slack in ns. The asynchronous group holds the recovery and removal checks of
the synchronized resets, and the path delay group the maximum delay from each reset pin to the first
stage of its synchronizer.

=====  ======  =====  ============  =======  ==============================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  ==============================================================================
func   slow    setup  asynchronous  +3.881   u_core_reset.stage2$_DFF_P_ to u_bank_r5_odd.credit_return$_DFF_PP0_
func   slow    setup  cfg_clk       +4.550   s_axil_araddr[6] to u_axil_regs.rdata[2]$_DFFE_PP_
func   slow    setup  core_clk      +0.947   u_bank_r7_even.u_sram.g_512.u_sram to u_bank_r7_even.captured_data[19]$_DFF_P_
func   slow    setup  path delay    +6.695   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.968   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[0]$_DFFE_PP0P_
func   slow    hold   cfg_clk       +0.333   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
func   slow    hold   core_clk      +0.191   u_pix_front.write_data[13]$_DFF_P_ to u_pix_front.u_luma_lines.g_256.u_sram
func   fast    setup  asynchronous  +6.536   u_core_reset.stage2$_DFF_P_ to u_bank_r5_odd.credit_return$_DFF_PP0_
func   fast    setup  cfg_clk       +6.773   u_core_reset.stage2$_DFF_P_ to u_axil_regs.frame_count[15]$_DFF_PP0_
func   fast    setup  core_clk      +3.508   m_axis_cand_tready to u_cand_list.u_output.skid_data[12]$_DFFE_PP_
func   fast    setup  path delay    +7.761   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.347   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[0]$_DFFE_PP0P_
func   fast    hold   cfg_clk       +0.094   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
func   fast    hold   core_clk      +0.081   u_nms.read_enable$_DFF_PP0_ to u_nms.u_score_lines.g_256.u_sram
shift  slow    setup  cfg_clk       +26.030  s_axil_araddr[6] to u_axil_regs.rdata[2]$_DFFE_PP_
shift  slow    setup  core_clk      +27.362  m_axis_cand_tready to u_cand_list.u_output.m_tlast$_DFFE_PP_
shift  slow    setup  path delay    +8.185   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.333   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
shift  slow    hold   core_clk      +0.191   u_pix_front.write_data[13]$_DFF_P_ to u_pix_front.u_luma_lines.g_256.u_sram
shift  fast    setup  cfg_clk       +28.326  s_axil_araddr[6] to u_axil_regs.rdata[2]$_DFFE_PP_
shift  fast    setup  core_clk      +28.798  m_axis_cand_tready to u_cand_list.u_output.skid_data[12]$_DFFE_PP_
shift  fast    setup  path delay    +9.251   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.094   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
shift  fast    hold   core_clk      +0.081   u_nms.read_enable$_DFF_PP0_ to u_nms.u_score_lines.g_256.u_sram
=====  ======  =====  ============  =======  ==============================================================================

The core_clk setup limit at slow is the read of a vote bank's SRAM into its capture register. Hold is
closest at the SRAMs' input pins, which ask for 0.35 ns of hold at fast. Scan shift has more than 8 ns of
setup slack everywhere.

Clocks
------

Latency from the clock pin to the register clock pins, in ns, in the functional mode. The spread is the
difference between the earliest and the latest register. Sign-off's clock check gives a clock skew of
0.150 ns and a spread of 0.064 ns among the port registers (its figures clock_skew_ns and port_skew_ns).

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    6986       1.1767       1.2770  1.3675  0.1908
cfg_clk   slow    196        1.3346       1.3478  1.3560  0.0215
core_clk  fast    6986       0.4858       0.5418  0.5891  0.1033
cfg_clk   fast    196        0.5553       0.5657  0.5720  0.0167
========  ======  =========  ===========  ======  ======  ======

The cfg_clk registers are clocked 71 ps after the mean of core_clk at slow and 24 ps after it at fast.
The constraints time every path between the two clocks with these latencies, and their inter-clock
uncertainty adds the 0.1 ns alignment error at the pins. The chip must bring both clocks to the pins within
that 0.1 ns, with at most 0.5 ns of transition.

Ports
-----

Worst slack per interface in ns, in the functional mode with the specification's budgets (pixel stream
3.4 ns, candidate stream 3.8 ns, AXI4-Lite and irq 8.5 ns, counted from the mean clock arrival at the port
registers). scan_out is held at 0 in this mode.

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    3.2754       0.4533
pixel      output     slow    3.8636       0.6171
candidate  input      slow    2.0722       0.6166
candidate  output     slow    2.7959       0.5359
registers  input      slow    4.5501       0.3324
registers  output     slow    7.3837       0.4386
scan       input      slow    11.6592      0.3756
pixel      input      fast    4.2300       0.1572
pixel      output     fast    4.4935       0.1949
candidate  input      fast    3.5080       0.2143
candidate  output     fast    3.8317       0.1702
registers  input      fast    6.8459       0.0939
registers  output     fast    7.9242       0.1435
scan       input      fast    12.1649      0.1183
=========  =========  ======  ===========  ==========

Power
-----

Power at the typical corner on the testbench's workload run (a stream of frames at one pixel per cycle,
117.5 MHz), from sign-off's power analysis with the routed parasitics:

=============  =====
power          mW
=============  =====
total          40.62
clock network  7.69
SRAMs          7.83
registers      23.05
logic          2.04
leakage        0.01
=============  =====

The register figure holds the internal power of the flip-flops, most of which comes from their clock pins.

Supply grid
-----------

=============  ===============================  ========  ==========  ==============================
layer          use                              width     pitch       count per net
=============  ===============================  ========  ==========  ==============================
Metal1         rails along the rows             0.44 um   7.56 um     200 (VDD), 201 (VSS)
Metal5         straps east-west over the SRAMs  2.0 um    20 um       80
TopMetal1      straps north-south, supply pins  2.2 um    75.6 um     28 (VDD), 29 (VSS)
=============  ===============================  ========  ==========  ==============================

- The block's supply pins are its TopMetal1 straps, VDD and VSS. Nothing is drawn on TopMetal2.
- The Metal1 rails of VDD and VSS alternate from row to row (3.78 um rows).
- Each crossing of a Metal1 rail and a TopMetal1 strap holds a via stack of five cuts on Via1 to Via4 and
  two on TopVia1, 3,582 stacks on VDD and 3,571 on VSS.
- The SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!) are crossed by the Metal5 straps with arrays of
  4 x 9 and 4 x 6 cuts, and the Metal5 straps reach TopMetal1 through two-cut TopVia1 arrays.

Static IR drop at the workload's power, with ideal supplies at the points where a chip TopMetal2 grid of
120 um pitch per net lands on the straps (``signoff/power_sources.toml``, written by
``scripts/power_sources.py``):

====  ===========  ============  ===========  =========
rail  feed points  worst drop    average      limit
====  ===========  ============  ===========  =========
VDD   362          1.05 mV       0.18 mV      3% (36 mV)
VSS   346          1.43 mV       0.18 mV      3% (36 mV)
====  ===========  ============  ===========  =========

The worst drop is 0.12% of the 1.2 V supply. The chip grid's own drop comes on top.

Release 1.1
-----------

Release 1.1 is an ECO on the 1.0 layout (the release 1.1 plan and the run record "Release 1.1 ECO"). Its grid, straps, feed points and via stacks are those of 1.0. The tables below come from its sign-off run in the clean checkout of commit 8c2a12c (``make signoff SIGNOFF_FLAGS=--record``), with the clock arrivals and port slacks from the flow's final timing of the same layout (``make eco-correlation`` puts the two within 0.5 ps), printed by ``scripts/timing_summary.py``. Setup slack moved where the change sits: the candidate input group lost 0.211 ns at slow to the new cand_dropped flops, and the AXI4-Lite input group 0.266 ns at slow and 0.060 ns at fast to the rebuilt read multiplexer. Every other figure moved by less than 45 ps.

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.947     0.000      +0.192    0.000     15876       15874
func   fast    +3.479     0.000      +0.080    0.000     15876       15874
shift  slow    +8.184     0.000      +0.192    0.000     14899       14897
shift  fast    +9.251     0.000      +0.081    0.000     14899       14897
=====  ======  =========  =========  ========  ========  ==========  =========

=====  ======  =====  ============  =======  ==============================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  ==============================================================================
func   slow    setup  asynchronous  +3.846   u_core_reset.stage2$_DFF_P_ to u_bank_r5_odd.credit_return$_DFF_PP0_
func   slow    setup  cfg_clk       +4.284   s_axil_araddr[3] to u_axil_regs.rdata[8]$_DFFE_PP_
func   slow    setup  core_clk      +0.947   u_bank_r7_even.u_sram.g_512.u_sram to u_bank_r7_even.captured_data[19]$_DFF_P_
func   slow    setup  path delay    +6.694   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.974   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[0]$_DFFE_PP0P_
func   slow    hold   cfg_clk       +0.334   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
func   slow    hold   core_clk      +0.192   u_pix_front.write_data[13]$_DFF_P_ to u_pix_front.u_luma_lines.g_256.u_sram
func   fast    setup  asynchronous  +6.521   u_core_reset.stage2$_DFF_P_ to u_bank_r5_odd.credit_return$_DFF_PP0_
func   fast    setup  cfg_clk       +6.758   u_core_reset.stage2$_DFF_P_ to u_axil_regs.frame_count[15]$_DFF_PP0_
func   fast    setup  core_clk      +3.479   m_axis_cand_tready to u_cand_list.u_output.cand_dropped[3]$_DFFE_PP_
func   fast    setup  path delay    +7.761   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.349   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[0]$_DFFE_PP0P_
func   fast    hold   cfg_clk       +0.094   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
func   fast    hold   core_clk      +0.081   u_nms.read_enable$_DFF_PP0_ to u_nms.u_score_lines.g_256.u_sram
shift  slow    setup  cfg_clk       +25.764  s_axil_araddr[3] to u_axil_regs.rdata[8]$_DFFE_PP_
shift  slow    setup  core_clk      +27.151  m_axis_cand_tready to u_cand_list.u_output.cand_dropped[3]$_DFFE_PP_
shift  slow    setup  path delay    +8.184   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.334   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
shift  slow    hold   core_clk      +0.192   u_pix_front.write_data[13]$_DFF_P_ to u_pix_front.u_luma_lines.g_256.u_sram
shift  fast    setup  cfg_clk       +28.266  s_axil_araddr[3] to u_axil_regs.rdata[8]$_DFFE_PP_
shift  fast    setup  core_clk      +28.769  m_axis_cand_tready to u_cand_list.u_output.cand_dropped[3]$_DFFE_PP_
shift  fast    setup  path delay    +9.251   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.094   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
shift  fast    hold   core_clk      +0.081   u_nms.read_enable$_DFF_PP0_ to u_nms.u_score_lines.g_256.u_sram
=====  ======  =====  ============  =======  ==============================================================================

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    7010       1.1782       1.2791  1.3699  0.1917
cfg_clk   slow    196        1.3405       1.3504  1.3570  0.0166
core_clk  fast    7010       0.4862       0.5424  0.5899  0.1037
cfg_clk   fast    196        0.5570       0.5665  0.5725  0.0155
========  ======  =========  ===========  ======  ======  ======

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    3.2754       0.4539
pixel      output     slow    3.8845       0.6365
candidate  input      slow    1.8610       0.6166
candidate  output     slow    2.7770       0.5163
registers  input      slow    4.2842       0.3335
registers  output     slow    7.3404       0.4427
scan       input      slow    11.6581      0.3764
scan       output     slow    none         none
pixel      input      fast    4.2300       0.1574
pixel      output     fast    4.4938       0.1947
candidate  input      fast    3.4791       0.2143
candidate  output     fast    3.8317       0.1700
registers  input      fast    6.7861       0.0942
registers  output     fast    7.9090       0.1447
scan       input      fast    12.1646      0.1185
scan       output     fast    none         none
=========  =========  ======  ===========  ==========

=============  =====
power          mW
=============  =====
total          40.77
clock network  7.74
SRAMs          7.82
registers      23.17
logic          2.04
leakage        0.01
=============  =====

clock skew 0.151 ns, port register skew 0.065 ns, IR drop 1.43 mV (0.119%)

Release 2.0
-----------

Release 2.0 is a new layout of the 1.1 function at core_clk 7.14 ns and cfg_clk 14.28 ns (the release 2.0 plan and the run record "Release 2.0 at 140 MHz"). Its grid, straps and feed points are those of 1.0. The tables below come from its recorded sign-off run on commit ff97f65 (``make grade-signoff-run SIGNOFF_FLAGS=--record``), with the clock arrivals and port slacks from the flow's final timing of the same layout (``make grade-correlation`` puts the two within 0.5 ps), printed by ``scripts/timing_summary.py``. The core_clk rows of the clock table count the 16 SRAM clock pins with the registers, so their minimum and spread show the SRAM clock schedule: the SRAM pins lead the registers behind their read data by 0.786 to 0.899 ns at slow and 0.316 to 0.375 ns at fast on the routed tree (``make grade-clock-report``). Sign-off's clock skew figure leaves the SRAM pins out.

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.384     0.000      +0.207    0.000     15912       15910
func   fast    +2.279     0.000      +0.080    0.000     15912       15910
shift  slow    +7.394     0.000      +0.207    0.000     14935       14933
shift  fast    +8.911     0.000      +0.080    0.000     14935       14933
=====  ======  =========  =========  ========  ========  ==========  =========

=====  ======  =====  ============  =======  =============================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  =============================================================================
func   slow    setup  asynchronous  +2.776   u_core_reset.stage2$_DFF_P_ to u_pix_front.pix_record[6]$_DFF_PP0_
func   slow    setup  cfg_clk       +1.846   s_axil_awaddr[2] to u_axil_regs.committed[57]$_DFFE_PP_
func   slow    setup  core_clk      +0.384   u_bank_r5_odd.u_sram.g_512.u_sram to u_bank_r5_odd.captured_data[17]$_DFF_P_
func   slow    setup  path delay    +4.534   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.948   u_core_reset.stage2$_DFF_P_ to u_pix_front.g_settings[1].loaded[54]$_DFF_PP0_
func   slow    hold   cfg_clk       +0.316   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
func   slow    hold   core_clk      +0.207   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
func   fast    setup  asynchronous  +5.219   u_core_reset.stage2$_DFF_P_ to u_bank_r7_even.retire_valid$_DFF_PP0_
func   fast    setup  cfg_clk       +4.090   s_axil_awaddr[2] to u_axil_regs.committed[57]$_DFFE_PP_
func   fast    setup  core_clk      +2.279   m_axis_cand_tready to u_cand_list.state[0]$_DFFE_PP0P_
func   fast    setup  path delay    +6.051   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.338   u_core_reset.stage2$_DFF_P_ to u_pix_front.g_settings[1].loaded[54]$_DFF_PP0_
func   fast    hold   cfg_clk       +0.094   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
func   fast    hold   core_clk      +0.080   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
shift  slow    setup  cfg_clk       +26.066  s_axil_awaddr[2] to u_axil_regs.committed[57]$_DFFE_PP_
shift  slow    setup  core_clk      +27.710  m_axis_cand_tready to u_cand_list.state[0]$_DFFE_PP0P_
shift  slow    setup  path delay    +7.394   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.316   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
shift  slow    hold   core_clk      +0.207   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
shift  fast    setup  cfg_clk       +28.311  s_axil_awaddr[2] to u_axil_regs.committed[57]$_DFFE_PP_
shift  fast    setup  core_clk      +28.939  m_axis_cand_tready to u_cand_list.state[0]$_DFFE_PP0P_
shift  fast    setup  path delay    +8.911   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.094   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
shift  fast    hold   core_clk      +0.080   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
=====  ======  =====  ============  =======  =============================================================================

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    7040       0.9540       1.9100  2.0420  1.0880
cfg_clk   slow    202        2.1235       2.1352  2.1428  0.0193
core_clk  fast    7040       0.4661       0.8508  0.8929  0.4268
cfg_clk   fast    202        0.8895       0.9042  0.9136  0.0241
========  ======  =========  ===========  ======  ======  ======

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    1.6306       0.4561
pixel      output     slow    2.4914       0.5898
candidate  input      slow    1.0526       0.5304
candidate  output     slow    1.5510       0.7218
registers  input      slow    1.8449       0.3156
registers  output     slow    4.6264       0.4339
scan       input      slow    9.4967       0.3450
scan       output     slow    none         none
pixel      input      fast    2.7996       0.1308
pixel      output     fast    3.0678       0.1861
candidate  input      fast    2.2795       0.1547
candidate  output     fast    2.4496       0.2155
registers  input      fast    4.0905       0.0938
registers  output     fast    5.1821       0.1374
scan       input      fast    10.0691      0.1031
scan       output     fast    none         none
=========  =========  ======  ===========  ==========

=============  =====
power          mW
=============  =====
total          51.06
clock network  11.57
SRAMs          9.32
registers      27.88
logic          2.29
leakage        0.01
=============  =====

clock skew 0.203 ns, port register skew 0.063 ns, IR drop 1.02 mV (0.085%)

The SRAM read binds setup at slow (+0.384 ns, u_bank_r3_even), where 1.0 had +0.947 ns at 8.51 ns. The clock gates in front of the SRAMs keep +2.005 ns of enable setup at slow. Hold binds at fast on the scan and port inputs and the SRAM inputs, from +0.080 ns. The grid's DC current density is at most 16.1% of a limit (Via4, ``make grade-em-check``).

Not analysed
------------

- Current limits of signal and clock wires. The grid's DC current density is checked by ``make em-check``
  (run record "Power grid current density"): at most 13.5% of a limit, with conservative widths.
- Dynamic (vectored) voltage drop and decoupling.
- Metal fill. The timing above is of the unfilled layout. The run record "Metal fill of the final layout" gives the slack
  change that fill causes.
- The inside of the SRAMs, which sign-off and the flow take from the kit's Liberty and LEF views.
- Crosstalk on timing. Coupling capacitance is counted as grounded capacitance.

Release 2.1
-----------

Release 2.1 is the 2.0 layout with the READY interrupt made in metal on its spares (the release 2.1 plan and the run record "Release 2.1, metal-only change on 2.0"). Grid, straps, feed points and clock trees are those of 2.0. The tables below come from its recorded sign-off run (``make eco140-signoff-run SIGNOFF_FLAGS=--record``), with the clock arrivals and port slacks from the flow's final timing of the same layout, printed by ``scripts/timing_summary.py``. Against 2.0 only the register inputs moved, by the spares in the read multiplexer (worst setup at slow +1.130 ns against +1.845 ns), and every other figure is within a few picoseconds of 2.0's. On the routed tree the SRAM pins lead the registers behind their read data by 0.786 to 0.899 ns at slow and 0.316 to 0.375 ns at fast (``make eco140-clock-report``).

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.384     0.000      +0.207    0.000     15917       15915
func   fast    +2.278     0.000      +0.080    0.000     15917       15915
shift  slow    +7.392     0.000      +0.207    0.000     14938       14936
shift  fast    +8.910     0.000      +0.080    0.000     14938       14936
=====  ======  =========  =========  ========  ========  ==========  =========

=====  ======  =====  ============  =======  =============================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  =============================================================================
func   slow    setup  asynchronous  +2.775   u_core_reset.stage2$_DFF_P_ to u_pix_front.pix_record[6]$_DFF_PP0_
func   slow    setup  cfg_clk       +1.130   s_axil_araddr[4] to u_axil_regs.rdata[0]$_DFFE_PP_
func   slow    setup  core_clk      +0.384   u_bank_r5_odd.u_sram.g_512.u_sram to u_bank_r5_odd.captured_data[17]$_DFF_P_
func   slow    setup  path delay    +4.532   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.947   u_core_reset.stage2$_DFF_P_ to u_pix_front.g_settings[1].loaded[54]$_DFF_PP0_
func   slow    hold   cfg_clk       +0.315   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
func   slow    hold   core_clk      +0.207   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
func   fast    setup  asynchronous  +5.219   u_core_reset.stage2$_DFF_P_ to u_bank_r7_even.retire_valid$_DFF_PP0_
func   fast    setup  cfg_clk       +3.905   s_axil_araddr[4] to u_axil_regs.rdata[0]$_DFFE_PP_
func   fast    setup  core_clk      +2.278   m_axis_cand_tready to u_cand_list.state[0]$_DFFE_PP0P_
func   fast    setup  path delay    +6.050   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.338   u_core_reset.stage2$_DFF_P_ to u_pix_front.g_settings[1].loaded[54]$_DFF_PP0_
func   fast    hold   cfg_clk       +0.094   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
func   fast    hold   core_clk      +0.080   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
shift  slow    setup  cfg_clk       +25.350  s_axil_araddr[4] to u_axil_regs.rdata[0]$_DFFE_PP_
shift  slow    setup  core_clk      +27.706  m_axis_cand_tready to u_cand_list.state[0]$_DFFE_PP0P_
shift  slow    setup  path delay    +7.392   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.315   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
shift  slow    hold   core_clk      +0.207   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
shift  fast    setup  cfg_clk       +28.125  s_axil_araddr[4] to u_axil_regs.rdata[0]$_DFFE_PP_
shift  fast    setup  core_clk      +28.938  m_axis_cand_tready to u_cand_list.state[0]$_DFFE_PP0P_
shift  fast    setup  path delay    +8.910   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.094   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
shift  fast    hold   core_clk      +0.080   u_bank_r5_odd.write_data[13]$_DFF_P_ to u_bank_r5_odd.u_sram.g_512.u_sram
=====  ======  =====  ============  =======  =============================================================================

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    7040       0.9543       1.9104  2.0422  1.0879
cfg_clk   slow    202        2.1247       2.1369  2.1447  0.0200
core_clk  fast    7040       0.4662       0.8509  0.8930  0.4267
cfg_clk   fast    202        0.8898       0.9048  0.9142  0.0244
========  ======  =========  ===========  ======  ======  ======

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    1.6306       0.4561
pixel      output     slow    2.4913       0.5899
candidate  input      slow    1.0486       0.5307
candidate  output     slow    1.5512       0.7215
registers  input      slow    1.1301       0.3148
registers  output     slow    4.6193       0.4337
scan       input      slow    9.4963       0.3451
scan       output     slow    none         none
pixel      input      fast    2.7996       0.1308
pixel      output     fast    3.0816       0.2000
candidate  input      fast    2.2781       0.1548
candidate  output     fast    2.4635       0.2292
registers  input      fast    3.9047       0.0937
registers  output     fast    5.1800       0.1371
scan       input      fast    10.0689      0.1032
scan       output     fast    none         none
=========  =========  ======  ===========  ==========

=============  =====
power          mW
=============  =====
total          51.06
clock network  11.57
SRAMs          9.32
registers      27.88
logic          2.29
leakage        0.01
=============  =====

clock skew 0.201 ns, port register skew 0.063 ns, IR drop 1.02 mV (0.085%)

Release 3.0
-----------

Release 3.0 is a new layout of the 2.1 function with 129 more clock gates, on the 2.0 outline, pins and grid (the release 3.0 plan and the run record "Release 3.0, power at 140 MHz"). Its grid, straps and feed points are those of 2.0. The tables below come from its recorded sign-off run on commit 1820387 (``make lp140-signoff-run SIGNOFF_FLAGS=--record``), with the clock arrivals and port slacks from the flow's final timing of the same layout (``make lp140-correlation`` puts the two within 1 ps), printed by ``scripts/timing_summary.py``. Against 2.0 the workload power falls from 51.06 to 34.32 mW, 3.60 mW of it in the clock network and 13.23 mW at the register clock pins, and the SRAMs and logic stay. The worst setup is still the SRAM read into a bank (+0.418 ns against +0.384 ns), and the worst fast hold is +0.089 ns (+0.080 ns in 2.0). On the routed tree the SRAM pins lead the registers behind their read data by 0.823 to 0.927 ns at slow and 0.337 to 0.363 ns at fast, and the mean register latencies of core_clk and cfg_clk are 0.055 ns apart at slow and 0.015 ns at fast (``make lp140-clock-report``). The grid's DC current density is at most 16.1% of a limit, at a Via4 cut of VDD, with 0.95 mV of static IR drop (``make lp140-em-check``).

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.418     0.000      +0.207    0.000     16055       16053
func   fast    +2.269     0.000      +0.089    0.000     16055       16053
shift  slow    +7.600     0.000      +0.207    0.000     15076       15074
shift  fast    +9.001     0.000      +0.089    0.000     15076       15074
=====  ======  =========  =========  ========  ========  ==========  =========

=====  ======  =====  ============  =======  ==============================================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  ==============================================================================================
func   slow    setup  asynchronous  +2.623   u_core_reset.stage2$_DFF_P_ to u_bank_r5_even.clear_count[8]$_DFFE_PP0P_
func   slow    setup  cfg_clk       +2.483   s_axil_araddr[6] to u_axil_regs.rdata[0]$_DFFE_PP_
func   slow    setup  core_clk      +0.418   u_bank_r5_even.u_sram.g_512.u_sram to u_bank_r5_even.captured_data[4]$_DFF_P_
func   slow    setup  path delay    +4.740   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.935   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[11]$_DFFE_PP0P_
func   slow    hold   cfg_clk       +0.351   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
func   slow    hold   core_clk      +0.207   u_pix_front.write_data[13]$_DFF_P_ to u_pix_front.u_luma_lines.g_256.u_sram
func   fast    setup  asynchronous  +5.159   u_core_reset.stage2$_DFF_P_ to u_bank_r5_even.history_valid$_DFF_PP0_
func   fast    setup  cfg_clk       +4.326   s_axil_araddr[6] to u_axil_regs.rdata[0]$_DFFE_PP_
func   fast    setup  core_clk      +2.269   m_axis_cand_tready to u_cand_list.u_output.cand_dropped[2]$_DFFE_PP_
func   fast    setup  path delay    +6.141   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.326   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[11]$_DFFE_PP0P_
func   fast    hold   cfg_clk       +0.099   spare_cfg_flop_10 to u_axil_regs.committed[34]$_DFFE_PP_
func   fast    hold   core_clk      +0.089   u_pix_front.g_settings[0].loaded[26]$_DFF_PP0_ to u_bank_r5_odd.u_queue.entries[145]$_DFFE_PP_
shift  slow    setup  cfg_clk       +26.703  s_axil_araddr[6] to u_axil_regs.rdata[0]$_DFFE_PP_
shift  slow    setup  core_clk      +27.656  u_bank_r5_odd.history_data[43]$_DFF_P_ to scan_out[3]
shift  slow    setup  path delay    +7.600   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.351   s_axil_wdata[24] to u_axil_regs.staging[35]$_DFFE_PP0P_
shift  slow    hold   core_clk      +0.207   u_pix_front.write_data[13]$_DFF_P_ to u_pix_front.u_luma_lines.g_256.u_sram
shift  fast    setup  cfg_clk       +28.546  s_axil_araddr[6] to u_axil_regs.rdata[0]$_DFFE_PP_
shift  fast    setup  core_clk      +28.929  m_axis_cand_tready to u_cand_list.u_output.cand_dropped[2]$_DFFE_PP_
shift  fast    setup  path delay    +9.001   cfg_rst_n to u_cfg_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.099   spare_cfg_flop_10 to u_axil_regs.committed[34]$_DFFE_PP_
shift  fast    hold   core_clk      +0.089   u_pix_front.g_settings[0].loaded[26]$_DFF_PP0_ to u_bank_r5_odd.u_queue.entries[145]$_DFFE_PP_
=====  ======  =====  ============  =======  ==============================================================================================

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    7040       0.8717       1.8108  1.9256  1.0538
cfg_clk   slow    211        1.8213       1.8704  1.8888  0.0675
core_clk  fast    7040       0.3928       0.8070  0.8416  0.4488
cfg_clk   fast    211        0.7564       0.7921  0.8079  0.0515
========  ======  =========  ===========  ======  ======  ======

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    1.8456       0.4106
pixel      output     slow    2.5272       0.5784
candidate  input      slow    1.0322       0.5497
candidate  output     slow    1.1827       0.5615
registers  input      slow    2.4830       0.3511
registers  output     slow    4.6549       0.4329
scan       input      slow    9.4414       0.4417
scan       output     slow    none         none
pixel      input      fast    2.8357       0.1180
pixel      output     fast    3.0651       0.1681
candidate  input      fast    2.2699       0.1640
candidate  output     fast    2.3114       0.1577
registers  input      fast    4.3257       0.0998
registers  output     fast    5.1944       0.1286
scan       input      fast    10.0431      0.1455
scan       output     fast    none         none
=========  =========  ======  ===========  ==========

=============  =====
power          mW
=============  =====
total          34.32
clock network  7.97
SRAMs          9.32
registers      14.66
logic          2.38
leakage        0.01
=============  =====

clock skew 0.194 ns, port register skew 0.083 ns, IR drop 0.95 mV (0.079%)

Release 4.0
-----------

Release 4.0 is the 3.0 RTL on a layout of its own on a die of 1900.80 x 1387.26 um, with the pins on the same edges in the same order (the release 4.0 plan and the run record "Release 4.0, compact outline"). Its grid is 3.0's on the smaller die: 25 TopMetal1 straps per net, fed at 273 points per net where a chip TopMetal2 grid of 120 um pitch per net lands. The tables below come from its recorded sign-off run (``make compact-signoff-run SIGNOFF_FLAGS=--record``), with the clock arrivals and port slacks from the flow's final timing of the same layout (``make compact-correlation`` puts the two within 3 ps), printed by ``scripts/timing_summary.py``. Against 3.0 the workload power falls by 0.22 mW to 34.11 mW, 0.31 mW of it in the clock tree's shorter trunk, and every other group stays within 0.07 mW. The worst setup is still an SRAM read into a bank (+0.458 ns against +0.418 ns) and the worst fast hold is +0.081 ns (+0.089 ns in 3.0). On the routed tree the SRAM pins lead the registers behind their read data by 0.871 to 0.936 ns at slow and 0.341 to 0.395 ns at fast, and the mean register latencies of core_clk and cfg_clk are 0.021 ns apart at slow and 0.052 ns at fast (``make compact-clock-report``). The grid's DC current density is at most 16.1% of a limit, at a Via4 cut of VDD, with 1.01 mV of static IR drop (``make compact-em-check``).

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.458     0.000      +0.244    0.000     16056       16053
func   fast    +2.353     0.000      +0.081    0.000     16056       16053
shift  slow    +7.688     0.000      +0.244    0.000     15077       15074
shift  fast    +8.996     0.000      +0.081    0.000     15077       15074
=====  ======  =========  =========  ========  ========  ==========  =========

=====  ======  =====  ============  =======  ==================================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  ==================================================================================
func   slow    setup  asynchronous  +2.810   u_core_reset.stage2$_DFF_P_ to u_score_path.write_pointer[5][2]$_DFFE_PP0P_
func   slow    setup  cfg_clk       +1.975   s_axil_araddr[6] to u_axil_regs.rdata[16]$_DFFE_PP_
func   slow    setup  core_clk      +0.458   u_bank_r5_even.u_sram.g_512.u_sram to u_bank_r5_even.captured_data[7]$_DFF_P_
func   slow    setup  path delay    +4.828   core_rst_n to u_core_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.987   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[28]$_DFFE_PP0P_
func   slow    hold   cfg_clk       +0.341   s_axil_bready to u_axil_regs.bvalid$_DFFE_PP_
func   slow    hold   core_clk      +0.244   u_nms.write_data[26]$_DFF_P_ to u_nms.u_score_lines.g_256.u_sram
func   fast    setup  asynchronous  +5.301   u_core_reset.stage2$_DFF_P_ to u_score_path.write_pointer[5][2]$_DFFE_PP0P_
func   fast    setup  cfg_clk       +4.181   s_axil_araddr[6] to u_axil_regs.rdata[16]$_DFFE_PP_
func   fast    setup  core_clk      +2.353   m_axis_cand_tready to u_cand_list.u_output.cand_last[1]$_DFFE_PP_
func   fast    setup  path delay    +6.136   core_rst_n to u_core_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.363   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[27]$_DFFE_PP0P_
func   fast    hold   cfg_clk       +0.096   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
func   fast    hold   core_clk      +0.081   u_bank_r7_even.read_op[10]$_DFF_P_ to u_bank_r7_even.u_queue.entries[22]$_DFFE_PP_
shift  slow    setup  cfg_clk       +26.195  s_axil_araddr[6] to u_axil_regs.rdata[16]$_DFFE_PP_
shift  slow    setup  core_clk      +27.948  m_axis_cand_tready to u_cand_list.u_output.skid_data[3]$_DFFE_PP_
shift  slow    setup  path delay    +7.688   core_rst_n to u_core_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.341   s_axil_bready to u_axil_regs.bvalid$_DFFE_PP_
shift  slow    hold   core_clk      +0.244   u_nms.write_data[26]$_DFF_P_ to u_nms.u_score_lines.g_256.u_sram
shift  fast    setup  cfg_clk       +28.401  s_axil_araddr[6] to u_axil_regs.rdata[16]$_DFFE_PP_
shift  fast    setup  core_clk      +29.012  m_axis_cand_tready to u_cand_list.u_output.cand_last[1]$_DFFE_PP_
shift  fast    setup  path delay    +8.996   core_rst_n to u_core_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.096   s_axil_wdata[17] to u_axil_regs.staging[13]$_DFFE_PP1P_
shift  fast    hold   core_clk      +0.081   u_bank_r7_even.read_op[10]$_DFF_P_ to u_bank_r7_even.u_queue.entries[22]$_DFFE_PP_
=====  ======  =====  ============  =======  ==================================================================================

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    7040       0.8023       1.8180  1.9093  1.1070
cfg_clk   slow    211        1.7895       1.7983  1.8081  0.0186
core_clk  fast    7040       0.3771       0.8082  0.8350  0.4579
cfg_clk   fast    211        0.7497       0.7547  0.7606  0.0109
========  ======  =========  ===========  ======  ======  ======

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    1.8485       0.3727
pixel      output     slow    2.5366       0.4908
candidate  input      slow    1.2901       0.4923
candidate  output     slow    2.1643       0.5439
registers  input      slow    1.9742       0.3409
registers  output     slow    4.4856       0.5093
scan       input      slow    9.4527       0.4463
scan       output     slow    none         none
pixel      input      fast    2.8302       0.1146
pixel      output     fast    3.1131       0.1462
candidate  input      fast    2.3533       0.1570
candidate  output     fast    2.7100       0.1849
registers  input      fast    4.1805       0.0963
registers  output     fast    5.1302       0.1813
scan       input      fast    10.0432      0.1546
scan       output     fast    none         none
=========  =========  ======  ===========  ==========

=============  =====
power          mW
=============  =====
total          34.11
clock network  7.66
SRAMs          9.32
registers      14.69
logic          2.44
leakage        0.01
=============  =====

clock skew 0.165 ns, port register skew 0.065 ns, IR drop 1.01 mV (0.084%)

Release 4.1
-----------

Release 4.1 is a new layout of the 3.0 RTL with the ports' reset gates and 8-entry vote queues, on the 4.0 outline, pins and grid (the run record "Release 4.1 and the derivative: handshakes at a reset, queue depth"). The tables below come from its recorded sign-off run on commit 18e6e27 (``make compact-signoff-run SIGNOFF_FLAGS=--record``, final DEF 46d43c11...), with the clock arrivals and port slacks from the flow's final timing of the same layout, printed by ``scripts/timing_summary.py``. Against 4.0 the worst setup is still an SRAM read into a bank (+0.455 ns against +0.458 ns) and the worst fast hold is +0.086 ns (+0.081 ns). The candidate output now passes through the gate of m_axis_cand_tvalid, which keeps +0.838 ns at slow in the flow's timing (+0.984 ns in sign-off's). The flow's clock arrivals at fast stand about 0.04 ns above sign-off's (mean 0.832 against 0.794 ns), so its fast setup figure, set by that port, is 51 ps below sign-off's (``make compact-correlation``, a listed miss); the other seven figures agree within 2 ps. On the routed tree the SRAM pins lead the registers behind their read data by 0.792 to 0.929 ns at slow and 0.371 to 0.443 ns at fast, and the mean register latencies of core_clk and cfg_clk are 0.013 ns apart at slow and 0.058 ns at fast (``make compact-clock-report``). The grid's DC current density is at most 16.1% of a limit (``make compact-em-check``).

=====  ======  =========  =========  ========  ========  ==========  =========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  setup ends  hold ends
=====  ======  =========  =========  ========  ========  ==========  =========
func   slow    +0.455     0.000      +0.274    0.000     15794       15791
func   fast    +2.249     0.000      +0.086    0.000     15794       15791
shift  slow    +7.670     0.000      +0.274    0.000     14827       14824
shift  fast    +8.977     0.000      +0.086    0.000     14827       14824
=====  ======  =========  =========  ========  ========  ==========  =========

=====  ======  =====  ============  =======  ===================================================================================
mode   corner  check  path group    slack    worst path
=====  ======  =====  ============  =======  ===================================================================================
func   slow    setup  asynchronous  +3.055   u_core_reset.stage2$_DFF_P_ to u_bank_r5_odd.pending_read[1]$_DFFE_PP0P_
func   slow    setup  cfg_clk       +2.105   s_axil_araddr[2] to u_axil_regs.rdata[6]$_DFFE_PP_
func   slow    setup  core_clk      +0.455   u_bank_r3_even.u_sram.g_512.u_sram to u_bank_r3_even.captured_data[15]$_DFF_P_
func   slow    setup  path delay    +4.810   core_rst_n to u_core_reset.stage1$_DFF_P_
func   slow    hold   asynchronous  +0.965   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[35]$_DFFE_PP0P_
func   slow    hold   cfg_clk       +0.349   s_axil_wvalid to u_axil_regs.write_ready$_SDFF_PP0_
func   slow    hold   core_clk      +0.274   u_bank_r5_even.write_data[1]$_DFF_P_ to u_bank_r5_even.u_sram.g_512.u_sram
func   fast    setup  asynchronous  +5.326   u_core_reset.stage2$_DFF_P_ to u_vote_gen.retired[40]$_DFF_PP0_
func   fast    setup  cfg_clk       +4.207   s_axil_awaddr[5] to u_axil_regs.committed[3]$_DFFE_PP_
func   fast    setup  core_clk      +2.249   u_cand_list.u_output.active$_DFF_PP0_ to m_axis_cand_tvalid
func   fast    setup  path delay    +6.117   core_rst_n to u_core_reset.stage1$_DFF_P_
func   fast    hold   asynchronous  +0.346   u_cfg_reset.stage2$_DFF_P_ to u_axil_regs.staging[35]$_DFFE_PP0P_
func   fast    hold   cfg_clk       +0.095   s_axil_wdata[21] to u_axil_regs.staging[32]$_DFFE_PP1P_
func   fast    hold   core_clk      +0.086   u_bank_r7_even.read_op[13]$_DFF_P_ to u_bank_r7_even.u_queue.entries[139]$_DFFE_PP_
shift  slow    setup  cfg_clk       +26.325  s_axil_araddr[2] to u_axil_regs.rdata[6]$_DFFE_PP_
shift  slow    setup  core_clk      +27.644  u_cand_list.u_output.active$_DFF_PP0_ to m_axis_cand_tvalid
shift  slow    setup  path delay    +7.670   core_rst_n to u_core_reset.stage1$_DFF_P_
shift  slow    hold   cfg_clk       +0.349   s_axil_wvalid to u_axil_regs.write_ready$_SDFF_PP0_
shift  slow    hold   core_clk      +0.274   u_bank_r5_even.write_data[1]$_DFF_P_ to u_bank_r5_even.u_sram.g_512.u_sram
shift  fast    setup  cfg_clk       +28.427  s_axil_awaddr[5] to u_axil_regs.committed[3]$_DFFE_PP_
shift  fast    setup  core_clk      +28.909  u_cand_list.u_output.active$_DFF_PP0_ to m_axis_cand_tvalid
shift  fast    setup  path delay    +8.977   core_rst_n to u_core_reset.stage1$_DFF_P_
shift  fast    hold   cfg_clk       +0.095   s_axil_wdata[21] to u_axil_regs.staging[32]$_DFFE_PP1P_
shift  fast    hold   core_clk      +0.086   u_bank_r7_even.read_op[13]$_DFF_P_ to u_bank_r7_even.u_queue.entries[139]$_DFFE_PP_
=====  ======  =====  ============  =======  ===================================================================================

========  ======  =========  ===========  ======  ======  ======
clock     corner  registers  latency min  mean    max     spread
========  ======  =========  ===========  ======  ======  ======
core_clk  slow    6918       0.8315       1.8494  1.9623  1.1307
cfg_clk   slow    211        1.8275       1.8379  1.8454  0.0180
core_clk  fast    6918       0.3892       0.8324  0.9095  0.5203
cfg_clk   fast    211        0.7574       0.7723  0.7859  0.0285
========  ======  =========  ===========  ======  ======  ======

=========  =========  ======  ===========  ==========
interface  direction  corner  setup slack  hold slack
=========  =========  ======  ===========  ==========
pixel      input      slow    1.4175       0.8167
pixel      output     slow    1.2138       0.7311
candidate  input      slow    1.0656       0.5905
candidate  output     slow    0.8383       0.3704
registers  input      slow    2.1049       0.3492
registers  output     slow    3.5734       0.4370
scan       input      slow    9.5194       0.3813
scan       output     slow    none         none
pixel      input      fast    2.6907       0.2258
pixel      output     fast    2.5812       0.3101
candidate  input      fast    2.2772       0.1945
candidate  output     fast    2.1976       0.1230
registers  input      fast    4.2064       0.0942
registers  output     fast    4.7502       0.1355
scan       input      fast    10.0677      0.1314
scan       output     fast    none         none
=========  =========  ======  ===========  ==========

=============  =====
power          mW
=============  =====
total          34.25
clock network  7.86
SRAMs          9.31
registers      14.64
logic          2.44
leakage        0.01
=============  =====

clock skew 0.244 ns, port register skew 0.110 ns, IR drop 0.85 mV (0.071%)
