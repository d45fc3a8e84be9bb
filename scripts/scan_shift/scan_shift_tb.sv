`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20.0;  // both clocks at 40 ns in shift mode
  localparam int GATED_CYCLES = 64;

  // DESIGN
  // Both reset pins are held low, so the chains shift only while scan_mode holds the resets inactive.
  logic              core_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  sittella_rsd dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst_n         (1'b0),
    .cfg_rst_n          (1'b0),
    .s_axis_pix_tdata   (24'd0),
    .s_axis_pix_tuser   (1'b0),
    .s_axis_pix_tlast   (1'b0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (),
    .m_axis_cand_tdata  (),
    .m_axis_cand_tlast  (),
    .m_axis_cand_tvalid (),
    .m_axis_cand_tready (1'b1),
    .s_axil_awaddr      (8'd0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (),
    .s_axil_bready      (1'b1),
    .s_axil_araddr      (8'd0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .s_axil_rvalid      (),
    .s_axil_rready      (1'b1),
    .irq                (),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CLOCKS
  // Both clocks come from one process, so their edges fall in the same step as on the die.
  always begin
    #(HALF_PERIOD);
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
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

  // SHIFT
  int expected [CHAINS];
  int longest;
  int preamble;
  int flush;
  int random_bits;
  int ones;
  int cycles;
  logic stimulus [CHAINS][$];
  logic response [CHAINS][$];

  // One cycle: scan_out is sampled at the falling edge, then the next bits are driven.
  task automatic shift(logic [CHAINS-1:0] bits);
    @(negedge core_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      response[chain].push_back(scan_out[chain]);
      stimulus[chain].push_back(bits[chain]);
    end
    scan_in = bits;
  endtask

  // The first 1 of the flush marks the head of each chain, because the chains were filled with zeros.
  function automatic int measured_length(int chain);
    int first_in = preamble;
    while (stimulus[chain][first_in] !== 1'b1) first_in++;
    for (int cycle = first_in; cycle < response[chain].size(); cycle++) begin
      if (response[chain][cycle] === 1'b1) return cycle - first_in;
    end
    return -1;
  endfunction

  function automatic string compare(int chain, int length, int first, int count);
    int misses = 0;
    int first_miss = -1;
    for (int cycle = first; cycle < first + count; cycle++) begin
      if (length < 0 || cycle + length >= response[chain].size() ||
          response[chain][cycle + length] !== stimulus[chain][cycle]) begin
        misses++;
        if (first_miss < 0) first_miss = cycle;
      end
    end
    if (misses == 0) return "";
    return $sformatf("%0d differ, the first driven at cycle %0d", misses, first_miss);
  endfunction

  initial begin
    automatic int unsigned seed = 1;
    string misses;
    logic [CHAINS-1:0] tails;
    int not_low [CHAINS];

    // EXPECTED LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no stitched length for chain %0d (+length%0d)", chain, chain);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The flush and the random part are long enough to pass twice through the longest chain.
    preamble = longest + 16;
    flush = 4 * ((2 * longest + 3) / 4);
    random_bits = 2 * longest;
    ones = longest + 16;

    for (int cycle = 0; cycle < preamble; cycle++) shift('0);
    for (int cycle = 0; cycle < flush; cycle++) shift({CHAINS{cycle % 4 >= 2}});
    for (int cycle = 0; cycle < random_bits; cycle++) shift(CHAINS'($urandom));
    for (int cycle = 0; cycle < ones; cycle++) shift('1);
    cycles = preamble + flush + random_bits + ones;

    // LENGTH AND CONTENT OF EVERY CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = measured_length(chain);
      report(length == expected[chain],
             $sformatf("chain %0d length: measured %0d, stitched %0d", chain, length, expected[chain]));
      misses = compare(chain, length, preamble, flush);
      report(misses == "", $sformatf("chain %0d flush of 0011, %0d bits: %s", chain, flush,
                                      misses == "" ? "unchanged" : misses));
      misses = compare(chain, length, preamble + flush, random_bits);
      report(misses == "", $sformatf("chain %0d random pattern, %0d bits: %s", chain, random_bits,
                                      misses == "" ? "unchanged" : misses));
    end

    // OUTPUTS GATED BY SCAN_MODE
    // Every chain now ends in a 1, so an output that is not gated shows at once.
    @(negedge core_clk);
    tails = scan_out;
    scan_mode = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) not_low[chain] = scan_out[chain] !== 1'b0;
    for (int cycle = 0; cycle < GATED_CYCLES; cycle++) begin
      scan_in = CHAINS'($urandom);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) not_low[chain] += scan_out[chain] !== 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      report(tails[chain] === 1'b1 && not_low[chain] == 0,
             $sformatf("chain %0d output low with scan_mode low: tail %b before, %0d of %0d samples not 0",
                       chain, tails[chain], not_low[chain], GATED_CYCLES + 1));
    end

    $display("shift: %0d cycles of 40 ns, seed %0d", cycles, seed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
