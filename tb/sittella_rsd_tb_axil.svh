  // REGISTER TESTS
  longint write_latency;              // core edges from a write's first cycle to its acceptance
  longint read_latency;

  task automatic test_axil();
    axil_register_map();
    axil_read_write_collision();
    axil_clear_against_event();
    axil_commit_at_first_pixel();
    axil_staging_during_frame();
  endtask

  // A beat without TUSER while the input waits for a start, taken at the given edge.
  task automatic idle_beat(input longint taken_edge);
    source_stop();
    beats[0] = {1'b0, 1'b0, 24'h102030};
    beat_count = 1;
    source_not_before = taken_edge;
    source_start();
  endtask

  task automatic measure_latencies();
    logic [31:0] data;
    longint start;

    if (!cfg_aligned())
      core_tick();
    start = core_edges;
    axil_read(ID, data);
    read_latency = read_edge - start;
    if (!cfg_aligned())
      core_tick();
    start = core_edges;
    axil_write(SCORE, RESET_SETTINGS[3]);
    write_latency = write_edge - start;
  endtask

  // MAP, ACCESS AND BYTE ENABLES
  task automatic axil_register_map();
    logic [31:0] data;

    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(STATUS, 32'h0, "STATUS during the clearing");
    expect_settings(FRAME, RESET_SETTINGS, "staging reset values");
    expect_settings(FRAME_ACT, RESET_SETTINGS, "committed reset values");
    reg_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
    reg_expect(CAND_LAST, 32'h0, "CAND_LAST reset value");
    reg_expect(IRQ_ENABLE, 32'(ALL_EVENTS), "IRQ_ENABLE");
    while (core_edges < CLEARING_LIMIT + 16)
      core_tick();
    reg_expect(STATUS, CORE_READY, "STATUS after the clearing");

    // Unlisted addresses and read-only registers
    reg_expect(8'h38, 32'h0, "unlisted address");
    reg_expect(8'hFC, 32'h0, "unlisted address");
    reg_expect(CTRL, 32'h0, "CTRL");
    axil_write(8'hFC, 32'hFFFF_FFFF);
    axil_write(ID, 32'h0);
    axil_write(FRAME_ACT, 32'hFFFF_FFFF);
    axil_write(FRAME_COUNT, 32'hFFFF_FFFF);
    axil_write(CAND_LAST, 32'hFFFF_FFFF);
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_expect(FRAME_ACT, RESET_SETTINGS[0], "FRAME_ACT after a write");
    reg_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    reg_expect(CAND_LAST, 32'h0, "CAND_LAST after a write");

    // Writable bits, responses held until bready and data until rready
    for (int n = 0; n < 4; n++) begin
      axil_write(FRAME + 8'(4 * n), 32'hFFFF_FFFF, 4'hF, 3);
      axil_read(FRAME + 8'(4 * n), data, 3);
      if (data !== WRITABLE_BITS[n])
        fail($sformatf("staging register %02h keeps %08h of all ones, expected %08h", FRAME + 4 * n,
                       data, WRITABLE_BITS[n]));
    end
    axil_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'(ALL_EVENTS), "IRQ_ENABLE written with all ones");

    // Byte enables, one byte at a time into every staging register
    for (int n = 0; n < 4; n++) begin
      logic [31:0] value = 32'h0;
      axil_write(FRAME + 8'(4 * n), 32'h0);
      for (int lane = 0; lane < 4; lane++) begin
        value[8 * lane +: 8] = 8'hA5 ^ 8'(lane);
        axil_write(FRAME + 8'(4 * n), value & (32'hFF << 8 * lane) | 32'h5A5A_5A5A & ~(32'hFF << 8 * lane),
                   4'(1 << lane));
        reg_expect(FRAME + 8'(4 * n), value & WRITABLE_BITS[n],
                   $sformatf("staging register after a write of byte %0d", lane));
      end
    end
    write_settings(RESET_SETTINGS);
    axil_write(FRAME, 32'h0000_0105);
    axil_write(CTRL, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(FRAME_ACT, RESET_SETTINGS[0], "COMMIT without byte 0");
    axil_write(CTRL, 32'h0000_0001, 4'b0001);
    reg_expect(FRAME_ACT, 32'h0000_0105, "COMMIT with byte 0");
    commit(RESET_SETTINGS);

    // STATUS clear, byte enables and the interrupt
    axil_write(IRQ_ENABLE, 32'h0);
    idle_beat(0);
    wait_beats(1);
    core_ticks(30);
    reg_expect(STATUS, CORE_READY | 32'(START_MISSING), "STATUS after a beat without TUSER");
    if (irq !== 1'b0)
      fail("irq is high with every flag disabled");
    axil_write(IRQ_ENABLE, 32'(START_MISSING));
    cfg_tick();
    cfg_tick();
    if (irq !== 1'b1)
      fail("irq stays low with START_MISSING set and enabled");
    axil_write(STATUS, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(STATUS, CORE_READY | 32'(START_MISSING), "STATUS after a clear without byte 0");
    axil_write(STATUS, 32'(FRAME_DONE));
    reg_expect(STATUS, CORE_READY | 32'(START_MISSING), "STATUS after clearing another flag");
    axil_write(STATUS, 32'(START_MISSING), 4'b0001);
    reg_expect(STATUS, CORE_READY, "STATUS after clearing START_MISSING");
    cfg_tick();
    cfg_tick();
    if (irq !== 1'b0)
      fail("irq stays high after its flag was cleared");
    axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
    $display("axil: register map, byte enables and interrupt passed");
  endtask

  // READ AND WRITE OF ONE REGISTER
  // The read starts one cfg cycle before, with or after the write. When both are accepted at
  // the same edge the read must return the old value.
  task automatic axil_read_write_collision();
    bit met = 1'b0;

    for (int target = 0; target < 3; target++) begin
      logic [7:0] address = target == 0 ? GATE : target == 1 ? SCORE : IRQ_ENABLE;
      logic [31:0] mask = target == 0 ? WRITABLE_BITS[1] : target == 1 ? WRITABLE_BITS[3] : 32'h1F;
      for (int shift = -1; shift <= 1; shift++) begin
        logic [31:0] old_value = 32'h0135_7531 * (target + 2 * shift + 7) & mask;
        logic [31:0] new_value = ~old_value & mask;
        logic [31:0] data;

        axil_write(address, old_value);
        if (!cfg_aligned())
          core_tick();
        fork
          begin
            if (shift < 0)
              cfg_tick();
            axil_write(address, new_value);
          end
          begin
            if (shift > 0)
              cfg_tick();
            axil_read(address, data);
          end
        join
        if (read_edge <= write_edge && data !== old_value)
          fail($sformatf("register %02h read at edge %0d, write at %0d: read %08h, expected the old %08h",
                         address, read_edge, write_edge, data, old_value));
        if (read_edge > write_edge && data !== new_value)
          fail($sformatf("register %02h read at edge %0d, write at %0d: read %08h, expected the new %08h",
                         address, read_edge, write_edge, data, new_value));
        if (read_edge == write_edge)
          met = 1'b1;
      end
    end
    if (!met)
      fail("a read and a write of one register were never accepted at the same edge");
    write_settings(RESET_SETTINGS);
    axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
    $display("axil: read and write of one register passed");
  endtask

  // W1C AGAINST THE EVENT
  // Reads accepted at successive edges find the edge S at which START_MISSING is set. A clear
  // accepted at S must leave the flag set, one cfg cycle earlier too, and one cycle later clears it.
  task automatic axil_clear_against_event();
    longint start;
    longint beat_edge;
    longint set_edge = -1;
    logic [31:0] data;

    measure_latencies();
    for (int step = 0; step <= 12 && set_edge < 0; step++) begin
      clear_status();
      core_ticks(20);
      if (!cfg_aligned())
        core_tick();
      start = core_edges;
      beat_edge = start + 32;
      idle_beat(beat_edge);
      core_ticks(int'(beat_edge + 2 * step - read_latency - start));
      axil_read(STATUS, data);
      if (step == 0 && data[2])
        fail("START_MISSING is set before its beat was taken");
      if (read_edge != beat_edge + 2 * step)
        fail($sformatf("STATUS read accepted at edge %0d, planned %0d", read_edge, beat_edge + 2 * step));
      if (last_beat_edge != beat_edge)
        fail($sformatf("beat taken at edge %0d, planned %0d", last_beat_edge, beat_edge));
      if (data[2])
        set_edge = read_edge - 2 - beat_edge;
    end
    if (set_edge < 0)
      fail("START_MISSING did not appear within 24 cycles of its beat");
    $display("axil: START_MISSING is set %0d core cycles after its beat", set_edge);

    for (int shift = -2; shift <= 2; shift += 2) begin
      logic expected_flag = shift <= 0;

      clear_status();
      core_ticks(20);
      if (!cfg_aligned())
        core_tick();
      start = core_edges;
      beat_edge = start + 32;
      idle_beat(beat_edge);
      core_ticks(int'(beat_edge + set_edge + shift - write_latency - start));
      axil_write(STATUS, 32'(START_MISSING));
      if (write_edge != beat_edge + set_edge + shift)
        fail($sformatf("STATUS clear accepted at edge %0d, planned %0d", write_edge,
                       beat_edge + set_edge + shift));
      core_ticks(20);
      axil_read(STATUS, data);
      if (data[2] !== expected_flag)
        fail($sformatf("clear of START_MISSING %0d cycles from the edge that sets it leaves it at %b",
                       shift, data[2]));
    end
    clear_status();
    $display("axil: STATUS clear against its event passed");
  endtask

  // COMMIT AGAINST A FRAME'S FIRST PIXEL
  // The first pixel is taken at P = E + d around the edge E at which COMMIT is accepted. Up to E
  // the frame must run with the older set; the new one must be in use by three cfg cycles later.
  task automatic axil_commit_at_first_pixel();
    settings_t old_set = plain_settings(1, 1'b0);
    settings_t new_set = plain_settings(2, 1'b1, 1);
    bit new_seen = 1'b0;

    make_plain_frame(2);
    for (int shift = -3; shift <= 6; shift++) begin
      longint start;
      longint commit_edge;
      bit is_old;
      bit is_new;

      if ($test$plusargs("verbose"))
        $display("%0d: first pixel %0d cycles from COMMIT", core_edges, shift);
      commit(old_set);
      write_settings(new_set);
      clear_status();
      capture_mode = 1'b1;
      captured_count = 0;
      ready_policy = READY_ALWAYS;
      if (!cfg_aligned())
        core_tick();
      start = core_edges;
      commit_edge = start + 8 + write_latency;
      source_not_before = commit_edge + shift;
      source_start();
      core_ticks(8);
      axil_write(CTRL, 32'h1);
      if (write_edge != commit_edge)
        fail($sformatf("COMMIT accepted at edge %0d, planned %0d", write_edge, commit_edge));
      wait_beats(beat_count);
      if (start_edge[0] != commit_edge + shift)
        fail($sformatf("first pixel taken at edge %0d, planned %0d", start_edge[0], commit_edge + shift));
      wait_captured_frame();
      wait_quiet();
      capture_mode = 1'b0;

      is_old = captured_count == 1 && captured[0] === {1'b1, EMPTY_RECORD};
      expect_clear();
      expect_plain_frame(2, 1'b1);
      is_new = captured_count == expected_count;
      for (int n = 0; n < captured_count && is_new; n++)
        is_new = captured[n] === expected[n];
      expect_clear();
      if (!is_old && !is_new)
        fail($sformatf("first pixel %0d cycles from COMMIT: %0d records that match neither set",
                       shift, captured_count));
      if (shift <= 0 && !is_old)
        fail($sformatf("first pixel %0d cycles from COMMIT ran with the new set", shift));
      if (shift >= 6 && !is_new)
        fail($sformatf("first pixel %0d cycles after COMMIT ran with the old set", shift));
      if (new_seen && is_old)
        fail($sformatf("first pixel %0d cycles from COMMIT ran with the old set after a nearer one had the new",
                       shift));
      new_seen |= is_new;
    end
    source_not_before = 0;
    $display("axil: COMMIT against the first pixel passed");
  endtask

  // STAGING WRITES AND COMMIT DURING A FRAME
  task automatic axil_staging_during_frame();
    settings_t running_set = plain_settings(4, 1'b1);
    settings_t next_set = plain_settings(1, 1'b0, 1);

    commit(running_set);
    make_plain_frame(4);
    expect_clear();
    expect_plain_frame(4, 1'b1);
    capture_mode = 1'b0;
    source_start();
    wait_beats(200);
    write_settings(next_set);
    expect_settings(FRAME, next_set, "staging written during a frame");
    expect_settings(FRAME_ACT, running_set, "committed set during staging writes");
    axil_write(CTRL, 32'h1);
    if (beats_accepted >= beat_count)
      fail("the frame ended before COMMIT, so the test did not commit during it");
    expect_settings(FRAME_ACT, next_set, "committed set after COMMIT during a frame");
    wait_beats(beat_count);
    wait_records();

    make_plain_frame(1);
    expect_clear();
    expect_plain_frame(1, 1'b0);
    source_start();
    wait_beats(beat_count);
    wait_records();
    wait_quiet();
    commit(RESET_SETTINGS);
    $display("axil: staging writes and COMMIT during a frame passed");
  endtask
