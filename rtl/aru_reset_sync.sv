// Reset synchronizer

module aru_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset
);

  logic [2:0] stage;

  // The stages have no clear, so assertion is synchronized as well as release.
  // This keeps the raw reset off every D input and lets scan flops serve here.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], !reset_n};
  end

  // Bypass in test mode
  assign reset = test_mode ? !reset_n : stage[2];

endmodule
