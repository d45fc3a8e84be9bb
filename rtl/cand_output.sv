// Output skid buffer of the candidate stream and the CAND_LAST register, all with synchronous reset.
module cand_output (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        push,
  input  logic        push_last,
  input  logic [31:0] push_data,
  output logic        room,                 // a record can be pushed in this cycle
  output logic [31:0] m_tdata,
  output logic        m_tlast,
  output logic        m_tvalid,
  input  logic        m_tready,
  output logic        last_accepted,        // a frame's last record leaves in this cycle
  input  logic [5:0]  frame_records,
  output logic [5:0]  cand_last
);

  // LOCAL RESET
  // The registers below drive ports or are read from the register clock, so they clear
  // synchronously and every change is launched by a clock edge. They take the reset from this
  // flop, which falls with reset_n, so that reset_n itself drives asynchronous clears only.
  logic active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
      push_without_room: assert (!push || room);
    end
  end

  // SKID BUFFER
  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;
  logic        load_output;

  assign room = !skid_valid;
  assign load_output = !m_tvalid || m_tready;
  assign last_accepted = m_tvalid && m_tready && m_tlast;

  always_ff @(posedge clock) begin
    if (!active) begin
      m_tvalid <= 1'b0;
      m_tlast <= 1'b0;
      m_tdata <= 32'd0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      m_tvalid <= skid_valid || push;
      m_tlast <= skid_valid ? skid_last : push_last;
      m_tdata <= skid_valid ? skid_data : push_data;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (push && !load_output) begin
      skid_last <= push_last;
      skid_data <= push_data;
    end
  end

  // CAND_LAST
  always_ff @(posedge clock) begin
    if (!active) begin
      cand_last <= 6'd0;
    end else if (last_accepted) begin
      cand_last <= frame_records;
    end
  end

endmodule
