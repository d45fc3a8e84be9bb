Runs
====

One row per run that decided something. Timing is the flow's own at the stage reached, setup at slow and
hold at slow and fast, with the test inputs free. From the ECO with the 0.05 ns target on, the flow times
the functional mode with the test inputs held, on sign-off's parasitics, and the metal fill row is the
filled layout timed in the same way. The row of the first 1.1 ECO gives the ECO script's own figures, which
leave the test inputs free. Routed layouts also carry sign-off's figures.

=====================  ========================  ===============  =========  ========  =================  ========  ===========  ==========  ===========================================
run                    record                    stage reached    WNS        TNS       hold, slow / fast  overflow  router DRC   area        sign-off
=====================  ========================  ===============  =========  ========  =================  ========  ===========  ==========  ===========================================
first placement        first_placement           placement        +0.908 ns  0         -0.661 / -0.268                           1.807 mm2   not run
clock tree trial       first_placement           clock tree       -0.460 ns  -0.46 ns  +0.199 / +0.097                           not taken   not run
clock tree             clock_tree                clock tree       +0.798 ns  0         +0.182 / +0.100                           1.816 mm2   not run
route 1                first_route               finished, GDS    +0.752 ns  0         +0.127 / +0.061    0         0            1.821 mm2   electrical and sdc fail, setup +1.004, hold +0.038
route 2                first_route               finished, GDS    +0.657 ns  0         +0.152 / +0.036    0         0            1.819 mm2   electrical fails, setup +0.998, hold +0.041
route 3                first_route               finished, GDS    +0.633 ns  0         +0.152 / +0.045    0         0            1.819 mm2   13 checks pass, setup +1.001, hold +0.018
ECO, 0.05 ns margin    eco                       ECO, GDS         +0.633 ns  0         +0.196 / +0.095              0            1.819 mm2   7 checks pass, setup +1.001, hold +0.074
full sign-off 1        signoff_run               sign-off         +0.947 ns  0         +0.156 / +0.028    0         0            1.843 mm2   FAIL: structure (unlisted fixed pins), record
full sign-off 2        signoff_run               sign-off         +0.947 ns  0         +0.156 / +0.028    0         0            1.843 mm2   PASS, 29 checks, figures recorded
ECO, 0.05 ns target    correlation               ECO, GDS         +0.947 ns  0         +0.190 / +0.081    0         0            1.843 mm2   PASS, 30 checks, setup +0.947, hold +0.081
metal fill             fill                      fill, GDS        +0.932 ns  0         +0.185 / +0.087                           1.843 mm2   drc with density fails on TM2.c alone
release 1.0            signoff_run               sign-off         +0.947 ns  0         +0.191 / +0.080    0         0            1.843 mm2   PASS recorded, then PASS under --release
1.1 ECO, first         release_1_1_eco           ECO, GDS         +0.661 ns  0         +0.169 / +0.085    0         0            1.846 mm2   FAIL: equiv (one register), frozen (37 removed cells unlisted)
1.1 ECO sign-off 1     release_1_1_eco           sign-off         +0.947 ns  0         +0.192 / +0.080    0         0            1.846 mm2   FAIL: mutants (keep entries), record (no row); 29 pass
1.1 recorded run       release_1_1_eco           sign-off         +0.947 ns  0         +0.192 / +0.080    0         0            1.846 mm2   PASS, 30 checks, figures recorded
release 1.1            release_1_1_eco           sign-off         +0.947 ns  0         +0.192 / +0.080    0         0            1.846 mm2   PASS under --release with 1.0 beside it
both, sign-off 1.6d    release_1_1_eco           sign-off         +0.947 ns  0         +0.192 / +0.080    0         0            1.846 mm2   PASS under --release, both configurations
both, fresh clone      release_1_1_eco           sign-off         +0.947 ns  0         +0.192 / +0.080    0         0            1.846 mm2   PASS under --release, both, at f89c520
2.0 layout A           release_2_0               sign-off         +0.271 ns  0         +0.151 / +0.066    0         0            1.842 mm2   FAIL: record (no row); setup +0.349, hold +0.066
2.0 layout B           release_2_0               sign-off         +0.419 ns  0         +0.230 / +0.079    0         0            1.849 mm2   PASS, 29 checks, recorded; own model check fails (25.5 ps)
2.0 layout C           release_2_0               sign-off         +0.384 ns  0         +0.207 / +0.080    0         0            1.847 mm2   PASS, 29 checks, recorded; own checks pass
release 2.0            release_2_0               sign-off         +0.384 ns  0         +0.207 / +0.080    0         0            1.847 mm2   PASS under --release, all three, fresh clone of 9015772
2.1 layout A           release_2_1               metal ECO, GDS   +0.384 ns  0         +0.207 / +0.059    0         0            1.847 mm2   FAIL: frozen (layers key named the changed layers); 20 of 21 pass
2.1 layout B           release_2_1               sign-off         +0.384 ns  0         +0.207 / +0.080    0         0            1.847 mm2   PASS, 30 checks, recorded on 90e6830; own checks pass
release 2.1            release_2_1               sign-off         +0.384 ns  0         +0.207 / +0.080    0         0            1.847 mm2   PASS under --release, all four, fresh clone of cf56bb3
3.0 layout A           release_3_0               sign-off         +0.392 ns  0         +0.219 / +0.067    0         0            1.854 mm2   FAIL: rtl (RTL not read), record (no row); 34.784 mW
3.0 layout B           release_3_0               sign-off         +0.423 ns  0         +0.194 / +0.067    0         0            1.857 mm2   PASS, 29 checks, recorded; equivalence checker finds no relation
3.0 layout C           release_3_0               sign-off         +0.418 ns  0         +0.207 / +0.089    0         0            1.856 mm2   PASS, 29 checks, recorded on 1820387; 34.324 mW; own checks pass
3.0 C, rtl only        rtl_pairing_3_0           sign-off, rtl                                                                                       rtl PASS without [[retimed]], 7198 of 7199 registers
4.0 trial columns      release_4_0               global route     +0.411 ns  0         +0.219 / +0.101    0                      1.855 mm2   kept: no overflow, most slack
4.0 trial flow         release_4_0               global route     +0.197 ns  0         +0.118 / +0.100    50                     1.860 mm2   not kept: overflow under the keep-out
4.0 trial ratio        release_4_0               global route     +0.383 ns  0         +0.203 / +0.100    0                      1.860 mm2   not kept: less slack on read and loop
4.0 trial wide         release_4_0               global route     +0.370 ns  0         +0.181 / +0.100    9                      1.862 mm2   not kept: overflow at the channel mouths
4.0 columns, first     release_4_0               sign-off         +0.458 ns  0         +0.244 / +0.081    0         0            1.855 mm2   FAIL: record (no row); every other check passes; 34.105 mW
4.0 columns, recorded  release_4_0               sign-off         +0.458 ns  0         +0.244 / +0.081    0         0            1.855 mm2   PASS, 29 checks, recorded (d33f6f8); own checks pass
4.0 release run        release_4_0               sign-off         +0.458 ns  0         +0.244 / +0.081    0         0            1.855 mm2   PASS under --release (0df96a8), with its own fill; all six releases pass
5.0 trial columns      release_5_0_floorplan     global route     +0.589 ns  0         +0.179 / +0.100    1                      2.670 mm2   not kept: one track of overflow, bank inputs longer
5.0 trial rows         release_5_0_floorplan     global route     +0.364 ns  0         +0.221 / +0.101    0                      2.664 mm2   chosen: no overflow, read +0.819 ns
5.0 rows, first run    release_5_0_first_pass    sign-off         +0.864 ns  0         +0.199 / +0.072    0         0            2.664 mm2   FAIL: 256-pixel testbench on the 512-pixel RTL; every layout check passes
5.0 rows, second run   release_5_0_first_pass    sign-off         +0.864 ns  0         +0.199 / +0.072    0         0            2.664 mm2   OPEN: record alone; 30.274 mW, 0.9942 pixels per cycle
4.1, first gate        release_4_1               placement        -4.421 ns  -34.5 ns                                                        not run: scan_mode path to s_axil_awready, RTL changed
4.1, no scan override  release_4_1               sign-off         +0.396 ns  0         +0.231 / +0.087    1         0            1.847 mm2   FAIL: bench (testbench patch not in), coverage, mutants, gatesim, record; 25 pass
4.1 recorded run       release_4_1               sign-off         +0.455 ns  0         +0.274 / +0.086    1         0            1.846 mm2   PASS, 29 checks, figures recorded; 0.9921 pixels per cycle
5.0, no scan override  release_4_1               sign-off         +0.913 ns  0         +0.207 / +0.060    0         0            2.653 mm2   FAIL: bench (testbench patch not in), coverage, mutants, gatesim, record; 25 pass
5.0 on 4.1, recorded   release_4_1               sign-off         +0.908 ns  0         +0.184 / +0.068    0         0            2.648 mm2   PASS, 29 checks, figures recorded; 29.994 mW, 0.9902 pixels per cycle
release 4.1, 5.0 run   release_4_1               sign-off         +0.455 ns  0         +0.274 / +0.086    1         0            1.846 mm2   PASS under --release, all seven configurations, at 6b05116; 5.0 +0.908 ns
4.1 rebuilt            release_4_1               sign-off         +0.455 ns  0         +0.274 / +0.086    1         0            1.846 mm2   PASS, 30 checks, at c35b8cb on another machine; same DEF; correlation traced to the timers
=====================  ========================  ===============  =========  ========  =================  ========  ===========  ==========  ===========================================

Areas are of cells and SRAMs together, fill left out. The first placement and the clock tree trial came from
the RTL before its first commit, the other runs from the RTL as it stood when they were made. The WNS of the 5.0 trials is the flow's own with the test inputs free, where the path from scan_mode to scan_out[7] binds; their SRAM reads keep +0.892 and +0.819 ns.
