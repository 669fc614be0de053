// Admission testbench of the sequencer and its input ports

module admission_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 16;

  localparam int CREDITS    = 8;
  localparam int UP_TERM    = (LANES == 8) ? 2 : 3;
  localparam int DMA_TERM   = (LANES == 8) ? 4 : 3;
  localparam int LANE_LIMIT = 24 - 4 - ((LANES == 8) ? 15 : 14);
  localparam int LANE_DELAY = (LANES == 8) ? 4 : 3;
  localparam int MAX_CHUNKS = 16;

  logic         clk;
  logic         rst;

  // Configuration
  logic [7:0]   chunk_size;
  logic [3:0]   ring_size;

  // Ports
  logic         up_valid;
  logic         up_ready;
  logic [7:0]   up_chunk;
  logic         up_last;
  logic         dma_valid;
  logic         dma_ready;
  logic         dn_ready;
  logic         out_pop;

  // Wiring between the units
  logic         up_permit_if_idle;
  logic         up_permit_if_fire;
  logic         up_last_ok_if_idle;
  logic         up_last_ok_if_fire;
  logic         up_context_open;
  logic         up_final_beat;
  logic         up_fire;
  logic         up_ready_now;
  logic         up_take_if_idle;
  logic         up_take_if_fire;
  logic         up_offer_valid;
  logic         up_offer_slot;
  logic [7:0]   up_offer_chunk;
  logic [6:0]   up_offer_final_beat;
  logic         up_offer_take;
  logic         up_flags_valid;
  logic         up_flags_slot;
  logic         up_flags_order;
  logic         up_flags_framing;
  logic         up_head_valid;
  logic [255:0] up_head_data;
  logic         up_pop;
  logic         up_empty;
  logic         dma_permit;
  logic         dma_ready_now;
  logic         dma_tag_slot;
  logic [6:0]   dma_tag_beat;
  logic         dma_tag_last;
  logic         dma_tag_origin;
  logic         stage_valid;
  logic [255:0] stage_data;
  logic         local_head_valid;
  logic [255:0] local_head_data;
  logic         local_head_slot;
  logic [6:0]   local_head_beat;
  logic         local_head_last;
  logic         local_head_origin;
  logic         local_followed;
  logic         local_pop;
  logic         dma_empty;
  logic         staging_write_pending;
  logic         hold_write;
  logic         checker_up_valid;
  logic         operand_replay;
  logic         replay_origin;
  logic         lane_valid;
  logic         lane_slot;
  logic [6:0]   lane_beat;
  logic         lane_last;
  logic         lane_replay;
  logic [1:0]   lane_pass;
  logic [7:0]   lane_chunk;
  logic         replay_mode;
  logic         hold_read;
  logic         staging_read;
  logic         read_slot;
  logic [6:0]   read_beat;
  logic         left_valid;
  logic         left_slot;
  logic         left_last;
  logic [1:0]   left_pass;
  logic [1:0]   retry_request;
  logic [1:0]   final_verdict;
  logic         pass_start;
  logic         pass_start_slot;
  logic [1:0][7:0] slot_chunk;
  logic [1:0][6:0] slot_index;
  logic [1:0][1:0] slot_replays;
  logic [1:0][1:0] slot_limit;
  logic [1:0]   slot_origin;
  logic [1:0]   slot_order;
  logic [1:0]   slot_framing;
  logic         chunk_opened;
  logic         status_halted;
  logic         status_idle;
  logic         status_replay_pending;
  logic [1:0]   status_open_chunks;

  aru_up_input up_input (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .up_data          (256'(up_sent)),
    .up_chunk         (up_chunk),
    .up_last          (up_last),
    .permit_if_idle   (up_permit_if_idle),
    .permit_if_fire   (up_permit_if_fire),
    .last_ok_if_idle  (up_last_ok_if_idle),
    .last_ok_if_fire  (up_last_ok_if_fire),
    .fire             (up_fire),
    .ready_now        (up_ready_now),
    .offer_valid      (up_offer_valid),
    .offer_slot       (up_offer_slot),
    .offer_chunk      (up_offer_chunk),
    .offer_final_beat (up_offer_final_beat),
    .take_if_idle     (up_take_if_idle),
    .take_if_fire     (up_take_if_fire),
    .offer_take       (up_offer_take),
    .context_open     (up_context_open),
    .final_now        (up_final_beat),
    .flags_valid      (up_flags_valid),
    .flags_slot       (up_flags_slot),
    .flags_order      (up_flags_order),
    .flags_framing    (up_flags_framing),
    .head_valid       (up_head_valid),
    .head_data        (up_head_data),
    .head_pop         (up_pop),
    .empty            (up_empty)
  );

  aru_dma_input dma_input (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (256'(dma_sent)),
    .accept_permit (dma_permit),
    .ready_now     (dma_ready_now),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data),
    .stage_slot    (dma_tag_slot),
    .stage_beat    (dma_tag_beat),
    .stage_last    (dma_tag_last),
    .stage_origin  (dma_tag_origin),
    .head_valid    (local_head_valid),
    .head_data     (local_head_data),
    .head_slot     (local_head_slot),
    .head_beat     (local_head_beat),
    .head_last     (local_head_last),
    .head_origin   (local_head_origin),
    .followed      (local_followed),
    .head_pop      (local_pop),
    .empty         (dma_empty)
  );

  aru_sequencer #(
    .LANES         (LANES),
    .CREDITS       (CREDITS),
    .PARITY_WINDOW (8)
  ) sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .ctrl_enable           (1'b1),
    .restart               (1'b0),
    .chunk_size            (chunk_size),
    .ring_size             (ring_size),
    .ring_pos              (3'd0),
    .start_round           (5'd0),
    .retry_limit           (2'd1),
    .dma_ready_now         (dma_ready_now),
    .dma_stage_valid       (stage_valid),
    .staging_write_pending (staging_write_pending),
    .dma_permit            (dma_permit),
    .dma_tag_slot          (dma_tag_slot),
    .dma_tag_beat          (dma_tag_beat),
    .dma_tag_last          (dma_tag_last),
    .dma_tag_origin        (dma_tag_origin),
    .up_ready_now          (up_ready_now),
    .up_fire               (up_fire),
    .up_permit_if_idle     (up_permit_if_idle),
    .up_permit_if_fire     (up_permit_if_fire),
    .up_last_ok_if_idle    (up_last_ok_if_idle),
    .up_last_ok_if_fire    (up_last_ok_if_fire),
    .up_context_open       (up_context_open),
    .up_final_beat         (up_final_beat),
    .up_offer_valid        (up_offer_valid),
    .up_offer_slot         (up_offer_slot),
    .up_offer_chunk        (up_offer_chunk),
    .up_offer_final_beat   (up_offer_final_beat),
    .up_take_if_idle       (up_take_if_idle),
    .up_take_if_fire       (up_take_if_fire),
    .up_offer_take         (up_offer_take),
    .up_flags_valid        (up_flags_valid),
    .up_flags_slot         (up_flags_slot),
    .up_flags_order        (up_flags_order),
    .up_flags_framing      (up_flags_framing),
    .local_head_valid      (local_head_valid),
    .local_head_slot       (local_head_slot),
    .local_head_beat       (local_head_beat),
    .local_head_last       (local_head_last),
    .local_head_origin     (local_head_origin),
    .local_followed        (local_followed),
    .up_head_valid         (up_head_valid),
    .local_pop             (local_pop),
    .up_pop                (up_pop),
    .hold_write            (hold_write),
    .checker_up_valid      (checker_up_valid),
    .operand_replay        (operand_replay),
    .replay_origin         (replay_origin),
    .lane_valid            (lane_valid),
    .lane_slot             (lane_slot),
    .lane_beat             (lane_beat),
    .lane_last             (lane_last),
    .lane_replay           (lane_replay),
    .lane_pass             (lane_pass),
    .lane_chunk            (lane_chunk),
    .replay_mode           (replay_mode),
    .hold_read             (hold_read),
    .staging_read          (staging_read),
    .read_slot             (read_slot),
    .read_beat             (read_beat),
    .left_valid            (left_valid),
    .out_pop               (out_pop),
    .left_slot             (left_slot),
    .left_last             (left_last),
    .left_pass             (left_pass),
    .retry_request         (retry_request),
    .final_verdict         (final_verdict),
    .halt_request          (1'b0),
    .pass_start            (pass_start),
    .pass_start_slot       (pass_start_slot),
    .slot_chunk            (slot_chunk),
    .slot_index            (slot_index),
    .slot_replays          (slot_replays),
    .slot_limit            (slot_limit),
    .slot_origin           (slot_origin),
    .slot_order            (slot_order),
    .slot_framing          (slot_framing),
    .ports_empty           (up_empty & dma_empty & (out_count == 0) & (pipe == '0)),
    .chunk_opened          (chunk_opened),
    .status_halted         (status_halted),
    .status_idle           (status_idle),
    .status_replay_pending (status_replay_pending),
    .status_open_chunks    (status_open_chunks)
  );

  // Staging write flag, as the staging buffer registers it
  always_ff @(posedge clk) begin
    staging_write_pending <= rst ? 1'b0 : stage_valid;
  end

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  // Test program
  int           sizes [MAX_CHUNKS];
  int           chunks;
  int           retried;
  int           verdict_delay;
  int           stall_from;
  int           stall_until;
  int           dma_gap_at;
  int           up_from;
  int           dma_pause_from;
  int           dma_pause_until;
  int           held_sizes [7] = '{1, 2, 3, 4, 5, 9, 12};

  // Bench state
  int           cycle;
  int           opened;
  int           dma_sent;
  int           up_sent;
  int           slot_of [MAX_CHUNKS];
  int           entered [MAX_CHUNKS];
  int           accepted_at [MAX_CHUNKS];
  int           entered_at [MAX_CHUNKS];
  bit           replay_done;
  int           in_flight;
  int           errors;
  int           passed;
  int           failed;
  int           reached;
  int           up_longest;
  int           dma_longest;
  string        reach_name;

  // Lane pipeline and output buffer
  logic [LANE_DELAY-1:0] pipe;
  logic [3:0]   pipe_info [LANE_DELAY];
  logic [3:0]   out_info [$];
  int           out_count;
  int           verdict_at [2];
  bit           verdict_retry [2];

  function automatic int chunk_start(input int chunk);
    int total = 0;
    for (int k = 0; k < chunk; k++) begin
      total += sizes[k];
    end
    return total;
  endfunction

  function automatic bit origin_of(input int chunk);
    return (chunk % int'(ring_size)) == 0;
  endfunction

  // Locate the local beat or upstream beat numbered from the start of the run
  function automatic int dma_chunk(input int beat);
    for (int k = 0; k < chunks; k++) begin
      if (beat < chunk_start(k + 1)) begin
        return k;
      end
    end
    return chunks;
  endfunction

  function automatic int up_chunk_of(input int beat, output int index);
    int total = 0;
    for (int k = 0; k < chunks; k++) begin
      if (!origin_of(k)) begin
        if (beat < total + sizes[k]) begin
          index = beat - total;
          return k;
        end
        total += sizes[k];
      end
    end
    index = 0;
    return chunks;
  endfunction

  function automatic int lane_chunk_now();
    for (int k = 0; k < chunks; k++) begin
      if (entered[k] < sizes[k]) begin
        return k;
      end
    end
    return chunks;
  endfunction

  task automatic error(input string what);
    errors++;
    if (errors <= 4) begin
      $display("  cycle %0d: %s (ring %0d, sizes %0d %0d %0d, retried %0d, verdict delay %0d, stall %0d to %0d, gap %0d, upstream from %0d)",
               cycle, what, ring_size, sizes[0], sizes[1], sizes[2], retried, verdict_delay, stall_from, stall_until,
               dma_gap_at, up_from);
    end
  endtask

  // Drive the ports between edges
  always @(negedge clk) begin
    int up_index;
    int up_target;
    int dma_target;

    dma_target = dma_chunk(dma_sent);
    dma_valid  <= !rst && dma_target < chunks && cycle != dma_gap_at
                  && !(dma_target > 0 && cycle >= dma_pause_from && cycle < dma_pause_until);
    up_target  = up_chunk_of(up_sent, up_index);
    up_valid   <= !rst && up_target < chunks && cycle >= up_from;
    up_last    <= up_target < chunks && up_index == sizes[up_target] - 1;
    up_chunk   <= up_target < chunks ? {5'(up_target / int'(ring_size)), 3'((int'(ring_size) - up_target % int'(ring_size))
                                                                              % int'(ring_size))} : 8'd0;
    dn_ready   <= !(cycle >= stall_from && cycle < stall_until);
    chunk_size <= 8'(sizes[(opened + int'(sequencer.open_now) < chunks) ? opened + int'(sequencer.open_now) : 0]);
    for (int s = 0; s < 2; s++) begin
      retry_request[s] <= verdict_at[s] == cycle + 1 && verdict_retry[s];
      final_verdict[s] <= verdict_at[s] == cycle + 1 && !verdict_retry[s];
    end
  end

  assign out_pop = dn_ready && out_count > 0;

  // Follow every transfer and check the lanes
  always @(posedge clk) begin
    int chunk;
    int index;

    if (!rst) begin
      cycle++;

      // Record opened chunks
      if (sequencer.open_now) begin
        slot_of[opened] = int'(sequencer.open_slot);
        opened++;
      end

      // Record the last beat's transfer on the port that carries the chunk
      if (dma_valid && dma_ready) begin
        chunk = dma_chunk(dma_sent);
        if (origin_of(chunk) && dma_sent == chunk_start(chunk + 1) - 1) begin
          accepted_at[chunk] = cycle;
        end
        dma_sent++;
      end
      if (up_valid && up_ready) begin
        chunk = up_chunk_of(up_sent, index);
        if (index == sizes[chunk] - 1) begin
          accepted_at[chunk] = cycle;
        end
        up_sent++;
      end

      // Note the test's state of interest
      case (reach_name)
        "single_behind_final":
          reached += int'(up_fire && up_final_beat && up_input.last_if_fire && up_permit_if_fire && up_input.valid_if_fire
                          && up_input.occupancy_if_idle < 2'd2 && sequencer.credit_count == 4'((LANES == 8) ? 1 : 4));
        "single_into_closed":
          reached += int'(!up_fire && !up_context_open && up_input.last_if_idle && up_permit_if_idle
                          && up_input.valid_if_idle && up_input.occupancy_if_idle != 2'd3 && !up_last_ok_if_idle);
        "last_behind_gap":
          reached += int'(dma_ready_now && !stage_valid && sequencer.dma_active && !sequencer.next_beat_final
                          && sequencer.final_if_staged && sequencer.dma_tag_origin && !sequencer.dma_last_ok_if_fire
                          && !sequencer.blocked_next && sequencer.permit_if_idle && sequencer.permit_if_fire
                          && (!sequencer.dma_last_if_idle || sequencer.dma_last_ok_if_idle));
        "replay_beside_hold":
          reached += int'(sequencer.replay_hold && sequencer.replay_waiting && !sequencer.replay_busy
                          && !sequencer.midchunk && !sequencer.second_half && !dma_ready_now && !stage_valid
                          && !staging_write_pending && !up_ready_now);
        default: ;
      endcase

      // Start a replay only after every chunk whose last beat was taken has entered the lanes
      // A lane beat in the same cycle as the replay start counts as late, so this check runs ahead of the lane count.
      if (sequencer.replay_start) begin
        for (int k = 0; k < chunks; k++) begin
          if (accepted_at[k] >= 0 && entered[k] < sizes[k]) begin
            error($sformatf("replay starts while chunk %0d, whose last beat was taken at cycle %0d, has %0d of %0d beats in the lanes",
                            k, accepted_at[k], entered[k], sizes[k]));
          end
        end
      end

      // Check each lane beat against the chunk order and the output entries
      if (lane_valid) begin
        in_flight++;
        if (in_flight > CREDITS) begin
          error($sformatf("%0d beats between the lanes and the output port", in_flight));
        end
        chunk = lane_chunk_now();
        if (lane_replay) begin
          if (chunk < chunks && entered[chunk] > 0) begin
            error($sformatf("replay beat inside chunk %0d", chunk));
          end
          if (lane_last) begin
            replay_done = 1'b1;
          end
        end else if (chunk >= chunks) begin
          error("lane beat beyond the last chunk");
        end else begin
          if (int'(lane_slot) != slot_of[chunk] || int'(lane_beat) != entered[chunk]
              || lane_last != (entered[chunk] == sizes[chunk] - 1)) begin
            error($sformatf("lane beat slot %0d beat %0d, expected chunk %0d beat %0d", lane_slot, lane_beat, chunk,
                            entered[chunk]));
          end
          entered[chunk]++;
          if (entered[chunk] == sizes[chunk]) begin
            entered_at[chunk] = cycle;
            if (origin_of(chunk)) begin
              dma_longest = (cycle - accepted_at[chunk] > dma_longest) ? cycle - accepted_at[chunk] : dma_longest;
            end else begin
              up_longest = (cycle - accepted_at[chunk] > up_longest) ? cycle - accepted_at[chunk] : up_longest;
            end
            if (accepted_at[chunk] >= 0 && cycle - accepted_at[chunk] > LANE_LIMIT) begin
              error($sformatf("chunk %0d last beat taken at cycle %0d enters the lanes at cycle %0d, limit %0d",
                              chunk, accepted_at[chunk], cycle, LANE_LIMIT));
            end
          end
        end
        if (lane_last) begin
          verdict_at[lane_slot] = cycle + verdict_delay;
          verdict_retry[lane_slot] = !lane_replay && chunk == retried;
        end
      end

      // Flag an accepted last beat that waits beyond the limit
      for (int k = 0; k < chunks; k++) begin
        if (accepted_at[k] >= 0 && entered[k] < sizes[k] && cycle - accepted_at[k] == LANE_LIMIT + 1) begin
          error($sformatf("chunk %0d last beat taken at cycle %0d is not in the lanes %0d cycles later",
                          k, accepted_at[k], LANE_LIMIT + 1));
        end
      end

      // Move beats through the lanes and out of the output buffer
      left_valid <= out_pop;
      if (out_pop) begin
        {left_pass, left_last, left_slot} <= out_info.pop_front();
        out_count--;
        in_flight--;
      end
      if (pipe[LANE_DELAY-1]) begin
        out_info.push_back(pipe_info[LANE_DELAY-1]);
        out_count++;
      end
      for (int stage = LANE_DELAY - 1; stage > 0; stage--) begin
        pipe[stage] <= pipe[stage-1];
        pipe_info[stage] <= pipe_info[stage-1];
      end
      pipe[0] <= lane_valid;
      pipe_info[0] <= {lane_pass, lane_last, lane_slot};
    end
  end

  // Run one program from reset and report whether every chunk went through
  task automatic run(input int limit);
    rst = 1'b1;
    cycle = 0;
    opened = 0;
    dma_sent = 0;
    up_sent = 0;
    in_flight = 0;
    out_count = 0;
    out_info.delete();
    replay_done = 1'b0;
    pipe = '0;
    left_valid = 1'b0;
    left_slot = 1'b0;
    left_last = 1'b0;
    left_pass = '0;
    verdict_at = '{-100, -100};
    verdict_retry = '{1'b0, 1'b0};
    for (int k = 0; k < MAX_CHUNKS; k++) begin
      entered[k] = 0;
      accepted_at[k] = -1;
      entered_at[k] = -1;
      slot_of[k] = -1;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    while (cycle < limit && (lane_chunk_now() < chunks || (retried >= 0 && !replay_done))) begin
      @(posedge clk);
    end
    if (lane_chunk_now() < chunks) begin
      error($sformatf("only %0d of %0d chunks through the lanes after %0d cycles", lane_chunk_now(), chunks, limit));
    end
    if (retried >= 0 && !replay_done) begin
      error("replay not sent");
    end
  endtask

  task automatic configure(input int ring, input int count, input int first, input int second, input int third);
    ring_size = 4'(ring);
    chunks = count;
    for (int k = 0; k < MAX_CHUNKS; k++) begin
      sizes[k] = k == 0 ? first : (k == 1 ? second : third);
    end
    retried = -1;
    verdict_delay = 14;
    stall_from = -1;
    stall_until = -1;
    dma_gap_at = -1;
    up_from = 0;
    dma_pause_from = -1;
    dma_pause_until = -1;
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    if (reach_name != "") begin
      $display("  %s state reached in %0d cycles", reach_name, reached);
    end
    $display("  last beat to lanes at most %0d cycles upstream, %0d step 0 (terms %0d and %0d, limit %0d)",
             up_longest, dma_longest, UP_TERM, DMA_TERM, LANE_LIMIT);
    up_longest = 0;
    dma_longest = 0;
    errors = 0;
    reached = 0;
    reach_name = "";
  endtask

  initial begin
    string only;
    errors = 0;
    passed = 0;
    failed = 0;
    reached = 0;
    reach_name = "";
    up_longest = 0;
    dma_longest = 0;
    rst = 1'b1;
    dma_valid = 1'b0;
    up_valid = 1'b0;
    up_last = 1'b0;
    up_chunk = '0;
    dn_ready = 1'b1;
    retry_request = '0;
    final_verdict = '0;
    chunk_size = 8'd1;
    ring_size = 4'd2;
    if (!$value$plusargs("test=%s", only)) begin
      only = "";
    end

    // Stream mixed chunks at full rate
    if (only == "" || only == "full_rate") begin
      foreach (sizes[k]) sizes[k] = 0;
      for (int ring = 1; ring <= 3; ring++) begin
        for (int size = 1; size <= 5; size++) begin
          configure(ring, 6, size, 1, size + 2);
          run(600);
        end
      end
      finish_test("full_rate");
    end

    // Take a one-beat upstream chunk into a closed context behind a stalled output
    if (only == "" || only == "single_into_closed") begin
      reach_name = "single_into_closed";
      for (int first = 1; first <= 10; first++) begin
        for (int stall = 0; stall <= 12; stall += 2) begin
          for (int late = 0; late <= 8; late += 4) begin
            configure(2, 2, first, 1, 1);
            stall_from = stall;
            stall_until = stall + 60;
            up_from = late;
            run(400);
          end
        end
      end
      finish_test("single_into_closed");
    end

    // Offer a one-beat upstream chunk behind the final beat of the chunk before
    if (only == "" || only == "single_behind_final") begin
      reach_name = "single_behind_final";
      for (int second = 2; second <= 8; second++) begin
        for (int late = 16; late <= 40; late += 4) begin
          for (int stall = -6; stall <= 6; stall++) begin
            configure(3, 3, 1, second, 1);
            up_from = late;
            stall_from = late + stall;
            stall_until = late + stall + 40;
            run(500);
          end
        end
      end
      finish_test("single_behind_final");
    end

    // Stall the output while a step-0 chunk's last beat follows a gap on the DMA port
    if (only == "" || only == "last_behind_gap") begin
      reach_name = "last_behind_gap";
      for (int size = 3; size <= 14; size++) begin
        for (int stall = 0; stall <= 8; stall++) begin
          for (int gap = -1; gap <= 14; gap++) begin
            configure(1, 1, size, 1, 1);
            stall_from = stall;
            stall_until = stall + 60;
            dma_gap_at = gap;
            run(400);
          end
        end
      end
      finish_test("last_behind_gap");
    end

    // Retry a chunk while the next one is taken, around the replay hold
    if (only == "" || only == "replay_beside_hold") begin
      reach_name = "replay_beside_hold";
      for (int ring = 1; ring <= 2; ring++) begin
        for (int first = 1; first <= 3; first++) begin
          foreach (held_sizes[position]) begin
            automatic int second = held_sizes[position];
            for (int delay = 13; delay <= 15; delay++) begin
              for (int pause = 0; pause <= 24; pause++) begin
                for (int stall = -1; stall <= 20; stall += 3) begin
                  configure(ring, 2, first, second, 1);
                  retried = 0;
                  verdict_delay = delay;
                  dma_pause_from = 0;
                  dma_pause_until = pause;
                  up_from = pause;
                  stall_from = stall;
                  stall_until = stall + 12;
                  run(600);
                end
              end
            end
          end
        end
      end
      finish_test("replay_beside_hold");
    end

    // Retry a chunk sooner than the checker can, to reach more replay timings
    if (only == "" || only == "replay_early_verdict") begin
      reach_name = "replay_beside_hold";
      for (int ring = 1; ring <= 2; ring++) begin
        for (int first = 1; first <= 3; first++) begin
          for (int second = 1; second <= 5; second++) begin
            for (int delay = 1; delay <= 12; delay++) begin
              for (int stall = -1; stall <= 10; stall++) begin
                configure(ring, 2, first, second, 1);
                retried = 0;
                verdict_delay = delay;
                stall_from = stall;
                stall_until = stall + 12;
                run(600);
              end
            end
          end
        end
      end
      finish_test("replay_early_verdict");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
