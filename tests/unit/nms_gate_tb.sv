// Unit testbench of the smoother and suppression with the test enable pulsed in every cycle.
`timescale 1ns / 1ps

module nms_gate_tb;
  import rsd_pkg::*;

  localparam int MAX_WORDS   = 1 << 12;
  localparam int MAX_RECORDS = 1 << 10;
  localparam int WATCHDOG    = 20_000;  // cycles after reset
  localparam int FIRST_CELL  = 2;       // words 0 and 1 of the cells file hold SCORE_THR of frame bits 0 and 1

  logic            clock = 1'b0;
  logic            reset_n = 1'b0;
  logic            scan_mode = 1'b0;
  settings_t [1:0] settings;
  logic            cell_valid = 1'b0;
  cell_t           cell_data = '0;
  logic            cell_ready;
  logic            survivor_valid;
  survivor_t       survivor;
  logic            survivor_ready = 1'b0;
  logic            init_done;

  nms dut (.*);

  always #5 clock = ~clock;

  // TEST ENABLE PULSES
  // scan_mode rises 2 ns after every rising edge and falls 2 ns after the falling edge. A gate
  // takes its enables while the clock is low, up to the rising edge, so no register may see the
  // pulse. A gate cell clocked from the inverted clock holds the pulse at the falling edge and
  // opens there, which shows in the smoothed scores.
  initial begin
    forever begin
      @(posedge clock);
      #2 scan_mode = reset_n;
      @(negedge clock);
      #2 scan_mode = 1'b0;
    end
  end

  // CASES
  logic [31:0] cell_words [MAX_WORDS];
  logic [31:0] expected [MAX_RECORDS];
  int          cell_count;
  int          record_count;
  int          frame_count;

  function automatic string describe(input logic [29:0] record);
    survivor_t value;

    value = record;
    if (value.frame_end)
      return $sformatf("end of frame %0d", value.frame);
    return $sformatf("frame %0d row %0d column %0d radius %0d score %0d", value.frame, value.row,
                     value.column, value.radius, value.score);
  endfunction

  // CELLS
  // Inputs change 2 ns after the falling edge. A cell that is offered stays until it is taken,
  // and one cycle in five offers none.
  int sent = 0;

  initial begin
    bit accepted;

    forever begin
      @(posedge clock);
      accepted = cell_valid && cell_ready;
      @(negedge clock);
      #2;
      if (accepted)
        sent++;
      if (accepted || !cell_valid) begin
        cell_valid = reset_n && sent < cell_count && $urandom_range(0, 4) != 0;
        cell_data = cell_words[FIRST_CELL + sent][29:0];
      end
      survivor_ready = reset_n && $urandom_range(0, 3) != 0;
    end
  end

  // SURVIVOR CHECK
  int passed = 0;
  int failed = 0;
  int received = 0;
  int frames_ended = 0;

  always @(posedge clock) begin
    if (reset_n && survivor_valid && survivor_ready) begin
      survivor_t want;

      want = expected[received][29:0];
      if (received >= record_count) begin
        failed++;
        $display("record %0d received (%s), only %0d expected", received, describe(survivor), record_count);
      end else if (want.frame_end ? {survivor.frame, survivor.frame_end} !== {want.frame, 1'b1}
                                  : survivor !== want) begin
        failed++;
        if (failed <= 10)
          $display("record %0d: expected %s, received %s", received, describe(want), describe(survivor));
      end else begin
        passed++;
      end
      if (survivor.frame_end === 1'b1)
        frames_ended++;
      received++;
    end
  end

  // RUN
  initial begin
    string cells_file;
    string survivors_file;
    int cycles;

    cells_file = "tests/unit/nms_cells.hex";
    survivors_file = "tests/unit/nms_survivors.hex";
    void'($value$plusargs("cells=%s", cells_file));
    void'($value$plusargs("survivors=%s", survivors_file));
    foreach (cell_words[n]) cell_words[n] = '1;
    foreach (expected[n]) expected[n] = '1;
    $readmemh(cells_file, cell_words);
    $readmemh(survivors_file, expected);
    cell_count = 0;
    while (FIRST_CELL + cell_count < MAX_WORDS && cell_words[FIRST_CELL + cell_count] != '1)
      cell_count++;
    record_count = 0;
    frame_count = 0;
    while (record_count < MAX_RECORDS && expected[record_count] != '1) begin
      if (expected[record_count][28])
        frame_count++;
      record_count++;
    end
    if (cell_count == 0 || frame_count == 0)
      $fatal(1, "%s and %s hold %0d cells and %0d frames", cells_file, survivors_file, cell_count, frame_count);

    settings[0] = SETTINGS_RESET;
    settings[1] = SETTINGS_RESET;
    settings[0].score_thr = cell_words[0][11:0];
    settings[1].score_thr = cell_words[1][11:0];
    repeat (4) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;

    cycles = 0;
    while (cycles < WATCHDOG && frames_ended < frame_count) begin
      @(posedge clock);
      cycles++;
    end
    repeat (100) @(posedge clock);

    if (frames_ended < frame_count) begin
      failed++;
      $display("timed out after %0d cycles: %0d of %0d frames ended, %0d of %0d cells sent", cycles,
               frames_ended, frame_count, sent, cell_count);
    end
    if (received < record_count) begin
      failed += record_count - received;
      $display("%0d of %0d records received", received, record_count);
    end
    if (sent != cell_count) begin
      failed++;
      $display("%0d of %0d cells taken", sent, cell_count);
    end
    $display("%0d cells, %0d frames in %0d cycles: %0d records passed, %0d failed", cell_count, frame_count,
             cycles, passed, failed);
    if (failed != 0)
      $fatal(1, "NMS records differ from the model");
    $finish;
  end

endmodule
