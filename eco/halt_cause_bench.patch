diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,9 @@
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
       "+test=backpressure +seed=2",
       "+test=inject +seed=3",
-      "+test=special +seed=4"
+      "+test=special +seed=4",
+      "+test=halt_cause +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=halt_cause +seed=5 +verilator+rand+reset+2 +verilator+seed+12"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/kelvin_aru_tb.sv b/tb/kelvin_aru_tb.sv
--- a/tb/kelvin_aru_tb.sv
+++ b/tb/kelvin_aru_tb.sv
@@ -160,6 +160,9 @@ module kelvin_aru_tb;
   int  enable_state = 0;
   int  halted_state = 0;
   longint t_halted = 0;
+  int  halt_cause = 0;
+  int  halt_cause_both = 0;
+  longint t_halt_event = 0;
   bit  config_busy = 0;
   bit  seq_fresh = 1;
   int  seq_restart_round = 0;
@@ -810,6 +813,18 @@ module kelvin_aru_tb;
       replay_queue[replay_count++] = o;
   endfunction
 
+  // Keep the cause of the first halting event. Two events raised in one cycle are sent in
+  // consecutive cycles, so a second one sent in the next cycle may have been raised with the first.
+  function automatic void record_halt(input int cause);
+    if (halted_state != 1) begin
+      halt_cause = cause;
+      halt_cause_both = cause;
+      t_halt_event = cycle;
+    end else if (cycle == t_halt_event + 1) begin
+      halt_cause_both = halt_cause | cause;
+    end
+  endfunction
+
   function automatic void on_verdict(input int o, input int code);
     verdict_t v;
     int  p;
@@ -900,6 +915,7 @@ module kelvin_aru_tb;
       rec_final[o] = 1;
       rec_failed[o] = 1;
       rec_t_final[o] = cycle;
+      record_halt(1);
       halted_state = 1;
       t_halted = cycle;
       link_remove(o);
@@ -955,6 +971,7 @@ module kelvin_aru_tb;
       rec_final[o] = 1;
       rec_failed[o] = 1;
       rec_t_final[o] = cycle;
+      record_halt(2);
       halted_state = 1;
       t_halted = cycle;
       link_remove(o);
@@ -1866,7 +1883,7 @@ module kelvin_aru_tb;
     expect_codes(c, 1, FAILED);
     dma_auto = 1;
     wait_done(1000, "failed chunk");
-    check_status(32'h3, "halted and idle");
+    check_status(32'h23, "halted and idle");
     restart_ring(3);
     void'(plan_chunk(KIND_GRADIENT));
     wait_done(1000, "restart after a failed chunk");
@@ -1893,7 +1910,7 @@ module kelvin_aru_tb;
     expect_codes(c, 4, RETRY, RETRY, RETRY, FAILED);
     dma_auto = 1;
     wait_done(3000, "staging error");
-    check_status(32'h3, "halted after the last replay failed");
+    check_status(32'h23, "halted after the last replay failed");
     restart_ring(0);
     void'(plan_chunk(KIND_GRADIENT));
     wait_done(1000, "restart after staging error");
@@ -2008,7 +2025,7 @@ module kelvin_aru_tb;
     expect_codes(c, 1, FAILED);
     dma_auto = 1;
     wait_done(1000, "failed chunk");
-    check_status(32'h3, "halted and idle");
+    check_status(32'h23, "halted and idle");
     write_config(ADDR_START_ROUND, 7);
     seq_fresh = 1;
     seq_restart_round = 7;
@@ -2016,7 +2033,7 @@ module kelvin_aru_tb;
     wait_cycles(60);
     if (rec_opened[n])
       fail("a chunk was opened while halted");
-    check_status(32'h3, "halted with a local beat offered");
+    check_status(32'h23, "halted with a local beat offered");
     halted_state = 2;
     enable_state = 2;
     apb_write(ADDR_CTRL, 32'h3);
@@ -2047,7 +2064,7 @@ module kelvin_aru_tb;
         fail("last beats of the chunk left while dn_ready was low");
       dn_hold = 0;
       wait_done(1000, "parity error after the verdict at RETRY_LIMIT 0");
-      check_status(32'h3, "halted after PARITY_FAILED");
+      check_status(32'h43, "halted after PARITY_FAILED");
       restart_ring(5);
     end
 
@@ -2100,7 +2117,7 @@ module kelvin_aru_tb;
     expect_codes(c, 2, RETRY, FAILED);
     dma_auto = 1;
     wait_done(1000, "staging error in a sign bit");
-    check_status(32'h3, "halted after the replay failed");
+    check_status(32'h23, "halted after the replay failed");
     restart_ring(0);
     void'(plan_chunk(KIND_GRADIENT));
     wait_done(1000, "restart after the staging error");
@@ -2782,6 +2799,455 @@ module kelvin_aru_tb;
     check_counters("at the end");
   endtask
 
+  // Halt cause
+
+  // STATUS reads kept while a halt lands
+  bit          reader_on = 0;
+  bit          reader_busy = 0;
+  int          reader_count = 0;
+  longint      reader_start [64];
+  longint      reader_end [64];
+  logic [31:0] reader_value [64];
+
+  // Tallies of the halt cause cases
+  int reads_across_halt = 0;
+  int reads_before_halt = 0;
+  int reads_after_halt = 0;
+  int pair_parity_first = 0;
+  int pair_both = 0;
+  int pair_failed_first = 0;
+  int core_reset_reads_refused = 0;
+  int core_reset_reads_performed = 0;
+  int apb_reset_reads_abandoned = 0;
+  int apb_reset_reads_completed = 0;
+
+  initial begin : status_reader
+    logic [31:0] data;
+    logic        error;
+    bit          done;
+    longint      start;
+    forever begin
+      wait (reader_on);
+      reader_busy = 1;
+      while (reader_on) begin
+        while (apb_lock)
+          @(posedge pclk);
+        start = cycle;
+        apb_transfer(0, ADDR_STATUS, 32'h0, 4'h0, data, error, done);
+        if (!done || error) begin
+          fail($sformatf("STATUS read while a halt lands: %s", done ? "PSLVERR" : "abandoned"));
+        end else if (reader_count < 64) begin
+          reader_start[reader_count] = start;
+          reader_end[reader_count] = cycle;
+          reader_value[reader_count] = data;
+          reader_count++;
+        end
+
+        // let a waiting access of the test go first
+        @(posedge pclk);
+        #0.1;
+      end
+      reader_busy = 0;
+    end
+  end
+
+  task automatic start_reader();
+    reader_count = 0;
+    reader_on = 1;
+  endtask
+
+  task automatic stop_reader();
+    reader_on = 0;
+    wait (!reader_busy);
+  endtask
+
+  // Bits 6, 5 and 0 of STATUS against the mirror
+  function automatic bit halt_bits_expected(input logic [31:0] data);
+    logic [2:0] bits;
+    bits = {data[6], data[5], data[0]};
+    if (halted_state != 1)
+      return bits == 3'b000;
+    return bits == {2'(halt_cause), 1'b1} || bits == {2'(halt_cause_both), 1'b1};
+  endfunction
+
+  task automatic check_halt_status(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    apb_read(ADDR_STATUS, data);
+    if (data !== expected)
+      fail($sformatf("STATUS %08h %s, expected %08h", data, what, expected));
+    if (!halt_bits_expected(data))
+      fail($sformatf("STATUS %08h %s: halt bits differ from the reference (cause %0d, or %0d)", data, what,
+                     halted_state == 1 ? halt_cause : 0, halted_state == 1 ? halt_cause_both : 0));
+  endtask
+
+  // Judge the reads kept while a halt landed against the word read once all was done
+  // A read that ended before the first halting event was sent cannot show it, and one that began
+  // more than two cycles after it must. The fields never change while halted, so every halted read
+  // shows the final cause.
+  function automatic void judge_reads(input logic [31:0] final_word, input string what);
+    logic [31:0] data;
+    for (int n = 0; n < reader_count; n++) begin
+      data = reader_value[n];
+      if (data[0] !== (data[5] | data[6]))
+        fail($sformatf("%s: STATUS %08h read from cycle %0d to %0d has HALTED %b with causes %b%b", what, data,
+                       reader_start[n], reader_end[n], data[0], data[6], data[5]));
+      if (data[0] && data[6:5] !== final_word[6:5])
+        fail($sformatf("%s: STATUS %08h read from cycle %0d to %0d, the halt ended with %08h", what, data,
+                       reader_start[n], reader_end[n], final_word));
+      if (reader_end[n] < t_halt_event && data[0])
+        fail($sformatf("%s: STATUS %08h read by cycle %0d, before the halting event at %0d", what, data,
+                       reader_end[n], t_halt_event));
+      if (reader_start[n] > t_halt_event + 2 && !data[0])
+        fail($sformatf("%s: STATUS %08h read from cycle %0d, after the halting event at %0d", what, data,
+                       reader_start[n], t_halt_event));
+      if (reader_end[n] < t_halt_event)
+        reads_before_halt++;
+      else if (reader_start[n] > t_halt_event)
+        reads_after_halt++;
+      else
+        reads_across_halt++;
+    end
+  endfunction
+
+  // A chunk whose first pass fails through a lane error
+  // A short chunk has a small tolerance only by chance, so the beat is chosen by the reference.
+  task automatic add_failed_chunk(output int o);
+    int       k;
+    int       bit_index;
+    bit       found;
+    verdict_t v;
+    o = plan_chunk(KIND_GRADIENT);
+    found = 0;
+    for (int n = 0; n < rec_size[o] && !found; n++) begin
+      k = (rec_size[o] / 2 + n) % rec_size[o];
+      bit_index = pick_sum_flip(beat_add(rec_up[o][k], rec_local[o][k]));
+      if (bit_index < 0)
+        continue;
+      add_lane_injection(o, 1, k, bit_index);
+      v = model_pass(o, 1);
+      if (v.flagged && !v.unchecked)
+        found = 1;
+      else
+        rec_lane_count[o]--;
+    end
+    if (!found) begin
+      fail($sformatf("no lane error in chunk %02h exceeds its tolerance", rec_id[o]));
+      return;
+    end
+    arm_injection(ADDR_INJ_LANE, k, bit_index);
+    expect_codes(o, 1, FAILED);
+  endtask
+
+  // A chunk of one beat that fails parity after its clean verdict
+  task automatic add_parity_chunk(output int o);
+    o = plan_chunk(KIND_GRADIENT);
+    arm_injection(ADDR_INJ_OUTBUF, 0, 201);
+    rec_outbuf_pass[o] = 1;
+    rec_outbuf_beat[o] = 0;
+    rec_outbuf_bit[o] = 201;
+    expect_codes(o, 2, CLEAN, PARITY_FAILED);
+  endtask
+
+  // Open a one-beat parity chunk and hold its beat in the output buffer past its clean verdict,
+  // then open a four-beat failing chunk behind it
+  task automatic open_held_pair(input bit reading, output int parity_chunk, output int failed_chunk);
+    dma_auto = 0;
+    dma_limit = planned;
+    write_config(ADDR_CHUNK_SIZE, 1);
+    dn_hold = 1;
+    add_parity_chunk(parity_chunk);
+    dma_limit = planned;
+    wait_verdicts(parity_chunk, 1, 400);
+    if (reading)
+      start_reader();
+    write_config(ADDR_CHUNK_SIZE, 4);
+    add_failed_chunk(failed_chunk);
+    dma_limit = planned;
+  endtask
+
+  function automatic bit inputs_done(input int o);
+    return rec_dma_count[o] == rec_size[o] && (rec_step[o] == 0 || rec_up_count[o] == rec_size[o]);
+  endfunction
+
+  // FAILED and PARITY_FAILED, the held beat let go a given number of cycles after the last input
+  // beat of the failing chunk
+  task automatic halt_pair(input int delay, output logic [31:0] data);
+    int     parity_chunk;
+    int     failed_chunk;
+    longint t_inputs;
+    open_held_pair(1, parity_chunk, failed_chunk);
+    while (!inputs_done(failed_chunk))
+      @(posedge clk);
+    t_inputs = rec_t_dma_last[failed_chunk];
+    if (rec_step[failed_chunk] != 0 && rec_t_up_last[failed_chunk] > t_inputs)
+      t_inputs = rec_t_up_last[failed_chunk];
+    while (cycle < t_inputs + delay)
+      @(posedge clk);
+    dn_hold = 0;
+    wait_done(1000, $sformatf("halt pair, beat let go %0d cycles after the last input", delay));
+    wait_cycles(100);
+    stop_reader();
+    apb_read(ADDR_STATUS, data);
+    if (!halt_bits_expected(data))
+      fail($sformatf("STATUS %08h after the halt pair at %0d cycles: halt bits differ from the reference (cause %0d, or %0d)",
+                     data, delay, halt_cause, halt_cause_both));
+    judge_reads(data, $sformatf("halt pair at %0d cycles", delay));
+  endtask
+
+  // Halt through a lane error with ENABLE set and RETRY_LIMIT 0, from reset values
+  task automatic halt_from_reset(input string what);
+    int o;
+    configure(4, 2, 0, 0);
+    set_enable(1);
+    dma_auto = 0;
+    dma_limit = planned;
+    add_failed_chunk(o);
+    dma_auto = 1;
+    wait_done(1000, what);
+    check_halt_status(32'h23, what);
+  endtask
+
+  task automatic test_halt_cause();
+    int          parity_chunk;
+    int          failed_chunk;
+    int          o;
+    int          outcome [32];
+    int          both_at;
+    logic [31:0] data;
+    logic        error;
+    bit          done;
+    watchdog_cycles = 120000;
+
+    // both resets at minimum length from the start state
+    // The assertions in the design are held off until the reset synchronizers have passed the
+    // reset through, since a random start state can break them before any reset reaches them.
+    $assertoff;
+    power_on(8, 40.0);
+    $asserton;
+    check_reset_values("after both resets at minimum length");
+    configure(4, 2, 0, 0);
+    set_enable(1);
+    dn_mode = DN_ALWAYS;
+
+    // FAILED alone
+    note("FAILED alone");
+    dma_auto = 0;
+    dma_limit = planned;
+    add_failed_chunk(o);
+    start_reader();
+    wait_cycles(150);
+    dma_limit = planned;
+    wait_done(1000, "FAILED alone");
+    wait_cycles(100);
+    stop_reader();
+    check_halt_status(32'h23, "halted by FAILED");
+    judge_reads(32'h23, "FAILED alone");
+    restart_ring(1);
+    check_halt_status(32'h2, "after the restart from FAILED");
+
+    // PARITY_FAILED alone
+    note("PARITY_FAILED alone");
+    write_config(ADDR_CHUNK_SIZE, 1);
+    dma_auto = 0;
+    dma_limit = planned;
+    dn_hold = 1;
+    add_parity_chunk(o);
+    dma_limit = planned;
+    wait_verdicts(o, 1, 400);
+    start_reader();
+    wait_cycles(150);
+    dn_hold = 0;
+    wait_done(1000, "PARITY_FAILED alone");
+    wait_cycles(100);
+    stop_reader();
+    check_halt_status(32'h43, "halted by PARITY_FAILED");
+    judge_reads(32'h43, "PARITY_FAILED alone");
+    restart_ring(2);
+    check_halt_status(32'h2, "after the restart from PARITY_FAILED");
+
+    // retries below the limit set neither field
+    note("RETRY and PARITY_RETRY at RETRY_LIMIT 1");
+    write_config(ADDR_RETRY_LIMIT, 1);
+    write_config(ADDR_CHUNK_SIZE, 4);
+    dma_auto = 0;
+    dma_limit = planned;
+    add_failed_chunk(o);
+    expect_codes(o, 2, RETRY, REPLAY_CLEAN);
+    dma_limit = planned;
+    wait_done(1000, "RETRY");
+    check_halt_status(32'h2, "after RETRY and REPLAY_CLEAN");
+    write_config(ADDR_CHUNK_SIZE, 1);
+    dma_limit = planned;
+    dn_hold = 1;
+    add_parity_chunk(o);
+    expect_codes(o, 3, CLEAN, PARITY_RETRY, REPLAY_CLEAN);
+    dma_limit = planned;
+    wait_verdicts(o, 1, 400);
+    wait_cycles(3);
+    dn_hold = 0;
+    wait_done(1000, "PARITY_RETRY");
+    check_halt_status(32'h2, "after PARITY_RETRY and REPLAY_CLEAN");
+    write_config(ADDR_RETRY_LIMIT, 0);
+
+    // both orders and both in one cycle
+    note("FAILED and PARITY_FAILED, the held beat let go 2 to 31 cycles after the failing chunk's inputs");
+    for (int delay = 2; delay < 32; delay++) begin
+      halt_pair(delay, data);
+      outcome[delay] = {data[6], data[5]};
+      note($sformatf("beat let go after %0d cycles: STATUS %08h, %s", delay, data,
+                     outcome[delay] == 3 ? "both causes" : outcome[delay] == 2 ? "PARITY_FAILED first"
+                     : outcome[delay] == 1 ? "FAILED first" : "no cause"));
+      if (data[1:0] !== 2'b11 || data[4:2] !== 3'b000 || data[31:7] !== 0)
+        fail($sformatf("STATUS %08h after the halt pair at %0d cycles, expected halted and idle", data, delay));
+      restart_ring(delay % 32);
+      check_halt_status(32'h2, "after the restart from the halt pair");
+    end
+
+    // The parity event moves with the beat, the FAILED verdict stays, so the first cause
+    // changes from PARITY_FAILED to FAILED at one delay, which alone gives both.
+    both_at = -1;
+    for (int delay = 2; delay < 32; delay++) begin
+      if (outcome[delay] == 3) begin
+        pair_both++;
+        both_at = delay;
+      end else if (outcome[delay] == 2) begin
+        pair_parity_first++;
+      end else if (outcome[delay] == 1) begin
+        pair_failed_first++;
+      end
+    end
+    if (pair_both != 1)
+      fail($sformatf("%0d delays gave both causes, expected exactly one", pair_both));
+    for (int delay = 2; delay < 32; delay++) begin
+      if (both_at >= 0 && delay < both_at && outcome[delay] != 2)
+        fail($sformatf("cause %0d at %0d cycles, before the delay that gave both (%0d)", outcome[delay], delay,
+                       both_at));
+      if (both_at >= 0 && delay > both_at && outcome[delay] != 1)
+        fail($sformatf("cause %0d at %0d cycles, after the delay that gave both (%0d)", outcome[delay], delay,
+                       both_at));
+    end
+
+    // restart refused while halted and not idle, APB reset with a beat held
+    note("restart write and APB reset while halted with a beat held");
+    open_held_pair(0, parity_chunk, failed_chunk);
+    wait_verdicts(failed_chunk, 1, 400);
+    wait_cycles(4);
+    apb_write_refused(ADDR_CTRL, 32'h3);
+    check_halt_status(32'h31, "halted with a beat held, after a refused restart");
+    pulse_apb_reset(40.0);
+    check_halt_status(32'h31, "halted with a beat held, after an APB reset");
+    dn_hold = 0;
+    wait_done(1000, "PARITY_FAILED while halted by FAILED");
+    check_halt_status(32'h23, "after PARITY_FAILED while halted by FAILED");
+
+    // APB reset during a STATUS read, then a read in the first pclk cycle after it
+    note("APB reset during STATUS reads while halted");
+    check_apb_waits = 0;
+    for (int i = 0; i < 12; i++) begin
+      fork
+        begin
+          apb_transfer(0, ADDR_STATUS, 32'h0, 4'h0, data, error, done);
+        end
+        begin
+          @(posedge pclk);
+          #(0.6 + 9.0 * i);
+          pulse_apb_reset(40.0);
+        end
+      join
+      if (done) begin
+        apb_reset_reads_completed++;
+        if (error || data !== 32'h23)
+          fail($sformatf("STATUS read with presetn at %0.1f ns: %08h, PSLVERR %b", 0.6 + 9.0 * i, data, error));
+      end else begin
+        apb_reset_reads_abandoned++;
+      end
+      check_halt_status(32'h23, $sformatf("after presetn at %0.1f ns", 0.6 + 9.0 * i));
+    end
+    pulse_apb_reset(40.0);
+    apb_transfer(0, ADDR_STATUS, 32'h0, 4'h0, data, error, done);
+    if (!done || error || data !== 32'h23)
+      fail($sformatf("STATUS read in the first pclk cycle after presetn: %s %08h",
+                     !done ? "abandoned" : (error ? "PSLVERR" : "OKAY"), data));
+    check_held_access(0, ADDR_STATUS, 0, "STATUS read in the first pclk cycle after presetn");
+    check_apb_waits = 1;
+    restart_ring(0);
+    check_halt_status(32'h2, "after the restart");
+
+    // core reset alone at minimum length in mid-traffic with the unit halted
+    note("rst_n for 8 cycles while halted with a beat held");
+    open_held_pair(0, parity_chunk, failed_chunk);
+    wait_verdicts(failed_chunk, 1, 400);
+    wait_cycles(4);
+    check_halt_status(32'h31, "halted with a beat held");
+    check_apb_waits = 0;
+    pulse_core_reset(8);
+    dn_hold = 0;
+    dma_auto = 1;
+    wait_cycles(8);
+    check_reset_values("after rst_n alone while halted");
+
+    // both resets together at minimum length in mid-traffic with the unit halted
+    note("both resets at minimum length while halted with a beat held");
+    configure(4, 2, 0, 0);
+    set_enable(1);
+    open_held_pair(0, parity_chunk, failed_chunk);
+    wait_verdicts(failed_chunk, 1, 400);
+    wait_cycles(4);
+    check_halt_status(32'h31, "halted with a beat held");
+    fork
+      pulse_core_reset(8);
+      pulse_apb_reset(40.0);
+    join
+    dn_hold = 0;
+    dma_auto = 1;
+    wait_cycles(8);
+    check_reset_values("after both resets while halted");
+
+    // STATUS reads started from 20 cycles before to 7 cycles after the end of rst_n, each after a halt
+    note("STATUS reads around the end of rst_n, each after a halt");
+    for (int shift = -20; shift < 8; shift++) begin
+      halt_from_reset("halt before rst_n");
+      fork
+        begin
+          wait_cycles(20);
+          pulse_core_reset(8);
+        end
+        begin
+          @(posedge clk);
+          #(period_ns * (28 + shift));
+          apb_transfer(0, ADDR_STATUS, 32'h0, 4'h0, data, error, done);
+        end
+      join
+      if (!done)
+        fail($sformatf("STATUS read %0d cycles from the end of rst_n was abandoned", shift));
+      else if (error && data !== 32'h0)
+        fail($sformatf("STATUS read refused %0d cycles from the end of rst_n returned %08h", shift, data));
+      else if (!error && data !== 32'h2)
+        fail($sformatf("STATUS read %0d cycles from the end of rst_n returned %08h, expected 00000002", shift, data));
+      if (error)
+        core_reset_reads_refused++;
+      else
+        core_reset_reads_performed++;
+      wait_cycles(8);
+    end
+    check_apb_waits = 1;
+    check_reset_values("after the reads around rst_n");
+
+    // cover
+    note($sformatf("halt cause cases: %0d parity first, %0d both in one cycle, %0d failed first", pair_parity_first,
+                   pair_both, pair_failed_first));
+    note($sformatf("STATUS reads: %0d across a halt, %0d before, %0d after", reads_across_halt, reads_before_halt,
+                   reads_after_halt));
+    note($sformatf("STATUS reads around rst_n: %0d refused, %0d performed; around presetn: %0d abandoned, %0d completed",
+                   core_reset_reads_refused, core_reset_reads_performed, apb_reset_reads_abandoned,
+                   apb_reset_reads_completed));
+    if (pair_parity_first == 0 || pair_both == 0 || pair_failed_first == 0 || reads_across_halt == 0 ||
+        reads_before_halt == 0 || reads_after_halt == 0 ||
+        core_reset_reads_refused == 0 || core_reset_reads_performed == 0 || apb_reset_reads_abandoned == 0 ||
+        apb_reset_reads_completed == 0)
+      fail("a halt cause case was never hit");
+  endtask
+
   // Main
   bit test_started = 0;
   bit test_finished = 0;
@@ -2805,7 +3271,7 @@ module kelvin_aru_tb;
     note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
 
     if (!(test_name inside {"workload", "backpressure", "ring", "inject", "special", "apb",
-                            "reset_core", "reset_apb", "reset_both"})) begin
+                            "reset_core", "reset_apb", "reset_both", "halt_cause"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2885,6 +3351,14 @@ module kelvin_aru_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "halt_cause") begin
+      test_halt_cause();
+      test_finished = 1;
+    end
+  end
+
   initial begin
     wait (test_finished);
 
diff --git a/tests/bench/run.sh b/tests/bench/run.sh
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -19,6 +19,8 @@ runs=(
   "+test=backpressure +seed=2"
   "+test=inject +seed=3"
   "+test=special +seed=4"
+  "+test=halt_cause +verilator+rand+reset+2 +verilator+seed+11"
+  "+test=halt_cause +seed=5 +verilator+rand+reset+2 +verilator+seed+12"
 )
 
 # Collect the RTL in the order of design.json, the macro models and the bench
diff --git a/tests/unit/run_infra.sh b/tests/unit/run_infra.sh
--- a/tests/unit/run_infra.sh
+++ b/tests/unit/run_infra.sh
@@ -7,7 +7,7 @@ root=$(cd "$(dirname "$0")/../.." && pwd)
 build=$root/build/unit/infra
 rtl=$root/rtl
 seeds=${SEEDS:-"1 2 3"}
-benches=${BENCHES:-"wrappers reset_sync sig_store apb_crossing"}
+benches=${BENCHES:-"wrappers reset_sync sig_store apb_crossing halt_cause"}
 passed=0
 failed=0
 
@@ -97,5 +97,8 @@ run_bench apb_crossing \
   "$rtl/aru_apb_bridge.sv" "$rtl/aru_regfile.sv" "$rtl/aru_sig_store.sv" "$rtl/aru_sram_128x64.sv" \
   "$rtl/models/fakeram7_128x64.sv"
 
+run_bench halt_cause \
+  "$rtl/aru_pkg.sv" "$rtl/aru_sequencer.sv"
+
 echo "$passed passed, $failed failed"
 [[ $failed -eq 0 ]]
diff --git a/tests/unit/tb_apb_crossing.sv b/tests/unit/tb_apb_crossing.sv
--- a/tests/unit/tb_apb_crossing.sv
+++ b/tests/unit/tb_apb_crossing.sv
@@ -71,6 +71,8 @@ module tb_apb_crossing;
 
   // Driven core-side inputs
   logic       status_halted;
+  logic       status_halt_failed;
+  logic       status_halt_parity;
   logic       status_idle;
   logic       status_replay_pending;
   logic [1:0] status_open_chunks;
@@ -125,6 +127,17 @@ module tb_apb_crossing;
   int reset_edge_collisions [8] = '{default: 0};
   int collisions_before_reset [8];
 
+  // STATUS as the register file loads it for a read
+  logic [6:0] status_now;
+  logic [6:0] status_loaded;
+  longint     core_edges = 0;
+  longint     load_edge = -1;
+  int         halt_in_access_cycle = 0;
+  int         halt_before_access = 0;
+  int         halt_while_crossing = 0;
+  int         reads_abandoned = 0;
+  int         reads_completed = 0;
+
   // Synchronize the resets
   aru_reset_sync core_reset_sync (
     .clk(clk),
@@ -226,6 +239,8 @@ module tb_apb_crossing;
     .inj_outbuf_beat(inj_beat[2]),
     .inj_outbuf_fired(injector_fired[2]),
     .status_halted(status_halted),
+    .status_halt_failed(status_halt_failed),
+    .status_halt_parity(status_halt_parity),
     .status_idle(status_idle),
     .status_replay_pending(status_replay_pending),
     .status_open_chunks(status_open_chunks),
@@ -252,6 +267,18 @@ module tb_apb_crossing;
     .rd_data(sig_rd_data)
   );
 
+  // Note the STATUS value that a read loads
+  assign status_now = {status_halt_parity, status_halt_failed, status_open_chunks, status_replay_pending, status_idle,
+                       status_halted};
+
+  always @(posedge clk) begin
+    core_edges++;
+    if (acc_valid && !acc_write && acc_addr == REG_STATUS && !core_reset) begin
+      status_loaded = status_now;
+      load_edge = core_edges;
+    end
+  end
+
   // Meet an access in its own cycle where a test asks for it
   assign write_access = acc_valid && acc_write;
   assign counter_increment = manual_increment | (collide_increment & {8{write_access}})
@@ -658,6 +685,8 @@ module tb_apb_crossing;
     apb_pwdata = '0;
     apb_pstrb = '0;
     status_halted = 1'b0;
+    status_halt_failed = 1'b0;
+    status_halt_parity = 1'b0;
     status_idle = 1'b1;
     status_replay_pending = 1'b0;
     status_open_chunks = 2'd0;
@@ -726,19 +755,132 @@ module tb_apb_crossing;
 
     // Status inputs
     $display("status register");
-    for (int n = 0; n < 32; n++) begin
+    for (int n = 0; n < 128; n++) begin
       status_halted = n[0];
       status_idle = n[1];
       status_replay_pending = n[2];
       status_open_chunks = n[4:3];
-      expect_read(REG_STATUS, {27'd0, n[4:0]}, 1'b0);
+      status_halt_failed = n[5];
+      status_halt_parity = n[6];
+      expect_read(REG_STATUS, {25'd0, n[6:0]}, 1'b0);
     end
     status_halted = 1'b0;
+    status_halt_failed = 1'b0;
+    status_halt_parity = 1'b0;
     status_idle = 1'b1;
     status_replay_pending = 1'b0;
     status_open_chunks = 2'd0;
     finish_test("status_read");
 
+    // A halt or a restart that lands at each core cycle of a STATUS read
+    // Even points halt the unit during the read, odd points clear the halt. The read must return
+    // the value at the edge that loaded it, whole.
+    $display("STATUS read while a halt lands");
+    for (int point = 0; point < 192; point++) begin
+      logic [6:0] old_status;
+      logic [6:0] new_status;
+      logic [6:0] expected;
+      logic [1:0] cause;
+      longint     change_edge;
+      longint     done_edge;
+      bit         completed;
+      cause = 2'($urandom_range(1, 3));
+      old_status = (point % 2 == 0) ? 7'b000_0010 : {cause, 5'b0_0011};
+      new_status = (point % 2 == 0) ? {cause, 5'b0_1001} : 7'b000_0010;
+      @(negedge clk);
+      {status_halt_parity, status_halt_failed, status_open_chunks, status_replay_pending, status_idle,
+       status_halted} = old_status;
+      load_edge = -1;
+      change_edge = -1;
+      fork
+        begin
+          apb_transfer(1'b0, REG_STATUS, '0, 4'h0, rdata, error, completed);
+          done_edge = core_edges;
+        end
+        begin
+          @(posedge pclk);
+          repeat (point / 2) @(posedge clk);
+          #0.1;
+          {status_halt_parity, status_halt_failed, status_open_chunks, status_replay_pending, status_idle,
+           status_halted} = new_status;
+          change_edge = core_edges;
+        end
+      join
+      expected = (load_edge > change_edge) ? new_status : old_status;
+      if (!completed || error || load_edge < 0) begin
+        mismatch($sformatf("STATUS read at point %0d: completed %b, pslverr %b, loaded at edge %0d", point,
+                           completed, error, load_edge));
+      end else if (rdata !== {25'd0, expected} || status_loaded !== expected) begin
+        mismatch($sformatf("STATUS read at point %0d: %h, loaded %h at edge %0d, change at edge %0d, expected %h",
+                           point, rdata, status_loaded, load_edge, change_edge, expected));
+      end else if (rdata[0] !== (rdata[5] | rdata[6])) begin
+        mismatch($sformatf("STATUS read at point %0d: %h has HALTED apart from its causes", point, rdata));
+      end
+      if (point % 2 == 0 && change_edge == load_edge) begin
+        halt_in_access_cycle++;
+      end
+      if (point % 2 == 0 && change_edge == load_edge - 1) begin
+        halt_before_access++;
+      end
+      if (point % 2 == 0 && change_edge > load_edge && change_edge < done_edge) begin
+        halt_while_crossing++;
+      end
+    end
+    $display("  halt in the access cycle %0d, in the cycle before it %0d, while the read crosses back %0d",
+             halt_in_access_cycle, halt_before_access, halt_while_crossing);
+    if (halt_in_access_cycle == 0 || halt_before_access == 0 || halt_while_crossing == 0) begin
+      mismatch("a halt never landed at one of the three points of a read");
+    end
+    status_halted = 1'b0;
+    status_halt_failed = 1'b0;
+    status_halt_parity = 1'b0;
+    status_idle = 1'b1;
+    status_open_chunks = 2'd0;
+    finish_test("status_read_halt_lands");
+
+    // An APB reset at each point of a STATUS read while halted
+    $display("APB reset during a STATUS read");
+    for (int point = 0; point < 40; point++) begin
+      logic [6:0] halted_value;
+      bit         completed;
+      halted_value = {2'($urandom_range(1, 3)), 5'b0_0011};
+      {status_halt_parity, status_halt_failed, status_open_chunks, status_replay_pending, status_idle,
+       status_halted} = halted_value;
+      fork
+        begin
+          apb_transfer(1'b0, REG_STATUS, '0, 4'h0, rdata, error, completed);
+        end
+        begin
+          @(posedge pclk);
+          #(0.3 + 2.5 * real'(point));
+          presetn = 1'b0;
+          #40.0;
+          presetn = 1'b1;
+        end
+      join
+      if (completed) begin
+        reads_completed++;
+        if (error || rdata !== {25'd0, halted_value}) begin
+          mismatch($sformatf("STATUS read completed over an APB reset at point %0d: %h, pslverr %b", point,
+                             rdata, error));
+        end
+      end else begin
+        reads_abandoned++;
+      end
+      wait_reset_settled();
+      expect_read(REG_STATUS, {25'd0, halted_value}, 1'b0);
+    end
+    $display("  %0d reads abandoned, %0d completed", reads_abandoned, reads_completed);
+    if (reads_abandoned == 0 || reads_completed == 0) begin
+      mismatch("no STATUS read was abandoned, or none completed");
+    end
+    status_halted = 1'b0;
+    status_halt_failed = 1'b0;
+    status_halt_parity = 1'b0;
+    status_idle = 1'b1;
+    status_open_chunks = 2'd0;
+    finish_test("status_read_apb_reset");
+
     // Illegal accesses
     $display("illegal accesses answer pslverr and change nothing");
     expect_write(REG_RING_POS, 32'd0, 1'b0);
diff --git a/tests/unit/tb_halt_cause.sv b/tests/unit/tb_halt_cause.sv
new file mode 100644
--- /dev/null
+++ b/tests/unit/tb_halt_cause.sv
@@ -0,0 +1,465 @@
+// Halt cause testbench
+
+module tb_halt_cause;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int RANDOM_CYCLES = 40000;
+
+  logic clk = 1'b0;
+  logic rst;
+
+  // Configuration
+  logic       ctrl_enable = 1'b0;
+  logic       restart;
+  logic [7:0] chunk_size = 8'd4;
+  logic [3:0] ring_size = 4'd2;
+  logic [2:0] ring_pos = 3'd0;
+  logic [4:0] start_round = 5'd0;
+  logic [1:0] retry_limit = 2'd0;
+
+  // DMA
+  logic       dma_ready_now = 1'b0;
+  logic       dma_stage_valid = 1'b0;
+  logic       staging_write_pending = 1'b0;
+  logic       dma_permit;
+  logic       dma_tag_slot;
+  logic [6:0] dma_tag_beat;
+  logic       dma_tag_last;
+  logic       dma_tag_origin;
+
+  // Upstream
+  logic       up_ready_now = 1'b0;
+  logic       up_fire = 1'b0;
+  logic       up_permit_if_idle;
+  logic       up_permit_if_fire;
+  logic       up_offer_valid;
+  logic       up_offer_slot;
+  logic [7:0] up_offer_chunk;
+  logic [6:0] up_offer_final_beat;
+  logic       up_take_if_idle = 1'b0;
+  logic       up_take_if_fire = 1'b0;
+  logic       up_offer_take = 1'b0;
+  logic       up_flags_valid = 1'b0;
+  logic       up_flags_slot = 1'b0;
+  logic       up_flags_order = 1'b0;
+  logic       up_flags_framing = 1'b0;
+
+  // Lanes and replays
+  logic       local_head_valid = 1'b0;
+  logic       local_head_slot = 1'b0;
+  logic [6:0] local_head_beat = 7'd0;
+  logic       local_head_last = 1'b0;
+  logic       local_head_origin = 1'b0;
+  logic       local_followed = 1'b0;
+  logic       up_head_valid = 1'b0;
+  logic       local_pop;
+  logic       up_pop;
+  logic       hold_write;
+  logic       checker_up_valid;
+  logic       operand_replay;
+  logic       replay_origin;
+  logic       lane_valid;
+  logic       lane_slot;
+  logic [6:0] lane_beat;
+  logic       lane_last;
+  logic       lane_replay;
+  logic [1:0] lane_pass;
+  logic [7:0] lane_chunk;
+  logic       replay_mode;
+  logic       hold_read;
+  logic       staging_read;
+  logic       read_slot;
+  logic [6:0] read_beat;
+  logic       left_valid = 1'b0;
+  logic       left_slot = 1'b0;
+  logic       left_last = 1'b0;
+  logic [1:0] left_pass = 2'd0;
+
+  // Verdict
+  logic [1:0]      retry_request = 2'b00;
+  logic [1:0]      final_verdict = 2'b00;
+  logic            halt_request;
+  logic            halt_failed_request;
+  logic            halt_parity_request;
+  logic            pass_start;
+  logic            pass_start_slot;
+  logic [1:0][7:0] slot_chunk;
+  logic [1:0][6:0] slot_index;
+  logic [1:0][1:0] slot_replays;
+  logic [1:0][1:0] slot_limit;
+  logic [1:0]      slot_origin;
+  logic [1:0]      slot_order;
+  logic [1:0]      slot_framing;
+
+  // Status
+  logic       ports_empty = 1'b1;
+  logic       chunk_opened;
+  logic       status_halted;
+  logic       status_halt_failed;
+  logic       status_halt_parity;
+  logic       status_idle;
+  logic       status_replay_pending;
+  logic [1:0] status_open_chunks;
+
+  aru_sequencer sequencer (
+    .clk                   (clk),
+    .rst                   (rst),
+    .ctrl_enable           (ctrl_enable),
+    .restart               (restart),
+    .chunk_size            (chunk_size),
+    .ring_size             (ring_size),
+    .ring_pos              (ring_pos),
+    .start_round           (start_round),
+    .retry_limit           (retry_limit),
+    .dma_ready_now         (dma_ready_now),
+    .dma_stage_valid       (dma_stage_valid),
+    .staging_write_pending (staging_write_pending),
+    .dma_permit            (dma_permit),
+    .dma_tag_slot          (dma_tag_slot),
+    .dma_tag_beat          (dma_tag_beat),
+    .dma_tag_last          (dma_tag_last),
+    .dma_tag_origin        (dma_tag_origin),
+    .up_ready_now          (up_ready_now),
+    .up_fire               (up_fire),
+    .up_permit_if_idle     (up_permit_if_idle),
+    .up_permit_if_fire     (up_permit_if_fire),
+    .up_offer_valid        (up_offer_valid),
+    .up_offer_slot         (up_offer_slot),
+    .up_offer_chunk        (up_offer_chunk),
+    .up_offer_final_beat   (up_offer_final_beat),
+    .up_take_if_idle       (up_take_if_idle),
+    .up_take_if_fire       (up_take_if_fire),
+    .up_offer_take         (up_offer_take),
+    .up_flags_valid        (up_flags_valid),
+    .up_flags_slot         (up_flags_slot),
+    .up_flags_order        (up_flags_order),
+    .up_flags_framing      (up_flags_framing),
+    .local_head_valid      (local_head_valid),
+    .local_head_slot       (local_head_slot),
+    .local_head_beat       (local_head_beat),
+    .local_head_last       (local_head_last),
+    .local_head_origin     (local_head_origin),
+    .local_followed        (local_followed),
+    .up_head_valid         (up_head_valid),
+    .local_pop             (local_pop),
+    .up_pop                (up_pop),
+    .hold_write            (hold_write),
+    .checker_up_valid      (checker_up_valid),
+    .operand_replay        (operand_replay),
+    .replay_origin         (replay_origin),
+    .lane_valid            (lane_valid),
+    .lane_slot             (lane_slot),
+    .lane_beat             (lane_beat),
+    .lane_last             (lane_last),
+    .lane_replay           (lane_replay),
+    .lane_pass             (lane_pass),
+    .lane_chunk            (lane_chunk),
+    .replay_mode           (replay_mode),
+    .hold_read             (hold_read),
+    .staging_read          (staging_read),
+    .read_slot             (read_slot),
+    .read_beat             (read_beat),
+    .left_valid            (left_valid),
+    .left_slot             (left_slot),
+    .left_last             (left_last),
+    .left_pass             (left_pass),
+    .retry_request         (retry_request),
+    .final_verdict         (final_verdict),
+    .halt_request          (halt_request),
+    .halt_failed_request   (halt_failed_request),
+    .halt_parity_request   (halt_parity_request),
+    .pass_start            (pass_start),
+    .pass_start_slot       (pass_start_slot),
+    .slot_chunk            (slot_chunk),
+    .slot_index            (slot_index),
+    .slot_replays          (slot_replays),
+    .slot_limit            (slot_limit),
+    .slot_origin           (slot_origin),
+    .slot_order            (slot_order),
+    .slot_framing          (slot_framing),
+    .ports_empty           (ports_empty),
+    .chunk_opened          (chunk_opened),
+    .status_halted         (status_halted),
+    .status_halt_failed    (status_halt_failed),
+    .status_halt_parity    (status_halt_parity),
+    .status_idle           (status_idle),
+    .status_replay_pending (status_replay_pending),
+    .status_open_chunks    (status_open_chunks)
+  );
+
+  // The verdict unit raises halt_request as the OR of its two terms
+  assign halt_request = halt_failed_request | halt_parity_request;
+
+  always #0.5 clk = !clk;
+
+  // Reference
+  logic model_halted;
+  logic model_failed;
+  logic model_parity;
+  bit   model_known = 1'b0;
+
+  // Bookkeeping
+  int passed = 0;
+  int failed = 0;
+  int mismatches = 0;
+  int checked_cycles = 0;
+  bit reset_last = 1'b0;
+
+  typedef enum int {
+    SET_FAILED,
+    SET_PARITY,
+    SET_BOTH,
+    FAILED_ON_FAILED,
+    PARITY_ON_FAILED,
+    FAILED_ON_PARITY,
+    PARITY_ON_PARITY,
+    BOTH_ON_HALT,
+    RESTART_CLEARS_FAILED,
+    RESTART_CLEARS_PARITY,
+    RESTART_CLEARS_BOTH,
+    RESTART_MEETS_FAILED,
+    RESTART_MEETS_PARITY,
+    RESTART_MEETS_BOTH,
+    RESTART_MEETS_HALTED_REQUEST,
+    RESET_CLEARS_HALT,
+    RESET_MEETS_REQUEST,
+    RESET_MEETS_RESTART,
+    REQUEST_AFTER_RESET,
+    CASES
+  } case_type;
+
+  int hits [CASES];
+
+  string case_name [CASES] = '{
+    "FAILED sets the halt", "PARITY_FAILED sets the halt", "both terms in one cycle",
+    "FAILED while halted by FAILED", "PARITY_FAILED while halted by FAILED",
+    "FAILED while halted by PARITY_FAILED", "PARITY_FAILED while halted by PARITY_FAILED",
+    "both terms while halted", "restart clears FAILED", "restart clears PARITY_FAILED",
+    "restart clears both causes", "restart meets FAILED", "restart meets PARITY_FAILED",
+    "restart meets both terms", "restart meets a term while halted", "core reset while halted",
+    "core reset meets a term", "core reset meets a restart", "term in the first cycle after reset"
+  };
+
+  task automatic mismatch(input string what);
+    mismatches++;
+    if (mismatches <= 10) begin
+      $display("  %s at %0t", what, $time);
+    end
+  endtask
+
+  task automatic finish_test(input string name);
+    if (mismatches == 0) begin
+      passed++;
+      $display("PASS %s", name);
+    end else begin
+      failed++;
+      $display("FAIL %s (%0d mismatches)", name, mismatches);
+    end
+    mismatches = 0;
+  endtask
+
+  // Count the case that the inputs of this cycle make
+  function automatic void cover_cycle();
+    bit request;
+    request = halt_failed_request || halt_parity_request;
+    if (rst) begin
+      if (model_known && model_halted) hits[RESET_CLEARS_HALT]++;
+      if (request) hits[RESET_MEETS_REQUEST]++;
+      if (restart) hits[RESET_MEETS_RESTART]++;
+      return;
+    end
+    if (reset_last && request) hits[REQUEST_AFTER_RESET]++;
+    if (!model_known) return;
+    if (restart) begin
+      if (request && model_halted) hits[RESTART_MEETS_HALTED_REQUEST]++;
+      if (!model_halted && halt_failed_request && halt_parity_request) hits[RESTART_MEETS_BOTH]++;
+      else if (!model_halted && halt_failed_request) hits[RESTART_MEETS_FAILED]++;
+      else if (!model_halted && halt_parity_request) hits[RESTART_MEETS_PARITY]++;
+      if (model_halted && !request) begin
+        if (model_failed && model_parity) hits[RESTART_CLEARS_BOTH]++;
+        else if (model_failed) hits[RESTART_CLEARS_FAILED]++;
+        else if (model_parity) hits[RESTART_CLEARS_PARITY]++;
+      end
+      return;
+    end
+    if (!model_halted) begin
+      if (halt_failed_request && halt_parity_request) hits[SET_BOTH]++;
+      else if (halt_failed_request) hits[SET_FAILED]++;
+      else if (halt_parity_request) hits[SET_PARITY]++;
+      return;
+    end
+    if (halt_failed_request && halt_parity_request) hits[BOTH_ON_HALT]++;
+    else if (halt_failed_request && model_failed && !model_parity) hits[FAILED_ON_FAILED]++;
+    else if (halt_failed_request && model_parity && !model_failed) hits[FAILED_ON_PARITY]++;
+    else if (halt_parity_request && model_failed && !model_parity) hits[PARITY_ON_FAILED]++;
+    else if (halt_parity_request && model_parity && !model_failed) hits[PARITY_ON_PARITY]++;
+  endfunction
+
+  // Step the reference on the edge that the sequencer samples
+  always @(posedge clk) begin
+    cover_cycle();
+    if (rst) begin
+      model_halted <= 1'b0;
+      model_failed <= 1'b0;
+      model_parity <= 1'b0;
+      model_known <= 1'b1;
+    end else if (restart) begin
+      model_halted <= 1'b0;
+      model_failed <= 1'b0;
+      model_parity <= 1'b0;
+    end else if (!model_halted) begin
+      model_halted <= halt_failed_request | halt_parity_request;
+      model_failed <= halt_failed_request;
+      model_parity <= halt_parity_request;
+    end
+    reset_last <= rst;
+  end
+
+  // Compare every cycle once the first reset has been taken
+  always @(negedge clk) begin
+    if (model_known) begin
+      checked_cycles++;
+      if ({status_halted, status_halt_failed, status_halt_parity} !== {model_halted, model_failed, model_parity})
+        mismatch($sformatf("HALTED %b HALT_FAILED %b HALT_PARITY %b, expected %b %b %b", status_halted,
+                           status_halt_failed, status_halt_parity, model_halted, model_failed, model_parity));
+      if (status_halted !== (status_halt_failed | status_halt_parity))
+        mismatch($sformatf("HALTED %b with HALT_FAILED %b and HALT_PARITY %b", status_halted, status_halt_failed,
+                           status_halt_parity));
+    end
+  end
+
+  // Drive one cycle of requests on the falling edge
+  task automatic drive(input bit reset, input bit restart_now, input bit failed_now, input bit parity_now);
+    @(negedge clk);
+    rst = reset;
+    restart = restart_now;
+    halt_failed_request = failed_now;
+    halt_parity_request = parity_now;
+  endtask
+
+  task automatic idle(input int cycles);
+    repeat (cycles) drive(1'b0, 1'b0, 1'b0, 1'b0);
+  endtask
+
+  task automatic expect_fields(input bit halted, input bit failed_cause, input bit parity_cause, input string what);
+    @(negedge clk);
+    #0.1;
+    if ({status_halted, status_halt_failed, status_halt_parity} !== {halted, failed_cause, parity_cause})
+      mismatch($sformatf("%s: HALTED %b HALT_FAILED %b HALT_PARITY %b, expected %b %b %b", what, status_halted,
+                         status_halt_failed, status_halt_parity, halted, failed_cause, parity_cause));
+  endtask
+
+  initial begin
+    int reset_left;
+    $display("halt cause testbench");
+    rst = 1'b1;
+    restart = 1'b0;
+    halt_failed_request = 1'b0;
+    halt_parity_request = 1'b0;
+
+    // One-cycle reset from the random start state
+    $display("reset from a random start state");
+    drive(1'b1, 1'b0, 1'b0, 1'b0);
+    drive(1'b0, 1'b0, 1'b0, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "after reset");
+    finish_test("reset_value");
+
+    // Each cause alone and both together, each cleared by a restart
+    $display("each cause alone and both in one cycle");
+    drive(1'b0, 1'b0, 1'b1, 1'b0);
+    expect_fields(1'b1, 1'b1, 1'b0, "FAILED");
+    drive(1'b0, 1'b1, 1'b0, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart after FAILED");
+    drive(1'b0, 1'b0, 1'b0, 1'b1);
+    expect_fields(1'b1, 1'b0, 1'b1, "PARITY_FAILED");
+    drive(1'b0, 1'b1, 1'b0, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart after PARITY_FAILED");
+    drive(1'b0, 1'b0, 1'b1, 1'b1);
+    expect_fields(1'b1, 1'b1, 1'b1, "both terms");
+    drive(1'b0, 1'b1, 1'b0, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart after both");
+    finish_test("single_causes");
+
+    // Later halting events change nothing
+    $display("second halting events while halted");
+    drive(1'b0, 1'b0, 1'b1, 1'b0);
+    drive(1'b0, 1'b0, 1'b0, 1'b1);
+    drive(1'b0, 1'b0, 1'b1, 1'b0);
+    drive(1'b0, 1'b0, 1'b1, 1'b1);
+    idle(3);
+    expect_fields(1'b1, 1'b1, 1'b0, "halted by FAILED, then the other terms");
+    drive(1'b0, 1'b1, 1'b0, 1'b0);
+    drive(1'b0, 1'b0, 1'b0, 1'b1);
+    drive(1'b0, 1'b0, 1'b1, 1'b0);
+    drive(1'b0, 1'b0, 1'b0, 1'b1);
+    drive(1'b0, 1'b0, 1'b1, 1'b1);
+    idle(3);
+    expect_fields(1'b1, 1'b0, 1'b1, "halted by PARITY_FAILED, then the other terms");
+    drive(1'b0, 1'b1, 1'b0, 1'b0);
+    idle(2);
+    finish_test("second_events");
+
+    // The restart wins over a term in its cycle
+    $display("restart meets a halting term");
+    drive(1'b0, 1'b1, 1'b1, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart with FAILED");
+    drive(1'b0, 1'b1, 1'b0, 1'b1);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart with PARITY_FAILED");
+    drive(1'b0, 1'b1, 1'b1, 1'b1);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart with both terms");
+    drive(1'b0, 1'b0, 1'b1, 1'b0);
+    drive(1'b0, 1'b1, 1'b0, 1'b1);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart while halted with PARITY_FAILED");
+    drive(1'b0, 1'b0, 1'b0, 1'b1);
+    drive(1'b0, 1'b1, 1'b1, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "restart while halted with FAILED");
+    finish_test("restart_collisions");
+
+    // The core reset wins over everything in its cycle
+    $display("core reset meets the halt");
+    drive(1'b0, 1'b0, 1'b1, 1'b1);
+    drive(1'b1, 1'b0, 1'b0, 1'b0);
+    expect_fields(1'b0, 1'b0, 1'b0, "reset while halted by both");
+    drive(1'b1, 1'b0, 1'b1, 1'b0);
+    drive(1'b1, 1'b1, 1'b0, 1'b1);
+    drive(1'b0, 1'b0, 1'b0, 1'b1);
+    expect_fields(1'b1, 1'b0, 1'b1, "PARITY_FAILED in the first cycle after reset");
+    drive(1'b1, 1'b0, 1'b1, 1'b1);
+    drive(1'b0, 1'b0, 1'b1, 1'b0);
+    expect_fields(1'b1, 1'b1, 1'b0, "FAILED in the first cycle after reset");
+    drive(1'b1, 1'b0, 1'b0, 1'b0);
+    idle(2);
+    finish_test("reset_collisions");
+
+    // Random requests, restarts and resets against the reference
+    $display("random requests for %0d cycles", RANDOM_CYCLES);
+    reset_left = 0;
+    for (int n = 0; n < RANDOM_CYCLES; n++) begin
+      bit reset;
+      if (reset_left > 0) begin
+        reset_left--;
+      end else if ($urandom_range(0, 199) == 0) begin
+        reset_left = $urandom_range(1, 3);
+      end
+      reset = reset_left > 0;
+      drive(reset, $urandom_range(0, 11) == 0, $urandom_range(0, 9) == 0, $urandom_range(0, 9) == 0);
+    end
+    idle(2);
+    $display("  %0d cycles compared", checked_cycles);
+    finish_test("random_reference");
+
+    // Every case must have been met
+    for (int c = 0; c < CASES; c++) begin
+      $display("  %-45s %0d", case_name[c], hits[c]);
+      if (hits[c] == 0)
+        mismatch($sformatf("%s never met", case_name[c]));
+    end
+    finish_test("cover");
+
+    $display("%0d passed, %0d failed", passed, failed);
+    $finish;
+  end
+
+endmodule
