// Checksum tree unit testbench

module checksum_tree_tb;

  import checksum_reference_pkg::*;

  localparam int LATENCY = 3;
  localparam int BEATS = 60000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [7:0]   in_sideband = '0;

  logic [7:0]   input_early;
  logic         input_valid;
  ext_t         input_value;
  logic [7:0]   input_exponent;
  logic         input_nonfinite;
  logic [7:0]   input_sideband;
  logic [7:0]   output_early;
  logic         output_valid;
  ext_t         output_value;
  logic [7:0]   output_exponent;
  logic         output_nonfinite;
  logic [7:0]   output_sideband;

  always #1 clk = ~clk;

  aru_checksum_tree #(
    .OUTPUT_TREE(1'b0),
    .SIDEBAND_WIDTH(8)
  ) input_dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_sideband(in_sideband),
    .early_max_exponent(input_early),
    .out_valid(input_valid),
    .out_value(input_value),
    .out_max_exponent(input_exponent),
    .out_nonfinite(input_nonfinite),
    .out_sideband(input_sideband)
  );

  aru_checksum_tree #(
    .OUTPUT_TREE(1'b1),
    .SIDEBAND_WIDTH(8)
  ) output_dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_sideband(in_sideband),
    .early_max_exponent(output_early),
    .out_valid(output_valid),
    .out_value(output_value),
    .out_max_exponent(output_exponent),
    .out_nonfinite(output_nonfinite),
    .out_sideband(output_sideband)
  );

  typedef struct {
    logic [255:0] beat;
    logic [7:0]   sideband;
  } beat_t;

  beat_t        in_flight [$];
  longint       entry_cycles [$];
  logic         previous_valid = 1'b0;
  logic [255:0] previous_beat;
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

  // Compare one tree output with the reference
  task automatic check_tree(input string name, input beat_t sent, input longint latency, input bit output_tree, input ext_t value, input logic [7:0] exponent, input logic nonfinite, input logic [7:0] sideband);
    beat_checksum_t checksum;
    ext_t           expected;

    checksum = beat_checksum(sent.beat, output_tree);
    expected = ext_from_beat(checksum);
    if (value !== expected) begin
      miss($sformatf("%s tree value %h, expected %h, beat %h", name, value, expected, sent.beat));
    end else if (exponent !== 8'(checksum.exponent)) begin
      miss($sformatf("%s tree exponent %0d, expected %0d", name, exponent, checksum.exponent));
    end else if (nonfinite !== checksum.special) begin
      miss($sformatf("%s tree nonfinite %b, expected %b", name, nonfinite, checksum.special));
    end else if (sideband !== sent.sideband) begin
      miss($sformatf("%s tree sideband %h, expected %h", name, sideband, sent.sideband));
    end else if (latency != LATENCY) begin
      miss($sformatf("%s tree latency %0d", name, latency));
    end else begin
      passed++;
    end
  endtask

  // Check outputs as they leave, timing beats where the trees sample them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && input_valid !== output_valid) begin
      miss("the two trees disagree on valid");
    end
    if (!rst && previous_valid) begin
      if (input_early !== 8'(beat_checksum(previous_beat, 1'b0).exponent) || output_early !== 8'(beat_checksum(previous_beat, 1'b1).exponent)) begin
        miss("early exponent wrong");
      end
    end
    previous_valid <= in_valid;
    previous_beat <= in_data;
    if (!rst && in_valid) begin
      entry_cycles.push_back(cycle);
    end
    if (!rst && input_valid) begin
      if (in_flight.size() == 0) begin
        miss("output valid with no beat in flight");
      end else begin
        beat_t  sent;
        longint latency;
        sent = in_flight.pop_front();
        latency = cycle - entry_cycles.pop_front();
        check_tree("input", sent, latency, 1'b0, input_value, input_exponent, input_nonfinite, input_sideband);
        check_tree("output", sent, latency, 1'b1, output_value, output_exponent, output_nonfinite, output_sideband);
      end
    end
  end

  // Drive one beat
  task automatic send(input logic [255:0] beat);
    beat_t sent;
    sent.beat = beat;
    sent.sideband = 8'($urandom);
    in_flight.push_back(sent);
    in_valid <= 1'b1;
    in_data <= beat;
    in_sideband <= sent.sideband;
    @(posedge clk);
    in_valid <= 1'b0;
    in_data <= {16{16'h5A5A}};
  endtask

  // Build a beat of one repeated element
  function automatic logic [255:0] uniform_beat(input logic [15:0] element);
    return {16{element}};
  endfunction

  // Check the model's beat checksums and send their beats through both trees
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
      string          line;
      int             tree;
      logic [255:0]   beat;
      logic [25:0]    total;
      logic [7:0]     exponent;
      int             flag;
      beat_checksum_t checksum;

      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%d %h %h %h %d", tree, beat, total, exponent, flag) == 5) begin
        checksum = beat_checksum(beat, tree == 1);
        if (26'(checksum.total) !== total || 8'(checksum.exponent) !== exponent || int'(checksum.special) != flag) begin
          miss($sformatf("model vector tree %0d beat %h: model %h %h %0d, bench reference %h %h %0d", tree, beat, total, exponent, flag, 26'(checksum.total), 8'(checksum.exponent), checksum.special));
        end else begin
          passed++;
        end
        send(beat);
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

    $display("directed beats: zeros, -0.0, Inf, NaN, largest and smallest");
    send(uniform_beat(16'h0000));
    send(uniform_beat(16'h8000));
    send(uniform_beat(16'h7F80));
    send(uniform_beat(16'hFF80));
    send(uniform_beat(16'h7FC0));
    send(uniform_beat(16'h7F7F));
    send(uniform_beat(16'hFF7F));
    send(uniform_beat(16'h0001));
    send(uniform_beat(16'h807F));
    for (int i = 0; i < 16; i++) begin
      logic [255:0] beat;
      beat = uniform_beat(16'h0001);
      beat[16*i +: 16] = 16'h7F7F;
      send(beat);
      beat[16*i +: 16] = 16'h7F81;
      send(beat);
      beat[16*i +: 16] = 16'hFF80;
      send(beat);
    end

    $display("cancelling beats: each element against its negation");
    for (int n = 0; n < 2000; n++) begin
      logic [255:0] beat;
      beat = random_beat(1'b0);
      for (int i = 0; i < 8; i++) begin
        beat[16*(15-i) +: 16] = beat[16*i +: 16] ^ 16'h8000;
      end
      send(beat);
    end

    $display("random beats: %0d back to back, then with gaps", BEATS);
    for (int n = 0; n < BEATS; n++) begin
      send(random_beat(1'b1));
      if (n >= BEATS / 2 && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 3)) @(posedge clk);
      end
    end

    read_vectors();

    repeat (LATENCY + 2) @(posedge clk);
    if (in_flight.size() != 0) begin
      miss($sformatf("%0d beats never left the tree", in_flight.size()));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
