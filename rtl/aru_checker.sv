// Chunk checker

module aru_checker (
  input  logic         clk,
  input  logic         rst,
  input  logic         up_valid,
  input  logic [255:0] up_data,
  input  logic         up_slot,
  input  logic         up_last,
  input  logic         loc_valid,
  input  logic [255:0] loc_data,
  input  logic         loc_slot,
  input  logic         loc_last,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic         out_slot,
  input  logic         out_last,
  // Every pass reads the input results from the slot store, so a replay needs no logic of its own.
  input  logic         out_replay,
  output logic         result_valid,
  output logic         result_slot,
  output logic         result_flag,
  output logic         result_unchecked,
  output logic [31:0]  result_up_sig,
  output logic [31:0]  result_loc_sig,
  output logic [31:0]  result_out_sig,
  output logic [15:0]  result_tol_sig
);

  // Signature of a checksum
  function automatic logic [31:0] checksum_signature(input logic [42:0] value);
    if (value[31:0] == 32'd0) begin
      return 32'd0;
    end
    return {value[42], value[41:32], value[30:10]};
  endfunction

  // Signature of a tolerance, rounded up
  function automatic logic [15:0] tolerance_signature(input logic [25:0] value);
    logic [6:0] fraction;
    logic [9:0] exponent;

    fraction = {1'b0, value[14:9]} + {6'd0, |value[8:0]};
    exponent = value[25:16];
    if (fraction[6]) begin
      fraction = 7'd0;
      exponent = exponent + 10'd1;
    end
    return {exponent, fraction[5:0]};
  endfunction

  // Negate a checksum, leaving zero as +0
  function automatic logic [42:0] checksum_negate(input logic [42:0] value);
    if (value[31:0] == 32'd0) begin
      return value;
    end
    return {~value[42], value[41:0]};
  endfunction

  // Upstream tree
  logic        up_tree_valid;
  logic [42:0] up_tree_value;
  logic [7:0]  up_tree_exponent;
  logic        up_tree_nonfinite;
  logic [1:0]  up_tree_sideband;

  aru_checksum_tree #(
    .OUTPUT_TREE(1'b0),
    .SIDEBAND_WIDTH(2)
  ) up_tree (
    .clk(clk),
    .rst(rst),
    .in_valid(up_valid),
    .in_data(up_data),
    .in_sideband({up_slot, up_last}),
    .early_max_exponent(),
    .out_valid(up_tree_valid),
    .out_value(up_tree_value),
    .out_max_exponent(up_tree_exponent),
    .out_nonfinite(up_tree_nonfinite),
    .out_sideband(up_tree_sideband)
  );

  // Local tree
  logic        loc_tree_valid;
  logic [42:0] loc_tree_value;
  logic [7:0]  loc_tree_exponent;
  logic        loc_tree_nonfinite;
  logic [1:0]  loc_tree_sideband;

  aru_checksum_tree #(
    .OUTPUT_TREE(1'b0),
    .SIDEBAND_WIDTH(2)
  ) loc_tree (
    .clk(clk),
    .rst(rst),
    .in_valid(loc_valid),
    .in_data(loc_data),
    .in_sideband({loc_slot, loc_last}),
    .early_max_exponent(),
    .out_valid(loc_tree_valid),
    .out_value(loc_tree_value),
    .out_max_exponent(loc_tree_exponent),
    .out_nonfinite(loc_tree_nonfinite),
    .out_sideband(loc_tree_sideband)
  );

  // Output tree
  logic        out_tree_valid;
  logic [42:0] out_tree_value;
  logic [7:0]  out_tree_early_exponent;
  logic        out_tree_nonfinite;
  logic [1:0]  out_tree_sideband;

  aru_checksum_tree #(
    .OUTPUT_TREE(1'b1),
    .SIDEBAND_WIDTH(2)
  ) out_tree (
    .clk(clk),
    .rst(rst),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_sideband({out_slot, out_last}),
    .early_max_exponent(out_tree_early_exponent),
    .out_valid(out_tree_valid),
    .out_value(out_tree_value),
    .out_max_exponent(),
    .out_nonfinite(out_tree_nonfinite),
    .out_sideband(out_tree_sideband)
  );

  // Carry each chunk's nonfinite flag to its last beat
  logic up_nonfinite_running;
  logic loc_nonfinite_running;
  logic out_nan_running;
  logic up_chunk_nonfinite;
  logic loc_chunk_nonfinite;
  logic out_pass_nan;

  assign up_chunk_nonfinite = up_nonfinite_running | up_tree_nonfinite;
  assign loc_chunk_nonfinite = loc_nonfinite_running | loc_tree_nonfinite;
  assign out_pass_nan = out_nan_running | out_tree_nonfinite;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_nonfinite_running <= 1'b0;
      loc_nonfinite_running <= 1'b0;
      out_nan_running <= 1'b0;
    end else begin
      if (up_tree_valid) begin
        up_nonfinite_running <= up_chunk_nonfinite & ~up_tree_sideband[0];
      end
      if (loc_tree_valid) begin
        loc_nonfinite_running <= loc_chunk_nonfinite & ~loc_tree_sideband[0];
      end
      if (out_tree_valid) begin
        out_nan_running <= out_pass_nan & ~out_tree_sideband[0];
      end
    end
  end

  // Input checksum accumulators
  logic        up_sum_valid;
  logic [42:0] up_sum;
  logic [1:0]  up_sum_sideband;
  logic        loc_sum_valid;
  logic [42:0] loc_sum;
  logic [1:0]  loc_sum_sideband;

  aru_accumulator #(
    .TOLERANCE(1'b0),
    .SIDEBAND_WIDTH(2)
  ) up_accumulator (
    .clk(clk),
    .rst(rst),
    .in_valid(up_tree_valid),
    .in_value(up_tree_value),
    .in_last(up_tree_sideband[0]),
    .in_sideband({up_tree_sideband[1], up_chunk_nonfinite}),
    .out_valid(up_sum_valid),
    .out_value(up_sum),
    .out_sideband(up_sum_sideband)
  );

  aru_accumulator #(
    .TOLERANCE(1'b0),
    .SIDEBAND_WIDTH(2)
  ) loc_accumulator (
    .clk(clk),
    .rst(rst),
    .in_valid(loc_tree_valid),
    .in_value(loc_tree_value),
    .in_last(loc_tree_sideband[0]),
    .in_sideband({loc_tree_sideband[1], loc_chunk_nonfinite}),
    .out_valid(loc_sum_valid),
    .out_value(loc_sum),
    .out_sideband(loc_sum_sideband)
  );

  // Input tolerance accumulators, one exact power of two a beat
  logic [25:0] up_beat_tolerance;
  logic [25:0] loc_beat_tolerance;
  logic [25:0] up_tolerance;
  logic [25:0] loc_tolerance;

  assign up_beat_tolerance = {{2'd0, up_tree_exponent} + 10'd375, 16'h8000};
  assign loc_beat_tolerance = {{2'd0, loc_tree_exponent} + 10'd375, 16'h8000};

  aru_accumulator #(
    .TOLERANCE(1'b1),
    .SIDEBAND_WIDTH(1)
  ) up_tolerance_accumulator (
    .clk(clk),
    .rst(rst),
    .in_valid(up_tree_valid),
    .in_value(up_beat_tolerance),
    .in_last(up_tree_sideband[0]),
    .in_sideband(1'b0),
    .out_valid(),
    .out_value(up_tolerance),
    .out_sideband()
  );

  aru_accumulator #(
    .TOLERANCE(1'b1),
    .SIDEBAND_WIDTH(1)
  ) loc_tolerance_accumulator (
    .clk(clk),
    .rst(rst),
    .in_valid(loc_tree_valid),
    .in_value(loc_beat_tolerance),
    .in_last(loc_tree_sideband[0]),
    .in_sideband(1'b0),
    .out_valid(),
    .out_value(loc_tolerance),
    .out_sideband()
  );

  // Output accumulators
  logic        out_sum_valid;
  logic [42:0] out_sum;
  logic [1:0]  out_sum_sideband;
  logic [25:0] out_tolerance;

  aru_accumulator #(
    .TOLERANCE(1'b0),
    .SIDEBAND_WIDTH(2)
  ) out_accumulator (
    .clk(clk),
    .rst(rst),
    .in_valid(out_tree_valid),
    .in_value(out_tree_value),
    .in_last(out_tree_sideband[0]),
    .in_sideband({out_tree_sideband[1], out_pass_nan}),
    .out_valid(out_sum_valid),
    .out_value(out_sum),
    .out_sideband(out_sum_sideband)
  );

  aru_tolerance #(
    .SIDEBAND_WIDTH(1)
  ) out_tolerance_unit (
    .clk(clk),
    .rst(rst),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_last(out_last),
    .in_sideband(1'b0),
    .in_max_exponent(out_tree_early_exponent),
    .out_valid(),
    .out_value(out_tolerance),
    .out_sideband()
  );

  // Chunk starts, which free a slot's stored state
  logic up_first;
  logic loc_first;
  logic up_start;
  logic loc_start;

  assign up_start = up_valid & up_first;
  assign loc_start = loc_valid & loc_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_first <= 1'b1;
      loc_first <= 1'b1;
    end else begin
      if (up_valid) begin
        up_first <= up_last;
      end
      if (loc_valid) begin
        loc_first <= loc_last;
      end
    end
  end

  // Input results of the current pass, taken from a drain that ends now or from the store
  logic [42:0] up_store [2];
  logic [42:0] loc_store [2];
  logic [25:0] up_tolerance_store [2];
  logic [25:0] loc_tolerance_store [2];
  logic [1:0]  up_nonfinite_store;
  logic [1:0]  loc_nonfinite_store;
  logic [1:0]  up_done;
  logic [1:0]  loc_done;
  logic [1:0]  total_started;
  logic [1:0]  total_done;
  logic [42:0] up_current [2];
  logic [42:0] loc_current [2];
  logic [25:0] up_tolerance_current [2];
  logic [25:0] loc_tolerance_current [2];
  logic [1:0]  up_ready;
  logic [1:0]  loc_ready;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic up_now;
      logic loc_now;

      up_now = up_sum_valid && (up_sum_sideband[1] == 1'(slot));
      loc_now = loc_sum_valid && (loc_sum_sideband[1] == 1'(slot));
      up_ready[slot] = up_done[slot] | up_now;
      loc_ready[slot] = loc_done[slot] | loc_now;
      up_current[slot] = up_now ? up_sum : up_store[slot];
      loc_current[slot] = loc_now ? loc_sum : loc_store[slot];
      up_tolerance_current[slot] = up_now ? up_tolerance : up_tolerance_store[slot];
      loc_tolerance_current[slot] = loc_now ? loc_tolerance : loc_tolerance_store[slot];
    end
  end

  // Start the input total of a slot once both inputs are in
  logic [1:0] total_candidate;
  logic       total_launch;
  logic       total_slot;

  assign total_candidate = up_ready & loc_ready & ~total_started;
  assign total_launch = |total_candidate;
  assign total_slot = ~total_candidate[0];

  logic [42:0] input_total;
  logic [25:0] input_tolerance;

  aru_ext_add total_adder (
    .clk(clk),
    .operand_a(up_current[total_slot]),
    .operand_b(loc_current[total_slot]),
    .sum(input_total)
  );

  aru_tolerance_add input_tolerance_adder (
    .clk(clk),
    .operand_a(up_tolerance_current[total_slot]),
    .operand_b(loc_tolerance_current[total_slot]),
    .sum(input_tolerance)
  );

  logic total_valid [2];
  logic total_slot_pipe [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid[0] <= 1'b0;
      total_valid[1] <= 1'b0;
    end else begin
      total_valid[0] <= total_launch;
      total_valid[1] <= total_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    total_slot_pipe[0] <= total_slot;
    total_slot_pipe[1] <= total_slot_pipe[0];
  end

  // Keep the input results of each slot
  logic [42:0] total_store [2];
  logic [25:0] input_tolerance_store [2];

  always_ff @(posedge clk) begin
    if (up_sum_valid) begin
      up_store[up_sum_sideband[1]] <= up_sum;
      up_tolerance_store[up_sum_sideband[1]] <= up_tolerance;
      up_nonfinite_store[up_sum_sideband[1]] <= up_sum_sideband[0];
    end
    if (loc_sum_valid) begin
      loc_store[loc_sum_sideband[1]] <= loc_sum;
      loc_tolerance_store[loc_sum_sideband[1]] <= loc_tolerance;
      loc_nonfinite_store[loc_sum_sideband[1]] <= loc_sum_sideband[0];
    end
    if (total_valid[1]) begin
      total_store[total_slot_pipe[1]] <= input_total;
      input_tolerance_store[total_slot_pipe[1]] <= input_tolerance;
    end
  end

  // Slot result flags
  // A chunk's local beats always start before its upstream beats, so a local start clears every flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      up_done <= 2'b00;
      loc_done <= 2'b00;
      total_started <= 2'b00;
      total_done <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        logic loc_begins;
        logic chunk_begins;

        loc_begins = loc_start && (loc_slot == 1'(slot));
        chunk_begins = loc_begins || (up_start && (up_slot == 1'(slot)));
        if (loc_begins) begin
          loc_done[slot] <= 1'b0;
        end else if (loc_sum_valid && (loc_sum_sideband[1] == 1'(slot))) begin
          loc_done[slot] <= 1'b1;
        end
        if (chunk_begins) begin
          up_done[slot] <= 1'b0;
          total_started[slot] <= 1'b0;
          total_done[slot] <= 1'b0;
        end else begin
          if (up_sum_valid && (up_sum_sideband[1] == 1'(slot))) begin
            up_done[slot] <= 1'b1;
          end
          if (total_launch && (total_slot == 1'(slot))) begin
            total_started[slot] <= 1'b1;
          end
          if (total_valid[1] && (total_slot_pipe[1] == 1'(slot))) begin
            total_done[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Hold a finished output pass until its slot's input total is ready
  logic        waiting;
  logic [42:0] waiting_sum;
  logic [25:0] waiting_tolerance;
  logic        waiting_slot;
  logic        waiting_nan;
  logic        pass_valid;
  logic [42:0] pass_sum;
  logic [25:0] pass_tolerance;
  logic        pass_slot;
  logic        pass_nan;
  logic        pass_ready;
  logic        pass_launch;
  logic [42:0] pass_total;
  logic [25:0] pass_input_tolerance;
  logic        total_now;

  assign pass_valid = waiting | out_sum_valid;
  assign pass_sum = waiting ? waiting_sum : out_sum;
  assign pass_tolerance = waiting ? waiting_tolerance : out_tolerance;
  assign pass_slot = waiting ? waiting_slot : out_sum_sideband[1];
  assign pass_nan = waiting ? waiting_nan : out_sum_sideband[0];
  assign total_now = total_valid[1] && (total_slot_pipe[1] == pass_slot);
  assign pass_ready = total_done[pass_slot] | total_now;
  assign pass_launch = pass_valid & pass_ready;
  assign pass_total = total_now ? input_total : total_store[pass_slot];
  assign pass_input_tolerance = total_now ? input_tolerance : input_tolerance_store[pass_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= pass_valid & ~pass_ready;
    end
  end

  always_ff @(posedge clk) begin
    waiting_sum <= pass_sum;
    waiting_tolerance <= pass_tolerance;
    waiting_slot <= pass_slot;
    waiting_nan <= pass_nan;
  end

  // Difference and chunk tolerance
  logic [42:0] difference;
  logic [25:0] tolerance;

  aru_ext_add difference_adder (
    .clk(clk),
    .operand_a(pass_sum),
    .operand_b(checksum_negate(pass_total)),
    .sum(difference)
  );

  aru_tolerance_add tolerance_adder (
    .clk(clk),
    .operand_a(pass_tolerance),
    .operand_b(pass_input_tolerance),
    .sum(tolerance)
  );

  logic        verdict_valid [2];
  logic        verdict_slot [2];
  logic        verdict_nan [2];
  logic [31:0] verdict_out_sig [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid[0] <= 1'b0;
      verdict_valid[1] <= 1'b0;
    end else begin
      verdict_valid[0] <= pass_launch;
      verdict_valid[1] <= verdict_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    verdict_slot[0] <= pass_slot;
    verdict_slot[1] <= verdict_slot[0];
    verdict_nan[0] <= pass_nan;
    verdict_nan[1] <= verdict_nan[0];
    verdict_out_sig[0] <= checksum_signature(pass_sum);
    verdict_out_sig[1] <= verdict_out_sig[0];
  end

  // Compare |D| with TOL on the common exponent scale
  logic exceeds;

  assign exceeds = (difference[31:0] != 32'd0) && ({difference[41:32], difference[31:0]} > {tolerance[25:16], tolerance[15:0], 16'd0});

  // Result registers
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= verdict_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= verdict_slot[1];
    result_flag <= exceeds | verdict_nan[1];
    result_unchecked <= up_nonfinite_store[verdict_slot[1]] | loc_nonfinite_store[verdict_slot[1]];
    result_up_sig <= checksum_signature(up_store[verdict_slot[1]]);
    result_loc_sig <= checksum_signature(loc_store[verdict_slot[1]]);
    result_out_sig <= verdict_out_sig[1];
    result_tol_sig <= tolerance_signature(tolerance);
  end

  // A pass that waits must clear before the next pass ends
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(waiting && out_sum_valid));
    end
  end

endmodule
