// BF16 lane adder

module aru_bf16_add (
  input  logic        clk,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] sum
);

  // Operand fields
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [6:0] fraction_a;
  logic [6:0] fraction_b;

  assign sign_a = operand_a[15];
  assign sign_b = operand_b[15];
  assign exponent_a = operand_a[14:7];
  assign exponent_b = operand_b[14:7];
  assign fraction_a = operand_a[6:0];
  assign fraction_b = operand_b[6:0];

  // Classify operands
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;

  assign nan_a = (&exponent_a) & (|fraction_a);
  assign nan_b = (&exponent_b) & (|fraction_b);
  assign inf_a = (&exponent_a) & ~(|fraction_a);
  assign inf_b = (&exponent_b) & ~(|fraction_b);

  // Give subnormals the exponent of the smallest normal
  logic [7:0] effective_exponent_a;
  logic [7:0] effective_exponent_b;
  logic [7:0] significand_a;
  logic [7:0] significand_b;

  assign effective_exponent_a = (exponent_a == 8'd0) ? 8'd1 : exponent_a;
  assign effective_exponent_b = (exponent_b == 8'd0) ? 8'd1 : exponent_b;
  assign significand_a = {exponent_a != 8'd0, fraction_a};
  assign significand_b = {exponent_b != 8'd0, fraction_b};

  // Order operands by magnitude
  logic       swap;
  logic       large_sign;
  logic [7:0] large_exponent;
  logic [7:0] large_significand;
  logic [7:0] small_significand;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] exponent_difference;

  assign swap = operand_b[14:0] > operand_a[14:0];
  assign difference_ab = effective_exponent_a - effective_exponent_b;
  assign difference_ba = effective_exponent_b - effective_exponent_a;
  assign large_sign = swap ? sign_b : sign_a;
  assign large_exponent = swap ? effective_exponent_b : effective_exponent_a;
  assign large_significand = swap ? significand_b : significand_a;
  assign small_significand = swap ? significand_a : significand_b;
  assign exponent_difference = swap ? difference_ba : difference_ab;

  // Special results
  logic nan_result;
  logic inf_result;
  logic inf_sign;

  assign nan_result = nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
  assign inf_result = inf_a | inf_b;
  assign inf_sign = inf_a ? sign_a : sign_b;

  // Stage 1 registers
  logic       subtract_1;
  logic       large_sign_1;
  logic [7:0] large_exponent_1;
  logic [7:0] large_significand_1;
  logic [7:0] small_significand_1;
  logic [7:0] exponent_difference_1;
  logic       nan_1;
  logic       inf_1;
  logic       inf_sign_1;
  logic       zero_sign_1;

  always_ff @(posedge clk) begin
    subtract_1 <= sign_a ^ sign_b;
    large_sign_1 <= large_sign;
    large_exponent_1 <= large_exponent;
    large_significand_1 <= large_significand;
    small_significand_1 <= small_significand;
    exponent_difference_1 <= exponent_difference;
    nan_1 <= nan_result;
    inf_1 <= inf_result;
    inf_sign_1 <= inf_sign;
    zero_sign_1 <= sign_a & sign_b;
  end

  // Align the smaller significand with guard, round and sticky bits
  logic [3:0]  align_shift;
  logic [17:0] aligned_wide;
  logic [10:0] small_aligned;
  logic [10:0] large_aligned;

  assign align_shift = (exponent_difference_1 > 8'd10) ? 4'd10 : exponent_difference_1[3:0];
  assign aligned_wide = {small_significand_1, 10'd0} >> align_shift;
  assign small_aligned = {aligned_wide[17:8], |aligned_wide[7:0]};
  assign large_aligned = {large_significand_1, 3'd0};

  // Add or subtract magnitudes
  logic [11:0] magnitude_sum;

  assign magnitude_sum = subtract_1 ? ({1'b0, large_aligned} - {1'b0, small_aligned}) : ({1'b0, large_aligned} + {1'b0, small_aligned});

  // Mark the subnormal limit so normalization stops at exponent 1
  logic [10:0] limit_mask;

  always_comb begin
    limit_mask = 11'd0;
    for (int position = 0; position < 11; position++) begin
      if (large_exponent_1 == 8'(11 - position)) begin
        limit_mask[position] = 1'b1;
      end
    end
  end

  // Stage 2 registers
  logic [11:0] magnitude_sum_2;
  logic [10:0] limit_mask_2;
  logic        large_sign_2;
  logic [7:0]  large_exponent_2;
  logic        nan_2;
  logic        inf_2;
  logic        inf_sign_2;
  logic        zero_sign_2;

  always_ff @(posedge clk) begin
    magnitude_sum_2 <= magnitude_sum;
    limit_mask_2 <= limit_mask;
    large_sign_2 <= large_sign_1;
    large_exponent_2 <= large_exponent_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
    zero_sign_2 <= zero_sign_1;
  end

  // Count leading zeros up to the limit
  logic [10:0] normalize_input;
  logic [3:0]  leading_zeros;

  assign normalize_input = magnitude_sum_2[10:0] | limit_mask_2;

  always_comb begin
    leading_zeros = 4'd11;
    for (int position = 0; position < 11; position++) begin
      if (normalize_input[position]) begin
        leading_zeros = 4'(10 - position);
      end
    end
  end

  // Normalize
  logic        carry;
  logic [10:0] shifted;
  logic [7:0]  mantissa;
  logic        round_bit;
  logic        sticky_bit;
  logic [8:0]  exponent_less_one;

  assign carry = magnitude_sum_2[11];
  assign shifted = magnitude_sum_2[10:0] << leading_zeros;
  assign mantissa = carry ? magnitude_sum_2[11:4] : shifted[10:3];
  assign round_bit = carry ? magnitude_sum_2[3] : shifted[2];
  assign sticky_bit = carry ? (|magnitude_sum_2[2:0]) : (|shifted[1:0]);
  assign exponent_less_one = carry ? {1'b0, large_exponent_2} : ({1'b0, large_exponent_2} - {5'd0, leading_zeros} - 9'd1);

  // Round to nearest even
  logic        round_up;
  logic [15:0] packed_magnitude;
  logic        overflow;

  assign round_up = round_bit & (sticky_bit | mantissa[0]);
  assign packed_magnitude = {exponent_less_one, 7'd0} + {8'd0, mantissa} + {15'd0, round_up};
  assign overflow = packed_magnitude[15:7] >= 9'd255;

  // Select the result
  logic [15:0] result;

  always_comb begin
    if (nan_2) begin
      result = 16'h7FC0;
    end else if (inf_2) begin
      result = {inf_sign_2, 8'hFF, 7'd0};
    end else if (magnitude_sum_2 == 12'd0) begin
      result = {zero_sign_2, 15'd0};
    end else if (overflow) begin
      result = {large_sign_2, 8'hFF, 7'd0};
    end else begin
      result = {large_sign_2, packed_magnitude[14:0]};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
