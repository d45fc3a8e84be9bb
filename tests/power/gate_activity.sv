`timescale 1ns / 1ps

// GATE COUNTER
// An unknown enable is counted as open, because the cell may then pass the edge. The edges that
// leave the cell are counted apart, as a check on the enable count.
module gate_activity (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  longint cycles = 0;
  longint open_cycles = 0;
  longint gated_cycles = 0;

  always @(posedge clock) begin
    cycles++;
    if (enable !== 1'b0 || test_enable !== 1'b0)
      open_cycles++;
  end

  always @(posedge gated_clock)
    gated_cycles++;

  final
    $display("GATE %m %0d %0d %0d", cycles, open_cycles, gated_cycles);

endmodule

// CLOCK COUNTER
module clock_activity (
  input logic core_clk,
  input logic cfg_clk
);

  longint core_cycles = 0;
  longint cfg_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;

  always @(posedge cfg_clk)
    cfg_cycles++;

  final begin
    $display("CLOCK core_clk %0d", core_cycles);
    $display("CLOCK cfg_clk %0d", cfg_cycles);
  end

endmodule

bind clock_gate gate_activity u_activity (
  .clock       (clock),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clock (gated_clock)
);

bind sittella_rsd clock_activity u_clock_activity (
  .core_clk (core_clk),
  .cfg_clk  (cfg_clk)
);
