// Sittella-RSD traffic-sign shape detector, core and register domains.
module sittella_rsd
  import rsd_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic [23:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,

  output logic [31:0] m_axis_cand_tdata,
  output logic        m_axis_cand_tlast,
  output logic        m_axis_cand_tvalid,
  input  logic        m_axis_cand_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clock       (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (cfg_reset_n)
  );

  // SCAN
  // The chains are stitched in layout, so the RTL only holds the outputs low.
  logic unused_scan;

  assign unused_scan = &{scan_en, scan_in};
  assign scan_out    = '0;

  // REGISTERS, cfg_clk
  settings_t  committed;
  logic [4:0] event_toggle;
  logic [4:0] event_copy;
  logic       core_ready;
  logic [5:0] cand_last;

  axil_regs u_axil_regs (
    .clock        (cfg_clk),
    .reset_n      (cfg_reset_n),
    .scan_mode    (scan_mode),
    .awaddr       (s_axil_awaddr),
    .awvalid      (s_axil_awvalid),
    .awready      (s_axil_awready),
    .wdata        (s_axil_wdata),
    .wstrb        (s_axil_wstrb),
    .wvalid       (s_axil_wvalid),
    .wready       (s_axil_wready),
    .bresp        (s_axil_bresp),
    .bvalid       (s_axil_bvalid),
    .bready       (s_axil_bready),
    .araddr       (s_axil_araddr),
    .arvalid      (s_axil_arvalid),
    .arready      (s_axil_arready),
    .rdata        (s_axil_rdata),
    .rresp        (s_axil_rresp),
    .rvalid       (s_axil_rvalid),
    .rready       (s_axil_rready),
    .irq          (irq),
    .committed    (committed),
    .event_toggle (event_toggle),
    .event_copy   (event_copy),
    .core_reset_n (core_reset_n),
    .core_ready   (core_ready),
    .cand_last    (cand_last)
  );

  // EVENTS
  logic start_early;
  logic start_missing;
  logic line_length;
  logic frame_done;
  logic cand_overflow;

  core_events u_core_events (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .event_pulse  ({cand_overflow, line_length, start_missing, start_early, frame_done}),
    .event_copy   (event_copy),
    .event_toggle (event_toggle)
  );

  // PIXEL FRONT END
  settings_t [1:0] settings;
  logic [1:0]      frame_release;
  logic            pix_valid;
  pix_rec_t        pix_record;
  logic            pix_ready;

  pix_front u_pix_front (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .init_done     (core_ready),
    .s_tdata       (s_axis_pix_tdata),
    .s_tuser       (s_axis_pix_tuser),
    .s_tlast       (s_axis_pix_tlast),
    .s_tvalid      (s_axis_pix_tvalid),
    .s_tready      (s_axis_pix_tready),
    .committed     (committed),
    .settings      (settings),
    .frame_release (frame_release),
    .pix_valid     (pix_valid),
    .pix_record    (pix_record),
    .pix_ready     (pix_ready),
    .start_early   (start_early),
    .start_missing (start_missing),
    .line_length   (line_length)
  );

  // VOTE GENERATOR
  logic [5:0][1:0]        push_valid;
  bank_entry_t [5:0][1:0] push_entry;
  logic [5:0]             credit_return;
  logic [5:0][7:0]        rows_retired;

  vote_gen u_vote_gen (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .settings      (settings),
    .pix_valid     (pix_valid),
    .pix_record    (pix_record),
    .pix_ready     (pix_ready),
    .push_valid    (push_valid),
    .push_entry    (push_entry),
    .credit_return (credit_return),
    .rows_retired  (rows_retired)
  );

  // VOTE BANKS, index 2 * radius index + parity
  logic [5:0] retire_valid;
  retire_t [5:0] retire_word;
  logic [5:0] retire_credit;
  logic [5:0] bank_init_done;

  vote_bank #(.RADIUS_INDEX(0)) u_bank_r3_even (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .push_valid    (push_valid[0]),
    .push_entry    (push_entry[0]),
    .credit_return (credit_return[0]),
    .rows_retired  (rows_retired[0]),
    .retire_valid  (retire_valid[0]),
    .retire_word   (retire_word[0]),
    .retire_credit (retire_credit[0]),
    .init_done     (bank_init_done[0])
  );

  vote_bank #(.RADIUS_INDEX(0)) u_bank_r3_odd (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .push_valid    (push_valid[1]),
    .push_entry    (push_entry[1]),
    .credit_return (credit_return[1]),
    .rows_retired  (rows_retired[1]),
    .retire_valid  (retire_valid[1]),
    .retire_word   (retire_word[1]),
    .retire_credit (retire_credit[1]),
    .init_done     (bank_init_done[1])
  );

  vote_bank #(.RADIUS_INDEX(1)) u_bank_r5_even (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .push_valid    (push_valid[2]),
    .push_entry    (push_entry[2]),
    .credit_return (credit_return[2]),
    .rows_retired  (rows_retired[2]),
    .retire_valid  (retire_valid[2]),
    .retire_word   (retire_word[2]),
    .retire_credit (retire_credit[2]),
    .init_done     (bank_init_done[2])
  );

  vote_bank #(.RADIUS_INDEX(1)) u_bank_r5_odd (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .push_valid    (push_valid[3]),
    .push_entry    (push_entry[3]),
    .credit_return (credit_return[3]),
    .rows_retired  (rows_retired[3]),
    .retire_valid  (retire_valid[3]),
    .retire_word   (retire_word[3]),
    .retire_credit (retire_credit[3]),
    .init_done     (bank_init_done[3])
  );

  vote_bank #(.RADIUS_INDEX(2)) u_bank_r7_even (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .push_valid    (push_valid[4]),
    .push_entry    (push_entry[4]),
    .credit_return (credit_return[4]),
    .rows_retired  (rows_retired[4]),
    .retire_valid  (retire_valid[4]),
    .retire_word   (retire_word[4]),
    .retire_credit (retire_credit[4]),
    .init_done     (bank_init_done[4])
  );

  vote_bank #(.RADIUS_INDEX(2)) u_bank_r7_odd (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .push_valid    (push_valid[5]),
    .push_entry    (push_entry[5]),
    .credit_return (credit_return[5]),
    .rows_retired  (rows_retired[5]),
    .retire_valid  (retire_valid[5]),
    .retire_word   (retire_word[5]),
    .retire_credit (retire_credit[5]),
    .init_done     (bank_init_done[5])
  );

  // SCORE PATH
  logic  cell_valid;
  cell_t cell_data;
  logic  cell_ready;
  logic  dump_valid;
  dump_t dump;
  logic  dump_ready;

  score_path u_score_path (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .settings      (settings),
    .retire_valid  (retire_valid),
    .retire_word   (retire_word),
    .retire_credit (retire_credit),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_ready    (cell_ready),
    .dump_valid    (dump_valid),
    .dump          (dump),
    .dump_ready    (dump_ready)
  );

  // SMOOTHER AND SUPPRESSION
  logic      survivor_valid;
  survivor_t survivor;
  logic      survivor_ready;
  logic      nms_init_done;

  nms u_nms (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_mode      (scan_mode),
    .settings       (settings),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_ready     (cell_ready),
    .survivor_valid (survivor_valid),
    .survivor       (survivor),
    .survivor_ready (survivor_ready),
    .init_done      (nms_init_done)
  );

  // CANDIDATE LIST
  cand_list u_cand_list (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_mode      (scan_mode),
    .survivor_valid (survivor_valid),
    .survivor       (survivor),
    .survivor_ready (survivor_ready),
    .dump_valid     (dump_valid),
    .dump           (dump),
    .dump_ready     (dump_ready),
    .m_tdata        (m_axis_cand_tdata),
    .m_tlast        (m_axis_cand_tlast),
    .m_tvalid       (m_axis_cand_tvalid),
    .m_tready       (m_axis_cand_tready),
    .frame_release  (frame_release),
    .frame_done     (frame_done),
    .cand_overflow  (cand_overflow),
    .cand_last      (cand_last)
  );

  // CORE READY
  // Every bank and the score lines must be cleared before the first pixel.
  assign core_ready = &{bank_init_done, nms_init_done};

endmodule
