`timescale 1ns/1ps

`ifndef CLEARING_CYCLES
`define CLEARING_CYCLES 512
`endif

module xcheck_tb;

  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime CFG_PERIOD = 2 * CORE_PERIOD;
  localparam int CORE_RESET_CYCLES = 4;    // the specification's minimum low times
  localparam int CFG_RESET_CYCLES = 3;
  localparam int KNOWN_AFTER = 4;          // own clock edges after a release
  localparam int CLEARING = `CLEARING_CYCLES;  // bank words walked after a core reset
  localparam int READY_LIMIT = CLEARING + 88;
  localparam int PHASES = 3;
  localparam int OUTPUTS = 10;

  // DESIGN
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  wire         s_axis_pix_tready;
  wire  [31:0] m_axis_cand_tdata;
  wire         m_axis_cand_tlast;
  wire         m_axis_cand_tvalid;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire  [7:0]  scan_out;

  sittella_rsd dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .s_axis_pix_tdata   (24'd0),
    .s_axis_pix_tuser   (1'b0),
    .s_axis_pix_tlast   (1'b0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .m_axis_cand_tdata  (m_axis_cand_tdata),
    .m_axis_cand_tlast  (m_axis_cand_tlast),
    .m_axis_cand_tvalid (m_axis_cand_tvalid),
    .m_axis_cand_tready (1'b1),
    .s_axil_awaddr      (8'd0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (8'd0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b1),
    .irq                (irq),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  // cfg_clk is core_clk divided by two, and both change in one process so that their rising edges coincide.
  always begin
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  end

  // CONTROL OUTPUTS
  string names [OUTPUTS] = '{"s_axis_pix_tready", "m_axis_cand_tvalid", "m_axis_cand_tlast", "scan_out",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                             "s_axil_rvalid", "irq"};
  bit    on_cfg_clk [OUTPUTS] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(s_axis_pix_tready);
      1: return $isunknown(m_axis_cand_tvalid);
      2: return $isunknown(m_axis_cand_tlast);
      3: return $isunknown(scan_out);
      4: return $isunknown(s_axil_awready);
      5: return $isunknown(s_axil_wready);
      6: return $isunknown(s_axil_bvalid);
      7: return $isunknown(s_axil_arready);
      8: return $isunknown(s_axil_rvalid);
      default: return $isunknown(irq);
    endcase
  endfunction

  // MONITOR
  // Outputs are sampled in the middle of every core_clk cycle, which is also mid-cycle for cfg_clk.
  string   phase_names [PHASES] = '{"power-up", "core_rst_n alone", "cfg_rst_n alone"};
  int      phase = 0;
  bit      armed [2] = '{0, 0};
  int      unknown_samples [PHASES][OUTPUTS];
  realtime first_unknown [PHASES][OUTPUTS];
  int      samples [PHASES];

  always @(negedge core_clk) begin
    if (armed[0] || armed[1]) samples[phase]++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (armed[on_cfg_clk[index]] && unknown(index)) begin
        if (unknown_samples[phase][index] == 0) first_unknown[phase][index] = $realtime;
        unknown_samples[phase][index]++;
      end
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic report(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // s_axis_pix_tready must stay low through the clearing and then rise.
  task automatic wait_for_ready(output int cycles);
    cycles = 0;
    while (s_axis_pix_tready !== 1'b1 && cycles < READY_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // Each domain's outputs are checked from the KNOWN_AFTER-th edge of its clock after the power-up release,
  // and through every later reset too.
  task automatic release_core;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    fork
      begin
        repeat (KNOWN_AFTER) @(posedge core_clk);
        @(negedge core_clk);
        armed[0] = 1'b1;
      end
    join_none
  endtask

  task automatic release_cfg;
    #(CFG_RESET_CYCLES * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    fork
      begin
        repeat (KNOWN_AFTER) @(posedge cfg_clk);
        @(negedge core_clk);
        armed[1] = 1'b1;
      end
    join_none
  endtask

  initial begin
    int ready_cycles [2];

    // POWER-UP FROM X
    // Both resets are low from time 0, and each is released after its minimum length.
    fork
      begin
        release_core();
        wait_for_ready(ready_cycles[0]);
      end
      release_cfg();
    join
    repeat (64) @(posedge core_clk);

    // CORE RESET ALONE
    // The reset is asserted 2 ns after a falling edge, away from every clock edge.
    phase = 1;
    @(negedge core_clk);
    #2;
    core_rst_n = 1'b0;
    release_core();
    wait_for_ready(ready_cycles[1]);
    repeat (64) @(posedge core_clk);

    // REGISTER RESET ALONE
    phase = 2;
    @(negedge core_clk);
    #2;
    cfg_rst_n = 1'b0;
    release_cfg();
    repeat (64) @(posedge cfg_clk);
    @(negedge core_clk);

    // VERDICT
    for (int check = 0; check < PHASES; check++) begin
      automatic string unknown_names = "";
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_samples[check][index] != 0) begin
          unknown_names = {unknown_names, $sformatf(" %s (%0d samples from %.2f ns)", names[index],
                                                    unknown_samples[check][index], first_unknown[check][index])};
        end
      end
      report(unknown_names == "",
             $sformatf("%s: %0d mid-cycle samples, unknown:%s", phase_names[check], samples[check],
                       unknown_names == "" ? " none" : unknown_names));
    end
    for (int check = 0; check < 2; check++) begin
      report(ready_cycles[check] >= CLEARING && ready_cycles[check] < READY_LIMIT,
             ready_cycles[check] < READY_LIMIT ?
               $sformatf("%s: s_axis_pix_tready rose %0d core_clk cycles after the release (clearing %0d)",
                         phase_names[check], ready_cycles[check], CLEARING) :
               $sformatf("%s: s_axis_pix_tready did not rise within %0d core_clk cycles of the release",
                         phase_names[check], READY_LIMIT));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
