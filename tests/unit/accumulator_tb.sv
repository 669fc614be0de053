// Accumulator unit testbench

module accumulator_tb;

  import checksum_reference_pkg::*;

  // A chunk's sum leaves four cycles after its last beat goes in
  localparam int LATENCY = 4;
  localparam int CHUNKS = 6000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [11:0] in_sideband = '0;
  ext_t        ext_in = '0;
  tol_t        tol_in = '0;
  logic        ext_valid;
  ext_t        ext_out;
  logic [11:0] ext_sideband;
  logic        tol_valid;
  tol_t        tol_out;
  logic [11:0] tol_sideband;

  always #1 clk = ~clk;

  aru_accumulator #(
    .TOLERANCE(1'b0),
    .SIDEBAND_WIDTH(12)
  ) ext_dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_value(ext_in),
    .in_last(in_last),
    .in_sideband(in_sideband),
    .out_valid(ext_valid),
    .out_value(ext_out),
    .out_sideband(ext_sideband)
  );

  aru_accumulator #(
    .TOLERANCE(1'b1),
    .SIDEBAND_WIDTH(12)
  ) tol_dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_value(tol_in),
    .in_last(in_last),
    .in_sideband(in_sideband),
    .out_valid(tol_valid),
    .out_value(tol_out),
    .out_sideband(tol_sideband)
  );

  typedef struct {
    ext_t        ext_sum;
    tol_t        tol_sum;
    logic [11:0] sideband;
    int          beats;
  } chunk_t;

  chunk_t expected_queue [$];
  longint last_cycles [$];
  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  // Report one mismatch
  task automatic miss(input string what);
    failed++;
    if (failed <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Check each chunk result as it leaves, timing chunks where the accumulators sample them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && in_valid && in_last) begin
      last_cycles.push_back(cycle);
    end
    if (!rst && ext_valid !== tol_valid) begin
      miss("the two accumulators disagree on valid");
    end
    if (!rst && ext_valid) begin
      if (expected_queue.size() == 0) begin
        miss("result with no chunk in flight");
      end else begin
        chunk_t expected;
        expected = expected_queue.pop_front();
        if (ext_out !== expected.ext_sum) begin
          miss($sformatf("checksum %h, expected %h, chunk of %0d beats", ext_out, expected.ext_sum, expected.beats));
        end else if (tol_out !== expected.tol_sum) begin
          miss($sformatf("tolerance %h, expected %h, chunk of %0d beats", tol_out, expected.tol_sum, expected.beats));
        end else if (ext_sideband !== expected.sideband || tol_sideband !== expected.sideband) begin
          miss("sideband wrong");
        end else if (cycle - last_cycles.pop_front() != LATENCY) begin
          miss("latency wrong");
        end else begin
          passed++;
        end
      end
    end
  end

  // Send one chunk with the given chance of a gap after each beat
  task automatic send_chunk(input int index, input int beats, input int gap_chance);
    ext_t   ext_partial [2];
    tol_t   tol_partial [2];
    chunk_t expected;
    int     center;

    ext_partial[0] = '0;
    ext_partial[1] = '0;
    tol_partial[0] = '0;
    tol_partial[1] = '0;
    center = $urandom_range(320, 680);
    for (int beat = 0; beat < beats; beat++) begin
      ext_t value;
      tol_t tolerance;
      value = random_ext(center, ($urandom_range(0, 3) == 0) ? 40 : 3);
      tolerance = ($urandom_range(0, 1) == 1) ? {10'(center + $urandom_range(0, 20)), 16'h8000} : random_tol(center, 20);
      ext_partial[beat % 2] = ext_add(ext_partial[beat % 2], value);
      tol_partial[beat % 2] = tol_add(tol_partial[beat % 2], tolerance);
      in_valid <= 1'b1;
      ext_in <= value;
      tol_in <= tolerance;
      in_last <= (beat == beats - 1);
      in_sideband <= 12'(index);
      if (beat == beats - 1) begin
        expected.ext_sum = ext_add(ext_partial[0], ext_partial[1]);
        expected.tol_sum = tol_add(tol_partial[0], tol_partial[1]);
        expected.sideband = 12'(index);
        expected.beats = beats;
        expected_queue.push_back(expected);
      end
      @(posedge clk);
      in_valid <= 1'b0;
      ext_in <= {43{1'b1}};
      tol_in <= {26{1'b1}};
      if ($urandom_range(0, 99) < gap_chance) begin
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
    end
  endtask

  // Draw a chunk length, short ones often
  function automatic int chunk_length();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 3) begin
      return $urandom_range(1, 3);
    end
    if (pick < 9) begin
      return $urandom_range(4, 40);
    end
    return 128;
  endfunction

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    $display("back to back chunks: %0d", CHUNKS / 2);
    for (int index = 0; index < CHUNKS / 2; index++) begin
      send_chunk(index, chunk_length(), 0);
    end

    $display("chunks with gaps: %0d", CHUNKS / 2);
    for (int index = CHUNKS / 2; index < CHUNKS; index++) begin
      send_chunk(index, chunk_length(), 30);
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 4)) @(posedge clk);
      end
    end

    repeat (LATENCY + 2) @(posedge clk);
    if (expected_queue.size() != 0) begin
      miss($sformatf("%0d chunks never left", expected_queue.size()));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
