`timescale 1ns / 1ps

module score_path_tb;
  import rsd_pkg::*;

  localparam int MAX_CELLS  = 1 << 17;
  localparam int COLUMNS    = 128;
  localparam int FRAME_ROWS = 64;       // rows per frame, so that the frame bit and last flag move
  localparam int WORDS      = 32;       // words per bank and row

  logic            clock = 1'b0;
  logic            reset_n = 1'b0;
  settings_t [1:0] settings;
  logic [5:0]      retire_valid = '0;
  retire_t [5:0]   retire_word;
  logic [5:0]      retire_credit;
  logic            cell_valid;
  cell_t           cell_data;
  logic            cell_ready = 1'b0;
  logic            dump_valid;
  dump_t           dump;
  logic            dump_ready = 1'b1;

  score_path dut (.*);

  always #5 clock = ~clock;

  // CASES
  // {cell r=7, cell r=5, cell r=3, radius, score}; a cell is {count[5:0], magnitude[9:0]}.
  logic [63:0] cases [MAX_CELLS];
  int          cell_count;
  int          rows;

  function automatic logic [15:0] cell_of(input int index, input int radius);
    return cases[index][14 + 16 * radius +: 16];
  endfunction

  function automatic bit frame_of(input int row);
    return (row / FRAME_ROWS) % 2 == 1;
  endfunction

  function automatic bit last_of(input int row);
    return row % FRAME_ROWS == FRAME_ROWS - 1 || row == rows - 1;
  endfunction

  // RETIRED WORDS
  // Bank 2*ri + parity sends each row's words in order, one per credit. Word i of a bank holds
  // cell columns 2p and 2p+1 of word pair p = 2i + parity.
  int credits [6];
  int sent [6];                         // words sent by each bank
  int returned [6];

  always @(posedge clock) begin
    if (!reset_n) begin
      retire_valid <= '0;
      foreach (credits[bank]) begin
        credits[bank] = RETIRE_DEPTH;
        sent[bank] = 0;
        returned[bank] = 0;
      end
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        int row;
        int index;
        int pair;
        int first;
        retire_t word;

        if (retire_credit[bank]) begin
          credits[bank]++;
          returned[bank]++;
        end
        row = sent[bank] / WORDS;
        index = sent[bank] % WORDS;
        pair = 2 * index + bank % 2;
        first = row * COLUMNS + 2 * pair;
        word.frame = frame_of(row);
        word.row = 7'(row % FRAME_ROWS);
        word.last = last_of(row);
        word.index = 5'(index);
        word.data = {cell_of(first + 1, bank / 2), cell_of(first, bank / 2)};
        if (credits[bank] > 0 && row < rows && $urandom_range(0, 9) != 0) begin
          retire_valid[bank] <= 1'b1;
          retire_word[bank] <= word;
          credits[bank]--;
          sent[bank]++;
        end else begin
          retire_valid[bank] <= 1'b0;
        end
      end
    end
  end

  // CELL CHECK
  int passed = 0;
  int failed = 0;
  int received = 0;

  always @(posedge clock) begin
    if (reset_n) begin
      if (dump_valid) begin
        failed++;
        $display("dump record %08h in a frame with the dump bit clear", dump.data);
      end
      if (cell_valid && cell_ready) begin
        int row;
        int column;
        logic [13:0] expected;

        row = received / COLUMNS;
        column = received % COLUMNS;
        expected = cases[received][13:0];
        if (received >= cell_count) begin
          failed++;
          $display("cell %0d received, only %0d expected", received, cell_count);
        end else if ({cell_data.radius, cell_data.score} !== expected || cell_data.column !== 7'(column)
                     || cell_data.row !== 7'(row % FRAME_ROWS) || cell_data.frame !== frame_of(row)
                     || cell_data.last !== last_of(row)) begin
          failed++;
          if (failed <= 10)
            $display("cell %0d (row %0d, column %0d), counts %0d %0d %0d, magnitudes %0d %0d %0d: expected score %0d radius %0d, received score %0d radius %0d at row %0d column %0d frame %0d last %0d",
                     received, row, column, $signed(cell_of(received, 0)[15:10]), $signed(cell_of(received, 1)[15:10]),
                     $signed(cell_of(received, 2)[15:10]), cell_of(received, 0)[9:0], cell_of(received, 1)[9:0],
                     cell_of(received, 2)[9:0], expected[11:0], expected[13:12], cell_data.score, cell_data.radius,
                     cell_data.row, cell_data.column, cell_data.frame, cell_data.last);
        end else begin
          passed++;
        end
        received++;
      end
      cell_ready <= $urandom_range(0, 7) != 0;
    end
  end

  // RUN
  initial begin
    string file;
    longint deadline;

    file = "tests/unit/score_cases.hex";
    void'($value$plusargs("cases=%s", file));
    foreach (cases[n]) cases[n] = '1;
    $readmemh(file, cases);
    cell_count = 0;
    while (cell_count < MAX_CELLS && cases[cell_count] != '1)
      cell_count++;
    rows = cell_count / COLUMNS;
    if (cell_count == 0 || cell_count % COLUMNS != 0)
      $fatal(1, "%s holds %0d cells, not whole rows of %0d", file, cell_count, COLUMNS);

    settings[0] = SETTINGS_RESET;
    settings[1] = SETTINGS_RESET;
    repeat (4) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;

    deadline = 64'(cell_count) * 16 + 10_000;
    for (longint cycle = 0; cycle < deadline && received < cell_count; cycle++)
      @(posedge clock);
    repeat (200) @(posedge clock);

    for (int bank = 0; bank < 6; bank++)
      if (returned[bank] != sent[bank]) begin
        failed++;
        $display("bank %0d: %0d words sent, %0d credits returned", bank, sent[bank], returned[bank]);
      end
    if (received < cell_count)
      failed += cell_count - received;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "score path cells differ from the model");
    $finish;
  end

endmodule
