// Chunk accumulator with even and odd partials

module aru_accumulator #(
  parameter bit TOLERANCE = 1'b0,
  parameter int SIDEBAND_WIDTH = 1,
  localparam int WIDTH = TOLERANCE ? 26 : 43
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [WIDTH-1:0]          in_value,
  input  logic                      in_last,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  output logic                      out_valid,
  output logic [WIDTH-1:0]          out_value,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  // Parity of the next beat and partials still empty in this chunk
  logic       parity;
  logic [1:0] empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      empty <= 2'b11;
    end else if (in_valid) begin
      if (in_last) begin
        parity <= 1'b0;
        empty <= 2'b11;
      end else begin
        parity <= ~parity;
        empty[parity] <= 1'b0;
      end
    end
  end

  // Loop adder tags
  logic                      loop_valid [2];
  logic                      loop_parity [2];
  logic                      loop_last [2];
  logic                      loop_other_empty [2];
  logic [SIDEBAND_WIDTH-1:0] loop_sideband [2];
  logic [WIDTH-1:0]          loop_sum;
  logic [WIDTH-1:0]          partial [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid[0] <= 1'b0;
      loop_valid[1] <= 1'b0;
    end else begin
      loop_valid[0] <= in_valid;
      loop_valid[1] <= loop_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    loop_parity[0] <= parity;
    loop_parity[1] <= loop_parity[0];
    loop_last[0] <= in_last;
    loop_last[1] <= loop_last[0];
    loop_other_empty[0] <= empty[~parity];
    loop_other_empty[1] <= loop_other_empty[0];
    loop_sideband[0] <= in_sideband;
    loop_sideband[1] <= loop_sideband[0];
  end

  // Take the partial from the adder output when it is still in flight
  logic             bypass;
  logic [WIDTH-1:0] loop_operand;

  assign bypass = loop_valid[1] && (loop_parity[1] == parity);
  assign loop_operand = empty[parity] ? '0 : (bypass ? loop_sum : partial[parity]);

  // Keep each partial
  always_ff @(posedge clk) begin
    if (loop_valid[1]) begin
      partial[loop_parity[1]] <= loop_sum;
    end
  end

  // Add the two partials at the chunk end
  logic                      drain_valid [2];
  logic [SIDEBAND_WIDTH-1:0] drain_sideband [2];
  logic [WIDTH-1:0]          drain_operand;

  assign drain_operand = loop_other_empty[1] ? '0 : partial[~loop_parity[1]];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid[0] <= 1'b0;
      drain_valid[1] <= 1'b0;
    end else begin
      drain_valid[0] <= loop_valid[1] && loop_last[1];
      drain_valid[1] <= drain_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    drain_sideband[0] <= loop_sideband[1];
    drain_sideband[1] <= drain_sideband[0];
  end

  assign out_valid = drain_valid[1];
  assign out_sideband = drain_sideband[1];

  // Adders of the chosen format
  if (TOLERANCE) begin : g_tolerance

    aru_tolerance_add loop_adder (
      .clk(clk),
      .operand_a(loop_operand),
      .operand_b(in_value),
      .sum(loop_sum)
    );

    aru_tolerance_add drain_adder (
      .clk(clk),
      .operand_a(loop_sum),
      .operand_b(drain_operand),
      .sum(out_value)
    );

  end else begin : g_checksum

    aru_ext_add loop_adder (
      .clk(clk),
      .operand_a(loop_operand),
      .operand_b(in_value),
      .sum(loop_sum)
    );

    aru_ext_add drain_adder (
      .clk(clk),
      .operand_a(loop_sum),
      .operand_b(drain_operand),
      .sum(out_value)
    );

  end

endmodule
