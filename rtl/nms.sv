// Binomial smoothing, non-maximum suppression and threshold of the cell scores of a frame.
module nms
  import rsd_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_mode,
  input  settings_t [1:0] settings,
  input  logic            cell_valid,
  input  cell_t           cell_data,
  output logic            cell_ready,
  output logic            survivor_valid,
  output survivor_t       survivor,
  input  logic            survivor_ready,
  output logic            init_done
);

  localparam int OUTPUT_DEPTH = 3;

  // STEP PASSES
  localparam logic [1:0] PASS_CELLS   = 2'd0;   // rows of the frame, one input cell per step
  localparam logic [1:0] PASS_BOTTOM  = 2'd1;   // row below the frame, finishes its last smoothed row
  localparam logic [1:0] PASS_OUTSIDE = 2'd2;   // second row below, suppresses the last row
  localparam logic [1:0] PASS_END     = 2'd3;   // one step that sends the frame's end

  typedef struct packed {
    logic [1:0]  pass;
    logic [7:0]  column;   // 128 and 129 flush the right border
    logic [7:0]  row;
    logic        frame;
    logic [1:0]  radius;   // input cell, zero in flush steps
    logic [11:0] score;
  } step_t;

  // Both words of a cell column hold two rows, the older one in the top bits.
  typedef struct packed {
    logic [11:0] older;
    logic [1:0]  radius;   // of the newer row
    logic [11:0] newer;
  } line_word_t;

  // SETTINGS
  // The thresholds are registered on arrival because the settings come from the far side of
  // the die. A set is loaded long before its first cell reaches this unit.
  logic [11:0] score_threshold [2];

  always_ff @(posedge clock) begin
    score_threshold[0] <= settings[0].score_thr;
    score_threshold[1] <= settings[1].score_thr;
  end

  // SCORE LINES
  logic                 read_enable;
  logic [7:0]           read_address;
  logic [31:0]          read_data;
  logic                 write_enable;
  logic [7:0]           write_address;
  logic [31:0]          write_data;
  line_word_t           line_read;
  logic [5:0]           unused_read_bits;

  sram_2p #(
    .WORDS (256)
  ) u_score_lines (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always_ff @(posedge clock) begin
    {unused_read_bits, line_read} <= read_data;
  end

  // CLEARING AFTER RESET
  logic [7:0] clear_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_address <= 8'd0;
    end else if (clear_address != 8'd255) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // CORE_READY is read from the register clock, so init_done must change only at a clock edge.
  // It follows the cleared address one edge later, which drops it at the first edge of a reset.
  always_ff @(posedge clock) begin
    init_done <= clear_address == 8'd255;
  end

  // INPUT REGISTER
  logic  input_valid;
  cell_t input_cell;
  logic  input_accept;
  logic  input_pop;
  logic  input_valid_next;

  assign input_accept = cell_valid && cell_ready;
  assign input_valid_next = input_accept || (input_valid && !input_pop);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      cell_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      cell_ready <= init_done && !input_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (input_accept) begin
      input_cell <= cell_data;
    end
  end

  // STEP ENGINE
  // A step takes a two-cycle slot: the raw word of its column is read in the first cycle and
  // the smoothed word of the column before in the second. Steps start on slot boundaries only.
  logic        slot_end;           // second cycle of a slot
  logic [1:0]  engine_pass;
  logic [7:0]  engine_column;
  logic [7:0]  engine_row;
  logic        engine_frame;
  logic        engine_last;        // the row in progress is the frame's last
  logic        input_step;
  logic        output_room;
  logic        issue;
  step_t       new_step;
  logic        read_valid;
  logic        smooth_valid;
  logic        suppress_valid;
  step_t       step_read;          // reading the score lines
  step_t       step_smooth;        // smoothing
  step_t       step_suppress;      // suppression
  logic [OUTPUT_DEPTH-1:0] output_filled;

  assign input_step = engine_pass == PASS_CELLS && !engine_column[7];

  // Every step in flight may still add one record, so the output buffer must hold them all.
  logic       push_pending;
  logic [1:0] in_flight;

  assign in_flight = 2'(read_valid) + 2'(smooth_valid) + 2'(push_pending);

  always_comb begin
    case (in_flight)
      2'd0:    output_room = !output_filled[2];
      2'd1:    output_room = !output_filled[1];
      2'd2:    output_room = !output_filled[0];
      default: output_room = 1'b0;
    endcase
  end

  assign issue = slot_end && init_done && output_room && (!input_step || input_valid);
  assign input_pop = issue && input_step;

  always_comb begin
    new_step.pass = engine_pass;
    new_step.column = engine_column;
    if (input_step) begin
      new_step.row = {1'b0, input_cell.row};
      new_step.frame = input_cell.frame;
      new_step.radius = input_cell.radius;
      new_step.score = input_cell.score;
    end else begin
      new_step.row = engine_row;
      new_step.frame = engine_frame;
      new_step.radius = 2'd0;
      new_step.score = 12'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_end <= 1'b0;
      engine_pass <= PASS_CELLS;
      engine_column <= 8'd0;
      engine_last <= 1'b0;
      read_valid <= 1'b0;
      smooth_valid <= 1'b0;
      suppress_valid <= 1'b0;
    end else begin
      slot_end <= !slot_end;
      if (slot_end) begin
        read_valid <= issue;
        smooth_valid <= read_valid;
        suppress_valid <= smooth_valid;
      end
      if (input_pop) begin
        engine_last <= input_cell.last;
      end
      cell_out_of_order: assert (!input_pop || input_cell.column == engine_column[6:0]);
      if (issue) begin
        if (engine_pass == PASS_END) begin
          engine_pass <= PASS_CELLS;
          engine_column <= 8'd0;
        end else if (engine_column == 8'd129) begin
          engine_column <= 8'd0;
          if (engine_pass != PASS_CELLS || engine_last) begin
            engine_pass <= engine_pass + 2'd1;
          end
        end else begin
          engine_column <= engine_column + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (input_pop) begin
      engine_row <= {1'b0, input_cell.row};
      engine_frame <= input_cell.frame;
    end else if (issue && engine_column == 8'd129 && engine_pass != PASS_END) begin
      engine_row <= engine_row + 8'd1;
    end
    if (slot_end) begin
      step_read <= new_step;
      step_smooth <= step_read;
      step_suppress <= step_smooth;
    end
  end

  // READ PORT
  logic new_raw_read;
  logic smooth_read;

  assign new_raw_read = issue && !engine_column[7] && (engine_pass == PASS_CELLS || engine_pass == PASS_BOTTOM);
  assign smooth_read = read_valid && step_read.column != 8'd0 && step_read.column <= 8'd128 && step_read.pass != PASS_END;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else if (slot_end) begin
      read_enable <= new_raw_read;
    end else begin
      read_enable <= smooth_read;
    end
  end

  always_ff @(posedge clock) begin
    if (slot_end) begin
      read_address <= {engine_column[6:0], 1'b0};
    end else begin
      read_address <= {7'(step_read.column - 8'd1), 1'b1};
    end
  end

  // VERTICAL SUM
  // Runs in the first cycle of the smoothing slot, while the raw word of column c sits in the
  // read flops. vertical holds column c, vertical_1 column c-1 and vertical_2 column c-2.
  // Every row ends with the flush columns 128 and 129, whose sums are zero, so columns -1 and
  // -2 of the next row need no clearing. The raw row above needs no mask in row 0, because
  // the smoothed row -1 is never used.
  logic [11:0] raw_older;
  logic [13:0] vertical_next;
  logic        vertical_enable;
  logic        vertical_clock;
  logic [13:0] vertical;
  logic [13:0] vertical_1;
  logic [13:0] vertical_2;
  logic [1:0]  radius_now;         // raw row above, column c
  logic [1:0]  radius_before;      // raw row above, column c-1

  assign raw_older = step_smooth.row >= 8'd2 ? line_read.older : 12'd0;

  always_comb begin
    if (step_smooth.column[7]) begin
      vertical_next = 14'd0;
    end else begin
      vertical_next = {2'b00, raw_older} + {1'b0, line_read.newer, 1'b0} + {2'b00, step_smooth.score};
    end
  end

  assign vertical_enable = smooth_valid && !slot_end;

  clock_gate u_vertical_gate (
    .clock       (clock),
    .enable      (vertical_enable),
    .test_enable (scan_mode),
    .gated_clock (vertical_clock)
  );

  always_ff @(posedge vertical_clock) begin
    vertical <= vertical_next;
    vertical_1 <= vertical;
    vertical_2 <= vertical_1;
    radius_now <= line_read.radius;
    radius_before <= radius_now;
  end

  // HORIZONTAL SUM AND WINDOW
  // Runs in the second cycle of the smoothing slot, while the smoothed word of column c-1 sits
  // in the read flops. The window keeps columns c-1 (near), c-2 (center) and c-3 (far) of
  // the rows R-3 and R-2 from the score lines, and of row R-1 as just smoothed. Only the newer
  // row read needs masking at the top of a frame: it is written back as the older row, so the
  // older row is zero by the time it is read at row 2. Column 128 is not cleared: at step 129
  // the window gets column 127's word again and a partial sum not above S(127, R-1), which
  // only repeat comparisons already made against column 127.
  logic [15:0] smooth_sum;
  logic [11:0] smooth_next;
  logic        no_column;
  line_word_t  upper_next;
  logic        window_enable;
  logic        window_clock;
  line_word_t  upper_near;
  line_word_t  upper_center;
  logic [11:0] upper_far_older;
  logic [11:0] upper_far_newer;
  logic [11:0] lower_near;
  logic [11:0] lower_center;
  logic [11:0] lower_far;

  assign smooth_sum = {2'b00, vertical_2} + {1'b0, vertical_1, 1'b0} + {2'b00, vertical};
  assign no_column = step_smooth.column == 8'd0;

  always_comb begin
    if (no_column || step_smooth.pass == PASS_OUTSIDE) begin
      smooth_next = 12'd0;
    end else begin
      smooth_next = smooth_sum[15:4];
    end
    if (no_column) begin
      upper_next = '0;
    end else begin
      upper_next.older = line_read.older;
      upper_next.newer = step_smooth.row >= 8'd2 ? line_read.newer : 12'd0;
      upper_next.radius = line_read.radius;
    end
  end

  assign window_enable = smooth_valid && slot_end;

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_enable),
    .test_enable (scan_mode),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    upper_near <= upper_next;
    upper_center <= upper_near;
    upper_far_older <= upper_center.older;
    upper_far_newer <= upper_center.newer;
    lower_near <= smooth_next;
    lower_center <= lower_near;
    lower_far <= lower_center;
  end

  // WRITE PORT
  // The raw word of column c is written from the first cycle of the smoothing slot and the
  // smoothed word of column c-1 from the second, so writes of adjacent steps never meet.
  logic raw_write;
  logic smooth_write;

  assign raw_write = smooth_valid && step_smooth.pass == PASS_CELLS && !step_smooth.column[7];
  assign smooth_write = smooth_valid && (step_smooth.pass == PASS_CELLS || step_smooth.pass == PASS_BOTTOM) && step_smooth.column != 8'd0 && step_smooth.column <= 8'd128;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else if (!init_done) begin
      write_enable <= 1'b1;
    end else if (slot_end) begin
      write_enable <= smooth_write;
    end else begin
      write_enable <= raw_write;
    end
  end

  always_ff @(posedge clock) begin
    if (!init_done) begin
      write_address <= clear_address;
      write_data <= 32'd0;
    end else if (slot_end) begin
      write_address <= {7'(step_smooth.column - 8'd1), 1'b1};
      write_data <= {6'd0, upper_next.newer, radius_before, smooth_next};
    end else begin
      write_address <= {step_smooth.column[6:0], 1'b0};
      write_data <= {6'd0, line_read.newer, step_smooth.radius, step_smooth.score};
    end
  end

  // SUPPRESSION
  // The center survives when it beats the four neighbors that come earlier in raster order and
  // is not below the four that come later. Centers above row 0 are zero and never survive.
  logic [11:0] center;
  logic        center_valid;
  logic        earlier_beaten;
  logic        later_held;
  logic        survives;
  logic        frame_end;
  survivor_t   new_survivor;

  assign center = upper_center.newer;
  assign center_valid = suppress_valid && step_suppress.pass != PASS_END && step_suppress.column >= 8'd2;
  assign earlier_beaten = center > upper_far_older && center > upper_center.older && center > upper_near.older && center > upper_far_newer;
  assign later_held = center >= upper_near.newer && center >= lower_far && center >= lower_center && center >= lower_near;
  assign survives = center_valid && earlier_beaten && later_held && center >= score_threshold[step_suppress.frame];
  assign frame_end = suppress_valid && step_suppress.pass == PASS_END;

  // A frame's end record carries only its frame bit, and its other fields are left as they come.
  always_comb begin
    new_survivor.frame = step_suppress.frame;
    new_survivor.frame_end = frame_end;
    new_survivor.row = 7'(step_suppress.row - 8'd2);
    new_survivor.column = 7'(step_suppress.column - 8'd2);
    new_survivor.radius = upper_center.radius;
    new_survivor.score = center;
  end

  // OUTPUT
  // The decision is registered in the first cycle of the slot and the record is pushed in the
  // second, while the window still holds the same step.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= !slot_end && (survives || frame_end);
    end
  end

  record_fifo #(
    .WIDTH ($bits(survivor_t)),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (push_pending),
    .push_data  (new_survivor),
    .pop        (survivor_valid && survivor_ready),
    .head_valid (survivor_valid),
    .head_data  (survivor),
    .filled     (output_filled)
  );

  // UNUSED BITS
  logic unused_bits;

  assign unused_bits = ^{unused_read_bits, smooth_sum[3:0], step_suppress.radius, step_suppress.score};

endmodule
