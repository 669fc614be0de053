// Lane adder array

module aru_lane_array #(
  parameter int LANES = 16,
  parameter int SIDEBAND_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [255:0]              up_data,
  input  logic [255:0]              loc_data,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  output logic                      out_valid,
  output logic [255:0]              sum,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  // A half-width array takes the upper elements one cycle later, so its latency is one cycle longer.
  localparam int LATENCY = (LANES == 16) ? 3 : 4;

  logic [LANES*16-1:0] lane_up;
  logic [LANES*16-1:0] lane_loc;
  logic [LANES*16-1:0] lane_sum;

  // Adders
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    aru_bf16_add adder (
      .clk(clk),
      .operand_a(lane_up[lane*16 +: 16]),
      .operand_b(lane_loc[lane*16 +: 16]),
      .sum(lane_sum[lane*16 +: 16])
    );
  end

  // Valid and sideband pipeline
  logic                      valid_pipe [LATENCY];
  logic [SIDEBAND_WIDTH-1:0] sideband_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        valid_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= in_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sideband_pipe[0] <= in_sideband;
    for (int stage = 1; stage < LATENCY; stage++) begin
      sideband_pipe[stage] <= sideband_pipe[stage - 1];
    end
  end

  assign out_valid = valid_pipe[LATENCY - 1];
  assign out_sideband = sideband_pipe[LATENCY - 1];

  if (LANES == 16) begin : g_full

    assign lane_up = up_data;
    assign lane_loc = loc_data;
    assign sum = lane_sum;

  end else begin : g_half

    // Hold the upper elements for the second cycle
    logic [127:0] upper_up;
    logic [127:0] upper_loc;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        upper_up <= up_data[255:128];
        upper_loc <= loc_data[255:128];
      end
    end

    assign lane_up = valid_pipe[0] ? upper_up : up_data[127:0];
    assign lane_loc = valid_pipe[0] ? upper_loc : loc_data[127:0];

    // Hold the lower sums until the upper sums leave the adders
    logic [127:0] lower_sum;

    always_ff @(posedge clk) begin
      if (valid_pipe[2]) begin
        lower_sum <= lane_sum;
      end
    end

    assign sum = {lane_sum, lower_sum};

    // Beats must be at least two cycles apart
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(in_valid && valid_pipe[0]));
      end
    end

  end

endmodule
