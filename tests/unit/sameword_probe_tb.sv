`timescale 1ns / 1ps

module sameword_probe_tb;

  // REGISTER MAP
  localparam logic [7:0] CTRL   = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] FRAME  = 8'h10;

  localparam int  MAX_BEATS   = 1 << 18;
  localparam int  MAX_RECORDS = 1 << 16;
  localparam int  MAX_FRAMES  = 64;
  localparam real PERIOD      = 8.51;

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
  // cfg_clk toggles at every rising edge of core_clk, so both rise together.
  longint core_edges = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      core_edges++;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic core_tick();
    @(posedge core_clk);
    #(0.25 * PERIOD);
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(0.25 * PERIOD);
  endtask

  task automatic agent_tick();
    @(posedge core_clk);
    #(0.4 * PERIOD);
  endtask

  // BANK COUNTERS
  localparam string BANK_NAMES [6] = '{"r3_even", "r3_odd", "r5_even", "r5_odd", "r7_even", "r7_odd"};

  function automatic string padded(input string text, input int width);
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
  endfunction

  bit                    counting = 1'b0;
  logic [5:0][31:0]      votes;
  logic [5:0][31:0]      retires;
  logic [5:0][2:0][31:0] vote_pairs;
  logic [5:0][2:0][31:0] retire_pairs;
  logic [5:0][31:0]      disagreements;

`define COUNT_BANK(INDEX, BANK) \
  sameword_bank_counter u_count_``BANK ( \
    .clock          (core_clk), \
    .enable         (counting), \
    .add_valid      (dut.u_bank_``BANK.add_valid), \
    .add_retire     (dut.u_bank_``BANK.add_op.retire), \
    .add_address    (dut.u_bank_``BANK.add_op.address), \
    .forward_select (dut.u_bank_``BANK.forward_select), \
    .votes          (votes[INDEX]), \
    .retires        (retires[INDEX]), \
    .vote_pairs     (vote_pairs[INDEX]), \
    .retire_pairs   (retire_pairs[INDEX]), \
    .disagreements  (disagreements[INDEX]) \
  );

  `COUNT_BANK(0, r3_even)
  `COUNT_BANK(1, r3_odd)
  `COUNT_BANK(2, r5_even)
  `COUNT_BANK(3, r5_odd)
  `COUNT_BANK(4, r7_even)
  `COUNT_BANK(5, r7_odd)

`undef COUNT_BANK

  // CASE FILES
  string       case_folder = "tests/cases/sameword";
  logic [31:0] pixel_words [MAX_BEATS];
  logic [35:0] record_words [MAX_RECORDS];
  logic [31:0] settings_words [4 * MAX_FRAMES];
  logic [31:0] status_word [1];
  int          beat_count = 0;
  int          record_count = 0;
  int          frame_count = 0;

  task automatic load_case();
    foreach (pixel_words[n]) pixel_words[n] = '1;
    foreach (record_words[n]) record_words[n] = '1;
    foreach (settings_words[n]) settings_words[n] = '1;
    status_word[0] = '1;
    $readmemh({case_folder, "/pixels.hex"}, pixel_words);
    $readmemh({case_folder, "/expect.hex"}, record_words);
    $readmemh({case_folder, "/settings.hex"}, settings_words);
    $readmemh({case_folder, "/status.hex"}, status_word);
    while (beat_count < MAX_BEATS && pixel_words[beat_count] != '1)
      beat_count++;
    while (record_count < MAX_RECORDS && record_words[record_count] != '1)
      record_count++;
    while (frame_count < MAX_FRAMES && settings_words[4 * frame_count] != '1)
      frame_count++;
  endtask

  // RESULT
  int     mismatches = 0;
  string  problems = "";
  longint first_beat_edge = 0;
  longint last_record_edge = 0;

  task automatic note_problem(input string text);
    problems = problems == "" ? text : {problems, "; ", text};
  endtask

  task automatic report(input string ending);
    int fewest = -1;
    int fewest_bank = 0;
    string missing = "";
    int disagreeing = 0;

    $display("");
    $display("same-word pairs by bank, from %s", case_folder);
    $display("bank     votes  retires  distance 1  distance 2  distance 3  with a retire");
    for (int bank = 0; bank < 6; bank++) begin
      $display("%s  %5d  %7d  %10d  %10d  %10d  %13d", padded(BANK_NAMES[bank], 7), votes[bank], retires[bank],
               vote_pairs[bank][0], vote_pairs[bank][1], vote_pairs[bank][2],
               retire_pairs[bank][0] + retire_pairs[bank][1] + retire_pairs[bank][2]);
      if (vote_pairs[bank][0] == 0)
        missing = {missing, " ", BANK_NAMES[bank]};
      if (fewest < 0 || vote_pairs[bank][0] < fewest) begin
        fewest = vote_pairs[bank][0];
        fewest_bank = bank;
      end
      disagreeing += disagreements[bank];
    end
    $display("");

    if (ending != "")
      note_problem(ending);
    if (missing != "")
      note_problem({"no same-word vote pair at distance 1 in", missing});
    if (disagreeing != 0)
      note_problem($sformatf("%0d add stage samples where forward_select and the operation addresses disagree",
                             disagreeing));
    if (mismatches != 0)
      note_problem($sformatf("%0d of %0d records differ from expect.hex", mismatches, record_count));

    if (problems == "") begin
      $display("SAMEWORD PASS: fewest same-word vote pairs at distance 1 is %0d (%s), %0d records match, %0d cycles",
               fewest, BANK_NAMES[fewest_bank], record_count, last_record_edge - first_beat_edge);
      $finish;
    end
    $display("SAMEWORD FAIL: %s", problems);
    $fatal(1, "same-word probe failed");
  endtask

  // WATCHDOG
  initial begin
    static longint limit = 100_000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * PERIOD);
    report($sformatf("timed out after %0d core cycles", limit));
  end

  // PIXEL SOURCE
  // A first pixel waits until the settings of its frame are committed.
  bit source_on = 1'b0;
  bit beat_taken = 1'b0;
  int beat_index = 0;
  int beats_accepted = 0;
  int starts_accepted = 0;
  int commits_done = 0;

  initial begin
    forever begin
      agent_tick();
      if (beat_taken) begin
        beat_taken = 1'b0;
        s_axis_pix_tvalid = 1'b0;
        beat_index++;
      end

      if (!s_axis_pix_tvalid && source_on && beat_index < beat_count
          && !(pixel_words[beat_index][25] && commits_done <= starts_accepted)) begin
        {s_axis_pix_tuser, s_axis_pix_tlast, s_axis_pix_tdata} = pixel_words[beat_index][25:0];
        s_axis_pix_tvalid = 1'b1;
      end

      if (s_axis_pix_tvalid && s_axis_pix_tready) begin
        beat_taken = 1'b1;
        if (beats_accepted == 0)
          first_beat_edge = core_edges + 1;
        beats_accepted++;
        if (s_axis_pix_tuser)
          starts_accepted++;
      end
    end
  end

  // RECORD SINK
  int records_received = 0;

  initial begin
    forever begin
      agent_tick();
      if (!source_on)
        continue;
      m_axis_cand_tready = 1'b1;
      if (m_axis_cand_tvalid) begin
        logic [32:0] record;
        record = {m_axis_cand_tlast, m_axis_cand_tdata};
        if (records_received >= record_count || record !== record_words[records_received][32:0]) begin
          mismatches++;
          if (mismatches <= 5)
            $display("record %0d: expected %09h, received %09h", records_received,
                     records_received < record_count ? record_words[records_received][32:0] : 33'h0, record);
        end
        records_received++;
        last_record_edge = core_edges + 1;
      end
    end
  end

  // AXI4-LITE MASTER
  // A write is taken when awready and wready rise together, and its response is awaited.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    cfg_tick();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      cfg_tick();
      if (++waited > 200)
        report($sformatf("write to %02h not accepted", address));
    end
    cfg_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    while (s_axil_bvalid !== 1'b1) begin
      cfg_tick();
      if (++waited > 200)
        report($sformatf("no write response from %02h", address));
    end
    cfg_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    cfg_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) begin
      cfg_tick();
      if (++waited > 200)
        report($sformatf("read of %02h not accepted", address));
    end
    cfg_tick();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      cfg_tick();
      if (++waited > 200)
        report($sformatf("no read data from %02h", address));
    end
    data = s_axil_rdata;
    cfg_tick();
    s_axil_rready = 1'b0;
  endtask

  task automatic commit(input int frame);
    for (int n = 0; n < 4; n++)
      axil_write(FRAME + 8'(4 * n), settings_words[4 * frame + n]);
    axil_write(CTRL, 32'h1);
  endtask

  // Each later frame is committed after the previous first pixel and before its own.
  task automatic feed_settings();
    for (int frame = 1; frame < frame_count; frame++) begin
      while (starts_accepted < frame)
        cfg_tick();
      commit(frame);
      commits_done = frame + 1;
    end
  endtask

  // RUN
  initial begin
    logic [31:0] status;

    // The design's assertions see unknown resets until the synchronizers have clocked twice.
    $assertoff(0, dut);

    void'($value$plusargs("case=%s", case_folder));
    load_case();
    if (beat_count == 0 || record_count == 0 || frame_count == 0 || status_word[0] == '1)
      report({"missing or empty files in ", case_folder});

    repeat (8) core_tick();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton(0, dut);
    counting = 1'b1;

    axil_write(STATUS, 32'h1F);
    commit(0);
    commits_done = 1;
    fork
      feed_settings();
    join_none
    source_on = 1'b1;

    while (beats_accepted < beat_count || records_received < record_count)
      core_tick();
    repeat (200) core_tick();

    axil_read(STATUS, status);
    if (status[4:0] !== status_word[0][4:0])
      note_problem($sformatf("STATUS flags %02h, expected %02h", status[4:0], status_word[0][4:0]));
    report("");
  end

endmodule
