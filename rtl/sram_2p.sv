// Two-port SRAM macro with port A reading and port B writing.
module sram_2p #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clock,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data
);

  logic [31:0] unused_b_dout;

  // The bit masks are tied high and the BIST port is unused. A_DLY and B_DLY must be 1.
  if (WORDS == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK       (clock),
      .A_MEN       (read_enable),
      .A_WEN       (1'b0),
      .A_REN       (read_enable),
      .A_ADDR      (read_address),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clock),
      .B_MEN       (write_enable),
      .B_WEN       (write_enable),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (unused_b_dout),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clock),
      .A_MEN       (read_enable),
      .A_WEN       (1'b0),
      .A_REN       (read_enable),
      .A_ADDR      (read_address),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clock),
      .B_MEN       (write_enable),
      .B_WEN       (write_enable),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (unused_b_dout),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end

endmodule
