  // RESET TESTS
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(input int kind);
    return kind == RESET_CORE ? "core_rst_n" : kind == RESET_CFG ? "cfg_rst_n" : "both resets";
  endfunction

  task automatic test_resets();
    reset_mid_traffic();
    reset_during_event();
    reset_during_commit();
  endtask

  task automatic expect_flags(input logic [4:0] value, input string what);
    logic [4:0] flags;
    read_status(flags);
    if (flags !== value)
      fail($sformatf("%s: STATUS flags %02h, expected %02h", what, flags, value));
  endtask

  task automatic expect_frame_count(input int value, input string what);
    int count;
    read_frame_count(count);
    if (count != value)
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, count, value));
  endtask

  // A reset pulse of the minimum length, for a process of its own.
  task automatic reset_pulse(input int kind);
    fork
      if (kind != RESET_CFG) core_reset_pulse();
      if (kind != RESET_CORE) cfg_reset_pulse();
    join
  endtask

  // MID-TRAFFIC
  task automatic reset_mid_traffic();
    settings_t settings;
    logic [31:0] data;
    int frames;

    load_case("row_close");
    settings = case_frame_settings(0);
    ready_policy = READY_ALWAYS;
    capture_mode = 1'b0;
    clear_status();
    read_frame_count(frames);
    commit(settings);

    // core_rst_n while pixels stream, the frame offered again in the first cycle after it
    source_start();
    wait_beats(beat_count / 2);
    source_stop();
    core_reset_pulse();
    record_index = 0;
    source_start();
    axil_read(STATUS, data);
    if (data[8] !== 1'b0)
      fail("CORE_READY is set during the clearing after core_rst_n");
    expect_flags(5'h00, "after core_rst_n in mid-frame");
    expect_settings(FRAME_ACT, settings, "committed set after core_rst_n");
    reg_expect(IRQ_ENABLE, 32'(ALL_EVENTS), "IRQ_ENABLE after core_rst_n");
    reg_expect(CAND_LAST, 32'h0, "CAND_LAST after core_rst_n");
    expect_frame_count(frames, "after core_rst_n in mid-frame");
    wait_beats(beat_count);
    wait_records();
    wait_quiet();
    expect_flags(FRAME_DONE, "frame after core_rst_n");
    expect_frame_count(frames + 1, "frame after core_rst_n");
    reg_expect(STATUS, CORE_READY | 32'(FRAME_DONE), "STATUS after the clearing");

    // core_rst_n while records leave: the offered record is withdrawn and the frame lost
    clear_status();
    record_index = 0;
    source_start();
    wait_beats(beat_count);
    while (record_index < expected_count / 2)
      core_tick();
    core_reset_pulse();
    record_index = 0;
    source_start();
    expect_flags(5'h00, "after core_rst_n while records leave");
    expect_frame_count(frames + 1, "after core_rst_n while records leave");
    wait_beats(beat_count);
    wait_records();
    wait_quiet();
    expect_flags(FRAME_DONE, "frame after the second core_rst_n");
    expect_frame_count(frames + 2, "frame after the second core_rst_n");

    // cfg_rst_n in mid-frame: the core runs on with its loaded set, a read in the first cycle after it
    clear_status();
    record_index = 0;
    source_start();
    wait_beats(beat_count / 2);
    if (!cfg_aligned())
      core_tick();
    cfg_reset_pulse();
    axil_read(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after cfg_rst_n returned %08h", data));
    expect_settings(FRAME, RESET_SETTINGS, "staging after cfg_rst_n");
    expect_settings(FRAME_ACT, RESET_SETTINGS, "committed set after cfg_rst_n");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cfg_rst_n");
    expect_frame_count(0, "after cfg_rst_n");
    expect_flags(5'h00, "after cfg_rst_n in mid-frame");
    wait_beats(beat_count);
    wait_records();
    wait_quiet();
    expect_flags(FRAME_DONE, "frame across cfg_rst_n");
    expect_frame_count(1, "frame across cfg_rst_n");
    if (irq !== 1'b0)
      fail("irq is high with IRQ_ENABLE at its reset value");
    axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
    cfg_tick();
    cfg_tick();
    if (irq !== 1'b1)
      fail("irq stays low after FRAME_DONE was enabled");

    // The next frame starts after the reset and takes the reset values: 64 lines, no dump.
    clear_status();
    make_plain_frame(64);
    expect_clear();
    expect_plain_frame(64, 1'b0);
    source_start();
    wait_beats(beat_count);
    wait_records();
    wait_quiet();
    expect_flags(FRAME_DONE, "frame with the reset settings");

    // core_rst_n in a candidate frame, once in mid-frame and once while its last rows drain; the
    // case then runs again from its start and must match the model.
    load_case("overflow");
    for (int point = 0; point < 2; point++) begin
      clear_status();
      commit(case_frame_settings(0));
      commits_done = 1;
      source_gated = 1'b1;
      record_index = 0;
      source_start();
      if (point == 0) begin
        wait_beats(beat_count / 3);
      end else begin
        wait_beats(beat_count / 2);
        core_ticks(400);
      end
      source_stop();
      core_reset_pulse();
      record_index = 0;
      run_case();
    end

    // Both resets together while records leave, each released with an access in its first cycle
    load_case("row_close");
    clear_status();
    commit(settings);
    source_start();
    wait_beats(beat_count);
    while (record_index < expected_count / 2)
      core_tick();
    if (!cfg_aligned())
      core_tick();
    source_stop();
    fork
      begin
        core_reset_pulse();
        make_plain_frame(2);
        expect_clear();
        expect_plain_frame(2, 1'b1);
        source_start();
      end
      begin
        cfg_reset_pulse();
        axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
      end
    join
    commit(plain_settings(2, 1'b1));
    if (starts_accepted != 0)
      fail("the first pixel after both resets was taken before the settings were committed");
    reg_expect(IRQ_ENABLE, 32'(ALL_EVENTS), "IRQ_ENABLE written in the first cycle after cfg_rst_n");
    expect_frame_count(0, "after both resets");
    reg_expect(CAND_LAST, 32'h0, "CAND_LAST after both resets");
    wait_beats(beat_count);
    wait_records();
    wait_quiet();
    expect_flags(FRAME_DONE, "frame after both resets");
    expect_frame_count(1, "frame after both resets");
    $display("resets: mid-traffic resets passed");
  endtask

  // EVENT CROSSING
  // A one-line frame sends one empty record. The sink holds it so that its acceptance lands at a
  // known edge T, and the reset starts at T-3 to T+4 while FRAME_DONE crosses to the cfg domain.
  task automatic plain_frame_counted(inout int frames, input string what);
    clear_status();
    expect_clear();
    expect_plain_frame(1, 1'b0);
    capture_mode = 1'b0;
    ready_policy = READY_ALWAYS;
    source_start();
    wait_beats(beat_count);
    wait_records();
    wait_quiet(40);
    expect_frame_count(frames + 1, what);
    expect_flags(FRAME_DONE, what);
    frames++;
  endtask

  task automatic reset_during_event();
    settings_t short_set = plain_settings(1, 1'b0);
    int frames;

    commit(short_set);
    make_plain_frame(1);
    read_frame_count(frames);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int step = 0; step < 16; step++) begin
        int offset = step / 2 - 3;
        int count;
        int delivered;
        longint accept_edge;
        longint reset_edge;
        logic [4:0] flags;
        string what = $sformatf("%s at %0d cycles from the last record", reset_name(kind), offset);
        if ($test$plusargs("verbose")) $display("%0d: %s", core_edges, what);

        // Each offset after an odd and an even number of frames, so the toggle starts at 0 and 1.
        plain_frame_counted(frames, {"frame before ", what});
        if (step % 2 == 1)
          plain_frame_counted(frames, {"second frame before ", what});
        clear_status();

        capture_mode = 1'b1;
        captured_count = 0;
        manual_ready = 1'b0;
        ready_policy = READY_MANUAL;
        source_start();
        wait_offered();
        accept_edge = core_edges + 4;
        reset_edge = accept_edge + offset;
        for (int cycle = 0; cycle <= 8; cycle++) begin
          if (cycle == offset + 3)
            fork
              reset_pulse(kind);
            join_none
          if (cycle == 3)
            manual_ready = 1'b1;
          core_tick();
        end
        while (!(core_rst_n && cfg_rst_n))
          core_tick();
        ready_policy = READY_ALWAYS;
        capture_mode = 1'b0;
        source_on = 1'b0;
        wait_quiet(40);

        if (captured_count > 1 || (captured_count == 1 && captured[0] !== {1'b1, EMPTY_RECORD}))
          fail($sformatf("%s: %0d records, first %09h, instead of one empty record", what,
                         captured_count, captured[0]));
        if (kind == RESET_CFG && captured_count != 1)
          fail($sformatf("%s: the empty record was lost though the core was not reset", what));
        read_frame_count(count);
        read_status(flags);
        delivered = count - (kind == RESET_CORE ? frames : 0);
        if (delivered < 0 || delivered > 1)
          fail($sformatf("%s: FRAME_COUNT %0d after %0d frames", what, count, frames));
        if (flags !== (delivered == 1 ? FRAME_DONE : 5'h00))
          fail($sformatf("%s: STATUS flags %02h with FRAME_COUNT %0d", what, flags, count));
        if (delivered == 1 && captured_count == 0)
          fail($sformatf("%s: FRAME_DONE for a frame whose record was withdrawn", what));

        // The event must not come again.
        clear_status();
        wait_quiet(60);
        expect_flags(5'h00, {what, ", after clearing"});
        expect_frame_count(count, {what, ", after clearing"});
        frames = count;
        if (kind != RESET_CORE) begin
          axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
          commit(short_set);
        end
      end
    end
    plain_frame_counted(frames, "frame after the event crossing tests");
    $display("resets: FRAME_DONE crossing with each reset at 8 offsets and both toggle values passed");
  endtask

  // COMMIT CROSSING
  // The reset starts at E-3 to E+4 around the edge E at which the COMMIT write is accepted.
  task automatic reset_during_commit();
    settings_t old_set = plain_settings(1, 1'b0);
    settings_t new_set = plain_settings(2, 1'b1, 1);
    longint start;
    longint latency;
    int frames;

    if (!cfg_aligned())
      core_tick();
    start = core_edges;
    axil_write(SCORE, RESET_SETTINGS[3]);
    latency = write_edge - start;
    read_frame_count(frames);

    for (int kind = RESET_CORE; kind <= RESET_CFG; kind++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        string what = $sformatf("%s at %0d cycles from COMMIT", reset_name(kind), offset);

        commit(old_set);
        write_settings(new_set);
        if (!cfg_aligned())
          core_tick();
        start = core_edges;
        fork
          axil_write(CTRL, 32'h1);
        join_none
        for (int step = 0; step < latency + offset - 1; step++)
          core_tick();
        if (kind == RESET_CORE) begin
          source_stop();
          core_reset_pulse();
          make_plain_frame(2);
          expect_clear();
          expect_plain_frame(2, 1'b1);
          capture_mode = 1'b0;
          source_start();
          while (write_busy)
            cfg_tick();
          if (write_edge != start + latency)
            fail($sformatf("%s: COMMIT accepted at edge %0d, planned %0d", what, write_edge,
                           start + latency));
          expect_settings(FRAME_ACT, new_set, {"committed set after ", what});
          wait_beats(beat_count);
          wait_records();
          wait_quiet(40);
          expect_frame_count(frames + 1, what);
          frames++;
        end else begin
          cfg_reset_pulse();
          axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
          expect_settings(FRAME_ACT, RESET_SETTINGS, {"committed set after ", what});
          expect_settings(FRAME, RESET_SETTINGS, {"staging after ", what});
          reg_expect(IRQ_ENABLE, 32'(ALL_EVENTS), {"IRQ_ENABLE written in the first cycle after ", what});
          frames = 0;
        end
      end
    end
    $display("resets: COMMIT crossing with each reset at 8 offsets passed");
  endtask
