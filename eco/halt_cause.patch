diff --git a/rtl/aru_pkg.sv b/rtl/aru_pkg.sv
--- a/rtl/aru_pkg.sv
+++ b/rtl/aru_pkg.sv
@@ -60,6 +60,8 @@
   localparam int STATUS_HALTED = 0;
   localparam int STATUS_IDLE = 1;
   localparam int STATUS_REPLAY_PENDING = 2;
+  localparam int STATUS_HALT_FAILED = 5;
+  localparam int STATUS_HALT_PARITY = 6;
   localparam int INJ_ARM = 0;
 
   // Signature word 3 fields
diff --git a/rtl/aru_regfile.sv b/rtl/aru_regfile.sv
--- a/rtl/aru_regfile.sv
+++ b/rtl/aru_regfile.sv
@@ -43,6 +43,8 @@
   input  logic        inj_outbuf_fired,
   // Status
   input  logic        status_halted,
+  input  logic        status_halt_failed,
+  input  logic        status_halt_parity,
   input  logic        status_idle,
   input  logic        status_replay_pending,
   input  logic [1:0]  status_open_chunks,
@@ -113,6 +115,8 @@
       end
       REG_STATUS: begin
         register_value[STATUS_HALTED] = status_halted;
+        register_value[STATUS_HALT_FAILED] = status_halt_failed;
+        register_value[STATUS_HALT_PARITY] = status_halt_parity;
         register_value[STATUS_IDLE] = status_idle;
         register_value[STATUS_REPLAY_PENDING] = status_replay_pending;
         register_value[4:3] = status_open_chunks;
diff --git a/rtl/aru_sequencer.sv b/rtl/aru_sequencer.sv
--- a/rtl/aru_sequencer.sv
+++ b/rtl/aru_sequencer.sv
@@ -76,6 +76,8 @@
   input  logic [1:0]      retry_request,
   input  logic [1:0]      final_verdict,
   input  logic            halt_request,
+  input  logic            halt_failed_request,
+  input  logic            halt_parity_request,
   output logic            pass_start,
   output logic            pass_start_slot,
   output logic [1:0][7:0] slot_chunk,
@@ -89,6 +91,8 @@
   input  logic            ports_empty,
   output logic            chunk_opened,
   output logic            status_halted,
+  output logic            status_halt_failed,
+  output logic            status_halt_parity,
   output logic            status_idle,
   output logic            status_replay_pending,
   output logic [1:0]      status_open_chunks
@@ -197,6 +201,10 @@
   logic [1:0]                   busy_next;
   logic [1:0]                   retry_wait_next;
   logic                         halted_next;
+  logic                         halt_failed;
+  logic                         halt_parity;
+  logic                         halt_failed_next;
+  logic                         halt_parity_next;
   logic [1:0]                   replay_queue_count_next;
   logic [1:0]                   replay_queue_slot_next;
   logic                         up_queue_push;
@@ -340,6 +348,10 @@
 
   assign halted_next = restart ? 1'b0 : halted | halt_request;
 
+  // Keep the halt's cause: written in the cycle that sets halted, held while halted, cleared with it
+  assign halt_failed_next = restart ? 1'b0 : halted ? halt_failed : halt_failed_request;
+  assign halt_parity_next = restart ? 1'b0 : halted ? halt_parity : halt_parity_request;
+
   // Queue replays in verdict order
   always_comb begin
     replay_queue_count_next = replay_queue_count;
@@ -536,6 +548,17 @@
     end
   end
 
+  // Register the halt's cause on clk in every cycle, the hold term in the next state
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      halt_failed <= 1'b0;
+      halt_parity <= 1'b0;
+    end else begin
+      halt_failed <= halt_failed_next;
+      halt_parity <= halt_parity_next;
+    end
+  end
+
   // Carry replay beats toward the lanes
   always_ff @(posedge clk) begin
     open_size        <= chunk_size;
@@ -570,6 +593,8 @@
 
   // Report status
   assign status_halted         = halted;
+  assign status_halt_failed    = halt_failed;
+  assign status_halt_parity    = halt_parity;
   assign status_replay_pending = replay_waiting | replay_busy;
   assign status_open_chunks    = {1'b0, busy[0]} + {1'b0, busy[1]};
   assign status_idle           = (busy == 2'b00) & ~replay_waiting & ~replay_busy & ports_empty
diff --git a/rtl/aru_verdict.sv b/rtl/aru_verdict.sv
--- a/rtl/aru_verdict.sv
+++ b/rtl/aru_verdict.sv
@@ -32,6 +32,8 @@
   output logic [1:0]      retry_request,
   output logic [1:0]      final_verdict,
   output logic            halt_request,
+  output logic            halt_failed_request,
+  output logic            halt_parity_request,
 
   output logic            evt_valid,
   output logic [3:0]      evt_code,
@@ -134,7 +136,9 @@
     end
   end
 
-  assign halt_request = (result_valid & result_flagged & result_at_limit) | (parity_event & parity_at_limit);
+  assign halt_failed_request = result_valid & result_flagged & result_at_limit;
+  assign halt_parity_request = parity_event & parity_at_limit;
+  assign halt_request        = halt_failed_request | halt_parity_request;
 
   // Track each pass
   always_ff @(posedge clk) begin
diff --git a/rtl/kelvin_aru.sv b/rtl/kelvin_aru.sv
--- a/rtl/kelvin_aru.sv
+++ b/rtl/kelvin_aru.sv
@@ -103,6 +103,8 @@
 
   // Status and counters
   logic         status_halted;
+  logic         status_halt_failed;
+  logic         status_halt_parity;
   logic         status_idle;
   logic         status_replay_pending;
   logic [1:0]   status_open_chunks;
@@ -215,6 +217,8 @@
   logic [1:0]   retry_request;
   logic [1:0]   final_verdict;
   logic         halt_request;
+  logic         halt_failed_request;
+  logic         halt_parity_request;
   logic         pass_start;
   logic         pass_start_slot;
   logic [1:0][7:0] slot_chunk;
@@ -333,6 +337,8 @@
     .inj_outbuf_beat       (inj_outbuf_beat),
     .inj_outbuf_fired      (inj_outbuf_fired),
     .status_halted         (status_halted),
+    .status_halt_failed    (status_halt_failed),
+    .status_halt_parity    (status_halt_parity),
     .status_idle           (status_idle),
     .status_replay_pending (status_replay_pending),
     .status_open_chunks    (status_open_chunks),
@@ -490,6 +496,8 @@
     .retry_request         (retry_request),
     .final_verdict         (final_verdict),
     .halt_request          (halt_request),
+    .halt_failed_request   (halt_failed_request),
+    .halt_parity_request   (halt_parity_request),
     .pass_start            (pass_start),
     .pass_start_slot       (pass_start_slot),
     .slot_chunk            (slot_chunk),
@@ -502,6 +510,8 @@
     .ports_empty           (ports_empty),
     .chunk_opened          (cnt_chunk_inc),
     .status_halted         (status_halted),
+    .status_halt_failed    (status_halt_failed),
+    .status_halt_parity    (status_halt_parity),
     .status_idle           (status_idle),
     .status_replay_pending (status_replay_pending),
     .status_open_chunks    (status_open_chunks)
@@ -686,6 +696,8 @@
     .retry_request     (retry_request),
     .final_verdict     (final_verdict),
     .halt_request      (halt_request),
+    .halt_failed_request (halt_failed_request),
+    .halt_parity_request (halt_parity_request),
     .evt_valid         (evt_valid),
     .evt_code          (evt_code),
     .evt_error         (evt_error),
