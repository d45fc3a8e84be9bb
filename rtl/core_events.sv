// Core-side event toggles that carry one-cycle events to the register domain.
module core_events (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [4:0] event_pulse,
  input  logic [4:0] event_copy,    // register domain's copy, read back
  output logic [4:0] event_toggle
);

  logic [4:0] pending;
  logic [4:0] wanted;
  logic [4:0] settled;

  assign wanted  = event_pulse | pending;
  assign settled = ~(event_toggle ^ event_copy);

  // TOGGLES
  // A toggle flips only once the copy has caught up, so events of one type that come
  // closer than the round trip merge into one. The register domain reads the toggles,
  // so they take the reset synchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ (wanted & settled);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // PENDING EVENTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      pending <= wanted & ~settled;
    end
  end

endmodule
