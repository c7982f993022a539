--- a/rtl/mbist_analyzer.sv
+++ b/rtl/mbist_analyzer.sv
@@ -536,7 +536,8 @@
       fail_total <= '0;
       log_valid <= 1'b0;
     end else begin
-      log_valid <= accept && log_enable && !run_abort;
+      // a fail taken in the abort cycle is counted, so its record is offered too
+      log_valid <= accept && log_enable;
       if (accept) begin
         any_fail <= 1'b1;
         if (fail_total != 16'hffff)
