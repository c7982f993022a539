--- a/tb/mbist_tb.sv
+++ b/tb/mbist_tb.sv
@@ -13,13 +13,14 @@
   localparam logic [13:0] LOG_DATA_HI = 14'h0038;
   localparam logic [13:0] RESULT_COUNT = 14'h0100;
   localparam logic [13:0] RESULT_SENT = 14'h0104;
+  localparam logic [13:0] RUN_SUMMARY = 14'h0108;
   localparam logic [13:0] DROPS = 14'h0110;
   localparam logic [13:0] FAILS = 14'h0120;
   localparam logic [13:0] STALLS = 14'h0130;
   localparam logic [13:0] PROGRAM_STORE = 14'h1000;
   localparam logic [13:0] RESULTS = 14'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_0002;
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] ABORTED = 32'h2;
   localparam logic [31:0] TEST_READY = 32'h4;
@@ -1533,6 +1534,7 @@
     reg_expect(LOG_STATUS, 0);
     reg_expect(RESULT_COUNT, 0);
     reg_expect(RESULT_SENT, 0);
+    reg_expect(RUN_SUMMARY, 0);
     for (int n = 0; n < 4; n++) begin
       reg_expect(DROPS + 14'(4 * n), 0);
       reg_expect(FAILS + 14'(4 * n), 0);
@@ -1574,8 +1576,8 @@
     end
 
     // read-only registers refuse writes
-    addresses = '{ID, STATUS, LOG_STATUS, LOG_DATA_LO, LOG_DATA_HI, RESULT_COUNT, RESULT_SENT, RESULTS,
-                  RESULTS + 14'h4, RESULTS + 14'h7FC};
+    addresses = '{ID, STATUS, LOG_STATUS, LOG_DATA_LO, LOG_DATA_HI, RESULT_COUNT, RESULT_SENT, RUN_SUMMARY,
+                  RESULTS, RESULTS + 14'h4, RESULTS + 14'h7FC};
     for (int n = 0; n < 4; n++) begin
       addresses.push_back(DROPS + 14'(4 * n));
       addresses.push_back(FAILS + 14'(4 * n));
@@ -1585,10 +1587,11 @@
     reg_expect(ID, ID_VALUE);
     reg_expect(STATUS, TEST_READY | APB_READY);
     reg_expect(RESULT_COUNT, 0);
+    reg_expect(RUN_SUMMARY, 0);
     reg_expect(LOG_STATUS, 0);
 
-    // unmapped addresses
-    addresses = '{14'h003C, 14'h0040, 14'h00FC, 14'h0108, 14'h010C, 14'h0140, 14'h0200, 14'h0FFC,
+    // unmapped addresses; 0x0108 is RUN_SUMMARY from revision 2 on
+    addresses = '{14'h003C, 14'h0040, 14'h00FC, 14'h010C, 14'h0140, 14'h0200, 14'h0FFC,
                   14'h1200, 14'h1FFC, 14'h2800, 14'h3000, 14'h3FFC};
     foreach (addresses[k]) begin
       reg_read(addresses[k], data, 1'b1);
@@ -1703,6 +1706,7 @@
     #200;
     reg_expect(STATUS, APB_READY, TEST_READY | APB_READY);
     reg_read(RESULT_COUNT, data, 1'b1);
+    reg_read(RUN_SUMMARY, data, 1'b1);
     reg_read(FAILS, data, 1'b1);
     reg_read(PROGRAM_STORE, data, 1'b1);
     write_store(9, 64'h1, 1'b1);
@@ -2384,6 +2388,538 @@
     check_store(6);
   endtask
 
+  // revision 2: RUN_SUMMARY against the window counters, at START, at each reset, and its address
+
+  // roles of a bus in a summary run
+  localparam int SUM_NONE = 0;   // disabled
+  localparam int SUM_CLEAN = 1;  // enabled, no fault
+  localparam int SUM_FEW = 2;    // one stuck-at-1 cell: three fails, far apart, no stall
+  localparam int SUM_STALL = 3;  // one stuck-at-1 column: a fail every second cycle, which stalls
+
+  // check points of the summary test, each counted where it is made
+  localparam int SC_ID = 0;            // ID value
+  localparam int SC_UNMAPPED = 1;      // 0x010C to 0x010F refused
+  localparam int SC_ALIAS = 2;         // 0x0109 to 0x010B read as 0x0108
+  localparam int SC_RO_WRITE = 3;      // a write to RUN_SUMMARY is refused
+  localparam int SC_RO_KEEP = 4;       // and changes neither it nor the counters
+  localparam int SC_START_BAD = 5;     // START with ABORT is refused
+  localparam int SC_START_KEEP = 6;    // and leaves RUN_SUMMARY as it was
+  localparam int SC_PRIOR = 7;         // RUN_SUMMARY before START is the last run's
+  localparam int SC_START = 8;         // START accepted
+  localparam int SC_EARLY = 9;         // the read after START came before any bus read
+  localparam int SC_CLEARED = 10;      // RUN_SUMMARY is zero right after START
+  localparam int SC_CLEARED_SET = 11;  // the same, from a value that was not zero
+  localparam int SC_MIDRUN = 12;       // reads during a run: taken, and no bit falls
+  localparam int SC_MIDRUN_SEEN = 13;  // each run had reads during it
+  localparam int SC_MIDRUN_FINAL = 14; // bits read during a run are in the final value
+  localparam int SC_BIT_COUNTER = 15;  // each bit against the counter read after the run
+  localparam int SC_BIT_SETUP = 16;    // each bit against the run set up
+  localparam int SC_HIGH_ZERO = 17;    // bits 31:12 read zero
+  localparam int SC_STABLE = 18;       // RUN_SUMMARY equal before and after the counter reads
+  localparam int SC_COUNTER = 19;      // FAILS, DROPS and STALLS against the run set up
+  localparam int SC_LOG_FULL = 20;     // LOG_STATUS 512 when the log was meant to be full
+  localparam int SC_RESET_PRIOR = 21;  // RUN_SUMMARY not zero ahead of a reset
+  localparam int SC_READY_LOW = 22;    // TEST_READY reads 0 while the test domain is in reset
+  localparam int SC_REFUSED_TEST = 23; // RUN_SUMMARY refused while the test domain is in reset
+  localparam int SC_REFUSED_APB = 24;  // RUN_SUMMARY refused right after the APB reset ends
+  localparam int SC_BRACKET = 25;      // a read ahead of a STATUS read that shows a ready flag 0 is refused
+  localparam int SC_FIRST_READ = 26;   // the read right after STATUS shows both ready flags is taken
+  localparam int SC_AFTER_APB = 27;    // counters and log after an APB reset
+  localparam int SC_BITS_SEEN = 28;    // each bit read both 0 and 1 at the end of a run
+  localparam int SC_OTHER = 29;        // other reads: after each run and each reset, and in between
+  localparam int SC_TOTAL = 30;
+
+  int          sum_count [SC_TOTAL];
+  logic [31:0] sum_last;
+  logic [11:0] sum_seen0;
+  logic [11:0] sum_seen1;
+  logic [15:0] sum_fails [4];
+  logic [15:0] sum_drops [4];
+  logic [15:0] sum_stalls [4];
+  int          sum_runs = 0;
+
+  function automatic void sum_check(int id, bit good, string text);
+    sum_count[id]++;
+    checks++;
+    if (!good) begin
+      errors++;
+      $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
+    end
+  endfunction
+
+  function automatic string sum_counter_name(int b);
+    string kinds [3];
+    kinds = '{"FAILS", "DROPS", "STALLS"};
+    return $sformatf("BUS%0d_%s", b % 4, kinds[b / 4]);
+  endfunction
+
+  function automatic string sum_bit_name(int b);
+    string kinds [3];
+    kinds = '{"FAILED", "DROPPED", "STALLED"};
+    return $sformatf("bit %0d (%s of bus %0d)", b, kinds[b / 4], b % 4);
+  endfunction
+
+  // one read or write, with its outcome; nothing checked here
+  task automatic sum_access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
+                            output logic [31:0] rdata, output logic error, output logic lost, input bit now = 1'b0);
+    raw_access(write, address, wdata, now, rdata, error, lost);
+  endtask
+
+  task automatic sum_read_counters();
+    logic [31:0] data;
+    logic error;
+    logic lost;
+    for (int n = 0; n < 4; n++) begin
+      sum_access(1'b0, FAILS + 14'(4 * n), 32'h0, data, error, lost);
+      check(!lost && !error && data[31:16] == 0, $sformatf("BUS%0d_FAILS read %h (pslverr %b)", n, data, error));
+      sum_fails[n] = data[15:0];
+      sum_access(1'b0, DROPS + 14'(4 * n), 32'h0, data, error, lost);
+      check(!lost && !error && data[31:16] == 0, $sformatf("BUS%0d_DROPS read %h (pslverr %b)", n, data, error));
+      sum_drops[n] = data[15:0];
+      sum_access(1'b0, STALLS + 14'(4 * n), 32'h0, data, error, lost);
+      check(!lost && !error && data[31:16] == 0, $sformatf("BUS%0d_STALLS read %h (pslverr %b)", n, data, error));
+      sum_stalls[n] = data[15:0];
+    end
+  endtask
+
+  function automatic logic [31:0] sum_of_counters();
+    logic [31:0] value;
+    value = '0;
+    for (int n = 0; n < 4; n++) begin
+      value[n] = sum_fails[n] != 0;
+      value[4 + n] = sum_drops[n] != 0;
+      value[8 + n] = sum_stalls[n] != 0;
+    end
+    return value;
+  endfunction
+
+  // one run with the roles given; room is the number of records that the log can still take
+  task automatic summary_run_body(input int role [4], input int words [4], input logic log_enable, input int room,
+                                  input bit keep_log);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [31:0] counted;
+    logic [31:0] final_value;
+    logic [31:0] seen_mid;
+    logic [31:0] held;
+    logic error;
+    logic lost;
+    int verdict [4];
+    int want_fails [4];
+    int want_drops [4];
+    int failing;
+    int total;
+    int mid_reads;
+    bit early;
+    realtime start;
+    realtime started;
+    int most;
+
+    sum_runs++;
+    $display("summary run %0d at %0t: roles %0d %0d %0d %0d, LOG_ENABLE %b, log room %0d", sum_runs, $realtime,
+             role[0], role[1], role[2], role[3], log_enable, room);
+    clear_run();
+    run_program = program_word(0, 5, log_enable);
+    for (int n = 0; n < 4; n++) begin
+      verdict[n] = (role[n] == SUM_STALL) ? 1 : 0;
+      if (role[n] == SUM_NONE) continue;
+      run_desc[n] = desc_word(1'b1, random_range(2, 6), random_range(0, 255), words[n] - 1, 63);
+      if (role[n] == SUM_FEW) add_fault(n, STUCK, random_range(0, words[n] - 1), random_range(0, 63), 1);
+      if (role[n] == SUM_STALL) add_fault(n, COL_STUCK, 0, random_range(0, 63), 1);
+    end
+    arm_collars();
+    expect_directed(verdict);
+
+    // expected counters: a stuck-at-1 cell fails the three r0 reads of March C-, a stuck-at-1 column
+    // every r0 read of every row; the drops follow from the room in the log
+    failing = 0;
+    total = 0;
+    for (int n = 0; n < 4; n++) begin
+      want_fails[n] = (role[n] == SUM_FEW) ? 3 : (role[n] == SUM_STALL) ? 3 * words[n] : 0;
+      check(role[n] == SUM_NONE || predicted_fails[n] == want_fails[n],
+            $sformatf("summary set-up: bus %0d predicts %0d fails, %0d meant", n, predicted_fails[n], want_fails[n]));
+      if (want_fails[n] != 0) begin
+        failing++;
+        total += want_fails[n];
+      end
+    end
+    for (int n = 0; n < 4; n++) begin
+      if (!log_enable || want_fails[n] == 0) want_drops[n] = 0;
+      else if (room == 0) want_drops[n] = want_fails[n];
+      else if (failing == 1) want_drops[n] = (want_fails[n] > room) ? want_fails[n] - room : 0;
+      else begin
+        check(failing <= 2 && total <= room, "summary set-up: drops of this run cannot be predicted");
+        want_drops[n] = 0;
+      end
+    end
+    expected = '0;
+    for (int n = 0; n < 4; n++) begin
+      expected[n] = want_fails[n] != 0;
+      expected[4 + n] = want_drops[n] != 0;
+      expected[8 + n] = role[n] == SUM_STALL;
+    end
+
+    write_setup();
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+    sum_check(SC_PRIOR, !lost && !error && data == sum_last,
+              $sformatf("RUN_SUMMARY read %h (pslverr %b) ahead of START, the last run left %h", data, error, sum_last));
+
+    // START, then RUN_SUMMARY at once: the buses write before they read, so no fail can be counted yet
+    started = $realtime;
+    sum_access(1'b1, CTRL, 32'h1, data, error, lost);
+    sum_check(SC_START, !lost && !error, $sformatf("START of summary run %0d refused (pslverr %b)", sum_runs, error));
+    if (lost || error) return;
+    foreach (run_fuse[k]) fuse_expected.push_back(run_fuse[k]);
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+    early = 1'b1;
+    most = 0;
+    for (int n = 0; n < 4; n++) begin
+      if (role[n] != SUM_NONE && op_count[n] > words[n]) early = 1'b0;
+      if (op_count[n] > most) most = op_count[n];
+    end
+    $display("summary run %0d: RUN_SUMMARY read %h %0.1f ns after START was set up, at most %0d operations on a bus",
+             sum_runs, data, $realtime - started, most);
+    sum_check(SC_EARLY, early, $sformatf("RUN_SUMMARY read after START completed after the first bus read (%0d %0d %0d %0d operations)",
+                                         op_count[0], op_count[1], op_count[2], op_count[3]));
+    sum_check(SC_CLEARED, !lost && !error && data == 0,
+              $sformatf("RUN_SUMMARY read %h (pslverr %b) right after an accepted START, 0 expected (%h ahead of it)",
+                        data, error, sum_last));
+    if (sum_last != 0) sum_count[SC_CLEARED_SET]++;
+
+    // reads during the run: taken while BUSY, and a bit once set stays set
+    seen_mid = '0;
+    mid_reads = 0;
+    start = $realtime;
+    forever begin
+      sum_access(1'b0, STATUS, 32'h0, status, error, lost);
+      if (!status[0]) break;
+      if ($realtime - start > run_bound_ns()) begin
+        check(1'b0, $sformatf("summary run %0d did not end within %0.0f ns (watchdog)", sum_runs, run_bound_ns()));
+        return;
+      end
+      sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+      sum_check(SC_MIDRUN, !lost && !error && (data & seen_mid) == seen_mid && data[31:12] == 0,
+                $sformatf("RUN_SUMMARY read %h (pslverr %b) during the run, after %h", data, error, seen_mid));
+      seen_mid |= data;
+      mid_reads++;
+      repeat (random_range(2, 6)) @(posedge apb_pclk);
+    end
+    sum_check(SC_MIDRUN_SEEN, mid_reads > 0, $sformatf("summary run %0d: no RUN_SUMMARY read while BUSY", sum_runs));
+    finish_run(1'b1, keep_log);
+
+    // the value against the counters read between two reads of it, and against the set-up
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, final_value, error, lost);
+    sum_check(SC_OTHER, !lost && !error, $sformatf("RUN_SUMMARY read after summary run %0d refused (pslverr %b)",
+                                                   sum_runs, error));
+    sum_read_counters();
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+    counted = sum_of_counters();
+    sum_check(SC_STABLE, !lost && !error && data == final_value,
+              $sformatf("RUN_SUMMARY read %h, then %h after the counter reads", final_value, data));
+    sum_check(SC_HIGH_ZERO, final_value[31:12] == 0, $sformatf("RUN_SUMMARY %h: bits 31:12 not zero", final_value));
+    for (int b = 0; b < 12; b++) begin
+      sum_check(SC_BIT_COUNTER, final_value[b] == counted[b],
+                $sformatf("RUN_SUMMARY %h: %s reads %b, %s is %0d", final_value, sum_bit_name(b), final_value[b],
+                          sum_counter_name(b), (b < 4) ? sum_fails[b % 4] : (b < 8) ? sum_drops[b % 4] : sum_stalls[b % 4]));
+      sum_check(SC_BIT_SETUP, final_value[b] == expected[b],
+                $sformatf("RUN_SUMMARY %h: %s reads %b, the run set up gives %b (roles %0d %0d %0d %0d)", final_value,
+                          sum_bit_name(b), final_value[b], expected[b], role[0], role[1], role[2], role[3]));
+    end
+    for (int n = 0; n < 4; n++) begin
+      sum_check(SC_COUNTER, int'(sum_fails[n]) == want_fails[n],
+                $sformatf("BUS%0d_FAILS %0d, %0d set up", n, sum_fails[n], want_fails[n]));
+      sum_check(SC_COUNTER, int'(sum_drops[n]) == want_drops[n],
+                $sformatf("BUS%0d_DROPS %0d, %0d expected", n, sum_drops[n], want_drops[n]));
+      sum_check(SC_COUNTER, (sum_stalls[n] != 0) == (role[n] == SUM_STALL),
+                $sformatf("BUS%0d_STALLS %0d with role %0d", n, sum_stalls[n], role[n]));
+    end
+    sum_check(SC_MIDRUN_FINAL, (seen_mid & ~final_value) == 0,
+              $sformatf("bits %h read during the run, %h after it", seen_mid, final_value));
+    if (log_enable && (room < 512 || total > room)) begin
+      sum_access(1'b0, LOG_STATUS, 32'h0, held, error, lost);
+      sum_check(SC_LOG_FULL, !lost && !error && held == 512,
+                $sformatf("LOG_STATUS %0d after summary run %0d, the log should be full", held, sum_runs));
+    end
+    $display("summary run %0d: RUN_SUMMARY %h, expected %h, %0d reads during the run", sum_runs, final_value, expected,
+             mid_reads);
+    sum_seen1 |= final_value[11:0];
+    sum_seen0 |= ~final_value[11:0];
+    sum_last = final_value;
+  endtask
+
+  int summary_run_posted = 0;
+  int summary_run_served = 0;
+  int summary_run_role [4];
+  int summary_run_words [4];
+  logic summary_run_log_enable;
+  int summary_run_room;
+  bit summary_run_keep_log;
+
+  initial forever begin
+    wait (summary_run_posted != summary_run_served);
+    summary_run_body(summary_run_role, summary_run_words, summary_run_log_enable, summary_run_room,
+                     summary_run_keep_log);
+    summary_run_served = summary_run_posted;
+  end
+
+  task automatic summary_run(input int role [4], input int words [4], input logic log_enable, input int room,
+                             input bit keep_log);
+    summary_run_role = role;
+    summary_run_words = words;
+    summary_run_log_enable = log_enable;
+    summary_run_room = room;
+    summary_run_keep_log = keep_log;
+    summary_run_posted++;
+    wait (summary_run_served == summary_run_posted);
+  endtask
+
+  // STATUS and RUN_SUMMARY read in turn, with no idle cycle, from the end of a reset until both ready flags
+  // read 1: a RUN_SUMMARY read ahead of a STATUS read with a ready flag 0 must be refused, and the one right
+  // after the first STATUS read with both flags 1 must be taken, with the value given; the caller's last
+  // RUN_SUMMARY read comes ahead of the first STATUS read
+  task automatic sum_reads_after_reset(input logic [31:0] expected, input string what, input logic first_error,
+                                       input logic [31:0] first_data);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic error;
+    logic lost;
+    logic [31:0] last_data;
+    logic last_error;
+    bit ready;
+    bit done;
+    int saved;
+    int refused;
+    int low;
+    realtime ended;
+    ended = $realtime;
+    refused = 0;
+    low = 0;
+    saved = u_apb.idle_max;
+    u_apb.idle_max = 0;
+    done = 1'b0;
+    last_error = first_error;
+    last_data = first_data;
+    for (int k = 0; k < 400 && !done; k++) begin
+      sum_access(1'b0, STATUS, 32'h0, status, error, lost);
+      ready = !lost && !error && status[2] && status[3];
+      if (!ready) low++;
+      if (!ready)
+        sum_check(SC_BRACKET, last_error,
+                  $sformatf("after the %s: RUN_SUMMARY read %h was taken, but STATUS then read %h", what, last_data, status));
+      sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+      if (ready) begin
+        sum_check(SC_FIRST_READ, !lost && !error && data == expected,
+                  $sformatf("after the %s: first RUN_SUMMARY read with STATUS %h gave %h (pslverr %b), %h expected",
+                            what, status, data, error, expected));
+        done = 1'b1;
+        $display("after the %s: %0d STATUS reads with a ready flag 0, %0d RUN_SUMMARY reads refused, then %h taken %0.1f ns after the reset ended",
+                 what, low, refused, data, $realtime - ended);
+      end else if (!lost && !error) begin
+        sum_check(SC_OTHER, data == expected,
+                  $sformatf("after the %s: RUN_SUMMARY read %h, %h expected", what, data, expected));
+      end
+      if (error) refused++;
+      last_error = lost || error;
+      last_data = data;
+    end
+    u_apb.idle_max = saved;
+    check(done, $sformatf("after the %s: TEST_READY and APB_READY did not both read 1", what));
+  endtask
+
+  // kind 0 the test domain, 1 the APB domain, 2 both
+  task automatic summary_reset_body(input int kind);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic error;
+    logic lost;
+    realtime asserted;
+    string what;
+    what = (kind == 0) ? "test-domain reset" : (kind == 1) ? "APB-domain reset" : "reset of both domains";
+    $display("summary: %s at %0t, RUN_SUMMARY %h ahead of it", what, $realtime, sum_last);
+    sum_check(SC_RESET_PRIOR, sum_last != 0, $sformatf("RUN_SUMMARY zero ahead of the %s", what));
+    expected = (kind == 1) ? sum_last : 32'h0;
+    after_test_edge();
+    asserted = $realtime;
+    if (kind != 1) test_rst_n = 1'b0;
+    if (kind != 0) apb_presetn = 1'b0;
+    arm_collars();
+    if (kind == 0) begin
+      // the APB domain sees TEST_READY fall within a few cycles; the reset is held over two reads
+      #200;
+      sum_access(1'b0, STATUS, 32'h0, data, error, lost);
+      sum_check(SC_READY_LOW, !lost && !error && !data[2] && data[3],
+                $sformatf("STATUS %h with the test domain in reset", data));
+      sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+      sum_check(SC_REFUSED_TEST, !lost && error && data == 0,
+                $sformatf("RUN_SUMMARY read %h (pslverr %b) with the test domain in reset", data, error));
+      #(real'(random_range(0, 100)) / 10.0);
+      test_rst_n = 1'b1;
+    end else begin
+      #(40.0 - ($realtime - asserted) + real'(random_range(0, 200)) / 10.0);
+      test_rst_n = 1'b1;
+      apb_presetn = 1'b1;
+      // an access set up as the reset ends finds APB_READY 0
+      sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost, 1'b1);
+      sum_check(SC_REFUSED_APB, !lost && error && data == 0,
+                $sformatf("RUN_SUMMARY read %h (pslverr %b) set up as the %s ended", data, error, what));
+    end
+    sum_reads_after_reset(expected, what, error, data);
+    wait_ready({"after the ", what});
+    if (kind != 1) begin
+      check_test_reset_state(1'b0);
+    end else begin
+      // the counters are the test domain's and stay; the APB domain empties the log
+      sum_access(1'b0, LOG_STATUS, 32'h0, data, error, lost);
+      sum_check(SC_AFTER_APB, !lost && !error && data == 0, $sformatf("LOG_STATUS %h after the APB reset", data));
+      for (int n = 0; n < 4; n++) begin
+        sum_access(1'b0, FAILS + 14'(4 * n), 32'h0, data, error, lost);
+        sum_check(SC_AFTER_APB, !error && data == 32'(sum_fails[n]),
+                  $sformatf("BUS%0d_FAILS %0d after the APB reset, %0d ahead of it", n, data, sum_fails[n]));
+        sum_access(1'b0, DROPS + 14'(4 * n), 32'h0, data, error, lost);
+        sum_check(SC_AFTER_APB, !error && data == 32'(sum_drops[n]),
+                  $sformatf("BUS%0d_DROPS %0d after the APB reset, %0d ahead of it", n, data, sum_drops[n]));
+        sum_access(1'b0, STALLS + 14'(4 * n), 32'h0, data, error, lost);
+        sum_check(SC_AFTER_APB, !error && data == 32'(sum_stalls[n]),
+                  $sformatf("BUS%0d_STALLS %0d after the APB reset, %0d ahead of it", n, data, sum_stalls[n]));
+      end
+    end
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+    sum_check(SC_OTHER, !lost && !error && data == expected,
+              $sformatf("RUN_SUMMARY read %h (pslverr %b) after the %s, %h expected", data, error, what, expected));
+    sum_last = expected;
+  endtask
+
+  int summary_reset_posted = 0;
+  int summary_reset_served = 0;
+  int summary_reset_kind;
+
+  initial forever begin
+    wait (summary_reset_posted != summary_reset_served);
+    summary_reset_body(summary_reset_kind);
+    summary_reset_served = summary_reset_posted;
+  end
+
+  task automatic summary_reset(input int kind);
+    summary_reset_kind = kind;
+    summary_reset_posted++;
+    wait (summary_reset_served == summary_reset_posted);
+  endtask
+
+  // ID, the addresses next to RUN_SUMMARY, a write to it, and a refused START, with the last run's value held
+  task automatic summary_address_checks();
+    logic [31:0] data;
+    logic error;
+    logic lost;
+    logic [15:0] fails [4];
+    logic [15:0] drops [4];
+    logic [15:0] stalls [4];
+    for (int k = 1; k < 4; k++) begin
+      sum_access(1'b0, RUN_SUMMARY + 14'(k), 32'h0, data, error, lost);
+      sum_check(SC_ALIAS, !lost && !error && data == sum_last,
+                $sformatf("read of %04h gave %h (pslverr %b), RUN_SUMMARY is %h", RUN_SUMMARY + 14'(k), data, error,
+                          sum_last));
+    end
+    for (int k = 0; k < 4; k++) begin
+      sum_access(1'b0, 14'h010C + 14'(k), 32'h0, data, error, lost);
+      sum_check(SC_UNMAPPED, !lost && error && data == 0,
+                $sformatf("read of %04h gave %h with pslverr %b, refused expected", 14'h010C + 14'(k), data, error));
+    end
+    sum_access(1'b1, 14'h010C, ~sum_last, data, error, lost);
+    sum_check(SC_UNMAPPED, !lost && error, $sformatf("write to 010C: pslverr %b, refused expected", error));
+
+    // writes to RUN_SUMMARY, with data that would show
+    fails = sum_fails;
+    drops = sum_drops;
+    stalls = sum_stalls;
+    sum_access(1'b1, RUN_SUMMARY, ~sum_last, data, error, lost);
+    sum_check(SC_RO_WRITE, !lost && error, $sformatf("write of %h to 0108: pslverr %b, refused expected", ~sum_last, error));
+    sum_access(1'b1, RUN_SUMMARY + 14'd3, 32'h0, data, error, lost);
+    sum_check(SC_RO_WRITE, !lost && error, $sformatf("write of 0 to 010B: pslverr %b, refused expected", error));
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+    sum_check(SC_RO_KEEP, !lost && !error && data == sum_last,
+              $sformatf("RUN_SUMMARY read %h (pslverr %b) after refused writes, %h ahead of them", data, error, sum_last));
+    sum_read_counters();
+    for (int n = 0; n < 4; n++)
+      sum_check(SC_RO_KEEP, sum_fails[n] == fails[n] && sum_drops[n] == drops[n] && sum_stalls[n] == stalls[n],
+                $sformatf("bus %0d counters %0d %0d %0d after writes to RUN_SUMMARY, %0d %0d %0d ahead of them", n,
+                          sum_fails[n], sum_drops[n], sum_stalls[n], fails[n], drops[n], stalls[n]));
+
+    // a refused START clears nothing
+    sum_access(1'b1, CTRL, 32'h3, data, error, lost);
+    sum_check(SC_START_BAD, !lost && error, $sformatf("START with ABORT: pslverr %b, refused expected", error));
+    sum_access(1'b0, RUN_SUMMARY, 32'h0, data, error, lost);
+    sum_check(SC_START_KEEP, !lost && !error && data == sum_last,
+              $sformatf("RUN_SUMMARY read %h (pslverr %b) after a refused START, %h ahead of it", data, error, sum_last));
+  endtask
+
+  task automatic test_summary();
+    logic [31:0] data;
+    logic error;
+    logic lost;
+    int minimum [SC_TOTAL];
+    string names [SC_TOTAL];
+    for (int k = 0; k < SC_TOTAL; k++) sum_count[k] = 0;
+    sum_last = '0;
+    sum_seen0 = '0;
+    sum_seen1 = '0;
+    power_on();
+    u_fuse.ready_mode = 0;
+    march_c(0);
+    load_program(6);
+
+    sum_access(1'b0, ID, 32'h0, data, error, lost);
+    sum_check(SC_ID, !lost && !error && data == 32'h4D42_0002,
+              $sformatf("ID read %h (pslverr %b), 4d420002 expected in revision 2", data, error));
+
+    // A: log off; stalls on buses 0 and 3, few fails on bus 1, bus 2 clean
+    summary_run('{SUM_STALL, SUM_FEW, SUM_CLEAN, SUM_STALL}, '{128, 128, 128, 128}, 1'b0, 512, 1'b0);
+    summary_address_checks();
+
+    // B: bus 1 alone fills the log and drops the rest: 768 fails (0x300), 512 records and 256 drops (0x100),
+    // counts whose low byte is zero; the log stays full
+    summary_run('{SUM_NONE, SUM_STALL, SUM_NONE, SUM_NONE}, '{128, 256, 128, 128}, 1'b1, 512, 1'b1);
+
+    // C: with the log full, every record of the run is dropped
+    summary_run('{SUM_FEW, SUM_CLEAN, SUM_STALL, SUM_FEW}, '{128, 128, 128, 128}, 1'b1, 0, 1'b1);
+
+    // the APB-domain reset keeps the value of C, the test-domain reset then clears it
+    summary_reset(1);
+    summary_reset(0);
+
+    // D: log on and empty, two failing buses: no drop
+    summary_run('{SUM_CLEAN, SUM_NONE, SUM_FEW, SUM_STALL}, '{128, 128, 128, 128}, 1'b1, 512, 1'b0);
+
+    // both resets clear it
+    summary_reset(2);
+
+    for (int b = 0; b < 12; b++)
+      sum_check(SC_BITS_SEEN, sum_seen0[b] && sum_seen1[b],
+                $sformatf("RUN_SUMMARY %s not seen both 0 and 1 at the run ends (0 seen %b, 1 seen %b)",
+                          sum_bit_name(b), sum_seen0[b], sum_seen1[b]));
+
+    // every check point reached as often as the sequence above makes it
+    names = '{"ID", "0x010C refused", "0x0109-0x010B", "write to 0x0108 refused", "write to 0x0108 changes nothing",
+              "START with ABORT refused", "refused START keeps RUN_SUMMARY", "RUN_SUMMARY ahead of START",
+              "START accepted", "read right after START ahead of any bus read", "cleared by START",
+              "cleared by START from a value not zero", "reads during a run", "a read during each run",
+              "bits during a run in the final value", "bits against counters", "bits against set-up",
+              "bits 31:12 zero", "stable over the counter reads", "counters against set-up", "log full",
+              "value not zero ahead of a reset", "TEST_READY 0 in reset", "refused in test-domain reset",
+              "refused as the APB reset ends", "refused ahead of a ready flag 0", "first read once ready",
+              "counters and log after APB reset", "each bit seen 0 and 1", "reads after runs and resets"};
+    minimum = '{1, 5, 3, 2, 5, 1, 1, 4, 4, 4, 4, 2, 4, 4, 4, 48, 48, 4, 4, 48, 2, 3, 1, 1, 2, 3, 3, 13, 12, 7};
+    for (int k = 0; k < SC_TOTAL; k++) begin
+      checks++;
+      if (sum_count[k] < minimum[k]) begin
+        errors++;
+        $display("BENCH FAIL: summary check point '%s' reached %0d times, %0d expected", names[k], sum_count[k],
+                 minimum[k]);
+      end
+    end
+    $display("summary: %0d runs, refusals seen in the read sequences after resets: %0d", sum_runs, sum_count[SC_BRACKET]);
+  endtask
+
   function automatic string case_path(string name);
     string given;
     if ($value$plusargs("cases=%s", given)) return {given, "/", name, ".hex"};
@@ -2454,6 +2990,7 @@
       "review": test_review();
       "hazards": test_hazards();
       "window": test_window();
+      "summary": test_summary();
       default: check(1'b0, $sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/xcheck/mbist_xcheck_tb.sv
+++ b/tb/xcheck/mbist_xcheck_tb.sv
@@ -12,7 +12,7 @@
 
   localparam logic [13:0] ID = 14'h0000;
   localparam logic [13:0] STATUS = 14'h0008;
-  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4D42_0002;
   localparam logic [31:0] STATUS_READY = 32'h0000_000C;
 
   logic        test_clk = 1'b0;
