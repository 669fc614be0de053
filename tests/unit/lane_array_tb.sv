// Lane array unit testbench

module lane_array_tb;

  import bf16_reference_pkg::*;

  parameter int LANES = 16;

  localparam int LATENCY = (LANES == 16) ? 3 : 4;
  localparam int SPACING = (LANES == 16) ? 1 : 2;
  localparam int SIDEBAND_WIDTH = 12;
  localparam int BEATS = 20000;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      in_valid = 1'b0;
  logic [255:0]              up_data = '0;
  logic [255:0]              loc_data = '0;
  logic [SIDEBAND_WIDTH-1:0] in_sideband = '0;
  logic                      out_valid;
  logic [255:0]              sum;
  logic [SIDEBAND_WIDTH-1:0] out_sideband;

  always #1 clk = ~clk;

  aru_lane_array #(
    .LANES(LANES),
    .SIDEBAND_WIDTH(SIDEBAND_WIDTH)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .up_data(up_data),
    .loc_data(loc_data),
    .in_sideband(in_sideband),
    .out_valid(out_valid),
    .sum(sum),
    .out_sideband(out_sideband)
  );

  typedef struct {
    logic [255:0]              sum;
    logic [SIDEBAND_WIDTH-1:0] sideband;
  } expected_t;

  expected_t expected_queue [$];
  longint    entry_cycles [$];
  longint    cycle = 0;
  int        passed = 0;
  int        failed = 0;

  // Report one mismatch
  task automatic miss(input string what);
    failed++;
    if (failed <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Check every output beat against the queue, timing beats where the array samples them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && in_valid) begin
      entry_cycles.push_back(cycle);
    end
    if (!rst && out_valid) begin
      if (expected_queue.size() == 0) begin
        miss("output valid with no beat in flight");
      end else begin
        expected_t expected;
        expected = expected_queue.pop_front();
        if (sum !== expected.sum) begin
          miss($sformatf("sum %h, expected %h", sum, expected.sum));
        end else if (out_sideband !== expected.sideband) begin
          miss($sformatf("sideband %h, expected %h", out_sideband, expected.sideband));
        end else if (cycle - entry_cycles.pop_front() != LATENCY) begin
          miss($sformatf("latency wrong, expected %0d", LATENCY));
        end else begin
          passed++;
        end
      end
    end
  end

  // Drive one beat of random elements
  task automatic send_beat(input int index);
    expected_t expected;
    logic [255:0] up_beat;
    logic [255:0] loc_beat;

    for (int element = 0; element < 16; element++) begin
      up_beat[element*16 +: 16] = random_operand();
      loc_beat[element*16 +: 16] = ($urandom_range(0, 3) == 0) ? near_operand(up_beat[element*16 +: 16]) : random_operand();
      expected.sum[element*16 +: 16] = reference_add(up_beat[element*16 +: 16], loc_beat[element*16 +: 16]);
    end
    expected.sideband = SIDEBAND_WIDTH'(index);
    expected_queue.push_back(expected);
    in_valid <= 1'b1;
    up_data <= up_beat;
    loc_data <= loc_beat;
    in_sideband <= SIDEBAND_WIDTH'(index);
    @(posedge clk);
    in_valid <= 1'b0;
    up_data <= {16{16'hDEAD}};
    loc_data <= {16{16'hBEEF}};
  endtask

  initial begin
    $display("lane array, LANES = %0d, latency %0d", LANES, LATENCY);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    $display("back to back: %0d beats", BEATS / 2);
    for (int index = 0; index < BEATS / 2; index++) begin
      send_beat(index);
      repeat (SPACING - 1) @(posedge clk);
    end

    $display("random gaps: %0d beats", BEATS / 2);
    for (int index = BEATS / 2; index < BEATS; index++) begin
      send_beat(index);
      repeat (SPACING - 1 + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 5) : 0)) @(posedge clk);
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (expected_queue.size() != 0) begin
      miss($sformatf("%0d beats never left the array", expected_queue.size()));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
