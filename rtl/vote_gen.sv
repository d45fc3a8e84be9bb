// Vote generator that turns pixel records into bank entries and closes cell rows.
module vote_gen
  import rsd_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  settings_t [1:0]        settings,
  input  logic                   pix_valid,
  input  pix_rec_t               pix_record,
  output logic                   pix_ready,
  output logic [5:0][1:0]        push_valid,   // slot 0 is older than slot 1
  output bank_entry_t [5:0][1:0] push_entry,
  input  logic [5:0]             credit_return,
  input  logic [5:0][7:0]        rows_retired
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int WEIGHT_BITS = $bits(pix_record.weight);

  // Offsets (dx, dy) by radius index and sector, rounded half away from zero. Sectors 12 to 15
  // never arrive. Their zero entries keep the read defined for synthesis and equivalence checking.
  localparam logic signed [3:0] OFFSET_X [3][16] = '{
    '{3, 3, 2, 0, -2, -3, -3, -3, -2, 0, 2, 3, 0, 0, 0, 0},
    '{5, 4, 3, 0, -3, -4, -5, -4, -3, 0, 3, 4, 0, 0, 0, 0},
    '{7, 6, 4, 0, -4, -6, -7, -6, -4, 0, 4, 6, 0, 0, 0, 0}
  };
  localparam logic signed [3:0] OFFSET_Y [3][16] = '{
    '{0, 2, 3, 3, 3, 2, 0, -2, -3, -3, -3, -2, 0, 0, 0, 0},
    '{0, 3, 4, 5, 4, 3, 0, -3, -4, -5, -4, -3, 0, 0, 0, 0},
    '{0, 4, 6, 7, 6, 4, 0, -4, -6, -7, -6, -4, 0, 0, 0, 0}
  };

  // TYPES
  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [8:0] address;
    logic       half;
  } target_t;

  typedef struct packed {
    logic                   frame;
    logic                   first;
    logic                   cut;
    logic [6:0]             cut_target;    // last row of the frame that this pixel cuts
    logic                   pass;
    logic [WEIGHT_BITS-1:0] weight;
    logic                   close;
    logic [6:0]             close_target;  // last row to close after the votes
    logic                   frame_end;
    logic [7:0]             reach;         // highest global row the votes can reach
    target_t [2:0][1:0]     targets;       // by radius index, positive then negative
  } prepared_t;

  // INPUT BUFFER
  pix_rec_t [1:0] buffer;
  logic           buffer_write;
  logic           buffer_read;
  logic [1:0]     buffer_count;
  logic [1:0]     buffer_count_next;
  logic           take;
  pix_rec_t       head;

  assign head = buffer[buffer_read];
  assign buffer_count_next = buffer_count + 2'(pix_valid && pix_ready) - 2'(take);

  always_ff @(posedge clock) begin
    if (pix_valid && pix_ready) begin
      buffer[buffer_write] <= pix_record;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      pix_ready <= 1'b0;
    end else begin
      if (pix_valid && pix_ready) begin
        buffer_write <= !buffer_write;
      end
      if (take) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count_next;
      pix_ready <= buffer_count_next != 2'd2;
    end
  end

  // ROW STATE
  logic [7:0] closed_total;   // cell rows closed since reset
  logic [6:0] frame_row;      // rows closed in the frame now closing
  logic [7:0] base;           // global row of the current frame's row 0
  logic [7:0] base_next;
  logic       frame_closed;   // last marker of a frame issued this cycle

  assign base_next = frame_closed ? closed_total + 1'b1 : base;

  // PREPARE
  prepared_t   prepared;
  logic [7:0]  lines_m1;
  logic [7:0]  cut_reach;
  logic [7:0]  previous_last_row;

  assign lines_m1 = settings[head.frame].lines_m1;
  assign cut_reach = 8'((9'(head.cut_line) + 9'd6) >> 1);
  assign previous_last_row = {1'b0, settings[!head.frame].lines_m1[7:1]};

  always_comb begin
    logic signed [9:0] origin_x;
    logic signed [9:0] origin_y;
    logic signed [9:0] column;     // target x >> 1
    logic signed [9:0] target_y;
    logic signed [3:0] step_x;
    logic signed [3:0] step_y;

    origin_x = {2'b00, head.xs};
    origin_y = {2'b00, head.ys};

    prepared.frame = head.frame;
    prepared.first = head.first;
    prepared.cut = head.cut;
    prepared.cut_target = cut_reach < previous_last_row ? cut_reach[6:0] : previous_last_row[6:0];
    prepared.pass = head.pass;
    prepared.weight = head.weight;
    prepared.frame_end = head.frame_end;
    prepared.close = head.frame_end || (head.line_end && head.line[0] && head.line >= 8'd9);
    prepared.close_target = head.frame_end ? lines_m1[7:1] : head.line[7:1] - 7'd4;
    prepared.reach = base_next + 8'((9'(head.ys) + 9'd7) >> 1);

    for (int radius = 0; radius < 3; radius++) begin
      step_x = OFFSET_X[radius][head.sector];
      step_y = OFFSET_Y[radius][head.sector];
      for (int sign = 0; sign < 2; sign++) begin
        if (sign == 0) begin
          column = (origin_x + 10'(step_x)) >>> 1;
          target_y = origin_y + 10'(step_y);
        end else begin
          column = (origin_x - 10'(step_x)) >>> 1;
          target_y = origin_y - 10'(step_y);
        end
        prepared.targets[radius][sign].valid = head.pass && column[9:7] == 3'b000 && target_y[9:8] == 2'b00
                                               && target_y[7:0] <= lines_m1;
        prepared.targets[radius][sign].parity = column[1];
        prepared.targets[radius][sign].address = {base_next[3:0] + target_y[4:1], column[6:2]};
        prepared.targets[radius][sign].half = column[0];
      end
    end
  end

  // CURRENT RECORD
  prepared_t current;
  logic      current_valid;
  logic      cut_done;
  logic      votes_done;
  logic      done;

  assign take = buffer_count != '0 && (!current_valid || done);

  always_ff @(posedge clock) begin
    if (take) begin
      current <= prepared;
    end
  end

  // ISSUE
  logic [5:0][CREDIT_BITS-1:0] credits;
  logic [5:0][7:0]             retired;
  logic [5:0][1:0]             need;
  logic [5:0]                  bank_ready;
  logic [5:0]                  bank_behind;
  logic                        cut_pending;
  logic                        vote_pending;
  logic                        close_pending;
  logic                        markers_ready;
  logic                        votes_ready;
  logic                        cut_last;
  logic                        close_last;
  logic                        marker_go;
  logic                        vote_go;
  logic                        marker_frame;
  logic                        marker_last;

  assign cut_pending = current_valid && current.cut && !cut_done;
  assign vote_pending = current_valid && current.pass && !votes_done;
  assign close_pending = current_valid && current.close && frame_row <= current.close_target;
  assign markers_ready = credits[0] != '0 && credits[1] != '0 && credits[2] != '0
                         && credits[3] != '0 && credits[4] != '0 && credits[5] != '0;
  assign votes_ready = &bank_ready && !(|bank_behind);
  assign cut_last = frame_row == current.cut_target;
  assign close_last = frame_row == current.close_target;

  always_comb begin
    marker_go = 1'b0;
    vote_go = 1'b0;
    marker_frame = current.frame;
    marker_last = 1'b0;
    done = 1'b0;
    if (cut_pending) begin
      marker_go = markers_ready;
      marker_frame = !current.frame;
      marker_last = cut_last;
      done = markers_ready && cut_last && !current.pass && !current.close;
    end else if (vote_pending) begin
      vote_go = votes_ready;
      done = votes_ready && !close_pending;
    end else if (close_pending) begin
      marker_go = markers_ready;
      marker_last = current.frame_end && close_last;
      done = markers_ready && close_last;
    end else begin
      done = current_valid;
    end
  end

  assign frame_closed = marker_go && marker_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      cut_done <= 1'b0;
      votes_done <= 1'b0;
      closed_total <= '0;
      frame_row <= '0;
      base <= '0;
    end else begin
      if (take) begin
        current_valid <= 1'b1;
      end else if (done) begin
        current_valid <= 1'b0;
      end
      if (take) begin
        cut_done <= 1'b0;
      end else if (marker_go && cut_pending && cut_last) begin
        cut_done <= 1'b1;
      end
      if (take) begin
        votes_done <= 1'b0;
      end else if (vote_go) begin
        votes_done <= 1'b1;
      end
      if (marker_go) begin
        closed_total <= closed_total + 1'b1;
        frame_row <= marker_last ? '0 : frame_row + 1'b1;
      end
      base <= base_next;
    end
  end

  // OUTPUT REGISTERS AND CREDITS
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    localparam int RADIUS = bank / 2;
    localparam logic PARITY = 1'(bank % 2);
    target_t     positive;
    target_t     negative;
    logic        positive_hit;
    logic        negative_hit;
    bank_entry_t first_vote;
    bank_entry_t second_vote;
    bank_entry_t marker;

    assign positive = current.targets[RADIUS][0];
    assign negative = current.targets[RADIUS][1];
    assign positive_hit = positive.valid && positive.parity == PARITY;
    assign negative_hit = negative.valid && negative.parity == PARITY;
    assign need[bank] = 2'(positive_hit) + 2'(negative_hit);
    assign bank_ready[bank] = need[bank] == 2'd0 || credits[bank] >= CREDIT_BITS'(need[bank]);

    // Ring hold, while the votes may reach a ring row that this bank has not retired
    assign bank_behind[bank] = (current.reach - retired[bank]) >= 8'd16;

    always_comb begin
      first_vote = '0;
      first_vote.frame = current.frame;
      first_vote.address = positive_hit ? positive.address : negative.address;
      first_vote.half = positive_hit ? positive.half : negative.half;
      first_vote.negative = !positive_hit;
      first_vote.weight = current.weight;

      second_vote = '0;
      second_vote.frame = current.frame;
      second_vote.address = negative.address;
      second_vote.half = negative.half;
      second_vote.negative = 1'b1;
      second_vote.weight = current.weight;

      marker = '0;
      marker.marker = 1'b1;
      marker.frame = marker_frame;
      marker.address = {closed_total[3:0], 5'd0};
      marker.row = frame_row;
      marker.last = marker_last;
    end

    always_ff @(posedge clock) begin
      push_entry[bank][0] <= marker_go ? marker : first_vote;
      push_entry[bank][1] <= second_vote;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        push_valid[bank] <= '0;
        credits[bank] <= CREDIT_BITS'(QUEUE_DEPTH);
        retired[bank] <= '0;
      end else begin
        if (marker_go) begin
          push_valid[bank] <= 2'b01;
        end else if (vote_go) begin
          push_valid[bank] <= {need[bank] == 2'd2, need[bank] != 2'd0};
        end else begin
          push_valid[bank] <= 2'b00;
        end
        credits[bank] <= credits[bank] + CREDIT_BITS'(credit_return[bank])
                         - (marker_go ? CREDIT_BITS'(1) : vote_go ? CREDIT_BITS'(need[bank]) : '0);
        retired[bank] <= rows_retired[bank];
      end
    end

    credit_overflow: assert final (!reset_n || !credit_return[bank] || marker_go
                                   || (vote_go && need[bank] != 2'd0)
                                   || credits[bank] != CREDIT_BITS'(QUEUE_DEPTH));
    credit_short: assert final (!reset_n || (!marker_go || credits[bank] != '0)
                                && (!vote_go || credits[bank] >= CREDIT_BITS'(need[bank])));
  end

  // CHECKS
  always_comb begin
    sector_range: assert final (!reset_n || buffer_count == '0 || !head.pass || head.sector < 4'd12);
    pass_not_first: assert final (!reset_n || !current_valid || !current.pass || !current.first);
    cut_has_rows: assert final (!reset_n || !cut_pending || frame_row <= current.cut_target);
    first_row_zero: assert final (!reset_n || !current_valid || !current.first || cut_pending
                                  || frame_row == '0);
    line_close_single: assert final (!reset_n || !close_pending || current.frame_end || close_last);
  end

endmodule
