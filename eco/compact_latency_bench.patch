diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,17 +65,17 @@
     "data": [],
     "plusargs": [
       "+test=workload",
-      "+test=backpressure +seed=1",
       "+test=ring",
       "+test=inject",
-      "+test=special",
       "+test=apb",
       "+test=reset_core",
       "+test=reset_apb",
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=backpressure +seed=2",
-      "+test=halt_cause +then=inject +then_seed=3 +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=halt_cause +seed=5 +then=special +then_seed=4 +verilator+rand+reset+2 +verilator+seed+12"
+      "+test=late_upstream +then=backpressure +then_seed=2",
+      "+test=stall_last +then=inject +then_seed=3 +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=replay_queue +then=special +then_seed=4 +verilator+rand+reset+2 +verilator+seed+12",
+      "+test=halt_cause +then=backpressure +then_seed=1 +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=halt_cause +seed=5 +then=special +then_seed=1 +verilator+rand+reset+2 +verilator+seed+12"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/tb/aru_ref_pkg.sv b/tb/aru_ref_pkg.sv
--- a/tb/aru_ref_pkg.sv
+++ b/tb/aru_ref_pkg.sv
@@ -567,6 +567,9 @@
   endfunction
 
   // Pick the exponent bit whose flip raises an element of the sum most, staying finite
+  // The top exponent bit counts too. Without it a beat whose sums are all below 1.0 can be raised
+  // only to about 1.0, which can lie far within the tolerance of a chunk whose other beats are
+  // larger (runs/inject-1.rst).
   function automatic int pick_sum_flip(input logic [255:0] beat);
     /*verilator no_inline_task*/
     int best;
@@ -578,7 +581,7 @@
       x = beat[16*i +: 16];
       if (x[14:7] == 0 || x[14:7] == 8'hFF)
         continue;
-      for (int b = 6; b >= 0; b--) begin
+      for (int b = 7; b >= 0; b--) begin
         logic [7:0] raised;
         if (x[7 + b])
           continue;
diff -ruN a/tb/kelvin_aru_tb.sv b/tb/kelvin_aru_tb.sv
--- a/tb/kelvin_aru_tb.sv
+++ b/tb/kelvin_aru_tb.sv
@@ -41,6 +41,11 @@
   localparam int PARITY_WINDOW = 8;
   localparam int PASS_VERDICT_BOUND = 10;
   localparam int APB_WAIT_BOUND = 8;
+  localparam real PCLK_PHASE_NS = 2.37;
+
+  // Held dn_ready
+  localparam int STALL_FILL = 12;
+  localparam int STALL_LIMIT = 60;
 
   // Downstream ready modes
   localparam int DN_ALWAYS = 0;
@@ -107,12 +112,14 @@
   string  test_name = "";
   int     seed = 1;
   real    period_ns = 1.0;
+  int     lanes = 16;
   int     errors = 0;
   longint cycle = 0;
   longint watchdog_cycles = 20000;
   longint watchdog_start = 0;
   string  then_name = "";
   bit     judge = 0;
+  bit     assertions_on = 0;
   bit     trace = 0;
 
   function automatic void fail(input string message);
@@ -127,16 +134,6 @@
     $display("[%s] cycle %0d: %s", test_name, cycle, message);
   endfunction
 
-  task automatic finish_run();
-    if (errors == 0) begin
-      $display("BENCH PASS");
-    end else begin
-      $display("[%s] %0d errors", test_name, errors);
-      $display("BENCH FAIL");
-    end
-    $finish(0);
-  endtask
-
   // Clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -146,7 +143,7 @@
 
   // Offset pclk by a non-integer phase so that its edges drift against clk
   initial begin
-    #2.37;
+    #(PCLK_PHASE_NS);
     forever #5.0 pclk = !pclk;
   end
 
@@ -229,7 +226,14 @@
   ext_t         rec_c_loc       [RECORDS];
   tol_t         rec_tol_in      [RECORDS];
   bit           rec_unchecked   [RECORDS];
-  int           rec_stall_mark  [RECORDS];
+  int           rec_up_lag      [RECORDS];
+  int           rec_up_lag_beat [RECORDS];
+  int           rec_latency     [RECORDS];
+  int           rec_release_after[RECORDS];
+  int           rec_release_lag [RECORDS];
+  int           rec_dma_pause_beat[RECORDS];
+  int           rec_dma_pause   [RECORDS];
+  longint       rec_t_pass_start[RECORDS][4];
 
   int planned = 0;
   int opened = 0;
@@ -253,9 +257,19 @@
   int dn_mode = DN_ALWAYS;
   int dn_ready_pct = 100;
   bit dn_hold = 0;
+  bit dn_stall = 0;
   bit dn_random = 1;
+  longint dn_pause_from = 0;
+  longint dn_pause_to = 0;
   bit check_port_latency = 0;
-  int stall_count = 0;
+
+  // Held dn_ready around the last beat of a chunk
+  int     stall_target = -1;
+  int     stall_lead = 0;
+  int     stall_wait_rec = -1;
+  longint stall_start = 0;
+  int     stall_full = 0;
+  int     stall_longest = 0;
 
   // Downstream pass tracking
   bit dn_in_pass = 0;
@@ -271,6 +285,7 @@
   // Figures
   int     max_port_latency = 0;
   int     max_verdict_latency = 0;
+  int     run_verdict_latency = 0;
   int     max_origin_latency = 0;
   int     max_upstream_latency = 0;
   int     max_apb_waits = 0;
@@ -280,6 +295,20 @@
   longint rate_start = -1;
   longint rate_end = -1;
   int     rate_beats = 0;
+  int     rate_goal = 1000;
+
+  task automatic finish_run();
+    if (max_verdict_latency > run_verdict_latency)
+      run_verdict_latency = max_verdict_latency;
+    $display("FIGURE verdict_latency_cycles %0d", run_verdict_latency);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("[%s] %0d errors", test_name, errors);
+      $display("BENCH FAIL");
+    end
+    $finish(0);
+  endtask
 
   // Event tallies since the last clear
   int tally_chunks = 0;
@@ -357,7 +386,15 @@
     rec_dropped[o] = 0;
     rec_inputs_done[o] = 0;
     rec_unchecked[o] = 0;
-    rec_stall_mark[o] = 0;
+    rec_up_lag[o] = 0;
+    rec_up_lag_beat[o] = 0;
+    rec_latency[o] = -1;
+    rec_release_after[o] = -1;
+    rec_release_lag[o] = 0;
+    rec_dma_pause_beat[o] = -1;
+    rec_dma_pause[o] = 0;
+    for (int p = 0; p < 4; p++)
+      rec_t_pass_start[o][p] = -1;
   endfunction
 
   // Plan the next chunk from the sequencer mirror, as the DMA will open it
@@ -530,14 +567,39 @@
 
   // Downstream ready
   always @(negedge clk) begin
+    bit paused;
     dn_random = ($urandom_range(99) < dn_ready_pct);
+    paused = (cycle >= dn_pause_from && cycle < dn_pause_to);
     case (dn_mode)
-      DN_RANDOM: dn_ready <= !dn_hold && dn_random;
-      DN_LINK: dn_ready <= !dn_hold && (dn_in_pass || link_count < 2);
-      default: dn_ready <= !dn_hold;
+      DN_RANDOM: dn_ready <= !dn_hold && !dn_stall && !paused && dn_random;
+      DN_LINK: dn_ready <= !dn_hold && !dn_stall && !paused && (dn_in_pass || link_count < 2);
+      default: dn_ready <= !dn_hold && !dn_stall && !paused;
     endcase
   end
 
+  // Beats of a chunk on the port that carries it
+  function automatic bit carried_all(input int o);
+    if (rec_step[o] == 0)
+      return rec_dma_count[o] >= rec_size[o];
+    return rec_up_count[o] >= rec_size[o];
+  endfunction
+
+  function automatic longint last_carried(input int o);
+    return (rec_step[o] == 0) ? rec_t_dma_last[o] : rec_t_up_last[o];
+  endfunction
+
+  // A chunk with a release point sends its beats back to back, so that the last one can cross its
+  // port the set number of cycles after the last beat of the chunk named
+  function automatic bit released(input int o, input int k);
+    int r;
+    r = rec_release_after[o];
+    if (r < 0)
+      return 1;
+    if (!carried_all(r))
+      return 0;
+    return cycle + longint'(rec_size[o] - 1 - k) >= last_carried(r) + rec_release_lag[o];
+  endfunction
+
   // DMA driver
 
   function automatic bit dma_may_open(input int o);
@@ -547,13 +609,16 @@
   endfunction
 
   initial begin : dma_driver
-    bit sent;
-    bit holding;
+    bit     sent;
+    bit     holding;
+    longint last_sent;
     sent = 0;
     holding = 0;
+    last_sent = 0;
     forever begin
       @(negedge clk);
       if (sent) begin
+        last_sent = cycle;
         dma_beat++;
         if (dma_beat >= rec_size[dma_next]) begin
           dma_next++;
@@ -571,6 +636,8 @@
         end
         if (dma_next < planned && !rec_dropped[dma_next] &&
             (dma_beat > 0 || dma_may_open(dma_next)) &&
+            (rec_step[dma_next] != 0 || released(dma_next, dma_beat)) &&
+            !(dma_beat == rec_dma_pause_beat[dma_next] && cycle < last_sent + rec_dma_pause[dma_next]) &&
             !(dma_gap_pct > 0 && $urandom_range(99) < dma_gap_pct)) begin
           dma_valid = 1;
           dma_data = rec_local[dma_next][dma_beat];
@@ -588,11 +655,16 @@
 
   // Upstream driver
 
-  function automatic bit up_may_send(input int o);
+  function automatic bit up_may_send(input int o, input int k);
     if (!rec_opened[o] && !rec_up_early[o])
       return 0;
     if (rec_up_hold[o] >= 0 && !(rec_final[rec_up_hold[o]] && !rec_retry_wait[rec_up_hold[o]]))
       return 0;
+    if (!released(o, k))
+      return 0;
+    if (rec_up_lag[o] > 0 && k >= rec_up_lag_beat[o] &&
+        (rec_dma_count[o] < rec_size[o] || cycle < rec_t_dma_last[o] + rec_up_lag[o]))
+      return 0;
     return 1;
   endfunction
 
@@ -623,7 +695,7 @@
           up_next++;
           up_beat = 0;
         end
-        if (up_next < planned && !rec_dropped[up_next] && up_may_send(up_next) &&
+        if (up_next < planned && !rec_dropped[up_next] && up_may_send(up_next, up_beat) &&
             !(up_beat == 0 && cycle < last_done + rec_up_delay[up_next]) &&
             !(up_gap_pct > 0 && $urandom_range(99) < up_gap_pct)) begin
           up_valid = 1;
@@ -704,10 +776,8 @@
     if (k == 0)
       on_open(o);
     rec_dma_count[o]++;
-    if (k == rec_size[o] - 1) begin
+    if (k == rec_size[o] - 1)
       rec_t_dma_last[o] = cycle;
-      rec_stall_mark[o] = stall_count;
-    end
   endfunction
 
   function automatic void link_remove(input int o);
@@ -745,6 +815,8 @@
       end
       rec_passes[o]++;
       rec_pass_beats[o] = 0;
+      if (rec_passes[o] < 4)
+        rec_t_pass_start[o][rec_passes[o]] = cycle;
       dn_in_pass = 1;
       dn_pass_rec = o;
       if (dn_mode == DN_LINK)
@@ -882,16 +954,17 @@
     if (p == 1) begin
       int latency;
       latency = int'(cycle - (step0 ? rec_t_dma_last[o] : rec_t_up_last[o]));
-      if (!step0 || rec_stall_mark[o] == stall_count) begin
-        if (latency > max_verdict_latency)
-          max_verdict_latency = latency;
-        if (step0 && latency > max_origin_latency)
-          max_origin_latency = latency;
-        if (!step0 && latency > max_upstream_latency)
-          max_upstream_latency = latency;
-        if (latency > VERDICT_LATENCY_BOUND)
-          fail($sformatf("chunk %02h: verdict latency %0d cycles", rec_id[o], latency));
-      end
+      rec_latency[o] = latency;
+      if (latency > max_verdict_latency)
+        max_verdict_latency = latency;
+      if (step0 && latency > max_origin_latency)
+        max_origin_latency = latency;
+      if (!step0 && latency > max_upstream_latency)
+        max_upstream_latency = latency;
+      if (latency > VERDICT_LATENCY_BOUND && step0)
+        fail($sformatf("chunk %02h (step 0): verdict latency %0d cycles", rec_id[o], latency));
+      else if (latency > VERDICT_LATENCY_BOUND)
+        fail($sformatf("chunk %02h: verdict latency %0d cycles", rec_id[o], latency));
     end
     rec_verdict_due[o] = 0;
     rec_t_verdict[o] = cycle;
@@ -1074,6 +1147,9 @@
     dn_next = planned;
     dn_in_pass = 0;
     dn_pass_rec = -1;
+    dn_stall = 0;
+    stall_target = -1;
+    stall_wait_rec = -1;
     replay_count = 0;
     link_count = 0;
     link_next = planned;
@@ -1097,6 +1173,43 @@
     tally_parity = 0;
   endfunction
 
+  // Beats of a chunk and of the chunks ahead of it still to cross the port that carries it
+  function automatic int beats_to_last(input int o);
+    int beats;
+    beats = 0;
+    for (int r = active_low; r <= o; r++) begin
+      if (rec_dropped[r])
+        continue;
+      if (rec_step[o] == 0)
+        beats += rec_size[r] - rec_dma_count[r];
+      else if (rec_step[r] != 0)
+        beats += rec_size[r] - rec_up_count[r];
+    end
+    return beats;
+  endfunction
+
+  // Hold dn_ready low from just before the last beat of the target until the output buffer and
+  // both inputs are full, and past the first verdict of a chosen chunk
+  function automatic void track_stall();
+    int held;
+    if (!dn_stall && stall_target >= 0 && beats_to_last(stall_target) <= stall_lead + 1) begin
+      dn_stall = 1;
+      stall_start = cycle;
+      stall_full = 0;
+      stall_target = -1;
+    end else if (dn_stall) begin
+      held = int'(cycle - stall_start);
+      stall_full = (up_ready === 1'b0 && dma_ready === 1'b0) ? stall_full + 1 : 0;
+      if ((held >= STALL_FILL && stall_full >= 4 &&
+           (stall_wait_rec < 0 || rec_verdicts[stall_wait_rec] > 0)) || held >= STALL_LIMIT) begin
+        dn_stall = 0;
+        stall_wait_rec = -1;
+        if (held > stall_longest)
+          stall_longest = held;
+      end
+    end
+  endfunction
+
   // Monitor
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -1120,9 +1233,6 @@
                          evt_valid !== 1'b0))
         fail($sformatf("core in reset (%0d clk edges with rst_n low, %0d high): up_ready %b dma_ready %b dn_valid %b evt_valid %b",
                        rst_low_edges, rst_high_edges, up_ready, dma_ready, dn_valid, evt_valid));
-      if (!dn_ready)
-        stall_count++;
-
       if (trace) begin
         if (up_valid && up_ready === 1'b1)
           note($sformatf("up chunk %0d beat %0d id %02h last %b", up_bus_rec, up_bus_beat, up_chunk, up_last));
@@ -1142,10 +1252,17 @@
       if (dma_valid && dma_ready === 1'b1)
         on_dma_transfer();
       track_records();
+      track_stall();
       if (rst_low_edges == 3)
         drop_all();
     end
 
+    // The RTL's assertions see a random state until the synchronized reset has cleared it
+    if (!assertions_on && rst_low_edges >= 5) begin
+      $asserton(0, dut);
+      assertions_on = 1;
+    end
+
     if (cycle > watchdog_start + watchdog_cycles) begin
       fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
       finish_run();
@@ -1392,6 +1509,33 @@
     return 1;
   endfunction
 
+  // Start the ordinals again from 0 while idle, so that a long run fits the records
+  function automatic void rewind_records();
+    if (!all_done()) begin
+      fail("records rewound while chunks are in flight");
+      return;
+    end
+    for (int r = 0; r < planned; r++) begin
+      rec_dropped[r] = 0;
+      rec_closed[r] = 0;
+      rec_opened[r] = 0;
+      rec_final[r] = 0;
+      rec_failed[r] = 0;
+      rec_retry_wait[r] = 0;
+    end
+    planned = 0;
+    opened = 0;
+    active_low = 0;
+    dn_next = 0;
+    dma_next = 0;
+    dma_beat = 0;
+    up_next = 0;
+    up_beat = 0;
+    dma_bus_rec = -1;
+    up_bus_rec = -1;
+    link_next = 0;
+  endfunction
+
   task automatic wait_done(input int limit, input string what);
     int waited;
     waited = 0;
@@ -1624,11 +1768,8 @@
     rate = rate_figure();
     $display("FIGURE beats_per_kilocycle %0d", rate);
     $display("FIGURE port_latency_cycles %0d", max_port_latency);
-    $display("FIGURE verdict_latency_cycles %0d", max_verdict_latency);
-    note($sformatf("largest verdict latency: %0d cycles from the last upstream beat, %0d from the last local beat of a step-0 chunk",
-                   max_upstream_latency, max_origin_latency));
-    if (rate < 1000)
-      fail($sformatf("%0d downstream beats per 1000 cycles, goal 1000", rate));
+    if (rate < rate_goal)
+      fail($sformatf("%0d downstream beats per 1000 cycles, goal %0d", rate, rate_goal));
     if (max_port_latency == 0 || max_verdict_latency == 0)
       fail("latency figures were not measured");
   endtask
@@ -1658,8 +1799,6 @@
     end
     wait_done(6000, "backpressure");
     check_counters("after back pressure");
-    note($sformatf("largest verdict latency: %0d cycles from the last upstream beat, %0d from the last local beat of a step-0 chunk with dn_ready high",
-                   max_upstream_latency, max_origin_latency));
   endtask
 
   // Ring order and chunk settings
@@ -1688,8 +1827,8 @@
     wait_done(2000, "32-beat chunks");
     rate = rate_figure();
     note($sformatf("%0d downstream beats per 1000 cycles at 32-beat chunks", rate));
-    if (rate < 1000)
-      fail($sformatf("32-beat chunks: %0d beats per 1000 cycles, expected 1000", rate));
+    if (rate < rate_goal)
+      fail($sformatf("32-beat chunks: %0d beats per 1000 cycles, expected %0d", rate, rate_goal));
     check_port_latency = 0;
 
     // order and framing errors, an order error timed against the previous verdict
@@ -3250,6 +3389,339 @@
       fail("a halt cause case was never hit");
   endtask
 
+  // Verdict latency around the last beat of a chunk
+
+  task automatic report_latency(input string what, input int o);
+    note($sformatf("%s: chunk %02h verdict latency %0d cycles", what, rec_id[o], rec_latency[o]));
+  endtask
+
+  // dn_ready held low from just before the last beat of a chunk until the output buffer and both
+  // inputs are full, for every size class on step 0 and on later steps
+  task automatic test_stall_last();
+    int sizes [4];
+    int o;
+    int r;
+    int ahead;
+    int worst;
+    int worst_lead;
+    string steps;
+    sizes = '{1, 17, 32, 128};
+    watchdog_cycles = 60000;
+    power_on(16, 50.0);
+    configure(1, 4, 1, 1);
+    set_enable(1);
+    for (int origin = 0; origin < 2; origin++) begin
+      for (int n = 0; n < 4; n++) begin
+        write_config(ADDR_CHUNK_SIZE, sizes[n]);
+        worst = 0;
+        worst_lead = 0;
+        for (int lead = 0; lead <= 12; lead++) begin
+
+          // lead into the target with at least 12 beats on the port that carries it
+          rewind_records();
+          ahead = 0;
+          while (ahead < 12 || (next_step() == 0) != origin) begin
+            r = plan_chunk(KIND_GRADIENT);
+            if (origin || rec_step[r] != 0)
+              ahead += rec_size[r];
+          end
+          o = plan_chunk(KIND_GRADIENT);
+          expect_codes(o, 1, CLEAN);
+          for (int m = 0; m < 2; m++)
+            void'(plan_chunk(KIND_GRADIENT));
+          stall_lead = lead;
+          stall_target = o;
+          wait_done(3000, "held dn_ready");
+          if (rec_latency[o] > worst) begin
+            worst = rec_latency[o];
+            worst_lead = lead;
+          end
+        end
+        steps = origin ? "step 0" : "later steps";
+        note($sformatf("%0d-beat chunks on %s: largest verdict latency %0d cycles, stall from %0d beats before the last",
+                       sizes[n], steps, worst, worst_lead));
+      end
+    end
+    note($sformatf("dn_ready held low for up to %0d cycles", stall_longest));
+
+    // one-beat upstream chunks, with the upstream on time or opening each chunk late
+    configure(1, 4, 1, 1);
+    for (int delay = 0; delay <= 3; delay += 3)
+      stall_stream(1, delay, 0, 0);
+
+    // step-0 chunks whose last two local beats follow a DMA gap
+    configure(2, 2, 0, 1);
+    for (int gap = 2; gap <= 4; gap += 2)
+      stall_stream(2, 0, 0, gap);
+    write_config(ADDR_CHUNK_SIZE, 3);
+    for (int gap = 2; gap <= 4; gap += 2)
+      stall_stream(3, 0, 1, gap);
+  endtask
+
+  // A stream of short chunks with dn_ready low for 30 cycles, from each of 16 start cycles
+  task automatic stall_stream(input int size, input int up_delay, input int pause_beat, input int dma_gap);
+    int first;
+    int o;
+    int worst;
+    for (int start = 0; start < 16; start++) begin
+      rewind_records();
+      first = planned;
+      for (int m = 0; m < 24; m++) begin
+        o = plan_chunk(KIND_GRADIENT);
+        expect_codes(o, 1, CLEAN);
+        rec_up_delay[o] = up_delay;
+        if (rec_step[o] == 0 && dma_gap > 0) begin
+          rec_dma_pause_beat[o] = pause_beat;
+          rec_dma_pause[o] = dma_gap;
+        end
+      end
+      wait_until_opened(first, 500);
+      dn_pause_from = rec_t_open[first] + 4 + start;
+      dn_pause_to = dn_pause_from + 30;
+      wait_done(3000, "short chunks under a held dn_ready");
+    end
+    worst = 0;
+    for (int r = 0; r < planned; r++)
+      if (rec_latency[r] > worst)
+        worst = rec_latency[r];
+    note($sformatf("%0d-beat chunks, upstream delay %0d, DMA gap %0d: largest verdict latency %0d cycles in the last stream",
+                   size, up_delay, dma_gap, worst));
+  endtask
+
+  // A flagged 128-beat chunk followed by a chunk of 1, 17 or 128 beats that is partly or wholly
+  // queued when the retry is requested, with its upstream on time and held until the replay is clean
+  task automatic test_replay_queue();
+    int sizes [3];
+    int c;
+    int c1;
+    int k;
+    int bit_index;
+    int worst;
+    int wholly;
+    int partly;
+    int replay_first;
+    int up_at_retry;
+    int local_at_retry;
+    longint t_last;
+    string upstream;
+    int window_sizes [4];
+    int retry_delay;
+    int offset;
+    int earliest;
+    int latest;
+    int ahead;
+    int waited;
+    string steps;
+    sizes = '{1, 17, 128};
+    window_sizes = '{1, 2, 4, 17};
+    watchdog_cycles = 200000;
+    power_on(16, 50.0);
+    configure(128, 4, 1, 1);
+    set_enable(1);
+    for (int n = 0; n < 3; n++) begin
+      for (int late = 0; late < 2; late++) begin
+        worst = 0;
+        wholly = 0;
+        partly = 0;
+        replay_first = 0;
+        for (int lead = -1; lead <= 12; lead++) begin
+
+          // open the flagged chunk on a later step, then shrink the chunk size behind it
+          while (next_step() != 1)
+            void'(plan_chunk(KIND_GRADIENT));
+          wait_done(2000, "filler chunks");
+          rewind_records();
+          write_config(ADDR_CHUNK_SIZE, 128);
+          dma_auto = 0;
+          dma_limit = planned + 1;
+          c = plan_chunk(KIND_GRADIENT);
+          k = 100;
+          bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
+          arm_injection(ADDR_INJ_LANE, k, bit_index);
+          add_lane_injection(c, 1, k, bit_index);
+          expect_codes(c, 2, RETRY, REPLAY_CLEAN);
+          wait_until_opened(c, 500);
+          dma_gap_pct = 60;
+          write_config(ADDR_CHUNK_SIZE, sizes[n]);
+          dma_gap_pct = 0;
+          if (rec_dma_count[c] >= rec_size[c])
+            fail("chunk size written after the flagged chunk's last local beat");
+          c1 = plan_chunk(KIND_GRADIENT);
+          void'(plan_chunk(KIND_GRADIENT));
+          expect_codes(c1, 1, CLEAN);
+          expect_codes(c1 + 1, 1, CLEAN);
+          if (late)
+            rec_up_hold[c1] = c;
+          if (lead >= 0) begin
+            stall_lead = lead;
+            stall_wait_rec = c;
+            stall_target = c;
+          end
+          dma_auto = 1;
+
+          // note how much of the next chunk was accepted when the retry came
+          wait_verdicts(c, 1, 1000);
+          up_at_retry = rec_up_count[c1];
+          local_at_retry = rec_dma_count[c1];
+          wait_done(3000, "next chunk behind a replay");
+
+          // check that a next chunk whose last beat was accepted goes ahead of the replay
+          t_last = rec_t_up_last[c1];
+          if (up_at_retry == rec_size[c1])
+            wholly++;
+          else if (up_at_retry > 0 || local_at_retry > 0)
+            partly++;
+          if (rec_t_pass_start[c1][1] > rec_t_pass_start[c][2])
+            replay_first++;
+          if (t_last <= rec_t_retry[c] && rec_t_pass_start[c1][1] > rec_t_pass_start[c][2])
+            fail($sformatf("chunk %02h: last beat accepted at cycle %0d, sent after the replay of chunk %02h retried at %0d",
+                           rec_id[c1], t_last, rec_id[c], rec_t_retry[c]));
+          if (rec_latency[c1] > worst)
+            worst = rec_latency[c1];
+          if (trace)
+            note($sformatf("stall from %0d beats before the last: %0d upstream and %0d local beats of chunk %02h accepted at the retry, latency %0d",
+                           lead, up_at_retry, local_at_retry, rec_id[c1], rec_latency[c1]));
+        end
+        upstream = late ? "held" : "on time";
+        note($sformatf("%0d-beat chunk behind a retried chunk, upstream %s: %0d wholly and %0d partly accepted at the retry, %0d behind the replay, largest verdict latency %0d cycles",
+                       sizes[n], upstream, wholly, partly, replay_first, worst));
+        if (wholly + partly == 0)
+          fail("the next chunk was never queued at a retry");
+      end
+    end
+
+    // sweep the last beat of the next chunk across the retry
+    for (int origin = 0; origin < 2; origin++) begin
+      replay_window_case(origin, 1, 0, 0, offset, retry_delay);
+      note($sformatf("retry %0d cycles after the flagged chunk's last beat on %s", retry_delay,
+                     origin ? "step 3" : "step 1"));
+      foreach (window_sizes[n]) begin
+        for (int pause = 0; pause < 2; pause++) begin
+          earliest = 1000;
+          latest = -1000;
+          ahead = 0;
+          for (int shift = -8; shift <= 4; shift++) begin
+            replay_window_case(origin, window_sizes[n], retry_delay + shift, pause, offset, waited);
+            if (offset < earliest)
+              earliest = offset;
+            if (offset > latest)
+              latest = offset;
+            if (offset <= 0)
+              ahead++;
+          end
+          steps = origin ? "step 0" : "step 2";
+          if (pause)
+            steps = {steps, ", dn_ready held"};
+          note($sformatf("%0d-beat chunk on %s behind a retry: last beat from %0d to %0d cycles after the retry, %0d cases not after it",
+                         window_sizes[n], steps, earliest, latest, ahead));
+        end
+      end
+    end
+  endtask
+
+  // A flagged 32-beat chunk and a next chunk held back so that its last beat crosses its port LAG cycles
+  // after the flagged chunk's last beat, with dn_ready held low for 8 cycles before that if PAUSE is set
+  task automatic replay_window_case(input int origin, input int size, input int lag, input bit pause,
+                                    output int offset, output int delay);
+    int c;
+    int c1;
+    int k;
+    int bit_index;
+    int waited;
+
+    // put the flagged chunk on step 1 for a next chunk on step 2, or on step 3 for one on step 0
+    while (next_step() != (origin ? 3 : 1))
+      void'(plan_chunk(KIND_GRADIENT));
+    wait_done(2000, "filler chunks");
+    rewind_records();
+    write_config(ADDR_CHUNK_SIZE, 32);
+    dma_auto = 0;
+    dma_limit = planned;
+    c = plan_chunk(KIND_GRADIENT);
+    k = 20;
+    bit_index = pick_sum_flip(beat_add(rec_up[c][k], rec_local[c][k]));
+    arm_injection(ADDR_INJ_LANE, k, bit_index);
+    add_lane_injection(c, 1, k, bit_index);
+    expect_codes(c, 2, RETRY, REPLAY_CLEAN);
+
+    // Hold the flagged chunk's last local beat while the next size is written, which takes longer
+    // than 32 beats at full rate
+    rec_dma_pause_beat[c] = rec_size[c] - 1;
+    rec_dma_pause[c] = 100000;
+    dma_limit = planned;
+    wait_until_opened(c, 500);
+    write_config(ADDR_CHUNK_SIZE, size);
+    rec_dma_pause[c] = 0;
+    c1 = plan_chunk(KIND_GRADIENT);
+    void'(plan_chunk(KIND_GRADIENT));
+    expect_codes(c1, 1, CLEAN);
+    expect_codes(c1 + 1, 1, CLEAN);
+    rec_release_after[c1] = c;
+    rec_release_lag[c1] = lag;
+    dma_auto = 1;
+
+    // hold dn_ready while the next chunk's beats arrive
+    if (pause) begin
+      waited = 0;
+      while (!carried_all(c) && waited < 1000) begin
+        @(posedge clk);
+        waited++;
+      end
+      dn_pause_from = last_carried(c) + lag - 10;
+      dn_pause_to = dn_pause_from + 8;
+    end
+    wait_done(3000, "chunk behind a retry");
+    offset = int'(last_carried(c1) - rec_t_retry[c]);
+    delay = int'(rec_t_retry[c] - last_carried(c));
+    if (last_carried(c1) <= rec_t_retry[c] && rec_t_pass_start[c1][1] > rec_t_pass_start[c][2])
+      fail($sformatf("chunk %02h: last beat accepted at cycle %0d, sent after the replay of chunk %02h retried at %0d",
+                     rec_id[c1], last_carried(c1), rec_id[c], rec_t_retry[c]));
+    if (trace)
+      note($sformatf("release %0d cycles after the flagged chunk: last beat %0d cycles after the retry, latency %0d",
+                     lag, offset, rec_latency[c1]));
+  endtask
+
+  // Late upstream of a chunk whose local beats sit ahead of a step-0 chunk of 1, 2 or 4 beats
+  task automatic test_late_upstream();
+    int sizes [3];
+    int lags [4];
+    int a;
+    int o;
+    int worst;
+    int held_from;
+    sizes = '{1, 2, 4};
+    lags = '{4, 12, 20, 28};
+    watchdog_cycles = 20000;
+    power_on(16, 50.0);
+    configure(1, 2, 0, 1);
+    set_enable(1);
+    for (int n = 0; n < 3; n++) begin
+      write_config(ADDR_CHUNK_SIZE, sizes[n]);
+      worst = 0;
+      for (int t = 0; t < 8; t++) begin
+        align_next_step(0);
+        rewind_records();
+        a = plan_chunk(KIND_GRADIENT);
+        held_from = (t < 4) ? 0 : sizes[n] - 1;
+        rec_up_lag[a] = lags[t % 4];
+        rec_up_lag_beat[a] = held_from;
+        o = plan_chunk(KIND_GRADIENT);
+        if (rec_step[o] != 0)
+          fail("late upstream chunk is not followed by a step-0 chunk");
+        for (int m = 0; m < 2; m++)
+          void'(plan_chunk(KIND_GRADIENT));
+        wait_done(2000, "late upstream");
+        if (trace)
+          report_latency($sformatf("upstream from beat %0d held %0d cycles after the last local beat", held_from,
+                                   lags[t % 4]), o);
+        if (rec_latency[o] > worst)
+          worst = rec_latency[o];
+      end
+      note($sformatf("%0d-beat step-0 chunks behind a late upstream: largest verdict latency %0d cycles",
+                     sizes[n], worst));
+    end
+  endtask
+
   // Main
   bit test_started = 0;
   bit test_finished = 0;
@@ -3286,8 +3758,10 @@
     dn_mode = DN_ALWAYS;
     dn_ready_pct = 100;
     dn_hold = 0;
+    dn_pause_from = 0;
+    dn_pause_to = 0;
+    stall_longest = 0;
     check_port_latency = 0;
-    stall_count = 0;
     max_port_latency = 0;
     max_verdict_latency = 0;
     max_origin_latency = 0;
@@ -3301,8 +3775,19 @@
     rate_beats = 0;
   endfunction
 
+  task automatic report_test_end(input string what);
+    note($sformatf("largest verdict latency: %0d cycles, %0d from the last upstream beat, %0d from the last local beat of a step-0 chunk",
+                   max_verdict_latency, max_upstream_latency, max_origin_latency));
+    note($sformatf("done after %0d cycles, at most %0d APB wait states%s", cycle, max_apb_waits, what));
+  endtask
+
   initial begin
+    $assertoff(0, dut);
     trace = $test$plusargs("trace");
+
+    // A half-width lane array takes each beat over two cycles
+    if ($value$plusargs("lanes=%d", lanes) && lanes == 8)
+      rate_goal = 500;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
@@ -3320,13 +3805,15 @@
     note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
 
     if (!(test_name inside {"workload", "backpressure", "ring", "inject", "special", "apb",
-                            "reset_core", "reset_apb", "reset_both", "halt_cause"})) begin
+                            "reset_core", "reset_apb", "reset_both", "halt_cause", "stall_last",
+                            "replay_queue", "late_upstream"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
     if ($value$plusargs("then=%s", then_name) &&
         !(then_name inside {"workload", "backpressure", "ring", "inject", "special", "apb",
-                            "reset_core", "reset_apb", "reset_both", "halt_cause"})) begin
+                            "reset_core", "reset_apb", "reset_both", "halt_cause", "stall_last",
+                            "replay_queue", "late_upstream"})) begin
       fail($sformatf("unknown test %s after +then", then_name));
       finish_run();
     end
@@ -3339,9 +3826,14 @@
     // Start the chained test from its own seed and a cleared bench once the first has finished
     if (then_name != "") begin
       wait (test_finished);
-      note($sformatf("done after %0d cycles, at most %0d APB wait states, then %s", cycle, max_apb_waits,
-                     then_name));
+      report_test_end($sformatf(", then %s", then_name));
+      if (max_verdict_latency > run_verdict_latency)
+        run_verdict_latency = max_verdict_latency;
       test_name = then_name;
+
+      // Start where the clocks stand as at time 0, so that the chained test repeats its own run
+      @(posedge pclk);
+      #(5.0 - PCLK_PHASE_NS + 0.1);
       seed = 1;
       if ($value$plusargs("then_seed=%d", seed))
         void'($urandom(seed));
@@ -3456,11 +3948,40 @@
 
   initial begin
     wait (test_started);
+    if (test_name == "stall_last" || then_name == "stall_last") begin
+      if (test_name != "stall_last")
+        wait (second_started);
+      test_stall_last();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "replay_queue" || then_name == "replay_queue") begin
+      if (test_name != "replay_queue")
+        wait (second_started);
+      test_replay_queue();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "late_upstream" || then_name == "late_upstream") begin
+      if (test_name != "late_upstream")
+        wait (second_started);
+      test_late_upstream();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
     if (then_name != "")
       wait (second_started);
     wait (test_finished);
-
-    note($sformatf("done after %0d cycles, at most %0d APB wait states", cycle, max_apb_waits));
+    report_test_end("");
     finish_run();
   end
 
diff -ruN a/tests/bench/run.sh b/tests/bench/run.sh
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -8,17 +8,17 @@
 binary=$build/obj/kelvin_aru_tb
 runs=(
   "+test=workload"
-  "+test=backpressure +seed=1"
   "+test=ring"
   "+test=inject"
-  "+test=special"
   "+test=apb"
   "+test=reset_core"
   "+test=reset_apb"
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
-  "+test=backpressure +seed=2"
-  "+test=halt_cause +then=inject +then_seed=3 +verilator+rand+reset+2 +verilator+seed+11"
-  "+test=halt_cause +seed=5 +then=special +then_seed=4 +verilator+rand+reset+2 +verilator+seed+12"
+  "+test=late_upstream +then=backpressure +then_seed=2"
+  "+test=stall_last +then=inject +then_seed=3 +verilator+rand+reset+2 +verilator+seed+11"
+  "+test=replay_queue +then=special +then_seed=4 +verilator+rand+reset+2 +verilator+seed+12"
+  "+test=halt_cause +then=backpressure +then_seed=1 +verilator+rand+reset+2 +verilator+seed+11"
+  "+test=halt_cause +seed=5 +then=special +then_seed=1 +verilator+rand+reset+2 +verilator+seed+12"
 )
 
 # Collect the RTL in the order of design.json, the macro models and the bench
diff -ruN a/tests/bench/sweep.sh b/tests/bench/sweep.sh
--- a/tests/bench/sweep.sh
+++ b/tests/bench/sweep.sh
@@ -5,16 +5,34 @@
 cd "$(dirname "$0")/../.."
 
 seeds=${1:-300}
-binary=build/bench/obj/kelvin_aru_tb
+lanes=${LANES:-16}
+build=build/sweep-lanes$lanes
+binary=$build/obj/kelvin_aru_tb
 
-# Build the testbench with the design.json runs
-if [ ! -x "$binary" ]; then
-  bash tests/bench/run.sh > /dev/null || { echo "the testbench runs failed; see build/bench/logs"; exit 1; }
+# Build the testbench with the lane count set as the design's default
+# The bench passes no parameter to the design, so a copy of the top level carries the lane count.
+mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
+mkdir -p "$build/src"
+sed "s/parameter int LANES = [0-9]*/parameter int LANES = $lanes/" rtl/kelvin_aru.sv > "$build/src/kelvin_aru.sv"
+if ! grep -q "parameter int LANES = $lanes\b" "$build/src/kelvin_aru.sv"; then
+  echo "no LANES parameter found in rtl/kelvin_aru.sv"
+  exit 1
+fi
+rtl=("${rtl[@]/#rtl\/kelvin_aru.sv/$build/src/kelvin_aru.sv}")
+echo "building the testbench at LANES $lanes"
+if ! verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
+     -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
+     --top-module kelvin_aru_tb -Mdir "$build/obj" -o kelvin_aru_tb \
+     "${rtl[@]}" rtl/models/*.sv tb/aru_ref_pkg.sv tb/kelvin_aru_tb.sv > "$build/build.log" 2>&1; then
+  grep -m 20 '%Error' "$build/build.log"
+  echo "build failed, see $build/build.log"
+  exit 1
 fi
 
 # Run the back-pressure test at every seed and collect the largest verdict latency
 failed=0
 worst=0
+declare -A count
 for seed in $(seq 1 "$seeds"); do
   log=$("$binary" +test=backpressure +seed="$seed" +period_ns=1 2>&1)
   latency=$(echo "$log" | grep -o 'largest verdict latency: [0-9]*' | grep -o '[0-9]*$')
@@ -23,11 +41,35 @@
     failed=$((failed + 1))
     continue
   fi
+  count[$latency]=$(( ${count[$latency]:-0} + 1 ))
   [ "$latency" -gt "$worst" ] && worst=$latency
-  if ! echo "$log" | grep -q '^BENCH PASS'; then
+  if [ "$(echo "$log" | grep -v '^- ' | tail -n 1)" != "BENCH PASS" ]; then
     echo "seed $seed: verdict latency $latency cycles, $(echo "$log" | grep -m 1 '^ERROR')"
     failed=$((failed + 1))
   fi
+  if [ $((seed % 50)) -eq 0 ]; then
+    echo "$seed of $seeds seeds run, $failed failed"
+  fi
 done
-echo "$seeds seeds, $failed failed, largest verdict latency $worst cycles"
+
+# Print how many seeds reached each largest latency
+echo "largest verdict latency per seed at LANES $lanes:"
+for latency in $(printf '%s\n' "${!count[@]}" | sort -n); do
+  printf '  %3d cycles  %4d seeds\n' "$latency" "${count[$latency]}"
+done
+
+# Run the rate and directed latency tests once at this lane count
+for test in workload ring stall_last replay_queue late_upstream; do
+  log=$("$binary" +test=$test +lanes="$lanes" +period_ns=1 2>&1)
+  figures=$(echo "$log" | grep '^FIGURE' | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
+  if [ "$(echo "$log" | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ]; then
+    echo "PASS $test: $figures"
+  else
+    echo "FAIL $test: $figures; $(echo "$log" | grep -m 1 '^ERROR')"
+    failed=$((failed + 1))
+  fi
+done
+
+echo "LANES $lanes: $seeds seeds, largest verdict latency $worst cycles"
+echo "$((seeds + 5 - failed)) passed, $failed failed"
 [ "$failed" -eq 0 ]
