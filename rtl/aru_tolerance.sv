// Output beat tolerance

module aru_tolerance #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [255:0]              in_data,
  input  logic                      in_last,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  // Largest tree exponent of the beat, one cycle after in_valid
  input  logic [7:0]                in_max_exponent,
  output logic                      out_valid,
  output logic [25:0]               out_value,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  // Term exponents are kept biased by 135, so the smallest tree term is 0.
  localparam int GRID = 11;

  // Form each element term
  logic [8:0]  biased [16];
  logic [15:0] present;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] field_exponent;
      logic [2:0] weight_log;

      field_exponent = in_data[16*i+7 +: 8];
      weight_log = (i == 0) ? 3'd0 : (i == 1) ? 3'd1 : (i < 4) ? 3'd2 : (i < 8) ? 3'd3 : 3'd4;
      present[i] = !((field_exponent == 8'hFF) && (in_data[16*i +: 7] != 7'd0));
      if (!present[i]) begin
        biased[i] = 9'd0;
      end else if (field_exponent == 8'hFF) begin
        biased[i] = 9'd262 + {6'd0, weight_log};
      end else if (field_exponent == 8'd0) begin
        biased[i] = 9'd1 + {6'd0, weight_log};
      end else begin
        biased[i] = {1'b0, field_exponent} + {6'd0, weight_log};
      end
    end
  end

  // Find the largest element term
  logic [8:0] element_max;

  always_comb begin
    logic [8:0] level [16];

    for (int i = 0; i < 16; i++) begin
      level[i] = biased[i];
    end
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < (8 >> step); i++) begin
        level[i] = (level[2*i] > level[2*i+1]) ? level[2*i] : level[2*i+1];
      end
    end
    element_max = level[0];
  end

  // Stage 1 registers
  logic                      valid_1;
  logic                      last_1;
  logic [SIDEBAND_WIDTH-1:0] sideband_1;
  logic [8:0]                biased_1 [16];
  logic [15:0]               present_1;
  logic [8:0]                element_max_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_1 <= in_last;
    sideband_1 <= in_sideband;
    for (int i = 0; i < 16; i++) begin
      biased_1[i] <= biased[i];
    end
    present_1 <= present;
    element_max_1 <= element_max;
  end

  // Weigh each term on the grid below the largest
  logic [8:0]  tree_biased;
  logic [8:0]  top;
  logic [15:0] grid_sum_lower;
  logic [15:0] grid_sum_upper;

  // An element at the tree exponent always has a larger term than the tree, and with no element
  // present both are 0, so the element maximum sets the grid without a compare.
  assign tree_biased = {1'b0, in_max_exponent} - 9'd1;
  assign top = element_max_1;

  // Count a term below the grid as one whole step, which rounds it up
  function automatic logic [15:0] grid_weight(input logic [8:0] gap);
    if (gap <= 9'(GRID)) begin
      return 16'd1 << (GRID - int'(gap));
    end
    return 16'd1;
  endfunction

  // Add in two halves and finish the sum in the next stage
  always_comb begin
    grid_sum_lower = grid_weight(top - tree_biased);
    grid_sum_upper = 16'd0;
    for (int i = 0; i < 8; i++) begin
      if (present_1[i]) begin
        grid_sum_lower = grid_sum_lower + grid_weight(top - biased_1[i]);
      end
      if (present_1[i + 8]) begin
        grid_sum_upper = grid_sum_upper + grid_weight(top - biased_1[i + 8]);
      end
    end
  end

  // Stage 2 registers
  logic                      valid_2;
  logic                      last_2;
  logic [SIDEBAND_WIDTH-1:0] sideband_2;
  logic [15:0]               grid_sum_lower_2;
  logic [15:0]               grid_sum_upper_2;
  logic [8:0]                top_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    last_2 <= last_1;
    sideband_2 <= sideband_1;
    grid_sum_lower_2 <= grid_sum_lower;
    grid_sum_upper_2 <= grid_sum_upper;
    top_2 <= top;
  end

  // Normalize into the tolerance format
  logic [15:0] grid_sum_2;
  logic [3:0]  leading_one;
  logic [25:0] beat_tolerance;

  assign grid_sum_2 = grid_sum_lower_2 + grid_sum_upper_2;

  always_comb begin
    leading_one = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (grid_sum_2[position]) begin
        leading_one = 4'(position);
      end
    end
  end

  assign beat_tolerance = {{1'b0, top_2} + 10'd365 + {6'd0, leading_one}, grid_sum_2 << (4'd15 - leading_one)};

  // Stage 3 registers
  logic                      valid_3;
  logic                      last_3;
  logic [SIDEBAND_WIDTH-1:0] sideband_3;
  logic [25:0]               beat_tolerance_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    last_3 <= last_2;
    sideband_3 <= sideband_2;
    beat_tolerance_3 <= beat_tolerance;
  end

  // Accumulate the chunk
  aru_accumulator #(
    .TOLERANCE(1'b1),
    .SIDEBAND_WIDTH(SIDEBAND_WIDTH)
  ) accumulator (
    .clk(clk),
    .rst(rst),
    .in_valid(valid_3),
    .in_value(beat_tolerance_3),
    .in_last(last_3),
    .in_sideband(sideband_3),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_sideband(out_sideband)
  );

endmodule
