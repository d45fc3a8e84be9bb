// Sorted list of the best survivors of a frame, sent with the dump records in frame order.
module cand_list
  import rsd_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        survivor_valid,
  input  survivor_t   survivor,
  output logic        survivor_ready,
  input  logic        dump_valid,
  input  dump_t       dump,
  output logic        dump_ready,
  output logic [31:0] m_tdata,
  output logic        m_tlast,
  output logic        m_tvalid,
  input  logic        m_tready,
  output logic [1:0]  frame_release,
  output logic        frame_done,
  output logic        cand_overflow,
  output logic [5:0]  cand_last
);

  localparam logic [31:0] EMPTY_RECORD = 32'h0003_0000;

  typedef enum logic [1:0] {
    COLLECT,     // survivors or dump records of the next frame are taken
    SEND,        // the list leaves, best first
    DRAIN        // the frame's last record waits in the output
  } state_t;

  typedef struct packed {
    logic [11:0] score;
    logic [6:0]  row;
    logic [6:0]  column;
    logic [1:0]  radius;
  } entry_t;

  // INPUTS
  logic      survivor_held;
  survivor_t survivor_head;
  logic      survivor_pop;
  logic      survivor_filled;
  logic      dump_held;
  dump_t     dump_head;
  logic      dump_pop;
  logic [1:0] dump_filled;
  logic       unused_filled;

  record_fifo #(
    .WIDTH ($bits(survivor_t)),
    .DEPTH (1)
  ) u_survivor_input (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (survivor_valid && survivor_ready),
    .push_data  (survivor),
    .pop        (survivor_pop),
    .head_valid (survivor_held),
    .head_data  (survivor_head),
    .filled     (survivor_filled)
  );

  assign survivor_ready = !survivor_filled;

  // Two entries, so that dump records can pass at one a cycle.
  record_fifo #(
    .WIDTH ($bits(dump_t)),
    .DEPTH (2)
  ) u_dump_input (
    .clock      (clock),
    .reset_n    (reset_n),
    .push       (dump_valid && dump_ready),
    .push_data  (dump),
    .pop        (dump_pop),
    .head_valid (dump_held),
    .head_data  (dump_head),
    .filled     (dump_filled)
  );

  assign dump_ready = !dump_filled[1];
  assign unused_filled = dump_filled[0];

  // FRAME ORDER
  // At most two frames are in flight, because a frame start waits for the settings set of the
  // frame two before it. The frame bit therefore tells whether a record is of the next frame.
  state_t     state;
  logic       next_frame;
  logic       output_room;
  logic       last_accepted;
  logic       survivor_match;
  logic       insert;
  logic       frame_end;
  logic       dump_move;
  logic       send_move;
  logic       send_last;
  logic [5:0] list_count;
  logic [5:0] frame_records;
  logic       list_valid [LIST_SIZE];
  entry_t     list_entry [LIST_SIZE];

  assign survivor_match = state == COLLECT && survivor_held && survivor_head.frame == next_frame;
  assign insert = survivor_match && !survivor_head.frame_end;
  assign frame_end = survivor_match && survivor_head.frame_end;
  assign survivor_pop = survivor_match;
  assign dump_move = state == COLLECT && dump_held && dump_head.frame == next_frame && output_room;
  assign dump_pop = dump_move;
  assign send_move = state == SEND && output_room;
  assign send_last = !list_valid[0] || !list_valid[1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= COLLECT;
      next_frame <= 1'b0;
      list_count <= 6'd0;
      frame_records <= 6'd0;
      frame_release <= 2'b00;
      frame_done <= 1'b0;
      cand_overflow <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (frame_end) begin
            state <= SEND;
          end else if (dump_move && dump_head.last) begin
            state <= DRAIN;
          end
        end
        SEND: begin
          if (send_move && send_last) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (last_accepted) begin
            state <= COLLECT;
          end
        end
      endcase
      if (last_accepted) begin
        next_frame <= !next_frame;
      end
      last_out_of_turn: assert (!last_accepted || state == DRAIN);
      if (frame_end) begin
        list_count <= 6'd0;
        frame_records <= list_count;
      end else if (insert && !list_valid[LIST_SIZE-1]) begin
        list_count <= list_count + 6'd1;
      end
      if (dump_move) begin
        frame_records <= 6'd0;
      end
      frame_release <= {last_accepted && next_frame, last_accepted && !next_frame};
      frame_done <= last_accepted;
      cand_overflow <= insert && list_valid[LIST_SIZE-1];
    end
  end

  // LIST
  // Insertion in one pass: every entry compares itself with the new score, and the entries
  // below the new one's place move down by one. An equal score stays ahead of the new one.
  // Each entry has a clock gate of its own, which opens for an entry that changes, so no
  // entry needs a path that holds its value.
  logic [LIST_SIZE-1:0] ranks_ahead;
  logic                 send_shift;
  entry_t               new_entry;

  assign new_entry.score = survivor_head.score;
  assign new_entry.row = survivor_head.row;
  assign new_entry.column = survivor_head.column;
  assign new_entry.radius = survivor_head.radius;
  assign send_shift = send_move && list_valid[0];

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      ranks_ahead[i] = list_valid[i] && list_entry[i].score >= new_entry.score;
    end
  end

  for (genvar i = 0; i < LIST_SIZE; i++) begin : g_entry
    logic   entry_enable;
    logic   entry_clock;
    logic   entry_valid;
    entry_t entry;
    logic   takes_new;
    logic   valid_before;
    logic   valid_after;
    entry_t entry_before;
    entry_t entry_after;

    if (i == 0) begin : g_first
      assign takes_new = 1'b1;
      assign valid_before = 1'b0;
      assign entry_before = new_entry;
    end else begin : g_next
      assign takes_new = ranks_ahead[i-1];
      assign valid_before = list_valid[i-1];
      assign entry_before = list_entry[i-1];
    end

    if (i == LIST_SIZE - 1) begin : g_last
      assign valid_after = 1'b0;
      assign entry_after = list_entry[i];
    end else begin : g_inner
      assign valid_after = list_valid[i+1];
      assign entry_after = list_entry[i+1];
    end

    assign entry_enable = (insert && !ranks_ahead[i]) || send_shift;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (entry_enable),
      .test_enable (scan_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_valid <= 1'b0;
      end else if (send_shift) begin
        entry_valid <= valid_after;
      end else begin
        entry_valid <= takes_new || valid_before;
      end
    end

    always_ff @(posedge entry_clock) begin
      if (send_shift) begin
        entry <= entry_after;
      end else if (takes_new) begin
        entry <= new_entry;
      end else begin
        entry <= entry_before;
      end
    end

    assign list_valid[i] = entry_valid;
    assign list_entry[i] = entry;
  end

  // OUTPUT
  logic        push;
  logic        push_last;
  logic [31:0] push_data;

  always_comb begin
    if (dump_move) begin
      push_last = dump_head.last;
      push_data = dump_head.data;
    end else if (!list_valid[0]) begin
      push_last = 1'b1;
      push_data = EMPTY_RECORD;
    end else begin
      push_last = send_last;
      push_data = {list_entry[0].row, list_entry[0].column, list_entry[0].radius, 4'd0, list_entry[0].score};
    end
  end

  assign push = dump_move || send_move;

  cand_output u_output (
    .clock         (clock),
    .reset_n       (reset_n),
    .push          (push),
    .push_last     (push_last),
    .push_data     (push_data),
    .room          (output_room),
    .m_tdata       (m_tdata),
    .m_tlast       (m_tlast),
    .m_tvalid      (m_tvalid),
    .m_tready      (m_tready),
    .last_accepted (last_accepted),
    .frame_records (frame_records),
    .cand_last     (cand_last)
  );

endmodule
