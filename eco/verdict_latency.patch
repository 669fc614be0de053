diff -ruN a/rtl/aru_sequencer.sv b/rtl/aru_sequencer.sv
--- a/rtl/aru_sequencer.sv
+++ b/rtl/aru_sequencer.sv
@@ -29,6 +29,10 @@
   input  logic            up_fire,
   output logic            up_permit_if_idle,
   output logic            up_permit_if_fire,
+  output logic            up_last_ok_if_idle,
+  output logic            up_last_ok_if_fire,
+  input  logic            up_context_open,
+  input  logic            up_final_beat,
   output logic            up_offer_valid,
   output logic            up_offer_slot,
   output logic [7:0]      up_offer_chunk,
@@ -69,6 +73,7 @@
   output logic [6:0]      read_beat,
 
   input  logic            left_valid,
+  input  logic            out_pop,
   input  logic            left_slot,
   input  logic            left_last,
   input  logic [1:0]      left_pass,
@@ -218,6 +223,20 @@
   logic [7:0]                   partner_if_idle;
   logic [7:0]                   partner_if_fire;
 
+  // Last beat acceptance
+  logic                         head_chunk_taken;
+  logic                         up_chunks_taken;
+  logic                         next_open_origin;
+  logic                         dma_last_if_idle;
+  logic                         dma_last_if_fire;
+  logic [2:0]                   local_queued;
+  logic [CREDIT_WIDTH-1:0]      entries_free;
+  logic                         dma_last_ok_if_idle;
+  logic                         dma_last_ok_if_fire;
+  logic                         dma_last_permit;
+  logic                         replay_hold;
+  logic [3:0]                   up_ahead;
+
   // Choose the slot and chunk id for an opening chunk
   // A local beat is handled while it sits in the DMA input register, which keeps the late dma_valid off this logic.
   assign open_now  = dma_stage_valid & ~dma_active;
@@ -278,7 +297,7 @@
   // stays two beats ahead, which gives the upstream side time to start the next chunk without a bubble.
   assign replay_waiting = replay_queue_count != 2'd0;
   assign replay_busy    = replay_active | read_stage_valid | admit_stage_valid | replay_second_half;
-  assign normal_allowed = ~replay_busy & ~second_half & (midchunk | ~replay_waiting);
+  assign normal_allowed = ~replay_busy & ~second_half & (midchunk | ~replay_waiting | replay_hold);
   assign normal_admit   = local_head_valid & (local_head_origin ? (local_head_last | local_followed) : up_head_valid)
                         & credit_ok & normal_allowed;
 
@@ -293,7 +312,16 @@
   // A replay waits until both ready outputs, the DMA input register and the staging write are quiet, so no macro
   // sees a read and a write together.
   assign replay_start = replay_waiting & ~replay_busy & ~midchunk & ~second_half & ~dma_ready_now & ~dma_stage_valid
-                      & ~staging_write_pending & ~up_ready_now;
+                      & ~staging_write_pending & ~up_ready_now & ~replay_hold;
+
+  // Find whether the chunk at the local head has all its beats taken on the port that carries it
+  // While a replay waits no chunk opens, so the chunk at the head is the only one that can still have beats
+  // queued. It goes into the lanes ahead of the replay once its last beat is in, and waits behind it otherwise.
+  // A step-0 chunk counts as taken from the cycle after its last beat is staged, which keeps this term on
+  // registers alone, since it joins the admission of every beat.
+  assign up_chunks_taken  = ~up_context_open & (up_queue_count == 2'd0);
+  assign head_chunk_taken = local_head_origin ? ~dma_active : up_chunks_taken;
+  assign replay_hold      = local_head_valid & head_chunk_taken;
 
   assign replay_issue      = replay_active & credit_ok & ~replay_gap;
   assign replay_issue_last = replay_beat == final_beat[replay_slot];
@@ -370,7 +398,39 @@
   assign permit_if_idle  = dma_active_next | open_if_idle;
   assign permit_if_fire  = dma_active_next ? (~next_beat_final | open_if_idle) : ((chunk_size != 8'd1) | open_if_opened);
 
-  assign dma_permit = ~blocked_next & permit_if_idle & (~dma_ready_now | permit_if_fire);
+  assign dma_permit = ~blocked_next & permit_if_idle & (~dma_ready_now | permit_if_fire) & dma_last_permit;
+
+  // Hold back the last local beat of a step-0 chunk
+  // The beat is taken only with an output entry for it and for every local beat queued ahead of it, and only
+  // when no upstream chunk still owes beats, since those partners sit ahead of it in the local FIFO. A beat
+  // that enters the lanes takes the entry that it was counted against, so the count uses the registered
+  // credits and every entry already given back, this cycle's downstream transfer included. Without that
+  // transfer a full-rate stream would hold the last beat for a cycle.
+  assign next_open_origin = open_now ? (following_step >= ring_size) : open_origin;
+  assign dma_last_if_idle = dma_active_next ? (next_beat_final & dma_tag_origin) : ((chunk_size == 8'd1) & next_open_origin);
+
+  always_comb begin
+    if (~dma_active_next) begin
+      dma_last_if_fire = (chunk_size == 8'd1) | ((chunk_size == 8'd2) & next_open_origin);
+    end else if (next_beat_final) begin
+      dma_last_if_fire = (chunk_size == 8'd1) & next_open_origin;
+    end else if (~dma_stage_valid) begin
+      dma_last_if_fire = final_if_staged & dma_tag_origin;
+    end else if (dma_active) begin
+      dma_last_if_fire = (7'(dma_beat + 7'd2) == dma_final_beat) & dma_tag_origin;
+    end else begin
+      dma_last_if_fire = (open_size == 8'd3) & dma_tag_origin;
+    end
+  end
+
+  assign local_queued        = 3'(local_received - local_admitted) + 3'(dma_stage_valid);
+  assign entries_free        = credit_count + CREDIT_WIDTH'(left_valid) + CREDIT_WIDTH'(out_pop);
+  assign dma_last_ok_if_idle = up_chunks_taken & ~up_queue_push & (CREDIT_WIDTH'(local_queued) < entries_free)
+                             & (~HALF_BEATS | (local_queued <= 3'd2));
+  assign dma_last_ok_if_fire = up_chunks_taken & ~up_queue_push & (CREDIT_WIDTH'(local_queued) + 1'b1 < entries_free)
+                             & (~HALF_BEATS | (local_queued <= 3'd1)) & (dma_active_next | (chunk_size != 8'd1));
+  assign dma_last_permit     = (~dma_last_if_idle | dma_last_ok_if_idle)
+                             & (~dma_ready_now | ~dma_last_if_fire | dma_last_ok_if_fire);
 
   // Accept an upstream beat only near its local partner
   // Local beats are numbered as they are staged. An upstream beat is taken only once its partner has been staged
@@ -387,6 +447,16 @@
   assign up_permit_if_fire = ~blocked_next & (local_received_next != partner_if_fire)
                            & (8'(partner_if_fire - local_admitted_next) <= 8'(LOCAL_LEAD));
 
+  // Reserve output entries for an upstream chunk's last beat
+  // The beat needs an entry for itself and for each local beat ahead of its partner, which all enter the lanes
+  // first. The count uses the registered credits and admissions. The partner of a one-beat chunk that is
+  // taken in the same cycle is not counted, so that beat waits for the largest number of beats that the
+  // permit lets stand ahead of it.
+  assign up_ahead           = 4'(up_partner - local_admitted);
+  assign up_last_ok_if_idle = up_context_open ? (4'(credit_count) > up_ahead) : (4'(credit_count) > 4'(LOCAL_LEAD + 1));
+  assign up_last_ok_if_fire = up_final_beat ? (4'(credit_count) > 4'(LOCAL_LEAD + 1))
+                                            : (4'(credit_count) > 4'(up_ahead + 4'd1));
+
   // Offer upstream chunks in opening order
   // A chunk that opens while none waits is offered in the same cycle, so its first upstream beat is not late.
   assign up_queue_push       = open_now & ~open_origin;
diff -ruN a/rtl/aru_up_input.sv b/rtl/aru_up_input.sv
--- a/rtl/aru_up_input.sv
+++ b/rtl/aru_up_input.sv
@@ -14,6 +14,8 @@
 
   input  logic         permit_if_idle,
   input  logic         permit_if_fire,
+  input  logic         last_ok_if_idle,
+  input  logic         last_ok_if_fire,
   output logic         fire,
   output logic         ready_now,
 
@@ -24,6 +26,8 @@
   output logic         take_if_idle,
   output logic         take_if_fire,
   output logic         offer_take,
+  output logic         context_open,
+  output logic         final_now,
 
   output logic         flags_valid,
   output logic         flags_slot,
@@ -67,6 +71,8 @@
   logic [1:0]   occupancy_if_idle;
   logic         ready_if_idle;
   logic         ready_if_fire;
+  logic         last_if_idle;
+  logic         last_if_fire;
 
   logic         head_clock;
   logic [1:0]   skid_clock;
@@ -183,10 +189,18 @@
     head_data <= head_from_skid ? skid_data[skid_read_pointer] : up_data;
   end
 
+  // Find a chunk's last beat among the next transfers
+  assign last_if_idle = context_valid ? final_beat : (offer_final_beat == 7'd0);
+  assign last_if_fire = final_beat ? (offer_final_beat == 7'd0) : (7'(beat + 7'd1) == context_final_beat);
+
   // Register the ready
+  // A chunk's last beat is taken only when the sequencer has output entries for it and for every lane beat
+  // queued ahead of it, so nothing that dn_ready does can hold it between the port and the lanes.
   assign occupancy_if_idle = {1'b0, head_valid & ~head_pop} + skid_count;
-  assign ready_if_idle     = permit_if_idle & valid_if_idle & (occupancy_if_idle != 2'd3);
-  assign ready_if_fire     = permit_if_fire & valid_if_fire & (occupancy_if_idle < 2'd2);
+  assign ready_if_idle     = permit_if_idle & valid_if_idle & (occupancy_if_idle != 2'd3)
+                           & (~last_if_idle | last_ok_if_idle);
+  assign ready_if_fire     = permit_if_fire & valid_if_fire & (occupancy_if_idle < 2'd2)
+                           & (~last_if_fire | last_ok_if_fire);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -196,7 +210,9 @@
     end
   end
 
-  assign up_ready = ready & ~rst;
-  assign empty    = ~head_valid & skid_empty;
+  assign up_ready     = ready & ~rst;
+  assign empty        = ~head_valid & skid_empty;
+  assign context_open = context_valid;
+  assign final_now    = final_beat;
 
 endmodule
diff -ruN a/rtl/kelvin_aru.sv b/rtl/kelvin_aru.sv
--- a/rtl/kelvin_aru.sv
+++ b/rtl/kelvin_aru.sv
@@ -118,6 +118,10 @@
   // Upstream input
   logic         up_permit_if_idle;
   logic         up_permit_if_fire;
+  logic         up_last_ok_if_idle;
+  logic         up_last_ok_if_fire;
+  logic         up_context_open;
+  logic         up_final_beat;
   logic         up_fire;
   logic         up_ready_now;
   logic         up_take_if_idle;
@@ -372,6 +376,8 @@
     .up_last          (up_last),
     .permit_if_idle   (up_permit_if_idle),
     .permit_if_fire   (up_permit_if_fire),
+    .last_ok_if_idle  (up_last_ok_if_idle),
+    .last_ok_if_fire  (up_last_ok_if_fire),
     .fire             (up_fire),
     .ready_now        (up_ready_now),
     .offer_valid      (up_offer_valid),
@@ -381,6 +387,8 @@
     .take_if_idle     (up_take_if_idle),
     .take_if_fire     (up_take_if_fire),
     .offer_take       (up_offer_take),
+    .context_open     (up_context_open),
+    .final_now        (up_final_beat),
     .flags_valid      (up_flags_valid),
     .flags_slot       (up_flags_slot),
     .flags_order      (up_flags_order),
@@ -447,6 +455,10 @@
     .up_fire               (up_fire),
     .up_permit_if_idle     (up_permit_if_idle),
     .up_permit_if_fire     (up_permit_if_fire),
+    .up_last_ok_if_idle    (up_last_ok_if_idle),
+    .up_last_ok_if_fire    (up_last_ok_if_fire),
+    .up_context_open       (up_context_open),
+    .up_final_beat         (up_final_beat),
     .up_offer_valid        (up_offer_valid),
     .up_offer_slot         (up_offer_slot),
     .up_offer_chunk        (up_offer_chunk),
@@ -484,6 +496,7 @@
     .read_slot             (read_slot),
     .read_beat             (read_beat),
     .left_valid            (left_valid),
+    .out_pop               (dn_valid & dn_ready),
     .left_slot             (left_slot),
     .left_last             (left_last),
     .left_pass             (left_pass),
