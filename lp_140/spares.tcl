# SPARE CELLS
# Release 2.0's set and placer, with the set corrected from the 2.1 change: its mapping fitted only at
# 400 um from the register block, whose 200 um held too few inverters and NAND gates, and it left three
# cfg_clk flops. The register block gets a group of its own in a 200 um box, the inverters, NAND and NOR
# gates grow, and twelve flops sit on cfg_clk beside it.
set spare_types {
  sg13g2_sdfrbpq_1 30
  sg13g2_buf_8 3  sg13g2_buf_4 3  sg13g2_buf_2 4  sg13g2_buf_1 22
  sg13g2_inv_1 60  sg13g2_o21ai_1 20  sg13g2_a21oi_1 20  sg13g2_nand3_1 20  sg13g2_a22oi_1 16
  sg13g2_nand2_1 32  sg13g2_a21o_1 13  sg13g2_nor3_1 12  sg13g2_a221oi_1 8  sg13g2_nand4_1 8
  sg13g2_nand2b_1 8  sg13g2_and2_1 4  sg13g2_and4_1 3  sg13g2_nor2_1 12  sg13g2_nor2b_1 4  sg13g2_xor2_1 4
  sg13g2_tielo 5  sg13g2_tiehi 5
}

set groups {
  {u_cand_list u_axil_regs} 0.35 600 400
  {u_axil_regs} 0.25 200 200
  {u_pix_front} 0.1 200 200
  {u_vote_gen} 0.1 200 200
  {u_score_path} 0.1 200 200
  {u_nms} 0.1 200 200
}

set cfg_flop_count 12

source [file join [file dirname [info script]] .. grade_140 spares.tcl]
