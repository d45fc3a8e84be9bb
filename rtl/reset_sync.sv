// Reset synchronizer that aligns both assertion and release to its clock.
module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // No asynchronous clear: assertion is synchronized too, so the domain's clear
  // starts just after a clock edge and its paths into the other domain are timed.
  always_ff @(posedge clock) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2 | scan_mode;

endmodule
