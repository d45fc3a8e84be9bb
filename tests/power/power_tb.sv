`timescale 1ns/1ps

module power_tb;

  realtime core_period = 7.14;            // +core_period=NS
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 64;       // after the clearing, before an idle window
  localparam int DRAIN_LIMIT = 200000;
  localparam int MAX_BEATS = 65536;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] FRAME = 8'h10;
  localparam logic [7:0] SCORE = 8'h1C;

  // DESIGN
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [23:0] pix_tdata = '0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  wire         pix_tready;
  wire  [31:0] cand_tdata;
  wire         cand_tlast;
  wire         cand_tvalid;
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  wire         awready;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  wire         irq;
  wire  [7:0]  scan_out;

  sittella_rsd dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .s_axis_pix_tdata   (pix_tdata),
    .s_axis_pix_tuser   (pix_tuser),
    .s_axis_pix_tlast   (pix_tlast),
    .s_axis_pix_tvalid  (pix_tvalid),
    .s_axis_pix_tready  (pix_tready),
    .m_axis_cand_tdata  (cand_tdata),
    .m_axis_cand_tlast  (cand_tlast),
    .m_axis_cand_tvalid (cand_tvalid),
    .m_axis_cand_tready (1'b1),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (wready),
    .s_axil_bresp       (bresp),
    .s_axil_bvalid      (bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (8'd0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (1'b1),
    .irq                (irq),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  // Both clocks change in one process, so that their rising edges coincide. The process starts once the
  // period has been read.
  task automatic run_clocks;
    forever begin
      #(core_period / 2);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2);
      core_clk = 1'b0;
    end
  endtask

  longint core_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;

  // REGISTER WRITES
  // Inputs change 1 ns after a rising edge of cfg_clk, away from both clocks' edges.
  task automatic cfg_step;
    @(posedge core_clk);
    while (!cfg_clk)
      @(posedge core_clk);
    #1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;

    cfg_step();
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!(address_done && data_done) || !bvalid) begin
      address_done |= awvalid && awready;
      data_done |= wvalid && wready;
      if (waited++ > 64)
        $fatal(1, "power_tb: no write response at 0x%02h", address);
      cfg_step();
      awvalid = awvalid && !address_done;
      wvalid = wvalid && !data_done;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
  endtask

  // MEASURED WINDOW
  // Only the design instance is dumped, from the window's first core_clk edge to its end.
  task automatic measure(input string vcd, input int cycles, input string what);
    @(posedge core_clk);
    #(core_period / 4);
    $display("WINDOW %s start %.3f ns, core cycle %0d, %0d core_clk cycles", what, $realtime, core_cycles, cycles);
    $dumpfile(vcd);
    $dumpvars(0, dut);
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4);
    $display("WINDOW %s end %.3f ns, core cycle %0d", what, $realtime, core_cycles);
  endtask

  // FRAME
  logic [25:0] beats [MAX_BEATS];

  task automatic send_frame(input string file, input int lines, output longint first_cycle, output longint last_cycle);
    int count = 256 * lines;

    $readmemh(file, beats);
    @(posedge core_clk);
    #1;
    first_cycle = -1;
    for (int beat = 0; beat < count; beat++) begin
      {pix_tuser, pix_tlast, pix_tdata} = beats[beat];
      if (beat == count - 1 && !pix_tlast)
        $fatal(1, "power_tb: beat %0d of %s ends no line", beat, file);
      pix_tvalid = 1'b1;
      do begin
        @(posedge core_clk);
        #1;
      end while (!pix_tready);
      if (first_cycle < 0)
        first_cycle = core_cycles;
    end
    last_cycle = core_cycles;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
  endtask

  int     records = 0;
  longint last_record_cycle = -1;

  always @(posedge core_clk) begin
    if (cand_tvalid === 1'b1) begin
      records++;
      if (cand_tlast === 1'b1) begin
        last_record_cycle = core_cycles;
        $display("LAST RECORD %08h", cand_tdata);
      end
    end
  end

  initial begin
    string mode;
    string vcd;
    string pixels;
    int    window;
    int    lines;
    int    score_threshold;
    longint ready_cycle;
    longint first_pixel;
    longint last_pixel;
    int    records_before;

    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("vcd=%s", vcd))
      $fatal(1, "power_tb: +mode=idle|blanking and +vcd=FILE are needed");
    void'($value$plusargs("core_period=%f", core_period));
    $display("CLOCKS core_clk %.3f ns, cfg_clk %.3f ns", core_period, 2 * core_period);
    fork
      run_clocks();
    join_none
    if (!$value$plusargs("window=%d", window))
      window = 4000;
    if (!$value$plusargs("lines=%d", lines))
      lines = 16;
    if (!$value$plusargs("score_threshold=%d", score_threshold))
      score_threshold = 8;

    // RESETS AND CLEARING
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    while (pix_tready !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycles > READY_LIMIT)
        $fatal(1, "power_tb: s_axis_pix_tready did not rise");
    end
    ready_cycle = core_cycles;
    $display("CLEARING done at core cycle %0d, %0d cycles after the release", ready_cycle, ready_cycle - RESET_CYCLES);

    if (mode == "idle") begin
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      measure(vcd, window, "idle");
    end else if (mode == "blanking") begin
      if (!$value$plusargs("pixels=%s", pixels))
        $fatal(1, "power_tb: +pixels=FILE is needed for blanking");
      axil_write(FRAME, 32'(lines - 1));
      axil_write(SCORE, 32'(score_threshold));
      axil_write(CTRL, 32'h1);
      repeat (4) cfg_step();
      send_frame(pixels, lines, first_pixel, last_pixel);
      $display("FRAME %0d lines, %0d pixels taken from core cycle %0d to %0d", lines, 256 * lines, first_pixel, last_pixel);
      while (last_record_cycle < 0) begin
        @(posedge core_clk);
        if (core_cycles - last_pixel > DRAIN_LIMIT)
          $fatal(1, "power_tb: no last candidate record within %0d cycles", DRAIN_LIMIT);
      end
      $display("RECORDS %0d, the last at core cycle %0d, %0d cycles after the last pixel", records, last_record_cycle,
               last_record_cycle - last_pixel);
      records_before = records;
      measure(vcd, window, "blanking");
      if (records != records_before)
        $error("power_tb: %0d records left inside the window", records - records_before);
    end else begin
      $fatal(1, "power_tb: unknown mode %s", mode);
    end
    $finish;
  end

endmodule
