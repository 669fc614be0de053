// Verdict latency patch cells

// The patch's logic for the 1.0 GHz block (LANES 16), taken from the registers of the routed
// netlist. Each register input is the flop's inverted output, as the scan flops give it.
module aru_latency_patch (
  input  logic       up_valid,
  input  logic       up_ready_n,
  input  logic       context_valid_n,
  input  logic [6:0] beat_n,
  input  logic [6:0] context_final_beat_n,
  input  logic       dma_ready_n,
  input  logic       stage_valid_n,
  input  logic       left_valid_n,
  input  logic       out_pop,
  input  logic [3:0] credit_count_n,
  input  logic [3:0] up_partner_n,
  input  logic [3:0] local_admitted_n,
  input  logic [2:0] local_received_n,
  input  logic       dma_active_n,
  input  logic       dma_slot_n,
  input  logic [6:0] dma_beat_n,
  input  logic [6:0] dma_final_beat_n,
  input  logic [1:0] origin_n,
  input  logic       fresh_n,
  input  logic [3:0] step_n,
  input  logic [7:0] open_size_n,
  input  logic [1:0] up_queue_count_n,
  input  logic       up_queue_slot_n,
  input  logic [13:0] final_beat_n,
  input  logic [7:0] chunk_size_n,
  input  logic [3:0] ring_size_n,
  output logic       up_gate,
  output logic       dma_gate
);

  localparam logic [3:0] LEAD_LIMIT = 4'd4;

  logic       up_ready;
  logic       context_valid;
  logic [6:0] beat;
  logic [6:0] context_final_beat;
  logic       dma_ready;
  logic       stage_valid;
  logic       left_valid;
  logic [3:0] credit_count;
  logic [3:0] up_partner;
  logic [3:0] local_admitted;
  logic [2:0] local_received;
  logic       dma_active;
  logic       dma_slot;
  logic [6:0] dma_beat;
  logic [6:0] dma_final_beat;
  logic [1:0] origin;
  logic       fresh;
  logic [3:0] step;
  logic [7:0] open_size;
  logic [1:0] up_queue_count;
  logic       up_queue_slot;
  logic [6:0] final_beat [2];
  logic [7:0] chunk_size;
  logic [3:0] ring_size;

  logic [3:0] open_step;
  logic       open_origin;
  logic [3:0] following_step;
  logic       open_now;
  logic       up_queue_push;
  logic       dma_tag_last;
  logic       dma_tag_origin;
  logic       final_if_staged;
  logic       dma_active_next;
  logic       next_beat_final;
  logic       next_open_origin;
  logic       dma_last_if_idle;
  logic       dma_last_if_fire;
  logic [2:0] local_queued;
  logic [3:0] entries_free;
  logic [3:0] entries_free_pop;
  logic       up_chunks_taken;
  logic       dma_last_ok_if_idle;
  logic       dma_last_ok_if_fire;
  logic       dma_last_ok_if_idle_pop;
  logic       dma_last_ok_if_fire_pop;
  logic       dma_gate_idle;
  logic       dma_gate_pop;
  logic       offer_opening;
  logic [6:0] offer_final_beat;
  logic       offer_single;
  logic       final_now;
  logic       last_if_idle;
  logic       last_if_fire;
  logic [3:0] up_ahead;
  logic       last_ok_if_idle;
  logic       last_ok_if_fire;

  // Register values
  assign up_ready           = ~up_ready_n;
  assign context_valid      = ~context_valid_n;
  assign beat               = ~beat_n;
  assign context_final_beat = ~context_final_beat_n;
  assign dma_ready          = ~dma_ready_n;
  assign stage_valid        = ~stage_valid_n;
  assign left_valid         = ~left_valid_n;
  assign credit_count       = ~credit_count_n;
  assign up_partner         = ~up_partner_n;
  assign local_admitted     = ~local_admitted_n;
  assign local_received     = ~local_received_n;
  assign dma_active         = ~dma_active_n;
  assign dma_slot           = ~dma_slot_n;
  assign dma_beat           = ~dma_beat_n;
  assign dma_final_beat     = ~dma_final_beat_n;
  assign origin             = ~origin_n;
  assign fresh              = ~fresh_n;
  assign step               = ~step_n;
  assign open_size          = ~open_size_n;
  assign up_queue_count     = ~up_queue_count_n;
  assign up_queue_slot      = ~up_queue_slot_n;
  assign final_beat[0]      = ~final_beat_n[6:0];
  assign final_beat[1]      = ~final_beat_n[13:7];
  assign chunk_size         = ~chunk_size_n;
  assign ring_size          = ~ring_size_n;

  // Chunk opening and the DMA chunk's next state
  assign open_step        = (fresh | (step >= ring_size)) ? 4'd0 : step;
  assign open_origin      = open_step == 4'd0;
  assign following_step   = open_step + 4'd1;
  assign open_now         = stage_valid & ~dma_active;
  assign up_queue_push    = open_now & ~open_origin;
  assign dma_tag_last     = dma_active ? (dma_beat == dma_final_beat) : (open_size == 8'd1);
  assign dma_tag_origin   = dma_active ? origin[dma_slot] : open_origin;
  assign final_if_staged  = dma_active ? (7'(dma_beat + 7'd1) == dma_final_beat) : (open_size == 8'd2);
  assign dma_active_next  = ~stage_valid ? dma_active : (dma_active ? ~dma_tag_last : (open_size != 8'd1));
  assign next_beat_final  = ~stage_valid ? (dma_beat == dma_final_beat) : final_if_staged;
  assign next_open_origin = open_now ? (following_step >= ring_size) : open_origin;

  // Last local beat of a step-0 chunk
  assign dma_last_if_idle = dma_active_next ? (next_beat_final & dma_tag_origin) : ((chunk_size == 8'd1) & next_open_origin);

  always_comb begin
    if (~dma_active_next) begin
      dma_last_if_fire = (chunk_size == 8'd1) | ((chunk_size == 8'd2) & next_open_origin);
    end else if (next_beat_final) begin
      dma_last_if_fire = (chunk_size == 8'd1) & next_open_origin;
    end else if (~stage_valid) begin
      dma_last_if_fire = final_if_staged & dma_tag_origin;
    end else if (dma_active) begin
      dma_last_if_fire = (7'(dma_beat + 7'd2) == dma_final_beat) & dma_tag_origin;
    end else begin
      dma_last_if_fire = (open_size == 8'd3) & dma_tag_origin;
    end
  end

  assign local_queued        = 3'(local_received - local_admitted[2:0]) + 3'(stage_valid);
  assign entries_free        = credit_count + 4'(left_valid);
  assign entries_free_pop    = entries_free + 4'd1;
  assign up_chunks_taken     = ~context_valid & (up_queue_count == 2'd0);
  assign dma_last_ok_if_idle = up_chunks_taken & ~up_queue_push & (4'(local_queued) < entries_free);
  assign dma_last_ok_if_fire = up_chunks_taken & ~up_queue_push & (4'(local_queued) + 4'd1 < entries_free)
                             & (dma_active_next | (chunk_size != 8'd1));
  assign dma_last_ok_if_idle_pop = up_chunks_taken & ~up_queue_push & (4'(local_queued) < entries_free_pop);
  assign dma_last_ok_if_fire_pop = up_chunks_taken & ~up_queue_push & (4'(local_queued) + 4'd1 < entries_free_pop)
                                 & (dma_active_next | (chunk_size != 8'd1));

  // Choose on this cycle's downstream transfer last, since dn_ready arrives late
  assign dma_gate_idle = (~dma_last_if_idle | dma_last_ok_if_idle)
                       & (~dma_ready | ~dma_last_if_fire | dma_last_ok_if_fire);
  assign dma_gate_pop  = (~dma_last_if_idle | dma_last_ok_if_idle_pop)
                       & (~dma_ready | ~dma_last_if_fire | dma_last_ok_if_fire_pop);
  assign dma_gate      = out_pop ? dma_gate_pop : dma_gate_idle;

  // Last beat of an upstream chunk
  assign offer_opening    = up_queue_push & (up_queue_count == 2'd0);
  assign offer_final_beat = offer_opening ? 7'(open_size - 8'd1) : final_beat[up_queue_slot];
  assign offer_single     = offer_final_beat == 7'd0;
  assign final_now        = beat == context_final_beat;
  assign last_if_idle     = context_valid ? final_now : offer_single;
  assign last_if_fire     = final_now ? offer_single : (7'(beat + 7'd1) == context_final_beat);
  assign up_ahead         = up_partner - local_admitted;
  assign last_ok_if_idle  = context_valid ? (credit_count > up_ahead) : (credit_count > LEAD_LIMIT);
  assign last_ok_if_fire  = final_now ? (credit_count > LEAD_LIMIT) : (credit_count > 4'(up_ahead + 4'd1));
  assign up_gate          = (up_valid & up_ready) ? (~last_if_fire | last_ok_if_fire) : (~last_if_idle | last_ok_if_idle);

endmodule
