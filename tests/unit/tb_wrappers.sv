// SRAM and clock gate wrapper testbench

module tb_wrappers;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  int passed = 0;
  int failed = 0;
  int mismatches = 0;

  always #0.5 clk = !clk;

  // Record one test
  task automatic finish_test(input string name);
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, mismatches);
    end
    mismatches = 0;
  endtask

  task automatic expect_equal(input logic [63:0] actual, input logic [63:0] expected, input string what);
    if (actual !== expected) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("  %s: got %h, expected %h at %0t", what, actual, expected, $time);
      end
    end
  endtask

  // SRAM under test
  logic        small_ce = 1'b0;
  logic        small_we = 1'b0;
  logic [6:0]  small_addr = '0;
  logic [63:0] small_wdata = '0;
  logic [63:0] small_rdata;
  logic        large_ce = 1'b0;
  logic        large_we = 1'b0;
  logic [7:0]  large_addr = '0;
  logic [63:0] large_wdata = '0;
  logic [63:0] large_rdata;

  aru_sram_128x64 small_sram (
    .clk(clk),
    .ce(small_ce),
    .we(small_we),
    .addr(small_addr),
    .wdata(small_wdata),
    .rdata(small_rdata)
  );

  aru_sram_256x64 large_sram (
    .clk(clk),
    .ce(large_ce),
    .we(large_we),
    .addr(large_addr),
    .wdata(large_wdata),
    .rdata(large_rdata)
  );

  // Clock gate under test
  logic enable = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  logic [15:0] source_count = '0;
  logic [15:0] captured = '0;
  int gated_edges = 0;

  aru_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge clk) begin
    source_count <= source_count + 16'd1;
  end

  always_ff @(posedge gclk) begin
    captured <= source_count;
    gated_edges <= gated_edges + 1;
  end

  // Run random operations against a reference
  logic [63:0] small_reference [128];
  logic [63:0] large_reference [256];

  task automatic random_small(input int operations);
    logic [63:0] expected;
    expected = small_rdata;
    for (int n = 0; n < operations; n++) begin
      @(negedge clk);
      expect_equal(small_rdata, expected, "128x64 read or hold");
      small_ce = ($urandom_range(0, 3) != 0);
      small_we = 1'($urandom_range(0, 1));
      small_addr = 7'($urandom_range(0, 127));
      small_wdata = {$urandom, $urandom};
      if (small_ce) begin
        expected = small_reference[small_addr];
        if (small_we) begin
          small_reference[small_addr] = small_wdata;
        end
      end
    end
    @(negedge clk);
    expect_equal(small_rdata, expected, "128x64 read or hold");
    small_ce = 1'b0;
  endtask

  task automatic random_large(input int operations);
    logic [63:0] expected;
    expected = large_rdata;
    for (int n = 0; n < operations; n++) begin
      @(negedge clk);
      expect_equal(large_rdata, expected, "256x64 read or hold");
      large_ce = ($urandom_range(0, 3) != 0);
      large_we = 1'($urandom_range(0, 1));
      large_addr = 8'($urandom_range(0, 255));
      large_wdata = {$urandom, $urandom};
      if (large_ce) begin
        expected = large_reference[large_addr];
        if (large_we) begin
          large_reference[large_addr] = large_wdata;
        end
      end
    end
    @(negedge clk);
    expect_equal(large_rdata, expected, "256x64 read or hold");
    large_ce = 1'b0;
  endtask

  // Count gated edges over a window
  task automatic gate_window(input bit enable_value, input bit test_value, input bit scan_value,
                             input int expected_edges, input string what);
    int start_edges;
    @(negedge clk);
    enable = enable_value;
    test_mode = test_value;
    scan_en = scan_value;
    @(negedge clk);
    start_edges = gated_edges;
    repeat (10) @(negedge clk);
    expect_equal(64'(gated_edges - start_edges), 64'(expected_edges), what);
  endtask

  initial begin
    $display("wrapper testbench");

    // Write and read every word
    $display("SRAM 128x64 fill and read back");
    for (int i = 0; i < 128; i++) begin
      @(negedge clk);
      small_ce = 1'b1;
      small_we = 1'b1;
      small_addr = 7'(i);
      small_wdata = {32'(i), ~32'(i)};
      small_reference[i] = small_wdata;
    end
    for (int i = 0; i <= 128; i++) begin
      @(negedge clk);
      if (i > 0) begin
        expect_equal(small_rdata, {32'(i - 1), ~32'(i - 1)}, "128x64 fill");
      end
      small_we = 1'b0;
      small_ce = (i < 128);
      small_addr = 7'(i);
    end
    finish_test("sram_128x64_fill");

    $display("SRAM 128x64 random operations");
    random_small(4000);
    finish_test("sram_128x64_random");

    $display("SRAM 256x64 fill and read back");
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      large_ce = 1'b1;
      large_we = 1'b1;
      large_addr = 8'(i);
      large_wdata = {~32'(i), 32'(i) * 32'd7};
      large_reference[i] = large_wdata;
    end
    for (int i = 0; i <= 256; i++) begin
      @(negedge clk);
      if (i > 0) begin
        expect_equal(large_rdata, {~32'(i - 1), 32'(i - 1) * 32'd7}, "256x64 fill");
      end
      large_we = 1'b0;
      large_ce = (i < 256);
      large_addr = 8'(i);
    end
    finish_test("sram_256x64_fill");

    $display("SRAM 256x64 random operations");
    random_large(4000);
    finish_test("sram_256x64_random");

    // Gate modes
    $display("clock gate modes");
    gate_window(1'b0, 1'b0, 1'b0, 0, "closed");
    gate_window(1'b1, 1'b0, 1'b0, 10, "open");
    gate_window(1'b0, 1'b0, 1'b1, 0, "scan_en without test_mode");
    gate_window(1'b0, 1'b1, 1'b1, 10, "shift");
    gate_window(1'b0, 1'b1, 1'b0, 0, "capture, enable low");
    gate_window(1'b1, 1'b1, 1'b0, 10, "capture, enable high");
    finish_test("clock_gate_modes");

    // Enable that changes after the rising edge
    $display("clock gate capture and enable timing");
    test_mode = 1'b0;
    scan_en = 1'b0;
    for (int n = 0; n < 200; n++) begin
      logic [15:0] count_before;
      int edges_before;
      bit pick;
      pick = 1'($urandom_range(0, 1));
      @(posedge clk);
      #0.1;
      enable = pick;
      edges_before = gated_edges;
      count_before = source_count;
      @(posedge clk);
      #0.2;
      expect_equal(64'(gated_edges - edges_before), 64'(pick), "gated edge count");
      if (pick) begin
        expect_equal(64'(captured), 64'(count_before), "gated capture");
      end
    end
    finish_test("clock_gate_timing");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
