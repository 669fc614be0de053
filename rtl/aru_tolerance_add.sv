// Tolerance round-up adder

module aru_tolerance_add (
  input  logic        clk,
  input  logic [25:0] operand_a,
  input  logic [25:0] operand_b,
  output logic [25:0] sum
);

  // Order operands by exponent, then significand
  logic        swap;
  logic [9:0]  large_exponent;
  logic [15:0] large_significand;
  logic [15:0] small_significand;
  logic [9:0]  difference_ab;
  logic [9:0]  difference_ba;
  logic [9:0]  exponent_difference;

  assign swap = operand_b > operand_a;
  assign difference_ab = operand_a[25:16] - operand_b[25:16];
  assign difference_ba = operand_b[25:16] - operand_a[25:16];
  assign large_exponent = swap ? operand_b[25:16] : operand_a[25:16];
  assign large_significand = swap ? operand_b[15:0] : operand_a[15:0];
  assign small_significand = swap ? operand_a[15:0] : operand_b[15:0];
  assign exponent_difference = swap ? difference_ba : difference_ab;

  // Align the smaller operand and keep a sticky bit
  logic        far;
  logic [15:0] small_aligned;
  logic [15:0] dropped_mask;
  logic        sticky;

  assign far = exponent_difference >= 10'd16;
  assign small_aligned = far ? 16'd0 : (small_significand >> exponent_difference[3:0]);
  assign dropped_mask = ~(16'hFFFF << exponent_difference[3:0]);
  assign sticky = far ? (|small_significand) : (|(small_significand & dropped_mask));

  // Stage 1 registers
  logic [9:0]  large_exponent_1;
  logic [15:0] large_significand_1;
  logic [15:0] small_aligned_1;
  logic        sticky_1;

  always_ff @(posedge clk) begin
    large_exponent_1 <= large_exponent;
    large_significand_1 <= large_significand;
    small_aligned_1 <= small_aligned;
    sticky_1 <= sticky;
  end

  // Add and normalize a carry
  logic [16:0] raw_sum;
  logic [15:0] normalized;
  logic        round_sticky;
  logic [9:0]  normalized_exponent;

  assign raw_sum = {1'b0, large_significand_1} + {1'b0, small_aligned_1};
  assign normalized = raw_sum[16] ? raw_sum[16:1] : raw_sum[15:0];
  assign round_sticky = sticky_1 | (raw_sum[16] & raw_sum[0]);
  assign normalized_exponent = raw_sum[16] ? (large_exponent_1 + 10'd1) : large_exponent_1;

  // Round up
  logic [16:0] rounded;
  logic [25:0] result;

  assign rounded = {1'b0, normalized} + {16'd0, round_sticky};
  assign result = rounded[16] ? {normalized_exponent + 10'd1, 16'h8000} : {normalized_exponent, rounded[15:0]};

  // Stage 2 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
