// Chunk sequencer

module aru_sequencer #(
  parameter int LANES         = 16,
  parameter int CREDITS       = 8,
  parameter int PARITY_WINDOW = 8
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            ctrl_enable,
  input  logic            restart,
  input  logic [7:0]      chunk_size,
  input  logic [3:0]      ring_size,
  input  logic [2:0]      ring_pos,
  input  logic [4:0]      start_round,
  input  logic [1:0]      retry_limit,

  input  logic            dma_ready_now,
  input  logic            dma_stage_valid,
  input  logic            staging_write_pending,
  output logic            dma_permit,
  output logic            dma_tag_slot,
  output logic [6:0]      dma_tag_beat,
  output logic            dma_tag_last,
  output logic            dma_tag_origin,

  input  logic            up_ready_now,
  input  logic            up_fire,
  output logic            up_permit_if_idle,
  output logic            up_permit_if_fire,
  output logic            up_offer_valid,
  output logic            up_offer_slot,
  output logic [7:0]      up_offer_chunk,
  output logic [6:0]      up_offer_final_beat,
  input  logic            up_take_if_idle,
  input  logic            up_take_if_fire,
  input  logic            up_offer_take,
  input  logic            up_flags_valid,
  input  logic            up_flags_slot,
  input  logic            up_flags_order,
  input  logic            up_flags_framing,

  input  logic            local_head_valid,
  input  logic            local_head_slot,
  input  logic [6:0]      local_head_beat,
  input  logic            local_head_last,
  input  logic            local_head_origin,
  input  logic            local_followed,
  input  logic            up_head_valid,
  output logic            local_pop,
  output logic            up_pop,
  output logic            hold_write,
  output logic            checker_up_valid,
  output logic            operand_replay,
  output logic            replay_origin,
  output logic            lane_valid,
  output logic            lane_slot,
  output logic [6:0]      lane_beat,
  output logic            lane_last,
  output logic            lane_replay,
  output logic [1:0]      lane_pass,
  output logic [7:0]      lane_chunk,

  output logic            replay_mode,
  output logic            hold_read,
  output logic            staging_read,
  output logic            read_slot,
  output logic [6:0]      read_beat,

  input  logic            left_valid,
  input  logic            left_slot,
  input  logic            left_last,
  input  logic [1:0]      left_pass,

  input  logic [1:0]      retry_request,
  input  logic [1:0]      final_verdict,
  input  logic            halt_request,
  output logic            pass_start,
  output logic            pass_start_slot,
  output logic [1:0][7:0] slot_chunk,
  output logic [1:0][6:0] slot_index,
  output logic [1:0][1:0] slot_replays,
  output logic [1:0][1:0] slot_limit,
  output logic [1:0]      slot_origin,
  output logic [1:0]      slot_order,
  output logic [1:0]      slot_framing,

  input  logic            ports_empty,
  output logic            chunk_opened,
  output logic            status_halted,
  output logic            status_idle,
  output logic            status_replay_pending,
  output logic [1:0]      status_open_chunks
);

  localparam bit HALF_BEATS   = (LANES == 8);
  localparam int LOCAL_LEAD   = HALF_BEATS ? 0 : 3;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int WINDOW_WIDTH = $clog2(PARITY_WINDOW + 1);

  // Slot state
  logic [1:0]                   busy;
  logic [1:0]                   origin;
  logic [1:0][7:0]              chunk;
  logic [1:0][6:0]              final_beat;
  logic [1:0][1:0]              limit;
  logic [1:0][1:0]              replays;
  logic [1:0][6:0]              index;
  logic [1:0]                   order;
  logic [1:0]                   framing;
  logic [1:0]                   final_done;
  logic [1:0]                   retry_wait;
  logic [1:0]                   left_seen;
  logic [1:0][WINDOW_WIDTH-1:0] window_count;

  // Ring position
  logic [4:0]                   round;
  logic [3:0]                   step;
  logic                         fresh;
  logic                         last_opened;
  logic [6:0]                   signature_count;
  logic                         halted;

  // DMA chunk in progress
  logic                         dma_active;
  logic                         dma_slot;
  logic [6:0]                   dma_beat;
  logic [6:0]                   dma_final_beat;

  // Local beat positions for upstream acceptance
  logic [7:0]                   local_received;
  logic [7:0]                   local_admitted;
  logic [1:0][7:0]              local_base;
  logic [7:0]                   up_partner;

  // Upstream chunk order
  logic [1:0]                   up_queue_count;
  logic [1:0]                   up_queue_slot;

  // Admission and credits
  logic                         midchunk;
  logic                         second_half;
  logic [CREDIT_WIDTH-1:0]      credit_count;
  logic                         credit_ok;

  // Replay queue and engine
  logic [1:0]                   replay_queue_count;
  logic [1:0]                   replay_queue_slot;
  logic                         replay_active;
  logic                         replay_slot;
  logic [6:0]                   replay_beat;
  logic                         replay_gap;
  logic                         read_stage_valid;
  logic [6:0]                   read_stage_beat;
  logic                         read_stage_last;
  logic                         admit_stage_valid;
  logic [6:0]                   admit_stage_beat;
  logic                         admit_stage_last;
  logic                         replay_second_half;

  // Chunk opening
  logic [7:0]                   open_size;
  logic                         open_now;
  logic                         open_slot;
  logic [4:0]                   open_round;
  logic [3:0]                   open_step;
  logic [3:0]                   ring_offset;
  logic [2:0]                   open_index;
  logic [3:0]                   following_step;
  logic                         open_origin;
  logic                         dma_active_next;
  logic [6:0]                   dma_beat_next;
  logic [6:0]                   dma_final_beat_next;
  logic [6:0]                   dma_beat_step;
  logic [6:0]                   open_final_beat;
  logic                         final_if_staged;
  logic                         final_if_unstaged;
  logic                         next_beat_final;

  // Admission and replay
  logic                         replay_waiting;
  logic                         replay_busy;
  logic                         normal_allowed;
  logic                         normal_admit;
  logic                         replay_start;
  logic                         replay_issue;
  logic                         replay_issue_last;
  logic                         credit_take;
  logic                         midchunk_next;
  logic                         replay_active_next;
  logic                         replay_busy_next;
  logic [CREDIT_WIDTH-1:0]      credit_count_next;

  // Slot release and queues
  logic [1:0]                   release_slot;
  logic [1:0]                   busy_next;
  logic [1:0]                   retry_wait_next;
  logic                         halted_next;
  logic [1:0]                   replay_queue_count_next;
  logic [1:0]                   replay_queue_slot_next;
  logic                         up_queue_push;
  logic                         up_queue_store;
  logic                         up_queue_pop;
  logic                         up_queue_tail;
  logic                         offer_opening;
  logic [7:0]                   offer_base;

  // Ready look-ahead
  logic                         blocked_next;
  logic                         open_gates;
  logic                         open_if_idle;
  logic                         open_if_opened;
  logic                         permit_if_idle;
  logic                         permit_if_fire;
  logic [7:0]                   local_received_next;
  logic [7:0]                   local_admitted_next;
  logic [7:0]                   partner_if_idle;
  logic [7:0]                   partner_if_fire;

  // Choose the slot and chunk id for an opening chunk
  // A local beat is handled while it sits in the DMA input register, which keeps the late dma_valid off this logic.
  assign open_now  = dma_stage_valid & ~dma_active;
  assign open_slot = busy[~last_opened] ? last_opened : ~last_opened;

  always_comb begin
    if (fresh) begin
      open_round = start_round;
      open_step  = 4'd0;
    end else if (step >= ring_size) begin
      open_round = round + 5'd1;
      open_step  = 4'd0;
    end else begin
      open_round = round;
      open_step  = step;
    end
  end

  assign ring_offset    = {1'b0, ring_pos} - open_step;
  assign open_index     = ring_offset[3] ? 3'(ring_offset + ring_size) : ring_offset[2:0];
  assign following_step = open_step + 4'd1;
  assign open_origin    = open_step == 4'd0;

  // Tag each staged local beat
  assign dma_tag_slot   = dma_active ? dma_slot : open_slot;
  assign dma_tag_beat   = dma_active ? dma_beat : 7'd0;
  assign dma_tag_last   = dma_active ? (dma_beat == dma_final_beat) : (open_size == 8'd1);
  assign dma_tag_origin = dma_active ? origin[dma_slot] : open_origin;

  // Form the DMA chunk state for a staged beat and for none, then let the staged beat pick
  assign dma_beat_step     = dma_beat + 7'd1;
  assign open_final_beat   = 7'(open_size - 8'd1);
  assign final_if_staged   = dma_active ? (dma_beat_step == dma_final_beat) : (open_size == 8'd2);
  assign final_if_unstaged = dma_beat == dma_final_beat;

  always_comb begin
    if (~dma_stage_valid) begin
      dma_active_next     = dma_active;
      dma_beat_next       = dma_beat;
      dma_final_beat_next = dma_final_beat;
      next_beat_final     = final_if_unstaged;
    end else if (dma_active) begin
      dma_active_next     = ~dma_tag_last;
      dma_beat_next       = dma_beat_step;
      dma_final_beat_next = dma_final_beat;
      next_beat_final     = final_if_staged;
    end else begin
      dma_active_next     = open_size != 8'd1;
      dma_beat_next       = 7'd1;
      dma_final_beat_next = open_final_beat;
      next_beat_final     = final_if_staged;
    end
  end

  // Admit normal beats
  // A half-width lane array takes a beat over two cycles, so the cycle after each admission stays empty.
  // A step 0 beat waits until another local beat is queued behind it, unless it ends its chunk. The DMA then
  // stays two beats ahead, which gives the upstream side time to start the next chunk without a bubble.
  assign replay_waiting = replay_queue_count != 2'd0;
  assign replay_busy    = replay_active | read_stage_valid | admit_stage_valid | replay_second_half;
  assign normal_allowed = ~replay_busy & ~second_half & (midchunk | ~replay_waiting);
  assign normal_admit   = local_head_valid & (local_head_origin ? (local_head_last | local_followed) : up_head_valid)
                        & credit_ok & normal_allowed;

  assign midchunk_next = normal_admit ? ~local_head_last : midchunk;

  assign local_pop        = normal_admit;
  assign up_pop           = normal_admit & ~local_head_origin;
  assign hold_write       = normal_admit & ~local_head_origin;
  assign checker_up_valid = normal_admit;

  // Start and issue replays
  // A replay waits until both ready outputs, the DMA input register and the staging write are quiet, so no macro
  // sees a read and a write together.
  assign replay_start = replay_waiting & ~replay_busy & ~midchunk & ~second_half & ~dma_ready_now & ~dma_stage_valid
                      & ~staging_write_pending & ~up_ready_now;

  assign replay_issue      = replay_active & credit_ok & ~replay_gap;
  assign replay_issue_last = replay_beat == final_beat[replay_slot];

  assign replay_mode  = replay_active;
  assign hold_read    = replay_issue & ~origin[replay_slot];
  assign staging_read = replay_issue;
  assign read_slot    = replay_slot;
  assign read_beat    = replay_beat;

  always_comb begin
    if (replay_start) begin
      replay_active_next = 1'b1;
    end else if (replay_issue & replay_issue_last) begin
      replay_active_next = 1'b0;
    end else begin
      replay_active_next = replay_active;
    end
  end

  // Drive the lane array
  assign lane_valid     = normal_admit | admit_stage_valid;
  assign lane_replay    = admit_stage_valid;
  assign lane_slot      = admit_stage_valid ? replay_slot : local_head_slot;
  assign lane_beat      = admit_stage_valid ? admit_stage_beat : local_head_beat;
  assign lane_last      = admit_stage_valid ? admit_stage_last : local_head_last;
  assign lane_chunk     = chunk[lane_slot];
  assign lane_pass      = replays[lane_slot];
  assign operand_replay = admit_stage_valid;

  // Count output buffer credits
  assign credit_take       = normal_admit | replay_issue;
  assign credit_count_next = credit_count - CREDIT_WIDTH'(credit_take) + CREDIT_WIDTH'(left_valid);

  // Release slots after the final verdict and the parity window
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      release_slot[s]    = busy[s] & final_done[s] & left_seen[s] & (window_count[s] == WINDOW_WIDTH'(PARITY_WINDOW))
                         & ~retry_request[s];
      busy_next[s]       = (busy[s] & ~release_slot[s]) | (open_now & (open_slot == 1'(s)));
      retry_wait_next[s] = (open_now & (open_slot == 1'(s))) ? 1'b0 : (retry_wait[s] | retry_request[s]) & ~release_slot[s];
    end
  end

  assign halted_next = restart ? 1'b0 : halted | halt_request;

  // Queue replays in verdict order
  always_comb begin
    replay_queue_count_next = replay_queue_count;
    replay_queue_slot_next  = replay_queue_slot;
    if (replay_start) begin
      replay_queue_slot_next  = {1'b0, replay_queue_slot[1]};
      replay_queue_count_next = replay_queue_count - 2'd1;
    end
    for (int s = 0; s < 2; s++) begin
      if (retry_request[s]) begin
        replay_queue_slot_next[replay_queue_count_next[0]] = 1'(s);
        replay_queue_count_next                            = replay_queue_count_next + 2'd1;
      end
    end
  end

  // Block both inputs around a replay
  assign replay_busy_next = replay_active_next | replay_issue | read_stage_valid | (HALF_BEATS & admit_stage_valid);
  assign blocked_next     = replay_busy_next | ((replay_queue_count_next != 2'd0) & ~midchunk_next);

  // Look one staged beat ahead for the DMA ready
  // The beat that the current ready may still bring in is not known yet, so the next ready must suit both its
  // arrival and its absence. A beat that opens a chunk reads the chunk size one cycle late, so this look-ahead
  // and the opening always see the same size.
  assign open_gates      = ctrl_enable & ~halted_next & ~(retry_wait_next[0] | retry_wait_next[1]);
  assign open_if_idle    = open_gates & ~(busy_next[0] & busy_next[1]);
  assign open_if_opened  = open_gates & (busy_next == 2'b00);
  assign permit_if_idle  = dma_active_next | open_if_idle;
  assign permit_if_fire  = dma_active_next ? (~next_beat_final | open_if_idle) : ((chunk_size != 8'd1) | open_if_opened);

  assign dma_permit = ~blocked_next & permit_if_idle & (~dma_ready_now | permit_if_fire);

  // Accept an upstream beat only near its local partner
  // Local beats are numbered as they are staged. An upstream beat is taken only once its partner has been staged
  // and at most LOCAL_LEAD local beats wait ahead of the partner, which keeps the port latency within its bound.
  // Both outcomes of this cycle's upstream transfer are formed, because up_valid arrives late.
  assign local_received_next = local_received + 8'(dma_stage_valid);
  assign local_admitted_next = local_admitted + 8'(local_pop);

  assign partner_if_idle = up_take_if_idle ? offer_base : up_partner;
  assign partner_if_fire = up_take_if_fire ? offer_base : up_partner + 8'd1;

  assign up_permit_if_idle = ~blocked_next & (local_received_next != partner_if_idle)
                           & (8'(partner_if_idle - local_admitted_next) <= 8'(LOCAL_LEAD));
  assign up_permit_if_fire = ~blocked_next & (local_received_next != partner_if_fire)
                           & (8'(partner_if_fire - local_admitted_next) <= 8'(LOCAL_LEAD));

  // Offer upstream chunks in opening order
  // A chunk that opens while none waits is offered in the same cycle, so its first upstream beat is not late.
  assign up_queue_push       = open_now & ~open_origin;
  assign offer_opening       = up_queue_push & (up_queue_count == 2'd0);
  assign up_queue_store      = up_queue_push & ~(offer_opening & up_offer_take);
  assign up_queue_pop        = up_offer_take & ~offer_opening;
  assign up_queue_tail       = up_queue_count[0] ^ up_offer_take;
  assign up_offer_valid      = (up_queue_count != 2'd0) | up_queue_push;
  assign up_offer_slot       = offer_opening ? open_slot : up_queue_slot[0];
  assign up_offer_chunk      = offer_opening ? {open_round, open_index} : chunk[up_queue_slot[0]];
  assign up_offer_final_beat = offer_opening ? open_final_beat : final_beat[up_queue_slot[0]];
  assign offer_base          = offer_opening ? local_received : local_base[up_queue_slot[0]];

  // Register sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy               <= '0;
      final_done         <= '0;
      retry_wait         <= '0;
      left_seen          <= '0;
      window_count       <= '0;
      replays            <= '0;
      order              <= '0;
      framing            <= '0;
      round              <= '0;
      step               <= '0;
      fresh              <= 1'b1;
      last_opened        <= 1'b1;
      signature_count    <= '0;
      halted             <= 1'b0;
      dma_active         <= 1'b0;
      dma_slot           <= 1'b0;
      dma_beat           <= '0;
      dma_final_beat     <= '0;
      local_received     <= '0;
      local_admitted     <= '0;
      up_partner         <= '0;
      up_queue_count     <= '0;
      up_queue_slot      <= '0;
      midchunk           <= 1'b0;
      second_half        <= 1'b0;
      credit_count       <= CREDIT_WIDTH'(CREDITS);
      credit_ok          <= 1'b1;
      replay_queue_count <= '0;
      replay_queue_slot  <= '0;
      replay_active      <= 1'b0;
      replay_slot        <= 1'b0;
      replay_origin      <= 1'b0;
      replay_beat        <= '0;
      replay_gap         <= 1'b0;
      read_stage_valid   <= 1'b0;
      admit_stage_valid  <= 1'b0;
      replay_second_half <= 1'b0;
      chunk_opened       <= 1'b0;
    end else begin
      busy               <= busy_next;
      retry_wait         <= retry_wait_next;
      halted             <= halted_next;
      dma_active         <= dma_active_next;
      dma_beat           <= dma_beat_next;
      dma_final_beat     <= dma_final_beat_next;
      local_received     <= local_received_next;
      local_admitted     <= local_admitted_next;
      up_partner         <= up_fire ? partner_if_fire : partner_if_idle;
      midchunk           <= midchunk_next;
      second_half        <= HALF_BEATS & normal_admit;
      credit_count       <= credit_count_next;
      credit_ok          <= credit_count_next != '0;
      replay_queue_count <= replay_queue_count_next;
      replay_queue_slot  <= replay_queue_slot_next;
      replay_active      <= replay_active_next;
      replay_gap         <= HALF_BEATS & replay_issue;
      read_stage_valid   <= replay_issue;
      admit_stage_valid  <= read_stage_valid;
      replay_second_half <= HALF_BEATS & admit_stage_valid;
      chunk_opened       <= open_now;

      // Open a chunk
      if (open_now) begin
        dma_slot        <= open_slot;
        last_opened     <= open_slot;
        fresh           <= 1'b0;
        signature_count <= signature_count + 7'd1;
        if (following_step >= ring_size) begin
          step  <= 4'd0;
          round <= open_round + 5'd1;
        end else begin
          step  <= following_step;
          round <= open_round;
        end
      end
      if (restart) begin
        fresh <= 1'b1;
      end

      // Keep upstream chunks in order
      if (up_queue_pop) begin
        up_queue_slot[0] <= up_queue_slot[1];
      end
      if (up_queue_store) begin
        up_queue_slot[up_queue_tail] <= open_slot;
      end
      up_queue_count <= up_queue_count + 2'(up_queue_store) - 2'(up_queue_pop);

      // Step through a replay
      if (replay_start) begin
        replay_slot   <= replay_queue_slot[0];
        replay_origin <= origin[replay_queue_slot[0]];
        replay_beat   <= 7'd0;
      end else if (replay_issue) begin
        replay_beat <= replay_beat + 7'd1;
      end

      // Track each slot
      for (int s = 0; s < 2; s++) begin
        if (open_now & (open_slot == 1'(s))) begin
          final_done[s]   <= 1'b0;
          left_seen[s]    <= 1'b0;
          window_count[s] <= '0;
          replays[s]      <= '0;
          order[s]        <= 1'b0;
          framing[s]      <= 1'b0;
        end else begin
          if (final_verdict[s]) begin
            final_done[s] <= 1'b1;
          end else if (retry_request[s]) begin
            final_done[s] <= 1'b0;
          end

          if (replay_start & (replay_queue_slot[0] == 1'(s))) begin
            replays[s]      <= replays[s] + 2'd1;
            left_seen[s]    <= 1'b0;
            window_count[s] <= '0;
          end else if (left_valid & left_last & (left_slot == 1'(s)) & (left_pass == replays[s])) begin
            left_seen[s]    <= 1'b1;
            window_count[s] <= '0;
          end else if (left_seen[s] & (window_count[s] != WINDOW_WIDTH'(PARITY_WINDOW))) begin
            window_count[s] <= window_count[s] + 1'b1;
          end

          if (up_flags_valid & (up_flags_slot == 1'(s))) begin
            order[s]   <= up_flags_order;
            framing[s] <= up_flags_framing;
          end
        end
      end
    end
  end

  // Carry replay beats toward the lanes
  always_ff @(posedge clk) begin
    open_size        <= chunk_size;
    read_stage_beat  <= replay_beat;
    read_stage_last  <= replay_issue_last;
    admit_stage_beat <= read_stage_beat;
    admit_stage_last <= read_stage_last;
  end

  // Copy the configuration into an opening slot
  always_ff @(posedge clk) begin
    if (open_now) begin
      origin[open_slot]     <= open_origin;
      chunk[open_slot]      <= {open_round, open_index};
      final_beat[open_slot] <= open_final_beat;
      limit[open_slot]      <= retry_limit;
      index[open_slot]      <= signature_count;
      local_base[open_slot] <= local_received;
    end
  end

  assign pass_start      = open_now | replay_start;
  assign pass_start_slot = open_now ? open_slot : replay_queue_slot[0];

  assign slot_chunk   = chunk;
  assign slot_index   = index;
  assign slot_replays = replays;
  assign slot_limit   = limit;
  assign slot_origin  = origin;
  assign slot_order   = order;
  assign slot_framing = framing;

  // Report status
  assign status_halted         = halted;
  assign status_replay_pending = replay_waiting | replay_busy;
  assign status_open_chunks    = {1'b0, busy[0]} + {1'b0, busy[1]};
  assign status_idle           = (busy == 2'b00) & ~replay_waiting & ~replay_busy & ports_empty
                               & (credit_count == CREDIT_WIDTH'(CREDITS));

  // At most one chunk per slot waits for a replay
  replay_queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) replay_queue_count != 2'd3);
  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_count <= CREDIT_WIDTH'(CREDITS));

endmodule
