// Reset synchronizer testbench

module tb_reset_sync;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic reset_n;
  logic test_mode;
  logic reset;
  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  logic [2:0] sampled;

  aru_reset_sync dut (
    .clk(clk),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .reset(reset)
  );

  // Clock with a random phase
  initial begin
    clk = 1'b0;
    #(real'($urandom_range(0, 999)) / 1000.0);
    forever begin
      #0.5 clk = !clk;
    end
  end

  // Keep the last three sampled reset levels
  always @(posedge clk) begin
    sampled <= {sampled[1:0], !reset_n};
  end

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

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 5) begin
      $display("  %s at %0t", what, $time);
    end
  endtask

  // Check the output after each edge
  task automatic watch(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      if (reset !== sampled[2]) begin
        mismatch($sformatf("reset %b, expected %b", reset, sampled[2]));
      end
    end
  endtask

  // Change the input away from the edges
  task automatic drive_after_edge(input logic value);
    @(posedge clk);
    #0.3;
    reset_n = value;
  endtask

  // Count edges until the output takes a level
  task automatic edges_until(input logic level, output int count);
    count = 0;
    while (reset !== level && count < 20) begin
      @(posedge clk);
      #0.1;
      count++;
    end
  endtask

  initial begin
    int count;
    $display("reset synchronizer testbench");
    test_mode = 1'b0;
    reset_n = 1'b1;

    // Assert and release from a random start
    $display("assertion and release take three edges");
    repeat (4) @(posedge clk);
    drive_after_edge(1'b0);
    edges_until(1'b1, count);
    if (count != 3) begin
      mismatch($sformatf("assertion after %0d edges", count));
    end
    watch(10);
    drive_after_edge(1'b1);
    edges_until(1'b0, count);
    if (count != 3) begin
      mismatch($sformatf("release after %0d edges", count));
    end
    watch(10);
    finish_test("assert_release_latency");

    // Pulses of every short length
    $display("short pulses pass through with their sampled length");
    for (int length = 1; length <= 10; length++) begin
      int high_cycles;
      high_cycles = 0;
      drive_after_edge(1'b0);
      repeat (length) begin
        @(posedge clk);
        #0.1;
        high_cycles += int'(reset);
      end
      #0.2;
      reset_n = 1'b1;
      repeat (6) begin
        @(posedge clk);
        #0.1;
        high_cycles += int'(reset);
      end
      if (high_cycles != length) begin
        mismatch($sformatf("pulse of %0d cycles gave %0d", length, high_cycles));
      end
    end
    finish_test("pulse_lengths");

    // Change the input at random times
    $display("random input against three sampled edges");
    watch(3);
    for (int n = 0; n < 2000; n++) begin
      #(real'($urandom_range(1, 4000)) / 1000.0);
      reset_n = $urandom_range(0, 1) != 0;
      watch(1);
    end
    finish_test("random_input");

    // Bypass in test mode
    $display("test mode bypass");
    test_mode = 1'b1;
    for (int n = 0; n < 200; n++) begin
      #(real'($urandom_range(1, 3000)) / 1000.0);
      reset_n = $urandom_range(0, 1) != 0;
      #0.001;
      if (reset !== !reset_n) begin
        mismatch("bypass");
      end
    end
    test_mode = 1'b0;
    finish_test("test_mode_bypass");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
