// Output tolerance unit testbench

module tolerance_tb;

  import checksum_reference_pkg::*;

  // Three beat stages and the four of the accumulator
  localparam int LATENCY = 7;
  localparam int CHUNKS = 3000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic [11:0]  in_sideband = '0;
  logic [7:0]   tree_exponent = '0;
  logic         out_valid;
  tol_t         out_value;
  logic [11:0]  out_sideband;

  always #1 clk = ~clk;

  aru_tolerance #(
    .SIDEBAND_WIDTH(12)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_sideband(in_sideband),
    .in_max_exponent(tree_exponent),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_sideband(out_sideband)
  );

  typedef struct {
    tol_t        tolerance;
    logic [11:0] sideband;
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

  // Drive the tree exponent one cycle after each beat, as the output tree does
  logic [7:0] next_exponent = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tree_exponent <= next_exponent;
    if (!rst && in_valid && in_last) begin
      last_cycles.push_back(cycle);
    end
    if (!rst && out_valid) begin
      if (expected_queue.size() == 0) begin
        miss("result with no chunk in flight");
      end else begin
        chunk_t expected;
        expected = expected_queue.pop_front();
        if (out_value !== expected.tolerance) begin
          miss($sformatf("tolerance %h, expected %h", out_value, expected.tolerance));
        end else if (out_sideband !== expected.sideband) begin
          miss("sideband wrong");
        end else if (cycle - last_cycles.pop_front() != LATENCY) begin
          miss("latency wrong");
        end else begin
          passed++;
        end
      end
    end
  end

  // Send one chunk of output beats
  task automatic send_chunk(input int index, input logic [255:0] beats [$], input int gap_chance);
    tol_t   partial [2];
    chunk_t expected;

    partial[0] = '0;
    partial[1] = '0;
    foreach (beats[beat]) begin
      partial[beat % 2] = tol_add(partial[beat % 2], output_beat_tolerance(beats[beat]));
      in_valid <= 1'b1;
      in_data <= beats[beat];
      in_last <= (beat == beats.size() - 1);
      in_sideband <= 12'(index);
      next_exponent <= 8'(beat_checksum(beats[beat], 1'b1).exponent);
      if (beat == beats.size() - 1) begin
        expected.tolerance = tol_add(partial[0], partial[1]);
        expected.sideband = 12'(index);
        expected_queue.push_back(expected);
      end
      @(posedge clk);
      in_valid <= 1'b0;
      in_data <= {16{16'h7FC1}};
      next_exponent <= 8'hA5;
      if ($urandom_range(0, 99) < gap_chance) begin
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
    end
  endtask

  // Draw an output beat, now and then with Inf, NaN or a very small element
  function automatic logic [255:0] output_beat();
    logic [255:0] beat;
    beat = random_beat(1'b1);
    if ($urandom_range(0, 7) == 0) begin
      beat[16*$urandom_range(0, 15) +: 16] = ($urandom_range(0, 1) == 1) ? 16'h7F80 : 16'hFFC0;
    end
    if ($urandom_range(0, 7) == 0) begin
      beat[16*$urandom_range(0, 15) +: 16] = 16'h0001;
    end
    return beat;
  endfunction

  // Check the model's beat tolerances as one-beat chunks
  task automatic read_vectors();
    string path;
    int    handle;
    int    count;

    count = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      miss("no +vectors= file given");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    $display("model vectors: %s", path);
    while (!$feof(handle)) begin
      string        line;
      logic [255:0] beat;
      tol_t         expected;
      logic [255:0] beats [$];

      beats.delete();
      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h %h", beat, expected) == 2) begin
        if (output_beat_tolerance(beat) !== expected) begin
          miss($sformatf("model vector beat %h: model %h, bench reference %h", beat, expected, output_beat_tolerance(beat)));
        end else begin
          passed++;
        end
        beats.push_back(beat);
        send_chunk(count, beats, 0);
        count++;
      end
    end
    $fclose(handle);
    $display("model vectors: %0d read", count);
    if (count == 0) begin
      miss("no vector read");
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    $display("all-NaN and all-Inf beats");
    begin
      logic [255:0] beats [$];
      beats.push_back({16{16'h7FC0}});
      send_chunk(0, beats, 0);
      beats.push_back({16{16'hFF80}});
      send_chunk(1, beats, 0);
      beats.push_back({16{16'h0000}});
      send_chunk(2, beats, 0);
    end

    $display("random chunks: %0d, half with gaps", CHUNKS);
    for (int index = 0; index < CHUNKS; index++) begin
      logic [255:0] beats [$];
      int           length;
      beats.delete();
      length = ($urandom_range(0, 9) == 0) ? 128 : $urandom_range(1, 24);
      for (int beat = 0; beat < length; beat++) begin
        beats.push_back(output_beat());
      end
      send_chunk(index, beats, (index < CHUNKS / 2) ? 0 : 30);
    end

    read_vectors();

    repeat (LATENCY + 2) @(posedge clk);
    if (expected_queue.size() != 0) begin
      miss($sformatf("%0d chunks never left", expected_queue.size()));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
