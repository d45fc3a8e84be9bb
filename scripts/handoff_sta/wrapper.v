module sittella_rsd_wrapper (core_clk, cfg_clk, core_rst_n, cfg_rst_n,
    s_axis_pix_tdata, s_axis_pix_tuser, s_axis_pix_tlast, s_axis_pix_tvalid, s_axis_pix_tready,
    m_axis_cand_tdata, m_axis_cand_tlast, m_axis_cand_tvalid, m_axis_cand_tready,
    s_axil_awaddr, s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready,
    s_axil_bresp, s_axil_bvalid, s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready,
    s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready, irq,
    scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  input cfg_rst_n;
  input [23:0] s_axis_pix_tdata;
  input s_axis_pix_tuser;
  input s_axis_pix_tlast;
  input s_axis_pix_tvalid;
  output s_axis_pix_tready;
  output [31:0] m_axis_cand_tdata;
  output m_axis_cand_tlast;
  output m_axis_cand_tvalid;
  input m_axis_cand_tready;
  input [7:0] s_axil_awaddr;
  input s_axil_awvalid;
  output s_axil_awready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input s_axil_wvalid;
  output s_axil_wready;
  output [1:0] s_axil_bresp;
  output s_axil_bvalid;
  input s_axil_bready;
  input [7:0] s_axil_araddr;
  input s_axil_arvalid;
  output s_axil_arready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  output s_axil_rvalid;
  input s_axil_rready;
  output irq;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  sittella_rsd u_block (.core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata), .s_axis_pix_tuser(s_axis_pix_tuser), .s_axis_pix_tlast(s_axis_pix_tlast),
    .s_axis_pix_tvalid(s_axis_pix_tvalid), .s_axis_pix_tready(s_axis_pix_tready),
    .m_axis_cand_tdata(m_axis_cand_tdata), .m_axis_cand_tlast(m_axis_cand_tlast),
    .m_axis_cand_tvalid(m_axis_cand_tvalid), .m_axis_cand_tready(m_axis_cand_tready),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready), .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready), .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .irq(irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out));
endmodule
