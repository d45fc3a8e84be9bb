// Short first-in first-out buffer whose head is always entry 0, so the head leaves from flops.
module record_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] filled       // thermometer, bit i set while entry i holds a record
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] write_here;

  // SHIFT AND WRITE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        shifted[i] = (i < DEPTH - 1) ? filled[(i + 1) % DEPTH] : 1'b0;
      end else begin
        shifted[i] = filled[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_here[i] = push && !shifted[i] && (i == 0 || shifted[(i + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      filled <= '0;
    end else begin
      filled <= shifted | write_here;
      pop_when_empty: assert (!pop || filled[0]);
      push_when_full: assert (!push || pop || !filled[DEPTH-1]);
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        entries[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  assign head_valid = filled[0];
  assign head_data = entries[0];

endmodule
