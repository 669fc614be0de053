// Clock gate

module aru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic scan_en,
  output logic gclk
);

  logic scan_shift;

  // Open the gate only while shifting. In capture (scan_en low) the gate follows
  // the functional enable, so capture exercises the same gating as the function.
  assign scan_shift = test_mode & scan_en;

  ICGx1_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_shift),
    .GCLK(gclk)
  );

endmodule
