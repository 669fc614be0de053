// Beat checksum tree

module aru_checksum_tree #(
  parameter bit OUTPUT_TREE = 1'b0,
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [255:0]              in_data,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  output logic [7:0]                early_max_exponent,
  output logic                      out_valid,
  output logic [42:0]               out_value,
  output logic [7:0]                out_max_exponent,
  output logic                      out_nonfinite,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  // Decode elements
  logic [7:0]  significand [16];
  logic [7:0]  exponent [16];
  logic [15:0] sign;
  logic [15:0] nonfinite;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] field_exponent;
      logic [6:0] field_fraction;

      field_exponent = in_data[16*i+7 +: 8];
      field_fraction = in_data[16*i +: 7];
      sign[i] = in_data[16*i+15];
      if (field_exponent == 8'd0) begin
        significand[i] = {1'b0, field_fraction};
        exponent[i] = 8'd1;
        nonfinite[i] = 1'b0;
      end else if (field_exponent != 8'hFF) begin
        significand[i] = {1'b1, field_fraction};
        exponent[i] = field_exponent;
        nonfinite[i] = 1'b0;
      end else if (!OUTPUT_TREE) begin
        significand[i] = {1'b1, field_fraction};
        exponent[i] = 8'hFF;
        nonfinite[i] = 1'b1;
      end else if (field_fraction == 7'd0) begin
        // Take Inf as 191 x 2^121, not the midpoint 1.5 x 2^128 of the sums that round to it,
        // because the midpoint leaves overflow error uncovered in lanes whose weight is a power of two.
        significand[i] = 8'hBF;
        exponent[i] = 8'hFF;
        nonfinite[i] = 1'b0;
      end else begin
        significand[i] = 8'd0;
        exponent[i] = 8'd1;
        nonfinite[i] = 1'b1;
      end
    end
  end

  // Weight each significand
  logic [11:0] product [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      product[i] = 12'(i + 1) * {4'd0, significand[i]};
    end
  end

  // Find the largest exponent
  logic [7:0] max_exponent;

  always_comb begin
    logic [7:0] level [16];

    for (int i = 0; i < 16; i++) begin
      level[i] = exponent[i];
    end
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < (8 >> step); i++) begin
        level[i] = (level[2*i] > level[2*i+1]) ? level[2*i] : level[2*i+1];
      end
    end
    max_exponent = level[0];
  end

  // Stage 1 registers
  logic                      valid_1;
  logic [11:0]               product_1 [16];
  logic [7:0]                exponent_1 [16];
  logic [15:0]               sign_1;
  logic [7:0]                max_exponent_1;
  logic                      nonfinite_1;
  logic [SIDEBAND_WIDTH-1:0] sideband_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      product_1[i] <= product[i];
      exponent_1[i] <= exponent[i];
    end
    sign_1 <= sign;
    max_exponent_1 <= max_exponent;
    nonfinite_1 <= |nonfinite;
    sideband_1 <= in_sideband;
  end

  assign early_max_exponent = max_exponent_1;

  // Align each product to the largest exponent, truncating
  logic [25:0] signed_term [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0]  shift;
      logic [25:0] aligned;

      shift = max_exponent_1 - exponent_1[i];
      aligned = (shift >= 8'd21) ? 26'd0 : ({6'd0, product_1[i], 8'd0} >> shift[4:0]);
      signed_term[i] = sign_1[i] ? -aligned : aligned;
    end
  end

  // Add groups of four
  logic [25:0] group_sum [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_sum[group] = signed_term[4*group] + signed_term[4*group+1] + signed_term[4*group+2] + signed_term[4*group+3];
    end
  end

  // Stage 2 registers
  logic                      valid_2;
  logic [25:0]               group_sum_2 [4];
  logic [7:0]                max_exponent_2;
  logic                      nonfinite_2;
  logic [SIDEBAND_WIDTH-1:0] sideband_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      group_sum_2[group] <= group_sum[group];
    end
    max_exponent_2 <= max_exponent_1;
    nonfinite_2 <= nonfinite_1;
    sideband_2 <= sideband_1;
  end

  // Add the groups
  logic [25:0] total;
  logic [25:0] magnitude;

  assign total = group_sum_2[0] + group_sum_2[1] + group_sum_2[2] + group_sum_2[3];
  assign magnitude = total[25] ? -total : total;

  // Convert to the extended format
  logic [4:0]  leading_one;
  logic [31:0] mantissa;
  logic [9:0]  value_exponent;
  logic [42:0] value;

  always_comb begin
    leading_one = 5'd0;
    for (int position = 0; position < 26; position++) begin
      if (magnitude[position]) begin
        leading_one = 5'(position);
      end
    end
  end

  assign mantissa = {magnitude, 6'd0} << (5'd25 - leading_one);
  assign value_exponent = {2'd0, max_exponent_2} + 10'd369 + {5'd0, leading_one};
  assign value = (total == 26'd0) ? 43'd0 : {total[25], value_exponent, mantissa};

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= value;
    out_max_exponent <= max_exponent_2;
    out_nonfinite <= nonfinite_2;
    out_sideband <= sideband_2;
  end

endmodule
