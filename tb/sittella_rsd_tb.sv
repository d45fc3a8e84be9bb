`timescale 1ns / 1ps

module sittella_rsd_tb;

  // REGISTER MAP
  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] CTRL        = 8'h04;
  localparam logic [7:0] STATUS      = 8'h08;
  localparam logic [7:0] IRQ_ENABLE  = 8'h0C;
  localparam logic [7:0] FRAME       = 8'h10;
  localparam logic [7:0] GATE        = 8'h14;
  localparam logic [7:0] CLAMP       = 8'h18;
  localparam logic [7:0] SCORE       = 8'h1C;
  localparam logic [7:0] FRAME_ACT   = 8'h20;
  localparam logic [7:0] FRAME_COUNT = 8'h30;
  localparam logic [7:0] CAND_LAST   = 8'h34;

  localparam logic [31:0] ID_VALUE     = 32'h5253_0100;
  localparam logic [31:0] EMPTY_RECORD = 32'h0003_0000;
  localparam logic [31:0] CORE_READY   = 32'h0000_0100;

  // STATUS FLAGS
  localparam logic [4:0] FRAME_DONE    = 5'h01;
  localparam logic [4:0] START_MISSING = 5'h04;
  localparam logic [4:0] ALL_EVENTS    = 5'h1F;

  // Settings in register order: FRAME, GATE, CLAMP, SCORE.
  typedef logic [31:0] settings_t [4];

  localparam settings_t RESET_SETTINGS = '{32'h0000_003F, 32'h0060_7878, 32'h000A_0A08, 32'h0000_0040};
  localparam settings_t WRITABLE_BITS  = '{32'h0000_01FF, 32'h07FF_FFFF, 32'h001F_1F1F, 32'h0000_0FFF};

  // SIZES
  localparam int MAX_BEATS   = 1 << 18;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_FRAMES  = 64;
  localparam int WIDTH       = 256;

  // Cycle counts from the interface description
  localparam int CLEARING_MIN   = 512;
  localparam int CLEARING_LIMIT = 520;
  localparam int CORE_RESET_MIN = 4;
  localparam int CFG_RESET_MIN  = 3;

  // DESIGN
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [23:0] s_axis_pix_tdata = '0;
  logic        s_axis_pix_tuser = 1'b0;
  logic        s_axis_pix_tlast = 1'b0;
  logic        s_axis_pix_tvalid = 1'b0;
  logic        s_axis_pix_tready;
  logic [31:0] m_axis_cand_tdata;
  logic        m_axis_cand_tlast;
  logic        m_axis_cand_tvalid;
  logic        m_axis_cand_tready = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sittella_rsd dut (.*);

  // CLOCKS
  // cfg_clk toggles on every rising edge of core_clk, so both rise together. Odd core edges are cfg edges.
  real    period_ns = 8.51;
  longint core_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_edges = core_edges + 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // The test sequence acts a quarter period after each edge, the stream agents after it and the
  // monitors last, all on outputs that settled at the edge.
  task automatic core_tick();
    @(posedge core_clk);
    #(0.25 * period_ns);
  endtask

  task automatic core_ticks(input int count);
    repeat (count) core_tick();
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(0.25 * period_ns);
  endtask

  task automatic agent_tick();
    @(posedge core_clk);
    #(0.4 * period_ns);
  endtask

  task automatic monitor_tick();
    @(posedge core_clk);
    #(0.6 * period_ns);
  endtask

  function automatic bit cfg_aligned();
    return core_edges[0];
  endfunction

  function automatic longint cfg_edge_count();
    return (core_edges + 1) / 2;
  endfunction

  // RESULT
  string test_name = "workload";
  bit    started = 1'b0;             // outputs are judged once the first reset has acted
  bit    finished = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR core cycle %0d: %s", core_edges, message);
      $display("BENCH FAIL");
      $finish;
    end
    // The caller must not go on in the time step that $finish ends.
    forever @(posedge core_clk);
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    longint limit = 3_000_000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit));
  end

  // RANDOM STALLS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_below(input int bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % bound);
  endfunction

  // RESETS
  // Edge numbers of the last assertion and release of each reset; a release still to come is far away.
  localparam longint FAR = 64'h3FFF_FFFF_FFFF_FFFF;

  longint core_assert_edge = 0;
  longint core_release_edge = FAR;
  longint cfg_assert_edge = 0;
  longint cfg_release_edge = FAR;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_assert_edge = core_edges;
    core_release_edge = FAR;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
  endtask

  task automatic assert_cfg_reset();
    cfg_rst_n = 1'b0;
    cfg_assert_edge = cfg_edge_count();
    cfg_release_edge = FAR;
  endtask

  task automatic release_cfg_reset();
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edge_count();
  endtask

  task automatic core_reset_pulse(input int cycles = CORE_RESET_MIN);
    assert_core_reset();
    core_ticks(cycles);
    release_core_reset();
  endtask

  task automatic cfg_reset_pulse(input int cycles = CFG_RESET_MIN);
    assert_cfg_reset();
    repeat (cycles) cfg_tick();
    release_cfg_reset();
  endtask

  // The core's outputs must be quiet from the third core edge after the assertion until the third
  // after the release, and the register slave's from the third cfg edge, as the synchronizers delay both.
  function automatic bit core_quiet();
    return core_edges >= core_assert_edge + 3 && core_edges <= core_release_edge + 1;
  endfunction

  function automatic bit cfg_quiet();
    longint edge_count = cfg_edge_count();
    return edge_count >= cfg_assert_edge + 3 && edge_count <= cfg_release_edge + 1;
  endfunction

  function automatic bit core_in_reset_window();
    return core_edges >= core_assert_edge && core_edges <= core_release_edge + 3;
  endfunction

  // PIXEL SOURCE
  logic [25:0] beats [MAX_BEATS];     // {tuser, tlast, tdata}
  int     beat_count = 0;
  int     beat_index = 0;             // next beat to offer
  bit     source_on = 1'b0;
  bit     source_flush = 1'b0;
  bit     source_gated = 1'b0;        // first pixels wait until their settings are committed
  longint source_not_before = 0;      // earliest edge at which a beat may be taken
  int     source_gap_percent = 0;
  bit     beat_taken = 1'b0;
  int     starts_accepted = 0;
  int     commits_done = 0;
  int     commit_waits = 0;           // cycles a first pixel waited for its settings
  int     beats_accepted = 0;
  longint first_beat_edge = 0;
  longint last_beat_edge = 0;
  longint start_edge [MAX_FRAMES];

  initial begin : pixel_source
    forever begin
      agent_tick();
      if (source_flush) begin
        source_flush = 1'b0;
        beat_taken = 1'b0;
        s_axis_pix_tvalid = 1'b0;
      end
      if (beat_taken) begin
        beat_taken = 1'b0;
        s_axis_pix_tvalid = 1'b0;
        beat_index++;
      end

      if (!s_axis_pix_tvalid && source_on && beat_index < beat_count
          && core_edges + 1 >= source_not_before) begin
        if (source_gated && beats[beat_index][25] && commits_done <= starts_accepted)
          commit_waits++;
        else if (!(source_gap_percent > 0 && random_below(100) < source_gap_percent)) begin
          {s_axis_pix_tuser, s_axis_pix_tlast, s_axis_pix_tdata} = beats[beat_index];
          s_axis_pix_tvalid = 1'b1;
        end
      end

      if (s_axis_pix_tvalid && s_axis_pix_tready) begin
        beat_taken = 1'b1;
        if (beats_accepted == 0)
          first_beat_edge = core_edges + 1;
        last_beat_edge = core_edges + 1;
        beats_accepted++;
        if (s_axis_pix_tuser) begin
          if (starts_accepted < MAX_FRAMES)
            start_edge[starts_accepted] = core_edges + 1;
          starts_accepted++;
        end
      end
    end
  end

  // The source must be idle or in reset when it is started again, because the flush drops a beat
  // that is still on offer.
  task automatic source_start();
    beat_index = 0;
    beats_accepted = 0;
    starts_accepted = 0;
    commit_waits = 0;
    source_flush = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic source_stop();
    source_on = 1'b0;
    source_flush = 1'b1;
  endtask

  task automatic wait_beats(input int count, input int timeout_cycles = 200_000);
    longint deadline = core_edges + timeout_cycles;
    while (beats_accepted < count) begin
      if (core_edges > deadline)
        fail($sformatf("only %0d of %0d beats accepted after %0d cycles", beats_accepted, count,
                       timeout_cycles));
      core_tick();
    end
  endtask

  // Frame of one colour, tuser on its first beat and tlast at the end of every line.
  task automatic make_plain_frame(input int lines, input logic [23:0] colour = 24'h000000);
    source_stop();
    for (int n = 0; n < lines * WIDTH; n++)
      beats[n] = {n == 0, n % WIDTH == WIDTH - 1, colour};
    beat_count = lines * WIDTH;
  endtask

  // RECORD SINK
  typedef enum int {READY_ALWAYS, READY_HALF, READY_THIRD, READY_RANDOM, READY_MANUAL} ready_policy_t;

  logic [32:0]   expected [MAX_RECORDS];   // {tlast, tdata}
  logic [32:0]   captured [MAX_RECORDS];
  int            expected_count = 0;
  int            record_index = 0;
  int            captured_count = 0;
  bit            capture_mode = 1'b0;
  ready_policy_t ready_policy = READY_ALWAYS;
  int            ready_percent = 100;
  bit            manual_ready = 1'b0;
  bit            record_held = 1'b0;
  logic [32:0]   held_record;
  longint        last_record_edge = 0;

  function automatic string record_fields(input logic [32:0] record);
    return $sformatf("%09h (row %0d, column %0d, radius %0d, low %04h, tlast %0d)", record,
                     record[31:25], record[24:18], record[17:16], record[15:0], record[32]);
  endfunction

  initial begin : record_sink
    forever begin
      logic ready;
      logic [32:0] record;

      agent_tick();
      if (!started)
        continue;
      record = {m_axis_cand_tlast, m_axis_cand_tdata};
      if (record_held && !core_in_reset_window()) begin
        if (!m_axis_cand_tvalid)
          fail("m_axis_cand_tvalid fell before the record was accepted");
        else if (record !== held_record)
          fail($sformatf("record changed while waiting: %s became %s", record_fields(held_record),
                         record_fields(record)));
      end

      case (ready_policy)
        READY_ALWAYS: ready = 1'b1;
        READY_HALF:   ready = core_edges[0];
        READY_THIRD:  ready = core_edges % 3 == 0;
        READY_RANDOM: ready = random_below(100) < ready_percent;
        default:      ready = manual_ready;
      endcase
      m_axis_cand_tready = ready;

      record_held = 1'b0;
      if (m_axis_cand_tvalid && ready) begin
        last_record_edge = core_edges + 1;
        if (capture_mode) begin
          if (captured_count >= MAX_RECORDS)
            fail("too many records captured");
          else
            captured[captured_count++] = record;
        end else if (record_index >= expected_count) begin
          fail($sformatf("record %0d received, %s, but only %0d were expected", record_index,
                         record_fields(record), expected_count));
        end else if (record !== expected[record_index]) begin
          fail($sformatf("record %0d mismatch: expected %s, received %s", record_index,
                         record_fields(expected[record_index]), record_fields(record)));
        end else begin
          record_index++;
        end
      end else if (m_axis_cand_tvalid) begin
        record_held = 1'b1;
        held_record = record;
      end
    end
  end

  task automatic expect_clear();
    expected_count = 0;
    record_index = 0;
  endtask

  task automatic expect_record(input logic [32:0] record);
    expected[expected_count++] = record;
  endtask

  // Records of a frame of one colour: rows of zero cells in a dump frame, else one empty record.
  task automatic expect_plain_frame(input int lines, input bit dump);
    int rows = (lines + 1) / 2;
    if (!dump) begin
      expect_record({1'b1, EMPTY_RECORD});
      return;
    end
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < 128; column++)
        for (int radius = 0; radius < 3; radius++)
          expect_record({row == rows - 1 && column == 127 && radius == 2, 7'(row), 7'(column),
                         2'(radius), 16'h0000});
  endtask

  task automatic wait_records(input int timeout_cycles = 200_000);
    longint deadline = core_edges + timeout_cycles;
    while (record_index < expected_count) begin
      if (core_edges > deadline)
        fail($sformatf("only %0d of %0d records received after %0d cycles", record_index,
                       expected_count, timeout_cycles));
      core_tick();
    end
  endtask

  task automatic wait_offered(input int timeout_cycles = 100_000);
    longint deadline = core_edges + timeout_cycles;
    while (m_axis_cand_tvalid !== 1'b1) begin
      if (core_edges > deadline)
        fail($sformatf("no record offered within %0d cycles", timeout_cycles));
      core_tick();
    end
  endtask

  task automatic wait_captured_frame(input int timeout_cycles = 100_000);
    longint deadline = core_edges + timeout_cycles;
    while (captured_count == 0 || captured[captured_count - 1][32] !== 1'b1) begin
      if (core_edges > deadline)
        fail($sformatf("no record with tlast within %0d cycles", timeout_cycles));
      core_tick();
    end
  endtask

  // Idle long enough to see a record that should not come.
  task automatic wait_quiet(input int cycles = 200);
    core_ticks(cycles);
  endtask

  // MONITORS

  initial begin : monitors
    forever begin
      monitor_tick();
      if (!started)
        continue;
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is %02h in functional mode", scan_out));

      if (core_quiet()) begin
        if (s_axis_pix_tready !== 1'b0)
          fail("s_axis_pix_tready is high while the core is in reset");
        if (m_axis_cand_tvalid !== 1'b0)
          fail("m_axis_cand_tvalid is high while the core is in reset");
      end
      if (core_release_edge != FAR && core_edges > core_release_edge
          && core_edges < core_release_edge + CLEARING_MIN && s_axis_pix_tready !== 1'b0)
        fail($sformatf("s_axis_pix_tready rose %0d cycles after core_rst_n, before the clearing",
                       core_edges - core_release_edge));
      if (core_release_edge != FAR && core_edges == core_release_edge + CLEARING_LIMIT
          && s_axis_pix_tready !== 1'b1)
        fail($sformatf("s_axis_pix_tready still low %0d cycles after core_rst_n", CLEARING_LIMIT));

      if (cfg_quiet() && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                          s_axil_rvalid, irq} !== 6'b0)
        fail("the register slave or irq is active while cfg_rst_n holds it in reset");
      if (s_axil_bvalid === 1'b1 && s_axil_bresp !== 2'b00)
        fail($sformatf("write response %0d, not OKAY", s_axil_bresp));
      if (s_axil_rvalid === 1'b1 && s_axil_rresp !== 2'b00)
        fail($sformatf("read response %0d, not OKAY", s_axil_rresp));
    end
  end

  // AXI4-LITE MASTER
  // The write and read channels are independent, so a write and a read may be in flight together.
  bit     write_busy = 1'b0;
  bit     read_busy = 1'b0;
  longint write_edge;                 // edge at which the last write was accepted
  longint read_edge;
  bit     write_aborted;
  bit     read_aborted;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input int response_delay = 0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    longint address_edge;
    longint data_edge;
    int waited = 0;

    while (write_busy)
      cfg_tick();
    write_busy = 1'b1;
    write_aborted = 1'b0;
    if (!cfg_aligned())
      cfg_tick();

    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    while (!(address_done && data_done)) begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        address_edge = core_edges + 2;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        data_edge = core_edges + 2;
      end
      cfg_tick();
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (!cfg_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_aborted = 1'b1;
        write_busy = 1'b0;
        return;
      end
      if (++waited > 200)
        fail($sformatf("write to %02h not accepted", address));
    end
    if (address_edge != data_edge)
      fail($sformatf("write to %02h: address accepted at edge %0d and data at %0d", address,
                     address_edge, data_edge));
    write_edge = address_edge;

    // The response follows in the next cycle and is held until bready.
    for (int n = 0; n <= response_delay; n++) begin
      if (!cfg_rst_n) begin
        write_aborted = 1'b1;
        write_busy = 1'b0;
        return;
      end
      if (s_axil_bvalid !== 1'b1)
        fail($sformatf("write to %02h: no response %0d cycles after acceptance", address, n + 1));
      if (n == response_delay)
        s_axil_bready = 1'b1;
      cfg_tick();
    end
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data,
                           input int response_delay = 0);
    int waited = 0;
    logic [31:0] first_data;

    while (read_busy)
      cfg_tick();
    read_busy = 1'b1;
    read_aborted = 1'b0;
    data = 'x;
    if (!cfg_aligned())
      cfg_tick();

    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    while (!s_axil_arready) begin
      cfg_tick();
      if (!cfg_rst_n) begin
        s_axil_arvalid = 1'b0;
        read_aborted = 1'b1;
        read_busy = 1'b0;
        return;
      end
      if (++waited > 200)
        fail($sformatf("read of %02h not accepted", address));
    end
    read_edge = core_edges + 2;
    cfg_tick();
    s_axil_arvalid = 1'b0;

    for (int n = 0; n <= response_delay; n++) begin
      if (!cfg_rst_n) begin
        read_aborted = 1'b1;
        read_busy = 1'b0;
        return;
      end
      if (s_axil_rvalid !== 1'b1)
        fail($sformatf("read of %02h: no data %0d cycles after acceptance", address, n + 1));
      if (n == 0)
        first_data = s_axil_rdata;
      else if (s_axil_rdata !== first_data)
        fail($sformatf("read of %02h: data changed from %08h to %08h while waiting for rready",
                       address, first_data, s_axil_rdata));
      if (n == response_delay)
        s_axil_rready = 1'b1;
      cfg_tick();
    end
    data = first_data;
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic write_settings(input settings_t settings);
    for (int n = 0; n < 4; n++)
      axil_write(FRAME + 8'(4 * n), settings[n]);
  endtask

  task automatic commit(input settings_t settings);
    write_settings(settings);
    axil_write(CTRL, 32'h1);
  endtask

  task automatic expect_settings(input logic [7:0] base, input settings_t settings, input string what);
    for (int n = 0; n < 4; n++)
      reg_expect(base + 8'(4 * n), settings[n], what);
  endtask

  task automatic read_status(output logic [4:0] flags);
    logic [31:0] data;
    axil_read(STATUS, data);
    flags = data[4:0];
  endtask

  task automatic read_frame_count(output int count);
    logic [31:0] data;
    axil_read(FRAME_COUNT, data);
    count = int'(data[15:0]);
  endtask

  task automatic clear_status();
    axil_write(STATUS, 32'(ALL_EVENTS));
  endtask

  // Settings of a plain frame: frame height and dump mode, other fields as given.
  function automatic settings_t plain_settings(input int lines, input bit dump, input int variant = 0);
    settings_t settings;
    settings[0] = {23'd0, dump, 8'(lines - 1)};
    settings[1] = variant == 0 ? 32'h0060_7878 : 32'h0123_4567;
    settings[2] = variant == 0 ? 32'h000A_0A08 : 32'h0015_0A1F;
    settings[3] = variant == 0 ? 32'h0000_0040 : 32'h0000_0ABC;
    return settings;
  endfunction

  // CASES FROM THE MODEL
  string       case_root = "tests/cases";
  string       case_name;
  logic [31:0] case_settings [4 * MAX_FRAMES];
  int          case_frames;
  logic [4:0]  case_status;
  int          case_cand_last;
  int          case_pixels;
  int          case_passing;

  function automatic int number_before(input string line, input string word);
    int stop;
    int start;
    string digits;
    for (int n = 0; n + word.len() <= line.len(); n++) begin
      if (line.substr(n, n + word.len() - 1) == word && n >= 2 && line[n - 1] == " ") begin
        stop = n - 2;
        start = stop;
        while (start > 0 && line[start - 1] >= "0" && line[start - 1] <= "9")
          start--;
        digits = line.substr(start, stop);
        return digits.atoi();
      end
    end
    return 0;
  endfunction

  logic [31:0] file_words [MAX_BEATS];
  logic [35:0] file_records [MAX_RECORDS];
  logic [31:0] status_word [1];

  task automatic load_case(input string name);
    string folder = {case_root, "/", name, "/"};
    int meta;
    string line;

    case_name = name;
    source_stop();
    foreach (file_words[n]) file_words[n] = '1;
    foreach (file_records[n]) file_records[n] = '1;
    foreach (case_settings[n]) case_settings[n] = '1;
    status_word[0] = '1;
    $readmemh({folder, "pixels.hex"}, file_words);
    $readmemh({folder, "expect.hex"}, file_records);
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "status.hex"}, status_word);

    beat_count = 0;
    while (beat_count < MAX_BEATS && file_words[beat_count] != '1) begin
      beats[beat_count] = file_words[beat_count][25:0];
      beat_count++;
    end
    expect_clear();
    while (expected_count < MAX_RECORDS && file_records[expected_count] != '1) begin
      expected[expected_count] = file_records[expected_count][32:0];
      expected_count++;
    end
    case_frames = 0;
    while (case_frames < MAX_FRAMES && case_settings[4 * case_frames] != '1)
      case_frames++;
    case_status = status_word[0][4:0];
    if (beat_count == 0 || expected_count == 0 || case_frames == 0 || status_word[0] == '1)
      fail($sformatf("case %s: missing or empty files in %s", name, folder));

    case_cand_last = -1;
    case_pixels = 0;
    case_passing = 0;
    meta = $fopen({folder, "meta.txt"}, "r");
    if (meta == 0)
      fail($sformatf("case %s: no meta.txt", name));
    while ($fgets(line, meta) > 0) begin
      int value;
      if ($sscanf(line, "cand_last %d", value) == 1)
        case_cand_last = value;
      if (line.len() > 6 && line.substr(0, 5) == "frame ") begin
        case_pixels += number_before(line, "pixels,");
        case_passing += number_before(line, "passing,");
      end
    end
    $fclose(meta);
    if (case_cand_last < 0)
      fail($sformatf("case %s: meta.txt gives no cand_last", name));
  endtask

  function automatic settings_t case_frame_settings(input int frame);
    settings_t settings;
    for (int n = 0; n < 4; n++)
      settings[n] = case_settings[4 * frame + n];
    return settings;
  endfunction

  // Each frame's settings are committed after the previous frame's first pixel and before its own.
  task automatic feed_settings();
    for (int frame = 1; frame < case_frames; frame++) begin
      while (starts_accepted < frame)
        cfg_tick();
      commit(case_frame_settings(frame));
      commits_done = frame + 1;
    end
  endtask

  // Streams the loaded case and compares every record; the sink policy is set by the caller.
  task automatic run_case(input int timeout_cycles = 1_000_000);
    logic [4:0] flags;
    int frames_before;
    int frames_after;
    int finished_frames = 0;
    logic [31:0] data;

    clear_status();
    read_frame_count(frames_before);
    commit(case_frame_settings(0));
    commits_done = 1;
    source_gated = 1'b1;
    capture_mode = 1'b0;
    record_index = 0;
    fork
      feed_settings();
    join_none
    source_start();

    wait_beats(beat_count, timeout_cycles);
    wait_records(timeout_cycles);
    source_on = 1'b0;
    source_gated = 1'b0;
    wait_quiet();

    for (int n = 0; n < expected_count; n++)
      finished_frames += expected[n][32];
    read_status(flags);
    if (flags !== case_status)
      fail($sformatf("case %s: STATUS flags %02h, expected %02h", case_name, flags, case_status));
    if (irq !== (flags != 0))
      fail($sformatf("case %s: irq is %b with STATUS flags %02h enabled", case_name, irq, flags));
    read_frame_count(frames_after);
    if (frames_after - frames_before != finished_frames)
      fail($sformatf("case %s: FRAME_COUNT went from %0d to %0d, expected %0d frames", case_name,
                     frames_before, frames_after, finished_frames));
    reg_expect(CAND_LAST, case_cand_last, {"CAND_LAST after ", case_name});
    $display("case %s: %0d beats, %0d records, %0d frames matched", case_name, beat_count,
             expected_count, finished_frames);
  endtask

  // START
  initial begin
    int seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;

    assert_core_reset();
    assert_cfg_reset();
    core_ticks(8);
    release_cfg_reset();
    release_core_reset();
    started = 1'b1;
    axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));

    case (test_name)
      "workload":     test_workload();
      "sameword":     test_case_run("sameword", READY_ALWAYS);
      "radius_k":     test_case_run("radius_k", READY_ALWAYS);
      "row_close":    test_case_run("row_close", READY_ALWAYS);
      "backpressure": test_case_run("backpressure", READY_HALF);
      "frame_errors": test_case_run("frame_errors", READY_ALWAYS);
      "overflow":     test_case_run("overflow", READY_ALWAYS);
      "settings":     test_case_run("settings", READY_ALWAYS);
      "order":        test_case_run("settings", READY_THIRD);
      "stalls":       test_stalls();
      "resets":       test_resets();
      "axil":         test_axil();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

  // TESTS
  task automatic test_case_run(input string name, input ready_policy_t policy);
    load_case(name);
    ready_policy = policy;
    run_case();
  endtask

  task automatic test_workload();
    real pixels_per_cycle;

    load_case("workload");
    ready_policy = READY_ALWAYS;
    run_case();
    if (commit_waits > 0)
      fail($sformatf("the source waited %0d cycles for settings, so the workload was not always valid",
                     commit_waits));
    pixels_per_cycle = real'(beats_accepted) / real'(last_beat_edge - first_beat_edge + 1);
    if (case_pixels > 0)
      $display("passing pixels %0d of %0d (%0.1f%%)", case_passing, case_pixels,
               100.0 * case_passing / case_pixels);
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    if (pixels_per_cycle < 0.9)
      fail($sformatf("workload ran at %0.4f pixels per cycle, below 0.9", pixels_per_cycle));
  endtask

  task automatic test_stalls();
    source_gap_percent = 30;
    ready_policy = READY_RANDOM;
    ready_percent = 60;
    load_case("radius_k");
    run_case();
    load_case("frame_errors");
    run_case();
  endtask

  `include "sittella_rsd_tb_resets.svh"
  `include "sittella_rsd_tb_axil.svh"

endmodule
