// Entry queue of a vote bank that takes two pushes and gives one pop a cycle.
module vote_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 18
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [1:0]            push_valid,   // slot 0 is older
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  pointer_t                    write_pointer;
  pointer_t                    write_pointer_next;
  pointer_t                    read_pointer;
  count_t                      count;
  logic                        write_first;
  logic                        write_second;
  logic [WIDTH-1:0]            first_data;
  count_t                      push_count;

  function automatic pointer_t advance(pointer_t pointer);
    if (pointer == pointer_t'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // PUSH
  assign write_first = |push_valid;
  assign write_second = &push_valid;
  assign first_data = push_valid[0] ? push_data[0] : push_data[1];
  assign write_pointer_next = advance(write_pointer);
  assign push_count = count_t'(push_valid[0]) + count_t'(push_valid[1]);

  always_ff @(posedge clock) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write_first && write_pointer == pointer_t'(index)) begin
        entries[index] <= first_data;
      end else if (write_second && write_pointer_next == pointer_t'(index)) begin
        entries[index] <= push_data[1];
      end
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_second) begin
        write_pointer <= advance(write_pointer_next);
      end else if (write_first) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + push_count - count_t'(pop);
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // CHECKS
  always_comb begin
    pop_when_empty: assert final (!reset_n || !pop || head_valid);
    overflow: assert final (!reset_n || 32'(count) + 32'(push_count) - 32'(pop) <= DEPTH);
  end

endmodule
