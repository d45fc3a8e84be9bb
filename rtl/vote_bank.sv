// Vote bank with its entry queue, accumulate pipeline and row retirement around one 512x32 macro.
module vote_bank
  import rsd_pkg::*;
#(
  parameter int RADIUS_INDEX = 0
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_mode,
  input  settings_t [1:0]   settings,
  input  logic [1:0]        push_valid,
  input  bank_entry_t [1:0] push_entry,
  output logic              credit_return,
  output logic [7:0]        rows_retired,
  output logic              retire_valid,
  output retire_t           retire_word,
  input  logic              retire_credit,
  output logic              init_done
);

  localparam int PENDING_ROWS = 8;   // closed rows waiting for the sequencer, a power of two
  localparam int PENDING_BITS = $clog2(PENDING_ROWS);
  localparam int CREDIT_BITS = $clog2(RETIRE_DEPTH + 1);
  localparam int WEIGHT_BITS = $bits(push_entry[0].weight);

  // TYPES
  typedef struct packed {
    logic                   marker;
    logic                   frame;
    logic [8:0]             address;
    logic                   half;
    logic                   negative;
    logic [WEIGHT_BITS-1:0] weight;
    logic                   last;
  } queue_entry_t;

  typedef struct packed {
    logic                   retire;
    logic                   frame;
    logic [8:0]             address;
    logic                   half;
    logic                   negative;
    logic [WEIGHT_BITS-1:0] weight;
    logic [6:0]             row;
    logic                   last;
  } operation_t;

  typedef struct packed {
    logic frame;
    logic last;
  } pending_row_t;

  // QUEUE
  logic [1:0][$bits(queue_entry_t)-1:0] queue_push;
  logic [$bits(queue_entry_t)-1:0]      queue_head;
  queue_entry_t                         head;
  logic                                 head_valid;
  logic                                 pop;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign queue_push[slot] = queue_entry_t'{
      marker:   push_entry[slot].marker,
      frame:    push_entry[slot].frame,
      address:  push_entry[slot].address,
      half:     push_entry[slot].half,
      negative: push_entry[slot].negative,
      weight:   push_entry[slot].weight,
      last:     push_entry[slot].last
    };
  end

  vote_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH ($bits(queue_entry_t))
  ) u_queue (
    .clock      (clock),
    .reset_n    (reset_n),
    .push_valid (push_valid),
    .push_data  (queue_push),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (queue_head)
  );

  assign head = queue_entry_t'(queue_head);

  // ISSUE
  pending_row_t [PENDING_ROWS-1:0] pending;
  logic [PENDING_BITS-1:0]         pending_read;
  logic [PENDING_BITS-1:0]         pending_write;
  logic [PENDING_BITS:0]           pending_count;
  pending_row_t                    pending_head;
  logic [4:0]                      retire_index;
  logic [3:0]                      retire_ring;
  logic [6:0]                      retire_row;
  logic [CREDIT_BITS-1:0]          retire_credits;
  logic                            retire_go;
  logic                            vote_go;
  logic                            marker_go;
  logic                            row_issued;
  logic                            issue;
  operation_t                      issue_op;

  // Retire operations go ahead of votes. The score path paces them to a few percent
  // of the slots, and a row that retires late holds the generator back at the ring hold.
  assign pending_head = pending[pending_read];
  assign retire_go = pending_count != '0 && retire_credits != '0;
  assign vote_go = head_valid && !head.marker && !retire_go;
  assign marker_go = head_valid && head.marker && pending_count != (PENDING_BITS + 1)'(PENDING_ROWS);
  assign pop = vote_go || marker_go;
  assign issue = vote_go || retire_go;
  assign row_issued = retire_go && retire_index == 5'd31;

  always_comb begin
    issue_op = operation_t'{
      retire:   retire_go,
      frame:    head.frame,
      address:  head.address,
      half:     head.half,
      negative: head.negative,
      weight:   head.weight,
      row:      retire_row,
      last:     pending_head.last
    };
    if (retire_go) begin
      issue_op.frame = pending_head.frame;
      issue_op.address = {retire_ring, retire_index};
    end
  end

  // RETIRE SEQUENCER
  always_ff @(posedge clock) begin
    if (marker_go) begin
      pending[pending_write] <= pending_row_t'{frame: head.frame, last: head.last};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_read <= '0;
      pending_write <= '0;
      pending_count <= '0;
      retire_index <= '0;
      retire_ring <= '0;
      retire_row <= '0;
      retire_credits <= CREDIT_BITS'(RETIRE_DEPTH);
      credit_return <= 1'b0;
    end else begin
      if (marker_go) begin
        pending_write <= pending_write + 1'b1;
      end
      if (retire_go) begin
        retire_index <= retire_index + 1'b1;
      end
      if (row_issued) begin
        pending_read <= pending_read + 1'b1;
        retire_ring <= retire_ring + 1'b1;
        retire_row <= pending_head.last ? '0 : retire_row + 1'b1;
      end
      pending_count <= pending_count + (PENDING_BITS + 1)'(marker_go) - (PENDING_BITS + 1)'(row_issued);
      retire_credits <= retire_credits + CREDIT_BITS'(retire_credit) - CREDIT_BITS'(retire_go);
      credit_return <= pop;
    end
  end

  // CLEARING
  logic [9:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[9];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // No asynchronous clear, because the register domain reads init_done through core_ready.
  // The reset reaches it one edge later through clear_count.
  always_ff @(posedge clock) begin
    init_done <= clear_count[9];
  end

  // CLOCK GATE
  logic       gated_clock;
  logic       pipeline_enable;
  logic       read_valid;
  logic       access_valid;
  logic       add_valid;
  logic       write_valid;

  // The forwarding history needs no edges once the pipeline is empty, because
  // the next read comes at least two edges after the last write landed.
  assign pipeline_enable = issue || read_valid || access_valid || add_valid || write_valid || clearing;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (pipeline_enable),
    .test_enable (scan_mode),
    .gated_clock (gated_clock)
  );

  // PIPELINE
  operation_t       read_op;         // at the address pins
  operation_t       access_op;       // macro access
  operation_t       add_op;          // forward and add
  logic [31:0]      read_data;
  logic [31:0]      captured_data;   // flops at the DOUT pins
  logic [2:0]       forward_select;  // result, first and second history entry
  logic [4:0]       clamp_limit;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic             write_row_done;
  logic             history_valid;   // the second entry is only read, never compared
  logic [8:0]       history_address;
  logic [1:0][31:0] history_data;
  logic [4:0]       limit_select;
  logic [31:0]      forwarded;
  logic [15:0]      low_cell;
  logic [15:0]      high_cell;

  sram_2p #(
    .WORDS (512)
  ) u_sram (
    .clock         (gated_clock),
    .read_enable   (read_valid),
    .read_address  (read_op.address),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Clamp limit of this radius
  if (RADIUS_INDEX == 0) begin : g_k3
    assign limit_select = settings[access_op.frame].k3;
  end else if (RADIUS_INDEX == 1) begin : g_k5
    assign limit_select = settings[access_op.frame].k5;
  end else begin : g_k7
    assign limit_select = settings[access_op.frame].k7;
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      access_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      write_row_done <= 1'b0;
      history_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      access_valid <= read_valid;
      add_valid <= access_valid;
      write_valid <= add_valid || clearing;
      write_row_done <= add_valid && add_op.retire && add_op.address[4:0] == 5'd31;
      history_valid <= write_valid;
      retire_valid <= add_valid && add_op.retire;
    end
  end

  // The three older operations whose writes the read misses are the result
  // register and the two history entries. Their compares are done one stage early.
  always_ff @(posedge gated_clock) begin
    read_op <= issue_op;
    access_op <= read_op;
    add_op <= access_op;
    captured_data <= read_data;
    forward_select[0] <= add_valid && add_op.address == access_op.address;
    forward_select[1] <= write_valid && write_address == access_op.address;
    forward_select[2] <= history_valid && history_address == access_op.address;
    clamp_limit <= limit_select;
    history_address <= write_address;
    history_data <= {history_data[0], write_data};
  end

  // ACCUMULATE
  function automatic logic [15:0] accumulate(logic [15:0] value, logic negative,
                                             logic [WEIGHT_BITS-1:0] weight, logic [4:0] limit);
    logic signed [6:0] count;
    logic signed [6:0] upper;
    logic signed [6:0] lower;
    logic [10:0]       magnitude;
    count = {value[15], value[15:10]};
    count = negative ? count - 7'sd1 : count + 7'sd1;
    upper = {2'b00, limit};
    lower = -upper;
    if (count > upper) begin
      count = upper;
    end else if (count < lower) begin
      count = lower;
    end
    magnitude = {1'b0, value[9:0]} + 11'(weight);
    if (magnitude[10]) begin
      magnitude = 11'd1023;
    end
    return {count[5:0], magnitude[9:0]};
  endfunction

  // Youngest match first
  always_comb begin
    if (forward_select[0]) begin
      forwarded = write_data;
    end else if (forward_select[1]) begin
      forwarded = history_data[0];
    end else if (forward_select[2]) begin
      forwarded = history_data[1];
    end else begin
      forwarded = captured_data;
    end
  end

  always_comb begin
    low_cell = forwarded[15:0];
    high_cell = forwarded[31:16];
    if (add_op.half) begin
      high_cell = accumulate(forwarded[31:16], add_op.negative, add_op.weight, clamp_limit);
    end else begin
      low_cell = accumulate(forwarded[15:0], add_op.negative, add_op.weight, clamp_limit);
    end
  end

  // RESULT AND RETIRE OUTPUT
  always_ff @(posedge gated_clock) begin
    write_address <= clearing ? clear_count[8:0] : add_op.address;
    write_data <= (add_op.retire || clearing) ? '0 : {high_cell, low_cell};
    retire_word <= retire_t'{
      frame: add_op.frame,
      row:   add_op.row,
      last:  add_op.last,
      index: add_op.address[4:0],
      data:  forwarded
    };
  end

  // ROWS RETIRED
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rows_retired <= '0;
    end else if (write_row_done) begin
      rows_retired <= rows_retired + 1'b1;
    end
  end

  // CHECKS
  logic [3:0] vote_offset;
  logic [3:0] closed_ahead;

  // Ring rows from the oldest one not yet zeroed to the newest closed one
  assign vote_offset = head.address[8:5] - rows_retired[3:0];
  assign closed_ahead = retire_ring - rows_retired[3:0] + 4'(pending_count);

  always_comb begin
    push_after_clearing: assert final (!reset_n || push_valid == '0 || init_done);
    vote_into_closed_row: assert final (!reset_n || !vote_go || vote_offset >= closed_ahead);
    marker_out_of_order: assert final (!reset_n || !marker_go
                                       || head.address[8:5] == retire_ring + 4'(pending_count));
    retire_credit_overflow: assert final (!reset_n || !retire_credit || retire_go
                                          || retire_credits != CREDIT_BITS'(RETIRE_DEPTH));
  end

endmodule
