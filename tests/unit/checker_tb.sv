// Checker unit testbench

module checker_tb;

  import bf16_reference_pkg::*;
  import checksum_reference_pkg::*;

  // Largest time from the last output beat to the result
  localparam int RESULT_BOUND = 10;

  // Local beats may run this far ahead of admission (FIFO and input register)
  localparam int LOCAL_AHEAD = 5;

  localparam int RANDOM_CHUNKS = 400;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         up_valid = 1'b0;
  logic [255:0] up_data = '0;
  logic         up_slot = 1'b0;
  logic         up_last = 1'b0;
  logic         loc_valid = 1'b0;
  logic [255:0] loc_data = '0;
  logic         loc_slot = 1'b0;
  logic         loc_last = 1'b0;
  logic         out_valid = 1'b0;
  logic [255:0] out_data = '0;
  logic         out_slot = 1'b0;
  logic         out_last = 1'b0;
  logic         out_replay = 1'b0;
  logic         result_valid;
  logic         result_slot;
  logic         result_flag;
  logic         result_unchecked;
  logic [31:0]  result_up_sig;
  logic [31:0]  result_loc_sig;
  logic [31:0]  result_out_sig;
  logic [15:0]  result_tol_sig;

  always #1 clk = ~clk;

  aru_checker dut (
    .clk(clk),
    .rst(rst),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_slot(up_slot),
    .up_last(up_last),
    .loc_valid(loc_valid),
    .loc_data(loc_data),
    .loc_slot(loc_slot),
    .loc_last(loc_last),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_slot(out_slot),
    .out_last(out_last),
    .out_replay(out_replay),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_flag(result_flag),
    .result_unchecked(result_unchecked),
    .result_up_sig(result_up_sig),
    .result_loc_sig(result_loc_sig),
    .result_out_sig(result_out_sig),
    .result_tol_sig(result_tol_sig)
  );

  typedef struct {
    bit          flag;
    bit          unchecked;
    logic [31:0] up_sig;
    logic [31:0] loc_sig;
    logic [31:0] out_sig;
    logic [15:0] tol_sig;
    bit          full;
    ext_t        difference;
    tol_t        tolerance;
  } result_t;

  typedef struct {
    logic [255:0] up [$];
    logic [255:0] loc [$];
    logic [255:0] out [$];
    logic [255:0] replay_out [$];
    int           replays;
    bit           slot;
    bit           model;
    result_t      model_result;
    result_t      first_result;
    result_t      replay_result;
  } chunk_t;

  typedef struct {
    int      chunk;
    bit      slot;
    result_t expected;
    longint  last_cycle;
  } pass_t;

  typedef struct {
    logic [255:0] data;
    bit           slot;
    bit           last;
    bit           replay;
    longint       due;
  } out_beat_t;

  chunk_t    chunks [$];
  pass_t     passes [$];
  out_beat_t out_pipe [$];
  int        passes_done [$];
  int        replay_queue [$];
  longint    cycle = 0;
  int        passed = 0;
  int        failed = 0;
  int        lane_latency = 3;
  int        spacing = 1;
  int        worst_latency = 0;

  // Report one mismatch
  task automatic miss(input string what);
    failed++;
    if (failed <= 12) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Accumulate beats in even and odd partials
  function automatic ext_t ext_chunk(input ext_t values [$]);
    ext_t partial [2];
    partial[0] = '0;
    partial[1] = '0;
    foreach (values[k]) begin
      partial[k % 2] = ext_add(partial[k % 2], values[k]);
    end
    return ext_add(partial[0], partial[1]);
  endfunction

  function automatic tol_t tol_chunk(input tol_t values [$]);
    tol_t partial [2];
    partial[0] = '0;
    partial[1] = '0;
    foreach (values[k]) begin
      partial[k % 2] = tol_add(partial[k % 2], values[k]);
    end
    return tol_add(partial[0], partial[1]);
  endfunction

  // Expected result of one pass
  function automatic result_t reference_pass(input chunk_t chunk, input logic [255:0] out_beats [$]);
    result_t result;
    ext_t    up_values [$];
    ext_t    loc_values [$];
    ext_t    out_values [$];
    tol_t    up_terms [$];
    tol_t    loc_terms [$];
    tol_t    out_terms [$];
    bit      out_nan;
    ext_t    up_sum;
    ext_t    loc_sum;
    ext_t    out_sum;

    result.unchecked = 1'b0;
    out_nan = 1'b0;
    foreach (chunk.up[k]) begin
      beat_checksum_t checksum;
      checksum = beat_checksum(chunk.up[k], 1'b0);
      result.unchecked |= checksum.special;
      up_values.push_back(ext_from_beat(checksum));
      up_terms.push_back(input_beat_tolerance(checksum.exponent));
    end
    foreach (chunk.loc[k]) begin
      beat_checksum_t checksum;
      checksum = beat_checksum(chunk.loc[k], 1'b0);
      result.unchecked |= checksum.special;
      loc_values.push_back(ext_from_beat(checksum));
      loc_terms.push_back(input_beat_tolerance(checksum.exponent));
    end
    foreach (out_beats[k]) begin
      beat_checksum_t checksum;
      checksum = beat_checksum(out_beats[k], 1'b1);
      out_nan |= checksum.special;
      out_values.push_back(ext_from_beat(checksum));
      out_terms.push_back(output_beat_tolerance(out_beats[k]));
    end
    up_sum = ext_chunk(up_values);
    loc_sum = ext_chunk(loc_values);
    out_sum = ext_chunk(out_values);
    result.difference = ext_add(out_sum, ext_negate(ext_add(up_sum, loc_sum)));
    result.tolerance = tol_add(tol_chunk(out_terms), tol_add(tol_chunk(up_terms), tol_chunk(loc_terms)));
    result.flag = out_nan | exceeds(result.difference, result.tolerance);
    result.up_sig = ext_signature(up_sum);
    result.loc_sig = ext_signature(loc_sum);
    result.out_sig = ext_signature(out_sum);
    result.tol_sig = tol_signature(result.tolerance);
    result.full = 1'b1;
    return result;
  endfunction

  // Lane sums of a chunk
  function automatic void lane_sums(input chunk_t chunk, output logic [255:0] sums [$]);
    sums.delete();
    foreach (chunk.loc[k]) begin
      logic [255:0] sum;
      for (int i = 0; i < 16; i++) begin
        sum[16*i +: 16] = reference_add(chunk.up[k][16*i +: 16], chunk.loc[k][16*i +: 16]);
      end
      sums.push_back(sum);
    end
  endfunction

  // Build a random chunk, some of them step 0 or with a lane fault
  function automatic chunk_t random_chunk();
    chunk_t       chunk;
    int           length;
    int           pick;
    bit           step0;
    bit           specials;
    logic [255:0] sums [$];

    pick = $urandom_range(0, 19);
    length = (pick < 4) ? $urandom_range(1, 3) : (pick < 18) ? $urandom_range(4, 40) : 128;
    step0 = ($urandom_range(0, 4) == 0);
    specials = ($urandom_range(0, 7) == 0);
    for (int k = 0; k < length; k++) begin
      chunk.loc.push_back(random_beat(specials));
      chunk.up.push_back(step0 ? {16{16'h8000}} : random_beat(specials));
    end
    lane_sums(chunk, sums);
    chunk.out = sums;
    chunk.replay_out = sums;
    chunk.replays = 0;
    chunk.model = 1'b0;

    // Flip one bit of one lane in the first pass, and in the replays too when the fault persists
    if ($urandom_range(0, 3) == 0) begin
      int beat;
      int position;
      beat = $urandom_range(0, length - 1);
      position = $urandom_range(0, 255);
      chunk.out[beat][position] = ~chunk.out[beat][position];
      chunk.replays = $urandom_range(1, 3);
      if ($urandom_range(0, 1) == 1) begin
        chunk.replay_out[beat][position] = ~chunk.replay_out[beat][position];
      end
    end
    return chunk;
  endfunction

  // Read the model's whole chunks
  task automatic read_model_chunks();
    string beats_path;
    string results_path;
    int    handle;
    int    first;
    int    count;

    if (!$value$plusargs("beats=%s", beats_path) || !$value$plusargs("results=%s", results_path)) begin
      miss("no +beats= and +results= files given");
      return;
    end
    first = chunks.size();
    handle = $fopen(beats_path, "r");
    if (handle == 0) begin
      miss($sformatf("cannot open %s", beats_path));
      return;
    end
    while (!$feof(handle)) begin
      string        line;
      int           index;
      int           beat;
      int           last;
      int           step0;
      logic [255:0] up;
      logic [255:0] loc;
      logic [255:0] out;

      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h %h %d %d %h %h %h", index, beat, last, step0, up, loc, out) == 7) begin
        while (chunks.size() <= first + index) begin
          chunk_t chunk;
          chunk.model = 1'b1;
          chunk.replays = 0;
          chunks.push_back(chunk);
        end
        chunks[first + index].up.push_back(up);
        chunks[first + index].loc.push_back(loc);
        chunks[first + index].out.push_back(out);
        chunks[first + index].replay_out.push_back(out);
      end
    end
    $fclose(handle);

    count = 0;
    handle = $fopen(results_path, "r");
    if (handle == 0) begin
      miss($sformatf("cannot open %s", results_path));
      return;
    end
    while (!$feof(handle)) begin
      string   line;
      int      index;
      int      flag;
      int      unchecked;
      int      out_nan;
      result_t result;

      if ($fgets(line, handle) == 0) begin
        break;
      end
      if (line.len() > 2 && line.substr(0, 1) != "//" && $sscanf(line, "%h %d %d %d %h %h %h %h %h %h", index, flag, unchecked, out_nan, result.up_sig, result.loc_sig, result.out_sig, result.tol_sig, result.difference, result.tolerance) == 10) begin
        result.flag = (flag != 0);
        result.unchecked = (unchecked != 0);
        result.full = 1'b1;
        chunks[first + index].model_result = result;

        // Replay every other model chunk from the same output beats
        chunks[first + index].replays = index % 2;
        count++;
      end
    end
    $fclose(handle);
    $display("model chunks: %0d read", count);
    if (count == 0 || count != chunks.size() - first) begin
      miss("model chunk files do not match");
    end

  endtask

  // Check each result as it leaves, timing passes where the checker samples their last beat
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && out_valid && out_last) begin
      foreach (passes[p]) begin
        if (passes[p].last_cycle < 0) begin
          passes[p].last_cycle = cycle;
          break;
        end
      end
    end

    // Compare the inner difference and tolerance of model chunks
    if (!rst && dut.verdict_valid[1] && passes.size() > (result_valid ? 1 : 0)) begin
      pass_t pass;
      int    position;
      position = result_valid ? 1 : 0;
      pass = passes[position];
      if (chunks[pass.chunk].model && (dut.difference !== pass.expected.difference || dut.tolerance !== pass.expected.tolerance)) begin
        miss($sformatf("chunk %0d: D %h TOL %h, expected %h %h", pass.chunk, dut.difference, dut.tolerance, pass.expected.difference, pass.expected.tolerance));
      end
    end

    if (!rst && result_valid) begin
      if (passes.size() == 0) begin
        miss("result with no pass in flight");
      end else if (passes[0].last_cycle < 0) begin
        miss("result before the last output beat of its pass");
        void'(passes.pop_front());
      end else begin
        pass_t   pass;
        result_t expected;
        int      latency;
        pass = passes.pop_front();
        expected = pass.expected;
        latency = int'(cycle - pass.last_cycle);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (result_slot !== pass.slot) begin
          miss($sformatf("chunk %0d: slot %b, expected %b", pass.chunk, result_slot, pass.slot));
        end else if (result_flag !== expected.flag || result_unchecked !== expected.unchecked) begin
          miss($sformatf("chunk %0d: flag %b unchecked %b, expected %b %b", pass.chunk, result_flag, result_unchecked, expected.flag, expected.unchecked));
        end else if ({result_up_sig, result_loc_sig, result_out_sig} !== {expected.up_sig, expected.loc_sig, expected.out_sig}) begin
          miss($sformatf("chunk %0d: checksums %h %h %h, expected %h %h %h", pass.chunk, result_up_sig, result_loc_sig, result_out_sig, expected.up_sig, expected.loc_sig, expected.out_sig));
        end else if (result_tol_sig !== expected.tol_sig) begin
          miss($sformatf("chunk %0d: tolerance %h, expected %h", pass.chunk, result_tol_sig, expected.tol_sig));
        end else if (latency > RESULT_BOUND) begin
          miss($sformatf("chunk %0d: result %0d cycles after the last output beat", pass.chunk, latency));
        end else begin
          passed++;
        end
        passes_done[pass.chunk]++;
        if (passes_done[pass.chunk] <= chunks[pass.chunk].replays) begin
          replay_queue.push_back(pass.chunk);
        end
      end
    end
  end

  // Stream state
  int local_chunk = 0;
  int local_beat = 0;
  int admit_chunk = 0;
  int admit_beat = 0;
  int local_sent = 0;
  int admitted = 0;
  int replay_chunk = -1;
  int replay_beat = 0;
  int last_admit_gap = 0;
  longint local_cycle [$];

  // Chance in percent that a stream waits in a cycle
  int local_stall = 20;
  int admit_stall = 20;

  // Queue one output beat after the lane latency
  task automatic schedule_out(input logic [255:0] data, input bit slot, input bit last, input bit replay);
    out_beat_t beat;
    beat.data = data;
    beat.slot = slot;
    beat.last = last;
    beat.replay = replay;
    beat.due = cycle + lane_latency;
    out_pipe.push_back(beat);
  endtask

  // Open the expected result of a pass
  task automatic open_pass(input int index, input bit replay);
    pass_t pass;
    pass.chunk = index;
    pass.slot = chunks[index].slot;
    pass.last_cycle = -1;
    pass.expected = replay ? chunks[index].replay_result : chunks[index].first_result;
    passes.push_back(pass);
  endtask

  // Work out every pass result before the run, from one call site
  task automatic prepare_results();
    foreach (chunks[index]) begin
      for (int replay = 0; replay < 2; replay++) begin
        result_t result;
        result = reference_pass(chunks[index], (replay == 1) ? chunks[index].replay_out : chunks[index].out);
        if (replay == 1) begin
          chunks[index].replay_result = result;
        end else begin
          chunks[index].first_result = result;
        end
      end

      // Cross-check the bench reference against the model, which a replay from the same beats must repeat
      if (chunks[index].model) begin
        if (chunks[index].first_result !== chunks[index].model_result || chunks[index].replay_result !== chunks[index].model_result) begin
          miss($sformatf("model chunk %0d: bench reference differs from the model", index));
        end else begin
          passed++;
        end
        chunks[index].first_result = chunks[index].model_result;
        chunks[index].replay_result = chunks[index].model_result;
      end
    end
  endtask

  // Drive one cycle of the three streams
  task automatic step();
    up_valid <= 1'b0;
    loc_valid <= 1'b0;
    out_valid <= 1'b0;

    // Output beats leave the lanes at a fixed latency
    if (out_pipe.size() > 0 && out_pipe[0].due == cycle) begin
      out_beat_t beat;
      beat = out_pipe.pop_front();
      out_valid <= 1'b1;
      out_data <= beat.data;
      out_slot <= beat.slot;
      out_last <= beat.last;
      out_replay <= beat.replay;
    end

    // A replay goes ahead of a chunk that has admitted nothing
    if (replay_chunk < 0 && replay_queue.size() > 0 && admit_beat == 0 && last_admit_gap >= spacing - 1) begin
      replay_chunk = replay_queue.pop_front();
      replay_beat = 0;
      open_pass(replay_chunk, 1'b1);
    end

    if (replay_chunk >= 0) begin
      if (last_admit_gap >= spacing - 1 && $urandom_range(0, 99) >= admit_stall) begin
        chunk_t chunk;
        chunk = chunks[replay_chunk];
        schedule_out(chunk.replay_out[replay_beat], chunk.slot, replay_beat == chunk.loc.size() - 1, 1'b1);
        last_admit_gap = 0;
        replay_beat++;
        if (replay_beat == chunk.loc.size()) begin
          replay_chunk = -1;
        end
      end else begin
        last_admit_gap++;
      end
    end else begin

      // Admit an upstream beat once its local beat has arrived
      if (admit_chunk < chunks.size() && (admit_chunk < local_chunk || admit_beat < local_beat) &&
          local_cycle[admitted] < cycle && last_admit_gap >= spacing - 1 && $urandom_range(0, 99) >= admit_stall) begin
        chunk_t chunk;
        chunk = chunks[admit_chunk];
        if (admit_beat == 0) begin
          open_pass(admit_chunk, 1'b0);
        end
        up_valid <= 1'b1;
        up_data <= chunk.up[admit_beat];
        up_slot <= chunk.slot;
        up_last <= (admit_beat == chunk.loc.size() - 1);
        schedule_out(chunk.out[admit_beat], chunk.slot, admit_beat == chunk.loc.size() - 1, 1'b0);
        admitted++;
        admit_beat++;
        last_admit_gap = 0;
        if (admit_beat == chunk.loc.size()) begin
          admit_chunk++;
          admit_beat = 0;
        end
      end else begin
        last_admit_gap++;
      end

      // Send a local beat when its slot is free and the FIFO has room
      if (local_chunk < chunks.size() && (local_chunk < 2 || passes_done[local_chunk - 2] > chunks[local_chunk - 2].replays) &&
          local_sent - admitted < LOCAL_AHEAD && $urandom_range(0, 99) >= local_stall) begin
        chunk_t chunk;
        chunk = chunks[local_chunk];
        loc_valid <= 1'b1;
        loc_data <= chunk.loc[local_beat];
        loc_slot <= chunk.slot;
        loc_last <= (local_beat == chunk.loc.size() - 1);
        local_cycle.push_back(cycle);
        local_sent++;
        local_beat++;
        if (local_beat == chunk.loc.size()) begin
          local_chunk++;
          local_beat = 0;
        end
      end
    end
    @(posedge clk);
    #0;
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("lane_latency=%d", lane_latency)) begin
      spacing = (lane_latency == 4) ? 2 : 1;
    end
    $display("checker, lane latency %0d, one beat every %0d cycles", lane_latency, spacing);

    read_model_chunks();
    for (int n = 0; n < RANDOM_CHUNKS; n++) begin
      chunks.push_back(random_chunk());
    end
    foreach (chunks[index]) begin
      chunks[index].slot = index % 2;
      passes_done.push_back(0);
    end
    prepare_results();
    $display("chunks: %0d, of which %0d from the model", chunks.size(), chunks.size() - RANDOM_CHUNKS);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    #0;

    $display("streams with random stalls");
    while ((admit_chunk < chunks.size() || replay_chunk >= 0 || replay_queue.size() > 0 || passes.size() > 0) && cycle < 400000) begin
      if (admit_chunk == chunks.size() / 2 && admit_beat == 0 && local_stall != 0) begin
        $display("streams at full rate");
        local_stall = 0;
        admit_stall = 0;
      end
      step();
    end
    repeat (RESULT_BOUND + 2) step();

    if (passes.size() != 0 || admit_chunk != chunks.size()) begin
      miss($sformatf("%0d passes without a result, %0d chunks not admitted", passes.size(), chunks.size() - admit_chunk));
    end
    $display("worst result latency: %0d cycles after the last output beat", worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
