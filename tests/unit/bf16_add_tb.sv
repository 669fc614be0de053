// BF16 adder unit testbench

module bf16_add_tb;

  import bf16_reference_pkg::*;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [15:0] operand_a = 16'd0;
  logic [15:0] operand_b = 16'd0;
  logic [15:0] sum;

  always #1 clk = ~clk;

  aru_bf16_add dut (
    .clk(clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .sum(sum)
  );

  logic [15:0] expected_pipe [LATENCY];
  logic [15:0] operand_a_pipe [LATENCY];
  logic [15:0] operand_b_pipe [LATENCY];
  logic        check_pipe [LATENCY];
  int          passed = 0;
  int          failed = 0;

  // Apply one operand pair and check the result that leaves the pipeline
  task automatic apply(input logic [15:0] a, input logic [15:0] b, input logic check);
    operand_a <= a;
    operand_b <= b;
    @(posedge clk);
    #0;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected_pipe[stage] = expected_pipe[stage - 1];
      operand_a_pipe[stage] = operand_a_pipe[stage - 1];
      operand_b_pipe[stage] = operand_b_pipe[stage - 1];
      check_pipe[stage] = check_pipe[stage - 1];
    end
    expected_pipe[0] = reference_add(a, b);
    operand_a_pipe[0] = a;
    operand_b_pipe[0] = b;
    check_pipe[0] = check;
  endtask

  always @(negedge clk) begin
    if (check_pipe[LATENCY - 1]) begin
      if (sum === expected_pipe[LATENCY - 1]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL %04h + %04h: got %04h, expected %04h", operand_a_pipe[LATENCY - 1], operand_b_pipe[LATENCY - 1], sum, expected_pipe[LATENCY - 1]);
        end
      end
    end
  end

  // Special values crossed with each other
  localparam int SPECIAL_COUNT = 24;
  logic [15:0] specials [SPECIAL_COUNT] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h007F, 16'h807F, 16'h0080, 16'h8080,
    16'h3F80, 16'hBF80, 16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC1,
    16'h7F81, 16'h0100, 16'h00FF, 16'h3F81, 16'hBF81, 16'h7F00, 16'hFF00, 16'h4000
  };

  string vector_file;
  int    vector_count;

  initial begin
    for (int stage = 0; stage < LATENCY; stage++) begin
      check_pipe[stage] = 1'b0;
    end
    if (!$value$plusargs("seed=%d", vector_count)) begin
      vector_count = 1;
    end
    void'($urandom(vector_count));

    $display("specials: %0d pairs", SPECIAL_COUNT * SPECIAL_COUNT);
    for (int i = 0; i < SPECIAL_COUNT; i++) begin
      for (int j = 0; j < SPECIAL_COUNT; j++) begin
        apply(specials[i], specials[j], 1'b1);
      end
    end

    $display("sweep: every second operand against 8 first operands");
    for (int i = 0; i < 8; i++) begin
      for (int value = 0; value < 65536; value++) begin
        apply(specials[i * 3], 16'(value), 1'b1);
      end
    end

    $display("random: 300000 pairs of mixed classes");
    for (int n = 0; n < 300000; n++) begin
      apply(random_operand(), random_operand(), 1'b1);
    end

    $display("cancellation: 200000 pairs of near opposite operands");
    for (int n = 0; n < 200000; n++) begin
      logic [15:0] a;
      a = random_operand();
      apply(a, near_operand(a), 1'b1);
    end

    // Run the vectors of the reference model
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL no +vectors= file given");
      failed++;
    end else begin
      int handle;
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] expected;
      vector_count = 0;
      handle = $fopen(vector_file, "r");
      if (handle == 0) begin
        $display("FAIL cannot open %s", vector_file);
        failed++;
      end else begin
        $display("model vectors: %s", vector_file);
        while (!$feof(handle)) begin
          string line;
          if ($fgets(line, handle) == 0) begin
            break;
          end
          if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h %h %h", a, b, expected) == 3) begin
            apply(a, b, 1'b1);
            if (expected_pipe[0] !== expected) begin
              $display("FAIL model vector %04h + %04h: model %04h, bench reference %04h", a, b, expected, expected_pipe[0]);
              failed++;
            end else begin
              passed++;
            end
            vector_count++;
          end
        end
        $fclose(handle);
        $display("model vectors: %0d read", vector_count);
        if (vector_count == 0) begin
          $display("FAIL no vector read from %s", vector_file);
          failed++;
        end
      end
    end

    for (int n = 0; n < LATENCY + 1; n++) begin
      apply(16'd0, 16'd0, 1'b0);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
