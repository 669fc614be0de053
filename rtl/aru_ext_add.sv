// Extended format adder

module aru_ext_add (
  input  logic        clk,
  input  logic [42:0] operand_a,
  input  logic [42:0] operand_b,
  output logic [42:0] sum
);

  // Order operands by magnitude
  logic       swap;
  logic       large_sign;
  logic [9:0] large_exponent;
  logic [31:0] large_mantissa;
  logic [31:0] small_mantissa;
  logic [9:0] difference_ab;
  logic [9:0] difference_ba;
  logic [9:0] exponent_difference;

  assign swap = operand_b[41:0] > operand_a[41:0];
  assign difference_ab = operand_a[41:32] - operand_b[41:32];
  assign difference_ba = operand_b[41:32] - operand_a[41:32];
  assign large_sign = swap ? operand_b[42] : operand_a[42];
  assign large_exponent = swap ? operand_b[41:32] : operand_a[41:32];
  assign large_mantissa = swap ? operand_b[31:0] : operand_a[31:0];
  assign small_mantissa = swap ? operand_a[31:0] : operand_b[31:0];
  assign exponent_difference = swap ? difference_ba : difference_ab;

  // Align the smaller operand with two guard bits
  logic [33:0] small_aligned;

  assign small_aligned = (exponent_difference >= 10'd34) ? 34'd0 : ({small_mantissa, 2'b00} >> exponent_difference[5:0]);

  // Stage 1 registers
  logic        subtract_1;
  logic        large_sign_1;
  logic [9:0]  large_exponent_1;
  logic [31:0] large_mantissa_1;
  logic [33:0] small_aligned_1;

  always_ff @(posedge clk) begin
    subtract_1 <= operand_a[42] ^ operand_b[42];
    large_sign_1 <= large_sign;
    large_exponent_1 <= large_exponent;
    large_mantissa_1 <= large_mantissa;
    small_aligned_1 <= small_aligned;
  end

  // Add or subtract magnitudes exactly
  logic [34:0] magnitude_sum;

  assign magnitude_sum = subtract_1 ? ({1'b0, large_mantissa_1, 2'b00} - {1'b0, small_aligned_1}) : ({1'b0, large_mantissa_1, 2'b00} + {1'b0, small_aligned_1});

  // Count leading zeros below the carry bit
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd34;
    for (int position = 0; position < 34; position++) begin
      if (magnitude_sum[position]) begin
        leading_zeros = 6'(33 - position);
      end
    end
  end

  // Normalize and truncate
  logic [33:0] normalized;
  logic [31:0] mantissa;
  logic [9:0]  exponent;
  logic [42:0] result;

  assign normalized = magnitude_sum[33:0] << leading_zeros;
  assign mantissa = magnitude_sum[34] ? magnitude_sum[34:3] : normalized[33:2];
  assign exponent = magnitude_sum[34] ? (large_exponent_1 + 10'd1) : (large_exponent_1 - {4'd0, leading_zeros});
  assign result = (magnitude_sum == 35'd0) ? 43'd0 : {large_sign_1, exponent, mantissa};

  // Stage 2 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
