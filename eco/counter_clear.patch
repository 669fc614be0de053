diff --git a/rtl/aru_regfile.sv b/rtl/aru_regfile.sv
--- a/rtl/aru_regfile.sv
+++ b/rtl/aru_regfile.sv
@@ -244,11 +244,14 @@ module aru_regfile
   end
 
   // Clear on write, saturate at all ones
-  // A clear wins over an increment in the same cycle, which is then lost.
+  // An increment in the cycle of a clearing write is counted: the counter then holds 1
+  // (release 1.2; before it the increment was lost).
   always_ff @(posedge clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
-      if (reset || counter_clear[i]) begin
+      if (reset) begin
         counter[i] <= '0;
+      end else if (counter_clear[i]) begin
+        counter[i] <= 32'(counter_increment[i]);
       end else if (counter_increment[i] && counter[i] != '1) begin
         counter[i] <= counter[i] + 32'd1;
       end
diff --git a/tests/unit/tb_apb_crossing.sv b/tests/unit/tb_apb_crossing.sv
--- a/tests/unit/tb_apb_crossing.sv
+++ b/tests/unit/tb_apb_crossing.sv
@@ -76,6 +76,8 @@ module tb_apb_crossing;
   logic [1:0] status_open_chunks;
   logic [7:0] manual_increment;
   logic [7:0] collide_increment;
+  logic [7:0] lead_increment;
+  logic [7:0] trail_increment;
   logic [7:0] counter_increment;
   logic [2:0] manual_fired;
   logic [2:0] collide_fired;
@@ -103,6 +105,26 @@ module tb_apb_crossing;
   bit chained = 1'b0;
   logic [127:0] sig_reference [128];
 
+  // Counter clears seen at the register file ports
+  string counter_name [8] = '{
+    "CNT_CHUNKS", "CNT_CLEAN", "CNT_RETRY", "CNT_FAILED", "CNT_UNCHECKED", "CNT_FRAMING", "CNT_ORDER",
+    "CNT_PARITY"
+  };
+  logic write_access;
+  logic write_access_held;
+  logic write_access_last;
+  logic [7:0] clearing_write;
+  logic [7:0] clearing_write_last = '0;
+  logic [7:0] increment_last = '0;
+  logic [7:0] reset_collision_last = '0;
+  logic [7:0] clear_in_reset = '0;
+  int clear_collisions [8] = '{default: 0};
+  int clear_leads [8] = '{default: 0};
+  int clear_trails [8] = '{default: 0};
+  int reset_collisions [8] = '{default: 0};
+  int reset_edge_collisions [8] = '{default: 0};
+  int collisions_before_reset [8];
+
   // Synchronize the resets
   aru_reset_sync core_reset_sync (
     .clk(clk),
@@ -231,7 +253,10 @@ module tb_apb_crossing;
   );
 
   // Meet an access in its own cycle where a test asks for it
-  assign counter_increment = manual_increment | (collide_increment & {8{acc_valid & acc_write}});
+  assign write_access = acc_valid && acc_write;
+  assign counter_increment = manual_increment | (collide_increment & {8{write_access}})
+                             | (lead_increment & ~{8{write_access || write_access_held}})
+                             | (trail_increment & {8{write_access_last}});
   assign injector_fired = manual_fired | (collide_fired & {3{acc_valid & acc_write}});
   assign sig_wr_valid = manual_sig_write | (collide_sig_write & sig_rd_valid);
   assign sig_wr_index = collide_sig_write ? sig_rd_index : sig_write_index;
@@ -284,6 +309,51 @@ module tb_apb_crossing;
     end
   end
 
+  // Stop a leading increment at the write, place a trailing one after it
+  always @(posedge clk) begin
+    write_access_held <= |lead_increment && (write_access_held || write_access);
+    write_access_last <= write_access;
+  end
+
+  // Count increments at, before and after each clearing write
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      clearing_write[i] = write_access && acc_strb == 4'hF && acc_addr == REG_CNT_CHUNKS + 12'(4 * i);
+    end
+  end
+
+  always @(negedge clk) begin
+    for (int i = 0; i < 8; i++) begin
+      if (core_reset) begin
+        if (clearing_write[i]) begin
+          clear_in_reset[i] = 1'b1;
+        end
+        if (clearing_write[i] && counter_increment[i]) begin
+          reset_collisions[i]++;
+        end
+      end else begin
+        if (clearing_write[i]) begin
+          clear_in_reset[i] = 1'b0;
+        end
+        if (clearing_write[i] && counter_increment[i]) begin
+          clear_collisions[i]++;
+        end
+        if (clearing_write[i] && !counter_increment[i] && increment_last[i]) begin
+          clear_leads[i]++;
+        end
+        if (clearing_write_last[i] && !increment_last[i] && counter_increment[i]) begin
+          clear_trails[i]++;
+        end
+        if (reset_collision_last[i]) begin
+          reset_edge_collisions[i]++;
+        end
+      end
+      reset_collision_last[i] = core_reset && clearing_write[i] && counter_increment[i];
+    end
+    clearing_write_last = clearing_write & ~{8{core_reset}};
+    increment_last = counter_increment;
+  end
+
   // Check that the port answers nothing in reset
   always @(negedge pclk) begin
     if (apb_reset_before && apb_reset && apb_pready && monitors_armed) begin
@@ -405,6 +475,33 @@ module tb_apb_crossing;
     manual_increment[index] = 1'b0;
   endtask
 
+  // Load a counter through the hierarchy
+  // A forced array element needs a constant index, hence one branch per counter.
+  task automatic preset_counter(input int index, input logic [31:0] value);
+    @(negedge clk);
+    case (index)
+      0: force regfile.counter[0] = value;
+      1: force regfile.counter[1] = value;
+      2: force regfile.counter[2] = value;
+      3: force regfile.counter[3] = value;
+      4: force regfile.counter[4] = value;
+      5: force regfile.counter[5] = value;
+      6: force regfile.counter[6] = value;
+      default: force regfile.counter[7] = value;
+    endcase
+    @(negedge clk);
+    case (index)
+      0: release regfile.counter[0];
+      1: release regfile.counter[1];
+      2: release regfile.counter[2];
+      3: release regfile.counter[3];
+      4: release regfile.counter[4];
+      5: release regfile.counter[5];
+      6: release regfile.counter[6];
+      default: release regfile.counter[7];
+    endcase
+  endtask
+
   task automatic pulse_fired(input int index);
     @(posedge clk);
     #0.1;
@@ -566,6 +663,8 @@ module tb_apb_crossing;
     status_open_chunks = 2'd0;
     manual_increment = '0;
     collide_increment = '0;
+    lead_increment = '0;
+    trail_increment = '0;
     manual_fired = '0;
     collide_fired = '0;
     manual_sig_write = 1'b0;
@@ -721,7 +820,7 @@ module tb_apb_crossing;
     finish_test("restart");
 
     // Counters
-    $display("counters count, clear and lose a colliding increment");
+    $display("counters count and clear");
     for (int i = 0; i < 8; i++) begin
       int count;
       count = $urandom_range(1, 40);
@@ -735,9 +834,8 @@ module tb_apb_crossing;
       expect_write(counter_address(i), $urandom, 1'b0);
       expect_read(counter_address(i), 32'd0, 1'b0);
       pulse_counter(i, 3);
-      collide_increment[i] = 1'b1;
+      expect_read(counter_address(i), 32'd3, 1'b0);
       expect_write(counter_address(i), 32'd0, 1'b0);
-      collide_increment[i] = 1'b0;
       expect_read(counter_address(i), 32'd0, 1'b0);
       pulse_counter(i, 1);
       expect_read(counter_address(i), 32'd1, 1'b0);
@@ -745,6 +843,146 @@ module tb_apb_crossing;
     end
     finish_test("counters");
 
+    // Clearing writes that meet increments
+    $display("counter_clear: an increment in the cycle of a clearing write is counted");
+    for (int i = 0; i < 8; i++) begin
+      int count;
+      logic [31:0] expected [8];
+      bit completed;
+
+      // Collide with a counter part way up
+      count = $urandom_range(2, 40);
+      pulse_counter(i, count);
+      expect_read(counter_address(i), 32'(count), 1'b0);
+      collide_increment[i] = 1'b1;
+      expect_write(counter_address(i), $urandom, 1'b0);
+      collide_increment[i] = 1'b0;
+      expect_read(counter_address(i), 32'd1, 1'b0);
+      pulse_counter(i, 2);
+      expect_read(counter_address(i), 32'd3, 1'b0);
+
+      // Collide with a saturated counter and with one just below
+      preset_counter(i, 32'hFFFF_FFFF);
+      pulse_counter(i, 3);
+      expect_read(counter_address(i), 32'hFFFF_FFFF, 1'b0);
+      collide_increment[i] = 1'b1;
+      expect_write(counter_address(i), $urandom, 1'b0);
+      collide_increment[i] = 1'b0;
+      expect_read(counter_address(i), 32'd1, 1'b0);
+      preset_counter(i, 32'hFFFF_FFFE);
+      collide_increment[i] = 1'b1;
+      expect_write(counter_address(i), $urandom, 1'b0);
+      collide_increment[i] = 1'b0;
+      expect_read(counter_address(i), 32'd1, 1'b0);
+
+      // Increment every other counter in the clear cycle
+      for (int j = 0; j < 8; j++) begin
+        pulse_counter(j, $urandom_range(1, 6));
+        read_value(counter_address(j), expected[j]);
+        expected[j]++;
+      end
+      expected[i] = 32'd0;
+      collide_increment = ~(8'd1 << i);
+      expect_write(counter_address(i), $urandom, 1'b0);
+      collide_increment = '0;
+      for (int j = 0; j < 8; j++) begin
+        expect_read(counter_address(j), expected[j], 1'b0);
+      end
+
+      // Increment every counter in the clear cycle
+      for (int j = 0; j < 8; j++) begin
+        expected[j]++;
+      end
+      expected[i] = 32'd1;
+      collide_increment = 8'hFF;
+      expect_write(counter_address(i), $urandom, 1'b0);
+      collide_increment = '0;
+      for (int j = 0; j < 8; j++) begin
+        expect_read(counter_address(j), expected[j], 1'b0);
+      end
+
+      // Increments up to the cycle before the write are cleared
+      pulse_counter(i, 5);
+      lead_increment[i] = 1'b1;
+      expect_write(counter_address(i), $urandom, 1'b0);
+      lead_increment[i] = 1'b0;
+      expect_read(counter_address(i), 32'd0, 1'b0);
+
+      // An increment in the cycle after the write is kept
+      pulse_counter(i, 4);
+      trail_increment[i] = 1'b1;
+      expect_write(counter_address(i), $urandom, 1'b0);
+      trail_increment[i] = 1'b0;
+      expect_read(counter_address(i), 32'd1, 1'b0);
+
+      // A refused partial-strobe write does not clear, and the increment counts
+      collide_increment[i] = 1'b1;
+      apb_transfer(1'b1, counter_address(i), 32'd0, 4'h7, rdata, error, completed);
+      collide_increment[i] = 1'b0;
+      if (!completed || !error) begin
+        mismatch($sformatf("%s: partial-strobe write accepted", counter_name[i]));
+      end
+      expect_read(counter_address(i), 32'd2, 1'b0);
+
+      // Clear every counter for the next one
+      for (int j = 0; j < 8; j++) begin
+        expect_write(counter_address(j), 32'd0, 1'b0);
+      end
+    end
+    for (int i = 0; i < 8; i++) begin
+      $display("  %-13s %0d collisions, %0d with an increment just before, %0d just after", counter_name[i],
+               clear_collisions[i], clear_leads[i], clear_trails[i]);
+      if (clear_collisions[i] == 0) begin
+        mismatch($sformatf("%s: no clearing write met an increment in its cycle", counter_name[i]));
+      end
+      if (clear_leads[i] == 0) begin
+        mismatch($sformatf("%s: no clearing write followed an increment", counter_name[i]));
+      end
+      if (clear_trails[i] == 0) begin
+        mismatch($sformatf("%s: no increment followed a clearing write", counter_name[i]));
+      end
+    end
+    finish_test("counter_clear");
+
+    // Release the core reset around a clearing write that meets an increment
+    $display("counter_clear_reset: the core reset wins over a colliding clear");
+    for (int i = 0; i < 8; i++) begin
+      collisions_before_reset[i] = clear_collisions[i];
+      for (int point = 0; point < 20; point++) begin
+        real delay;
+        bit completed;
+        delay = 8.0 + 0.25 * real'(point);
+        rst_n = 1'b0;
+        repeat (6) @(posedge pclk);
+        collide_increment[i] = 1'b1;
+        fork
+          apb_transfer(1'b1, counter_address(i), $urandom, 4'hF, rdata, error, completed);
+          begin
+            @(posedge pclk);
+            #(delay);
+            rst_n = 1'b1;
+          end
+        join
+        collide_increment[i] = 1'b0;
+        wait_reset_settled();
+        if (!completed) begin
+          mismatch($sformatf("%s: transfer lost with the release %0.2f ns after psel", counter_name[i], delay));
+        end
+        expect_read(counter_address(i), clear_in_reset[i] ? 32'd0 : 32'd1, 1'b0);
+      end
+    end
+    for (int i = 0; i < 8; i++) begin
+      $display("  %-13s %0d collisions in reset, %0d of them in its last cycle, %0d after it", counter_name[i],
+               reset_collisions[i], reset_edge_collisions[i], clear_collisions[i] - collisions_before_reset[i]);
+      if (reset_edge_collisions[i] == 0) begin
+        mismatch($sformatf("%s: no colliding clear fell in the last cycle of the core reset", counter_name[i]));
+      end
+      if (clear_collisions[i] == collisions_before_reset[i]) begin
+        mismatch($sformatf("%s: no colliding clear followed the core reset", counter_name[i]));
+      end
+    end
+    finish_test("counter_clear_reset");
+
     // Preload two counters near the top through the hierarchy
     $display("counters saturate");
     @(negedge clk);
