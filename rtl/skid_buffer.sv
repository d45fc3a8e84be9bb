// Two-entry buffer that gives a valid/ready channel a registered ready.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enable,      // in_ready falls while this is low
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_free;
  logic             skid_next;

  assign in_take   = in_valid && in_ready;
  assign out_free  = !out_valid || out_ready;
  assign skid_next = !out_free && (skid_valid || in_take);

  // CONTROL
  // Synchronous reset, because in_ready and out_valid may drive ports of the block.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= enable && !skid_next;
      skid_valid <= skid_next;
      if (out_free) begin
        out_valid <= skid_valid || in_take;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // DATA
  always_ff @(posedge clock) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
