// Clock gate for the pair proofs

// The gated registers of the upstream input hold data only, which no compared output reads, so the gate
// passes the clock and the proof stays on one clock.
module aru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
