# Deliberate bad input for scripts/check_floorplan.py: one planted fault for each check of the placed DEF.
# Die 1.2:1, a cell and a supply strap in the keep-out, TopMetal2 left unblocked and used, bank r5 (west) in R0,
# a pixel pin on the south edge, and scan chain 0 mixing core_clk and cfg_clk flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittella_rsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2147520 1789200 ) ;
COMPONENTS 12 ;
    - u_bank_r3_even.u_sram.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 1554840 ) N ;
    - u_bank_r3_odd.u_sram.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1451520 1411200 ) N ;
    - u_bank_r5_even.u_sram.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 984060 ) N ;
    - u_bank_r5_odd.u_sram.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1451520 912240 ) FS ;
    - u_bank_r7_even.u_sram.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 753480 ) N ;
    - u_bank_r7_odd.u_sram.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1451520 681660 ) N ;
    - u_nms.u_score_lines.g_256.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1434240 265860 ) FS ;
    - u_pix_front.u_luma_lines.g_256.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 265860 ) FS ;
    - keepout_cell sg13g2_buf_1 + PLACED ( 2087520 1729200 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 1000000 700000 ) N ;
    - cfg_flop sg13g2_sdfrbpq_1 + PLACED ( 1020000 700000 ) N ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 1100000 11340 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 1070000 300 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 1076000 300 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 1200000 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 1210000 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 1220000 300 ) N ;
    - s_axis_pix_tvalid + NET s_axis_pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 900000 300 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -700000 ) ( 1100 700000 )
        + FIXED ( 500000 760000 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER Metal1 RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
    - LAYER Metal2 RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
    - LAYER Metal3 RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
    - LAYER Metal4 RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
    - LAYER Metal5 RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
    - LAYER TopMetal1 RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
    - PLACEMENT RECT ( 1997520 1639200 ) ( 2147520 1789200 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 2127520 60000 ) ( 2127520 1789200 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 500000 60000 ) ( 500000 900000 )
      + USE POWER ;
END SPECIALNETS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( cfg_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SCD ) + USE SIGNAL ;
    - core_q ( core_flop Q ) ( cfg_flop SCD ) + USE SIGNAL ;
    - cfg_q ( cfg_flop Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 X ) + USE SIGNAL ;
    - s_axis_pix_tvalid ( PIN s_axis_pix_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
