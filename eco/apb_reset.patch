--- a/rtl/aru_apb_bridge.sv
+++ b/rtl/aru_apb_bridge.sv
@@ -44,13 +44,14 @@
   // Handshake
   // An access that meets the core reset is answered with an error. The register
   // file ignores the access in reset, so it never answers and must not be waited for.
+  // The reset leaves the answer: it is written only as an access is answered, and the
+  // APB side may still sample it after the APB reset has reached this side but not yet
+  // its own.
   always_ff @(posedge clk) begin
     if (reset) begin
       state <= IDLE;
       acknowledge <= 1'b0;
       acc_valid <= 1'b0;
-      response_rdata <= '0;
-      response_error <= 1'b0;
     end else begin
       acc_valid <= 1'b0;
       unique case (state)
