// Extended and tolerance adder unit testbench

module ext_add_tb;

  import checksum_reference_pkg::*;

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  ext_t ext_a = '0;
  ext_t ext_b = '0;
  ext_t ext_sum;
  tol_t tol_a = '0;
  tol_t tol_b = '0;
  tol_t tol_sum;

  always #1 clk = ~clk;

  aru_ext_add ext_dut (
    .clk(clk),
    .operand_a(ext_a),
    .operand_b(ext_b),
    .sum(ext_sum)
  );

  aru_tolerance_add tol_dut (
    .clk(clk),
    .operand_a(tol_a),
    .operand_b(tol_b),
    .sum(tol_sum)
  );

  ext_t ext_expected [LATENCY];
  tol_t tol_expected [LATENCY];
  ext_t ext_a_pipe [LATENCY];
  ext_t ext_b_pipe [LATENCY];
  tol_t tol_a_pipe [LATENCY];
  tol_t tol_b_pipe [LATENCY];
  bit   check_pipe [LATENCY];
  int   passed = 0;
  int   failed = 0;

  // Apply one pair to each adder
  task automatic apply(input ext_t a, input ext_t b, input tol_t c, input tol_t d, input bit check);
    ext_a <= a;
    ext_b <= b;
    tol_a <= c;
    tol_b <= d;
    @(posedge clk);
    #0;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      ext_expected[stage] = ext_expected[stage - 1];
      tol_expected[stage] = tol_expected[stage - 1];
      ext_a_pipe[stage] = ext_a_pipe[stage - 1];
      ext_b_pipe[stage] = ext_b_pipe[stage - 1];
      tol_a_pipe[stage] = tol_a_pipe[stage - 1];
      tol_b_pipe[stage] = tol_b_pipe[stage - 1];
      check_pipe[stage] = check_pipe[stage - 1];
    end
    ext_expected[0] = ext_add(a, b);
    tol_expected[0] = tol_add(c, d);
    ext_a_pipe[0] = a;
    ext_b_pipe[0] = b;
    tol_a_pipe[0] = c;
    tol_b_pipe[0] = d;
    check_pipe[0] = check;
  endtask

  always @(negedge clk) begin
    if (check_pipe[LATENCY - 1]) begin
      if (ext_sum === ext_expected[LATENCY - 1]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL ext %h + %h: got %h, expected %h", ext_a_pipe[LATENCY - 1], ext_b_pipe[LATENCY - 1], ext_sum, ext_expected[LATENCY - 1]);
        end
      end
      if (tol_sum === tol_expected[LATENCY - 1]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL tol %h + %h: got %h, expected %h", tol_a_pipe[LATENCY - 1], tol_b_pipe[LATENCY - 1], tol_sum, tol_expected[LATENCY - 1]);
        end
      end
    end
  end

  // Flip the sign of a checksum unless it is zero
  function automatic ext_t opposite(input ext_t a);
    return ext_negate(a);
  endfunction

  // Open a vector file named by a plusarg
  function automatic int open_vectors(input string plusarg);
    string path;
    int    handle;

    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $display("FAIL no +%s= file given", plusarg);
      failed++;
      return 0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
    end else begin
      $display("model vectors: %s", path);
    end
    return handle;
  endfunction

  // Close a vector file and fail when it held no vector
  task automatic close_vectors(input int handle, input int count);
    $fclose(handle);
    $display("model vectors: %0d read", count);
    if (count == 0) begin
      $display("FAIL no vector read");
      failed++;
    end
  endtask

  // Check the model's ext sums and differences
  task automatic read_ext_vectors();
    int handle;
    int count;

    count = 0;
    handle = open_vectors("ext_vectors");
    if (handle != 0) begin
      while (!$feof(handle)) begin
        string line;
        int    operation;
        ext_t  a;
        ext_t  b;
        ext_t  expected;

        if ($fgets(line, handle) == 0) begin
          break;
        end
        if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%d %h %h %h", operation, a, b, expected) == 4) begin
          if (operation == 1) begin
            b = ext_negate(b);
          end
          if (ext_add(a, b) !== expected) begin
            $display("FAIL model ext vector %h + %h: model %h, bench reference %h", a, b, expected, ext_add(a, b));
            failed++;
          end else begin
            passed++;
          end
          apply(a, b, '0, '0, 1'b1);
          count++;
        end
      end
      close_vectors(handle, count);
    end
  endtask

  // Check the model's round-up sums
  task automatic read_tol_vectors();
    int handle;
    int count;

    count = 0;
    handle = open_vectors("tol_vectors");
    if (handle != 0) begin
      while (!$feof(handle)) begin
        string line;
        tol_t  a;
        tol_t  b;
        tol_t  expected;

        if ($fgets(line, handle) == 0) begin
          break;
        end
        if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h %h %h", a, b, expected) == 3) begin
          if (tol_add(a, b) !== expected) begin
            $display("FAIL model tol vector %h + %h: model %h, bench reference %h", a, b, expected, tol_add(a, b));
            failed++;
          end else begin
            passed++;
          end
          apply('0, '0, a, b, 1'b1);
          count++;
        end
      end
      close_vectors(handle, count);
    end
  endtask

  int seed;

  initial begin
    for (int stage = 0; stage < LATENCY; stage++) begin
      check_pipe[stage] = 1'b0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $display("zeros and exact cancellation");
    for (int n = 0; n < 20000; n++) begin
      ext_t a;
      tol_t c;
      a = random_ext(500, 200);
      c = random_tol(500, 200);
      apply(a, opposite(a), c, '0, 1'b1);
      apply('0, a, '0, c, 1'b1);
      apply(a, '0, c, c, 1'b1);
      apply('0, '0, '0, '0, 1'b1);
    end

    $display("near operands: 200000 pairs within 40 exponent steps");
    for (int n = 0; n < 200000; n++) begin
      ext_t a;
      ext_t b;
      tol_t c;
      tol_t d;
      a = random_ext(500, 150);
      b = random_ext(int'(a[41:32]), 40);
      c = random_tol(500, 150);
      d = random_tol(int'(c[25:16]), 20);
      if ($urandom_range(0, 3) == 0) begin
        b[31:8] = a[31:8];
      end
      if ($urandom_range(0, 3) == 0) begin
        d[15:0] = 16'h8000;
        c[15:0] = ($urandom_range(0, 1) == 1) ? 16'hFFFF : 16'h8000;
      end
      apply(a, b, c, d, 1'b1);
    end

    $display("wide operands: 100000 pairs");
    for (int n = 0; n < 100000; n++) begin
      apply(random_ext(500, 200), random_ext(500, 200), random_tol(500, 200), random_tol(500, 200), 1'b1);
    end

    // Run the vectors of the reference model
    read_ext_vectors();
    read_tol_vectors();

    for (int n = 0; n < LATENCY + 1; n++) begin
      apply('0, '0, '0, '0, 1'b0);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
