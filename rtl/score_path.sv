// Cell scores from retired bank words, with one squarer and one multiplier shared by the three radii.
module score_path
  import rsd_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  settings_t [1:0] settings,
  input  logic [5:0]      retire_valid,
  input  retire_t [5:0]   retire_word,
  output logic [5:0]      retire_credit,
  output logic            cell_valid,
  output cell_t           cell_data,
  input  logic            cell_ready,
  output logic            dump_valid,
  output dump_t           dump,
  input  logic            dump_ready
);

  localparam int SLOT_BITS = $clog2(RETIRE_DEPTH);
  localparam int CELL_DEPTH = 2;
  localparam int DUMP_DEPTH = 4;

  typedef struct packed {
    logic       frame;
    logic [6:0] row;
    logic       last;
    logic [4:0] index;
  } word_info_t;

  typedef struct packed {
    logic       frame;
    logic [6:0] row;
    logic [6:0] column;
    logic       last;
    logic       dump;
  } cell_info_t;

  // SETTINGS
  // The dump bits are registered on arrival because the settings come from the far side of the
  // die. A set is loaded thousands of cycles before its first row retires.
  logic [1:0] dump_setting;

  always_ff @(posedge clock) begin
    dump_setting <= {settings[1].dump, settings[0].dump};
  end

  // RETIRE BUFFERS
  // Frame, row and word index are taken from the r3 banks only. Every bank retires the same rows
  // in the same order, so the r5 and r7 words carry the same values.
  logic [31:0]        buffer_data [6][RETIRE_DEPTH];
  word_info_t         buffer_info [2][RETIRE_DEPTH];
  logic [SLOT_BITS:0] write_pointer [6];
  logic [SLOT_BITS:0] read_pointer [2];     // shared by the three banks of one parity
  logic               parity;               // bank parity of the next cell
  logic               half;                 // word half of the next cell
  logic               release_words;
  logic [5:0]         buffer_full;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      buffer_full[b] = write_pointer[b] == {!read_pointer[b % 2][SLOT_BITS], read_pointer[b % 2][SLOT_BITS-1:0]};
    end
  end

  // The entry under the write pointer is free unless the buffer is full, so it takes the bank's
  // word in every cycle and retire_valid only moves the pointer. This keeps the wide write
  // selects off the long wire from the bank.
  always_ff @(posedge clock) begin
    for (int b = 0; b < 6; b++) begin
      if (!buffer_full[b]) begin
        buffer_data[b][write_pointer[b][SLOT_BITS-1:0]] <= retire_word[b].data;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!buffer_full[p]) begin
        buffer_info[p][write_pointer[p][SLOT_BITS-1:0]] <= {retire_word[p].frame, retire_word[p].row, retire_word[p].last, retire_word[p].index};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int b = 0; b < 6; b++) begin
        write_pointer[b] <= '0;
      end
      read_pointer[0] <= '0;
      read_pointer[1] <= '0;
      retire_credit <= '0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        if (retire_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 1'b1;
        end
        assert (!retire_valid[b] || !buffer_full[b]);
      end
      if (release_words) begin
        read_pointer[parity] <= read_pointer[parity] + 1'b1;
      end
      retire_credit <= {3{parity, !parity}} & {6{release_words}};
    end
  end

  logic [2:0]  words_present;
  logic [31:0] head_word [3];
  word_info_t  head_info;

  always_comb begin
    for (int ri = 0; ri < 3; ri++) begin
      words_present[ri] = write_pointer[2 * ri + int'(parity)] != read_pointer[parity];
      head_word[ri] = buffer_data[2 * ri + int'(parity)][read_pointer[parity][SLOT_BITS-1:0]];
    end
    head_info = buffer_info[parity][read_pointer[parity][SLOT_BITS-1:0]];
  end

  // CELL SEQUENCER
  // A cell takes four cycles: its three radii pass the shared arithmetic in the first three and
  // the fourth is left free. The three words of a parity are released after their second cell.
  // The cell's position is kept twice, because the next cell is issued before this one's sum
  // is complete.
  logic [1:0]  slot;
  logic        issue;
  logic        cell_dump;
  logic [1:0]  cell_credits;
  logic [2:0]  dump_credits;
  logic        select_valid;
  logic [1:0]  select_radius;
  cell_info_t  issued_info;
  cell_info_t  finished_info;

  assign cell_dump = dump_setting[head_info.frame];
  assign issue = slot == 2'd0 && &words_present && (cell_dump ? dump_credits >= 3'd3 : cell_credits != 2'd0);
  assign select_valid = issue || slot == 2'd1 || slot == 2'd2;
  assign select_radius = slot;
  assign release_words = slot == 2'd2 && half;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot <= 2'd0;
      parity <= 1'b0;
      half <= 1'b0;
    end else begin
      if (issue || slot != 2'd0) begin
        slot <= slot + 2'd1;
      end
      if (slot == 2'd2) begin
        half <= !half;
      end
      if (release_words) begin
        parity <= !parity;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      issued_info.frame <= head_info.frame;
      issued_info.row <= head_info.row;
      issued_info.column <= {head_info.index, parity, half};
      issued_info.last <= head_info.last;
      issued_info.dump <= cell_dump;
    end
    if (slot == 2'd3) begin
      finished_info <= issued_info;
    end
  end

  // RADIUS SELECT
  logic [31:0] select_word;
  logic [15:0] select_cell;

  always_comb begin
    case (select_radius)
      2'd1:    select_word = head_word[1];
      2'd2:    select_word = head_word[2];
      default: select_word = head_word[0];
    endcase
  end

  assign select_cell = half ? select_word[31:16] : select_word[15:0];

  logic              stage1_valid;
  logic [1:0]        stage1_radius;
  logic signed [5:0] stage1_count;
  logic [9:0]        stage1_magnitude;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= select_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (select_valid) begin
      stage1_radius <= select_radius;
      stage1_count <= select_cell[15:10];
      stage1_magnitude <= select_cell[9:0];
    end
  end

  // SQUARE
  logic [5:0]  count_size;
  logic [10:0] count_square;
  logic        stage2_valid;
  logic [1:0]  stage2_radius;
  logic [10:0] stage2_square;
  logic [9:0]  stage2_magnitude;

  assign count_size = stage1_count[5] ? 6'(-stage1_count) : 6'(stage1_count);
  assign count_square = 11'(count_size * count_size);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (stage1_valid) begin
      stage2_radius <= stage1_radius;
      stage2_square <= count_square;
      stage2_magnitude <= stage1_magnitude;
    end
  end

  // MULTIPLY
  // The 11 by 10 bit product is split over two stages on the magnitude halves, because in one
  // stage it takes over seven nanoseconds of logic at the slow corner.
  logic [14:0] partial_low;
  logic [14:0] partial_high;
  logic        stage3_valid;
  logic [1:0]  stage3_radius;
  logic [14:0] stage3_low;
  logic [14:0] stage3_high;

  assign partial_low = 15'(stage2_square * stage2_magnitude[4:0]);
  assign partial_high = 15'(stage2_square * stage2_magnitude[9:5]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (stage2_valid) begin
      stage3_radius <= stage2_radius;
      stage3_low <= partial_low;
      stage3_high <= partial_high;
    end
  end

  logic [19:0] product;
  logic        stage4_valid;
  logic [1:0]  stage4_radius;
  logic [11:0] stage4_term;

  assign product = {5'd0, stage3_low} + {stage3_high, 5'd0};   // bits 7:0 fall away in the shift

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (stage3_valid) begin
      stage4_radius <= stage3_radius;
      stage4_term <= product[19:8];
    end
  end

  // RADIUS SUM AND LARGEST TERM
  logic [12:0] term_sum;
  logic [11:0] best_term;
  logic [1:0]  best_radius;
  logic [13:0] total;
  logic        term_larger;
  logic        cell_done;
  cell_t       finished_cell;

  assign total = {1'b0, term_sum} + {2'b00, stage4_term};
  assign term_larger = stage4_term > best_term;
  assign cell_done = stage4_valid && stage4_radius == 2'd2;

  always_ff @(posedge clock) begin
    if (stage4_valid) begin
      if (stage4_radius == 2'd0) begin
        term_sum <= {1'b0, stage4_term};
        best_term <= stage4_term;
        best_radius <= 2'd0;
      end else begin
        term_sum <= total[12:0];
        if (term_larger) begin
          best_term <= stage4_term;
          best_radius <= stage4_radius;
        end
      end
    end
  end

  always_comb begin
    finished_cell.frame = finished_info.frame;
    finished_cell.row = finished_info.row;
    finished_cell.column = finished_info.column;
    finished_cell.last = finished_info.last;
    finished_cell.radius = term_larger ? 2'd2 : best_radius;
    finished_cell.score = total > 14'd4095 ? 12'd4095 : total[11:0];
  end

  // CELL OUTPUT
  logic [CELL_DEPTH-1:0] cell_filled;

  record_fifo #(
    .WIDTH ($bits(cell_t)),
    .DEPTH (CELL_DEPTH)
  ) u_cell_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (cell_done && !finished_info.dump),
    .push_data  (finished_cell),
    .pop        (cell_valid && cell_ready),
    .head_valid (cell_valid),
    .head_data  (cell_data),
    .filled     (cell_filled)
  );

  // DUMP OUTPUT
  dump_t                 dump_record;
  logic [DUMP_DEPTH-1:0] dump_filled;

  always_comb begin
    dump_record.frame = issued_info.frame;
    dump_record.last = issued_info.last && issued_info.column == 7'd127 && stage1_radius == 2'd2;
    dump_record.data = {issued_info.row, issued_info.column, stage1_radius, stage1_count, stage1_magnitude};
  end

  record_fifo #(
    .WIDTH ($bits(dump_t)),
    .DEPTH (DUMP_DEPTH)
  ) u_dump_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (stage1_valid && issued_info.dump),
    .push_data  (dump_record),
    .pop        (dump_valid && dump_ready),
    .head_valid (dump_valid),
    .head_data  (dump),
    .filled     (dump_filled)
  );

  // OUTPUT CREDITS
  // A cell is issued only when its records are sure of a place in the output buffer, so the
  // shared pipeline never stalls.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cell_credits <= 2'(CELL_DEPTH);
      dump_credits <= 3'(DUMP_DEPTH);
    end else begin
      cell_credits <= cell_credits - 2'(issue && !cell_dump) + 2'(cell_valid && cell_ready);
      dump_credits <= dump_credits - (issue && cell_dump ? 3'd3 : 3'd0) + 3'(dump_valid && dump_ready);
    end
  end

  // UNUSED BITS
  logic unused_bits;

  assign unused_bits = ^{cell_filled, dump_filled, product[7:0]};

endmodule
