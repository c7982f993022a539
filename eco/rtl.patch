--- a/rtl/mbist_apb.sv
+++ b/rtl/mbist_apb.sv
@@ -37,7 +37,7 @@
   input  logic [63:0] log_read_data
 );
 
-  localparam logic [31:0] IdValue = 32'h4D42_0001;
+  localparam logic [31:0] IdValue = 32'h4D42_0002;  // revision 2
 
   typedef enum logic [2:0] {
     AccessIdle,
@@ -256,7 +256,8 @@
   assign desc_index = word[1:0];
   assign hit_log_status = (word == 12'h00C);
   assign hit_log_data = (word == 12'h00D) | (word == 12'h00E);
-  assign hit_counter = (word[11:4] == 8'h04) & (word[3:1] != 3'b001);
+  // the counters and RUN_SUMMARY (word 0x042); word 0x043 is refused
+  assign hit_counter = (word[11:4] == 8'h04) & (word[3:0] != 4'h3);
   assign hit_store = (word[11:7] == 5'b01000);
   assign hit_results = (word[11:9] == 3'b100);
 
--- a/rtl/mbist_test_ctrl.sv
+++ b/rtl/mbist_test_ctrl.sv
@@ -91,6 +91,7 @@
   logic          request_results;
   logic [255:0]  counters;
   logic [15:0]   counter_value;
+  logic [11:0]   run_summary;
 
   // crossings from the apb domain
   mbist_sync #(
@@ -240,8 +241,18 @@
   assign request_store = (request_addr[11:10] == 2'b01);
   assign request_results = request_addr[11];
 
-  // counters at their word offsets; the two unused offsets are refused by the apb slave
-  assign counters = {stall_cycles, fail_total, drop_count, 32'd0, sent_count, result_count};
+  // RUN_SUMMARY: bit N FAILED, bit 4+N DROPPED and bit 8+N STALLED, each set while that counter
+  // of bus N is not zero
+  always_comb begin
+    for (int n = 0; n < 4; n++) begin
+      run_summary[n] = |fail_total[16*n +: 16];
+      run_summary[4+n] = |drop_count[16*n +: 16];
+      run_summary[8+n] = |stall_cycles[16*n +: 16];
+    end
+  end
+
+  // counters and RUN_SUMMARY at their word offsets; the unused offset 3 is refused by the apb slave
+  assign counters = {stall_cycles, fail_total, drop_count, 16'd0, 4'd0, run_summary, sent_count, result_count};
   assign counter_value = counters[16*request_addr[3:0] +: 16];
 
   always_ff @(posedge clk) begin
