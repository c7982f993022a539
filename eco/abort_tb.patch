--- a/tb/mbist_tb.sv
+++ b/tb/mbist_tb.sv
@@ -2920,6 +2920,145 @@
     $display("summary: %0d runs, refusals seen in the read sequences after resets: %0d", sum_runs, sum_count[SC_BRACKET]);
   endtask
 
+  // revision 2: FAILS, DROPS and the log of runs aborted while their fails are merged
+
+  string also_name;
+  int abort_runs = 0;
+  int abort_full_logs = 0;
+  int abort_drop_runs = 0;
+
+  // element 5 alone, eight r0 per word; a stuck-at-1 column 0 on each failing bus fails every read
+  task automatic abort_run(input logic [3:0] failing, input int words, input int delay);
+    logic [31:0] data;
+    logic [31:0] held;
+    logic [15:0] fails [4];
+    logic [15:0] drops [4];
+    logic [15:0] stalls [4];
+    logic [63:0] records [$];
+    int logged [4];
+    int position;
+    int saved;
+    bit dropped;
+
+    abort_runs++;
+    clear_run();
+    run_program = program_word(5, 5, 1'b1);
+    for (int n = 0; n < 4; n++) begin
+      if (!failing[n]) continue;
+      run_desc[n] = desc_word(1'b1, random_range(2, 6), random_range(0, 255), words - 1, random_range(0, 63));
+      add_fault(n, COL_STUCK, 0, 0, 1);
+    end
+    arm_collars();
+    write_setup();
+    reg_expect(LOG_STATUS, 0);
+
+    // START and ABORT each leave on the first apb_clk edge after the call, delay cycles apart
+    saved = u_apb.idle_max;
+    u_apb.idle_max = 0;
+    @(posedge apb_pclk);
+    reg_write(CTRL, 32'h1);
+    repeat (delay) @(posedge apb_pclk);
+    reg_write(CTRL, 32'h2);
+    u_apb.idle_max = saved;
+    wait_status(BUSY, 0, 5000.0, "after ABORT");
+    reg_expect(STATUS, ABORTED | TEST_READY | APB_READY);
+
+    // counters and log count once BUSY reads 0
+    reg_read(LOG_STATUS, held);
+    check(held[31:10] == 0 && held[9:0] <= 512, $sformatf("LOG_STATUS %h", held));
+    for (int n = 0; n < 4; n++) begin
+      reg_read(FAILS + 14'(4 * n), data);
+      check(data[31:16] == 0, $sformatf("BUS%0d_FAILS %h", n, data));
+      fails[n] = data[15:0];
+      reg_read(DROPS + 14'(4 * n), data);
+      check(data[31:16] == 0, $sformatf("BUS%0d_DROPS %h", n, data));
+      drops[n] = data[15:0];
+      reg_read(STALLS + 14'(4 * n), data);
+      stalls[n] = data[15:0];
+    end
+
+    // the abort came while every failing bus was stalled and merging
+    for (int n = 0; n < 4; n++) begin
+      if (failing[n]) begin
+        check(fails[n] != 0 && int'(fails[n]) < predicted_fails[n],
+              $sformatf("bus %0d: BUS%0d_FAILS %0d of %0d reads, the abort did not land while fails were merged", n, n,
+                        fails[n], predicted_fails[n]));
+        check(stalls[n] != 0, $sformatf("bus %0d: no stall ahead of the abort", n));
+        check(!sequence_done[n], $sformatf("bus %0d finished its reads although aborted", n));
+      end else begin
+        check(fails[n] == 0 && drops[n] == 0 && op_count[n] == 0,
+              $sformatf("bus %0d disabled: FAILS %0d, DROPS %0d, %0d operations", n, fails[n], drops[n], op_count[n]));
+      end
+    end
+
+    repeat (40) @(posedge apb_pclk);
+    reg_expect(LOG_STATUS, held);
+    for (int n = 0; n < 4; n++) begin
+      reg_expect(FAILS + 14'(4 * n), 32'(fails[n]));
+      reg_expect(DROPS + 14'(4 * n), 32'(drops[n]));
+    end
+
+    drain_log(records);
+    check(records.size() == int'(held[9:0]),
+          $sformatf("%0d log records drained, LOG_STATUS was %0d when BUSY cleared", records.size(), held[9:0]));
+
+    // each bus's records are its first FAILS fails in order, less the dropped ones
+    dropped = 1'b0;
+    for (int n = 0; n < 4; n++) begin
+      logged[n] = 0;
+      position = 0;
+      foreach (records[k]) begin
+        if (int'(records[k][1:0]) != n) continue;
+        while (position < int'(fails[n]) && position < predicted_log_count[n]
+               && predicted_record(n, position) != records[k])
+          position++;
+        check(position < int'(fails[n]) && position < predicted_log_count[n],
+              $sformatf("bus %0d log record %0d (%h) is not one of its %0d accepted fails, in order", n, logged[n],
+                        records[k], fails[n]));
+        position++;
+        logged[n]++;
+      end
+      check(logged[n] + int'(drops[n]) == int'(fails[n]),
+            $sformatf("bus %0d: BUS%0d_FAILS %0d, but %0d records logged and BUS%0d_DROPS %0d", n, n, fails[n],
+                      logged[n], n, drops[n]));
+      if (drops[n] != 0) dropped = 1'b1;
+    end
+
+    // one bus offers a record every second cycle, which its buffer never refuses
+    if (failing == 4'b0001)
+      check(drops[0] == 0, $sformatf("bus 0 alone: BUS0_DROPS %0d with the log holding %0d", drops[0], held[9:0]));
+    if (held[9:0] == 512) abort_full_logs++;
+    if (dropped) abort_drop_runs++;
+
+    $display("abortlog run %0d: buses %b, ABORT %0d apb_clk cycles after START, FAILS %0d %0d %0d %0d, DROPS %0d %0d %0d %0d, logged %0d %0d %0d %0d, LOG_STATUS %0d",
+             abort_runs, failing, delay, fails[0], fails[1], fails[2], fails[3], drops[0], drops[1], drops[2], drops[3],
+             logged[0], logged[1], logged[2], logged[3], held[9:0]);
+  endtask
+
+  task automatic test_abortlog();
+    logic [3:0] failing;
+    int words;
+    int delay;
+    power_on();
+    u_fuse.ready_mode = 0;
+    program_words[5] = 64'h38;
+    write_store(5, program_words[5]);
+
+    // Steps of 10 and 30 apb_clk cycles are 23.0 and 69.0 test_clk cycles at 8.695 ns, odd numbers, while
+    // the analyzer accepts a fail every second cycle, so about half the aborts land in a cycle with an
+    // accept. The analyzer clears for about 225 apb_clk cycles after START.
+    for (int k = 0; k < 16; k++) begin
+      failing = (k < 8) ? 4'b0001 : 4'b1111;
+      words = (k < 8) ? 41 : 512;
+      delay = (k < 8) ? 230 + 10 * k : 260 + 30 * (k - 8);
+      abort_run(failing, words, delay);
+    end
+
+    // the sweep of four buses drops records and fills the log
+    check(abort_drop_runs > 0, "no aborted run dropped a record");
+    check(abort_full_logs > 0, "no aborted run filled the log");
+  endtask
+
   function automatic string case_path(string name);
     string given;
     if ($value$plusargs("cases=%s", given)) return {given, "/", name, ".hex"};
@@ -2991,9 +3130,24 @@
       "hazards": test_hazards();
       "window": test_window();
       "summary": test_summary();
+      "abortlog": test_abortlog();
       default: check(1'b0, $sformatf("unknown test %s", test_name));
     endcase
 
+    // a second test in the same run, since the number of bench runs is fixed
+    if ($value$plusargs("also=%s", also_name)) begin
+      repeat (20) @(posedge apb_pclk);
+      compare_fuse();
+      check(u_fuse.count - fuse_base == fuse_expected.size(),
+            $sformatf("%0d fuse words since reset at the end of %s, %0d expected", u_fuse.count - fuse_base,
+                      test_name, fuse_expected.size()));
+      $display("test %s follows in the same run", also_name);
+      case (also_name)
+        "abortlog": test_abortlog();
+        default: check(1'b0, $sformatf("unknown test %s", also_name));
+      endcase
+    end
+
     repeat (20) @(posedge apb_pclk);
     compare_fuse();
     check(u_fuse.count - fuse_base == fuse_expected.size(),
