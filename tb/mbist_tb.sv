`timescale 1ns/1ps

module mbist_tb;

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CTRL = 14'h0004;
  localparam logic [13:0] STATUS = 14'h0008;
  localparam logic [13:0] PROGRAM = 14'h000C;
  localparam logic [13:0] DESC = 14'h0010;
  localparam logic [13:0] LOG_STATUS = 14'h0030;
  localparam logic [13:0] LOG_DATA_LO = 14'h0034;
  localparam logic [13:0] LOG_DATA_HI = 14'h0038;
  localparam logic [13:0] RESULT_COUNT = 14'h0100;
  localparam logic [13:0] RESULT_SENT = 14'h0104;
  localparam logic [13:0] DROPS = 14'h0110;
  localparam logic [13:0] FAILS = 14'h0120;
  localparam logic [13:0] STALLS = 14'h0130;
  localparam logic [13:0] PROGRAM_STORE = 14'h1000;
  localparam logic [13:0] RESULTS = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] ABORTED = 32'h2;
  localparam logic [31:0] TEST_READY = 32'h4;
  localparam logic [31:0] APB_READY = 32'h8;
  localparam logic [31:0] PROGRAM_MASK = 32'h0001_3F3F;
  localparam logic [31:0] DESC_MASK = 32'h7FFF_FF0F;

  localparam int STUCK = 0;
  localparam int ROW_STUCK = 1;
  localparam int COL_STUCK = 2;
  localparam int COUPLING = 3;
  localparam int MISSING_WORD = 4;
  localparam int EXTRA_WORD = 5;

  localparam logic [7:0] TAG_PROGRAM = 8'h01;
  localparam logic [7:0] TAG_RUN = 8'h02;
  localparam logic [7:0] TAG_FAULT = 8'h03;
  localparam logic [7:0] TAG_EXPECT_FUSE = 8'h10;
  localparam logic [7:0] TAG_EXPECT_LOG = 8'h11;
  localparam logic [7:0] TAG_EXPECT_FAILS = 8'h12;
  localparam logic [7:0] TAG_EXPECT_OPS = 8'h13;
  localparam logic [7:0] TAG_RUN_END = 8'h0F;
  localparam logic [7:0] TAG_END = 8'hFF;
  localparam int CASE_WORDS = 16384;

  // clocks and resets
  logic test_clk;
  logic apb_pclk;
  logic test_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  real  test_period;
  real  apb_period;
  real  apb_phase;
  logic monitor_on = 1'b0;

  // test buses
  logic [7:0]  bus_sel [4];
  logic [8:0]  bus_addr [4];
  logic [63:0] bus_wdata [4];
  logic        bus_me [4];
  logic        bus_we [4];
  logic        bus_re [4];
  logic [63:0] bus_rdata [4];
  logic        bus_rvalid [4];

  // apb, fuse link, scan
  logic [13:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] fuse_data;
  logic        fuse_valid;
  logic        fuse_ready;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        scan_mode;

  // run set-up shared with the collars
  logic [63:0] program_words [64];
  logic [31:0] run_program;
  logic [31:0] run_desc [4];
  logic [63:0] run_faults [4][64];
  int          run_fault_count [4];
  logic        run_never_answer [4];
  int          collar_load [4];

  // collar observations
  int          op_count [4];
  int          first_op_cycle [4];
  int          last_op_cycle [4];
  logic        sequence_done [4];
  int          predicted_fails [4];
  int          predicted_log_count [4];
  int          collar_errors [4];
  int          collar_checks [4];

  // expected results of the run being set up
  logic [63:0] run_fuse [$];
  logic [63:0] run_log [4][$];
  int          run_fails [4];
  int          run_ops [4];

  // fuse words since the last test-domain reset
  logic [63:0] fuse_expected [$];
  int          fuse_base = 0;
  int          fuse_checked = 0;

  // case file
  logic [63:0] case_words [CASE_WORDS];
  int          case_runs [$];
  int          case_programs [$];
  int          loaded_program;
  string       case_name;

  string       test_name;
  int          slots = 64;
  int          case_limit = CASE_WORDS;
  int unsigned seed;
  int unsigned random_state;
  int          errors = 0;
  int          checks = 0;
  int          watchdog_us;
  logic [15:0] last_drops [4];

  mbist dut (
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .bus0_sel   (bus_sel[0]),
    .bus0_addr  (bus_addr[0]),
    .bus0_wdata (bus_wdata[0]),
    .bus0_me    (bus_me[0]),
    .bus0_we    (bus_we[0]),
    .bus0_re    (bus_re[0]),
    .bus0_rdata (bus_rdata[0]),
    .bus0_rvalid(bus_rvalid[0]),
    .bus1_sel   (bus_sel[1]),
    .bus1_addr  (bus_addr[1]),
    .bus1_wdata (bus_wdata[1]),
    .bus1_me    (bus_me[1]),
    .bus1_we    (bus_we[1]),
    .bus1_re    (bus_re[1]),
    .bus1_rdata (bus_rdata[1]),
    .bus1_rvalid(bus_rvalid[1]),
    .bus2_sel   (bus_sel[2]),
    .bus2_addr  (bus_addr[2]),
    .bus2_wdata (bus_wdata[2]),
    .bus2_me    (bus_me[2]),
    .bus2_we    (bus_we[2]),
    .bus2_re    (bus_re[2]),
    .bus2_rdata (bus_rdata[2]),
    .bus2_rvalid(bus_rvalid[2]),
    .bus3_sel   (bus_sel[3]),
    .bus3_addr  (bus_addr[3]),
    .bus3_wdata (bus_wdata[3]),
    .bus3_me    (bus_me[3]),
    .bus3_we    (bus_we[3]),
    .bus3_re    (bus_re[3]),
    .bus3_rdata (bus_rdata[3]),
    .bus3_rvalid(bus_rvalid[3]),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .fuse_data  (fuse_data),
    .fuse_valid (fuse_valid),
    .fuse_ready (fuse_ready),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode)
  );

  for (genvar n = 0; n < 4; n++) begin : g_bus
    mbist_collar #(.BUS(n)) u_collar (
      .clk                (test_clk),
      .rst_n              (test_rst_n),
      .scan_mode          (scan_mode),
      .monitor_on         (monitor_on),
      .sel                (bus_sel[n]),
      .addr               (bus_addr[n]),
      .wdata              (bus_wdata[n]),
      .me                 (bus_me[n]),
      .we                 (bus_we[n]),
      .re                 (bus_re[n]),
      .rdata              (bus_rdata[n]),
      .rvalid             (bus_rvalid[n]),
      .load               (collar_load[n]),
      .desc               (run_desc[n]),
      .first              (run_program[5:0]),
      .last               (run_program[13:8]),
      .program_words      (program_words),
      .fault_words        (run_faults[n]),
      .fault_count        (run_fault_count[n]),
      .never_answer       (run_never_answer[n]),
      .op_count           (op_count[n]),
      .first_op_cycle     (first_op_cycle[n]),
      .last_op_cycle      (last_op_cycle[n]),
      .sequence_done      (sequence_done[n]),
      .predicted_fails    (predicted_fails[n]),
      .predicted_log_count(predicted_log_count[n]),
      .errors             (collar_errors[n]),
      .checks             (collar_checks[n])
    );
  end

  mbist_fuse_sink u_fuse (
    .clk       (test_clk),
    .rst_n     (test_rst_n),
    .scan_mode (scan_mode),
    .monitor_on(monitor_on),
    .data      (fuse_data),
    .valid     (fuse_valid),
    .ready     (fuse_ready)
  );

  mbist_apb_master u_apb (
    .pclk      (apb_pclk),
    .presetn   (apb_presetn),
    .monitor_on(monitor_on),
    .paddr     (apb_paddr),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  // clocks
  initial begin
    test_clk = 1'b0;
    #0.5;
    forever begin
      real high;
      high = real'(int'(test_period * 500.0)) / 1000.0;
      test_clk = 1'b1;
      #(high);
      test_clk = 1'b0;
      #(test_period - high);
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #0.1;
    #(apb_phase);
    forever begin
      real high;
      high = real'(int'(apb_period * 500.0)) / 1000.0;
      apb_pclk = 1'b1;
      #(high);
      apb_pclk = 1'b0;
      #(apb_period - high);
    end
  end

  // basic utilities

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good) begin
      errors++;
      $error("%s", text);
    end
  endfunction

  function automatic logic [31:0] desc_word(logic enable, int round_trip, int select, int last_address,
                                            int last_bit);
    return {1'b0, 6'(last_bit), 9'(last_address), 8'(select), 4'b0, 3'(round_trip), enable};
  endfunction

  function automatic logic [31:0] program_word(int first, int last, logic log_enable);
    return {15'b0, log_enable, 2'b0, 6'(last), 2'b0, 6'(first)};
  endfunction

  function automatic logic [63:0] fault_word(int kind, int row, int col, int value, int aggressor, int n);
    return {16'h0300, 4'(kind), 9'(row), 6'(col), 1'(value), 9'(aggressor), 19'(n)};
  endfunction

  function automatic logic [63:0] fuse_word(int status, int bus, int select, int rows[$], int cols[$]);
    logic [63:0] word;
    word = {52'b0, 8'(select), 2'(bus), 2'(status)};
    foreach (rows[k]) begin
      word[12 + 10 * k] = 1'b1;
      word[13 + 10 * k +: 9] = 9'(rows[k]);
    end
    foreach (cols[k]) begin
      word[32 + 7 * k] = 1'b1;
      word[33 + 7 * k +: 6] = 6'(cols[k]);
    end
    return word;
  endfunction

  function automatic int ops_of(int n);
    int total;
    total = 0;
    if (!run_desc[n][0]) return 0;
    for (int e = int'(run_program[5:0]); e <= int'(run_program[13:8]); e++)
      total += int'(program_words[e][5:3]) + 1;
    return total * (int'(run_desc[n][24:16]) + 1);
  endfunction

  function automatic logic [63:0] predicted_record(int n, int k);
    case (n)
      0: return g_bus[0].u_collar.predicted_log[k];
      1: return g_bus[1].u_collar.predicted_log[k];
      2: return g_bus[2].u_collar.predicted_log[k];
      default: return g_bus[3].u_collar.predicted_log[k];
    endcase
  endfunction

  // first and last operation cycles of element k on bus n, and idle cycles inside it
  function automatic int element_start_of(int n, int k);
    case (n)
      0: return g_bus[0].u_collar.element_start[k];
      1: return g_bus[1].u_collar.element_start[k];
      2: return g_bus[2].u_collar.element_start[k];
      default: return g_bus[3].u_collar.element_start[k];
    endcase
  endfunction

  function automatic int element_end_of(int n, int k);
    case (n)
      0: return g_bus[0].u_collar.element_end[k];
      1: return g_bus[1].u_collar.element_end[k];
      2: return g_bus[2].u_collar.element_end[k];
      default: return g_bus[3].u_collar.element_end[k];
    endcase
  endfunction

  function automatic int element_gaps_of(int n, int k);
    case (n)
      0: return g_bus[0].u_collar.element_gaps[k];
      1: return g_bus[1].u_collar.element_gaps[k];
      2: return g_bus[2].u_collar.element_gaps[k];
      default: return g_bus[3].u_collar.element_gaps[k];
    endcase
  endfunction

  function automatic int first_enabled();
    for (int n = 0; n < 4; n++) if (run_desc[n][0]) return n;
    return 0;
  endfunction


  // apb accesses go through one process, so the access code is built once

  logic        op_write;
  logic [13:0] op_address;
  logic [31:0] op_wdata;
  logic        op_now;
  logic        op_checked;
  logic        op_refused;
  logic        op_compare;
  logic [31:0] op_expect;
  logic [31:0] op_mask;
  logic [31:0] op_rdata;
  logic        op_error;
  logic        op_lost;
  int          op_posted = 0;
  int          op_served = 0;
  logic        op_lock = 1'b0;

  initial forever begin
    wait (op_posted != op_served);
    u_apb.access(op_write, op_address, op_wdata, op_now, op_rdata, op_error, op_lost);
    if (!op_write && !op_lost && !op_error && op_address[13:2] == STATUS[13:2] && !op_rdata[3])
      check(op_rdata[0], $sformatf("STATUS %h: APB_READY 0 with BUSY 0", op_rdata));
    if (!op_write && !op_lost && op_error)
      check(op_rdata == 0, $sformatf("refused read of %04h returned %h", op_address, op_rdata));
    if (op_checked) begin
      check(!op_lost, $sformatf("access to %04h lost", op_address));
      check(op_error == op_refused, $sformatf("%s %04h (data %h): pslverr %b, expected %b",
                                              op_write ? "write to" : "read of", op_address,
                                              op_write ? op_wdata : op_rdata, op_error, op_refused));
    end
    if (op_compare)
      check((op_rdata & op_mask) == (op_expect & op_mask),
            $sformatf("read of %04h gave %h, expected %h (mask %h)", op_address, op_rdata, op_expect, op_mask));
    op_served = op_posted;
  end

  task automatic post(input logic write, input logic [13:0] address, input logic [31:0] wdata, input bit now,
                      input bit checked, input bit refused);
    while (op_lock) wait (!op_lock);
    op_lock = 1'b1;
    op_write = write;
    op_address = address;
    op_wdata = wdata;
    op_now = now;
    op_checked = checked;
    op_refused = refused;
    op_compare = 1'b0;
    op_posted++;
    wait (op_served == op_posted);
  endtask

  task automatic raw_access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                            input bit now, output logic [31:0] rdata, output logic error, output logic lost);
    post(write, address, wdata, now, 1'b0, 1'b0);
    rdata = op_rdata;
    error = op_error;
    lost = op_lost;
    op_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data, input bit refused = 1'b0);
    post(1'b1, address, data, 1'b0, 1'b1, refused);
    op_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data, input bit refused = 1'b0);
    post(1'b0, address, 32'h0, 1'b0, 1'b1, refused);
    data = op_rdata;
    op_lock = 1'b0;
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    while (op_lock) wait (!op_lock);
    op_lock = 1'b1;
    op_write = 1'b0;
    op_address = address;
    op_now = 1'b0;
    op_checked = 1'b1;
    op_refused = 1'b0;
    op_compare = 1'b1;
    op_expect = value;
    op_mask = mask;
    op_posted++;
    wait (op_served == op_posted);
    op_lock = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  task automatic write_store(input int element, input logic [63:0] word, input bit refused = 1'b0);
    reg_write(PROGRAM_STORE + 14'(8 * element), word[31:0], refused);
    reg_write(PROGRAM_STORE + 14'(8 * element + 4), word[63:32], refused);
  endtask

  task automatic read_store(input int element, output logic [63:0] word);
    reg_read(PROGRAM_STORE + 14'(8 * element), word[31:0]);
    reg_read(PROGRAM_STORE + 14'(8 * element + 4), word[63:32]);
  endtask

  // the tasks below each run in one process of their own, so that Verilator builds their code once
  // instead of inlining it at every call

  task automatic load_program_body(input int count);
    for (int k = 0; k < count; k++) write_store(k, program_words[k]);
    loaded_program = -1;
  endtask

  int load_program_posted = 0;
  int load_program_served = 0;
  int load_program_count;

  initial forever begin
    wait (load_program_posted != load_program_served);
    load_program_body(load_program_count);
    load_program_served = load_program_posted;
  end

  task automatic load_program(input int count);
    load_program_count = count;
    load_program_posted++;
    wait (load_program_served == load_program_posted);
  endtask

  task automatic check_store_body(input int count);
    logic [63:0] word;
    for (int k = 0; k < count; k++) begin
      read_store(k, word);
      check(word == program_words[k],
            $sformatf("program store element %0d reads %h, %h was written", k, word, program_words[k]));
    end
  endtask

  int check_store_posted = 0;
  int check_store_served = 0;
  int check_store_count;

  initial forever begin
    wait (check_store_posted != check_store_served);
    check_store_body(check_store_count);
    check_store_served = check_store_posted;
  end

  task automatic check_store(input int count);
    check_store_count = count;
    check_store_posted++;
    wait (check_store_served == check_store_posted);
  endtask

  // poll STATUS until (STATUS & mask) == value
  task automatic wait_status_body(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                                  input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if ($realtime - start > limit_ns) begin
        check(1'b0, $sformatf("%s: STATUS %h after %0.0f ns", what, status, limit_ns));
        break;
      end
      repeat (3) @(posedge apb_pclk);
    end
  endtask

  int wait_status_posted = 0;
  int wait_status_served = 0;
  logic [31:0] wait_status_mask;
  logic [31:0] wait_status_value;
  real wait_status_limit_ns;
  string wait_status_what;

  initial forever begin
    wait (wait_status_posted != wait_status_served);
    wait_status_body(wait_status_mask, wait_status_value, wait_status_limit_ns, wait_status_what);
    wait_status_served = wait_status_posted;
  end

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string what);
    wait_status_mask = mask;
    wait_status_value = value;
    wait_status_limit_ns = limit_ns;
    wait_status_what = what;
    wait_status_posted++;
    wait (wait_status_served == wait_status_posted);
  endtask

  task automatic wait_ready(input string what);
    wait_status(BUSY | TEST_READY | APB_READY, TEST_READY | APB_READY, 20000.0, what);
  endtask

  // resets, asserted away from clock edges

  task automatic pulse_test_reset(input real width = 40.0);
    test_rst_n = 1'b0;
    #(width);
    test_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real width = 40.0);
    apb_presetn = 1'b0;
    #(width);
    apb_presetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input real width = 40.0);
    test_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(width);
    test_rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  task automatic after_test_edge();
    @(posedge test_clk);
    #(0.3 + real'(random_range(0, 400)) / 100.0);
  endtask

  // the collars are set up again while the enables are held low
  task automatic test_reset_and_arm(input bit both = 1'b0);
    realtime start;
    start = $realtime;
    test_rst_n = 1'b0;
    if (both) apb_presetn = 1'b0;
    arm_collars();
    #(40.0 - ($realtime - start));
    test_rst_n = 1'b1;
    if (both) apb_presetn = 1'b1;
  endtask

  task automatic wait_ops_body(input int n, input int threshold);
    realtime start;
    start = $realtime;
    while (op_count[n] <= threshold) begin
      if ($realtime - start > real'(threshold + 3000) * test_period * 3.0) begin
        check(1'b0, $sformatf("bus %0d stopped at %0d operations, waiting for %0d", n, op_count[n], threshold));
        break;
      end
      @(posedge test_clk);
    end
  endtask

  int wait_ops_posted = 0;
  int wait_ops_served = 0;
  int wait_ops_n;
  int wait_ops_threshold;

  initial forever begin
    wait (wait_ops_posted != wait_ops_served);
    wait_ops_body(wait_ops_n, wait_ops_threshold);
    wait_ops_served = wait_ops_posted;
  end

  task automatic wait_ops(input int n, input int threshold);
    wait_ops_n = n;
    wait_ops_threshold = threshold;
    wait_ops_posted++;
    wait (wait_ops_served == wait_ops_posted);
  endtask

  // one access left in flight, for a reset to land on
  task automatic access_in_flight(input logic [13:0] address);
    fork
      begin
        logic [31:0] data;
        logic error;
        logic lost;
        raw_access(1'b0, address, 32'h0, 1'b0, data, error, lost);
      end
    join_none
    wait (apb_psel);
    #(real'(random_range(10, 390)) / 10.0);
  endtask

  // fuse words

  always @(negedge test_rst_n) begin
    if (monitor_on) begin
      #0.01;
      for (int n = 0; n < 4; n++)
        check(!bus_me[n] && !bus_we[n] && !bus_re[n],
              $sformatf("bus %0d enables not low at once after test_rst_n fell", n));
      check(!fuse_valid, "fuse_valid not low at once after test_rst_n fell");

      // words not yet sent are lost with the results table pointers
      compare_fuse();
      check(u_fuse.count - fuse_base <= fuse_expected.size(), "more fuse words than expected at a test-domain reset");
      fuse_expected.delete();
      fuse_base = u_fuse.count;
      fuse_checked = 0;
    end
  end

  function automatic void compare_fuse();
    while (fuse_base + fuse_checked < u_fuse.count) begin
      if (fuse_checked >= fuse_expected.size()) begin
        check(1'b0, $sformatf("unexpected fuse word %h (word %0d since reset)",
                              u_fuse.words[fuse_base + fuse_checked], fuse_checked));
      end else begin
        check(u_fuse.words[fuse_base + fuse_checked] == fuse_expected[fuse_checked],
              $sformatf("fuse word %0d since reset is %h, expected %h", fuse_checked,
                        u_fuse.words[fuse_base + fuse_checked], fuse_expected[fuse_checked]));
      end
      fuse_checked++;
    end
  endfunction

  task automatic wait_fuse_body(input real limit_ns);
    realtime start;
    start = $realtime;
    while (u_fuse.count - fuse_base < fuse_expected.size() && $realtime - start < limit_ns)
      @(posedge test_clk);
    compare_fuse();
    check(u_fuse.count - fuse_base == fuse_expected.size(),
          $sformatf("%0d fuse words since reset, %0d expected", u_fuse.count - fuse_base,
                    fuse_expected.size()));
  endtask

  int wait_fuse_posted = 0;
  int wait_fuse_served = 0;
  real wait_fuse_limit_ns;

  initial forever begin
    wait (wait_fuse_posted != wait_fuse_served);
    wait_fuse_body(wait_fuse_limit_ns);
    wait_fuse_served = wait_fuse_posted;
  end

  task automatic wait_fuse(input real limit_ns);
    wait_fuse_limit_ns = limit_ns;
    wait_fuse_posted++;
    wait (wait_fuse_served == wait_fuse_posted);
  endtask

  // run set-up

  task automatic clear_run();
    run_fuse.delete();
    for (int n = 0; n < 4; n++) begin
      run_log[n].delete();
      run_fails[n] = -1;
      run_ops[n] = -1;
      run_fault_count[n] = 0;
      run_never_answer[n] = 1'b0;
      run_desc[n] = desc_word(1'b0, 3, 238, 511, 63);
      for (int k = 0; k < slots; k++) run_faults[n][k] = '0;
    end
  endtask

  function automatic void add_fault(int n, int kind, int row, int col, int value, int aggressor = 0,
                                    int number = 0);
    run_faults[n][run_fault_count[n]] = fault_word(kind, row, col, value, aggressor, number);
    run_fault_count[n]++;
  endfunction

  function automatic void march_c(int base);
    program_words[base + 0] = 64'h040;
    program_words[base + 1] = 64'h308;
    program_words[base + 2] = 64'h188;
    program_words[base + 3] = 64'h309;
    program_words[base + 4] = 64'h189;
    program_words[base + 5] = 64'h001;
  endfunction

  task automatic arm_collars();
    for (int n = 0; n < 4; n++) collar_load[n]++;
    repeat (2) @(posedge test_clk);
  endtask

  task automatic write_setup_body();
    reg_write(PROGRAM, run_program);
    for (int n = 0; n < 4; n++) reg_write(DESC + 14'(4 * n), run_desc[n]);
  endtask

  int write_setup_posted = 0;
  int write_setup_served = 0;

  initial forever begin
    wait (write_setup_posted != write_setup_served);
    write_setup_body();
    write_setup_served = write_setup_posted;
  end

  task automatic write_setup();
    write_setup_posted++;
    wait (write_setup_served == write_setup_posted);
  endtask

  // expected results of a directed run from the collar predictions; verdict 0 pass or repaired
  // by the row of the first fail, 1 repaired by the column of the first fail, 2 bus error
  task automatic expect_directed_body(input int verdict [4]);
    logic [63:0] record;
    int rows[$];
    int cols[$];
    for (int n = 0; n < 4; n++) begin
      if (!run_desc[n][0]) continue;
      run_ops[n] = ops_of(n);
      rows.delete();
      cols.delete();
      if (verdict[n] == 2) begin
        run_fuse.push_back(fuse_word(3, n, int'(run_desc[n][15:8]), rows, cols));
        continue;
      end
      run_fails[n] = predicted_fails[n];
      if (run_program[16])
        for (int k = 0; k < predicted_log_count[n]; k++) run_log[n].push_back(predicted_record(n, k));
      if (predicted_fails[n] == 0) begin
        run_fuse.push_back(fuse_word(0, n, int'(run_desc[n][15:8]), rows, cols));
      end else begin
        record = predicted_record(n, 0);
        if (verdict[n] == 1) cols.push_back(int'(record[40:35]));
        else rows.push_back(int'(record[27:19]));
        run_fuse.push_back(fuse_word(1, n, int'(run_desc[n][15:8]), rows, cols));
      end
    end
  endtask

  int expect_directed_posted = 0;
  int expect_directed_served = 0;
  int expect_directed_verdict [4];

  initial forever begin
    wait (expect_directed_posted != expect_directed_served);
    expect_directed_body(expect_directed_verdict);
    expect_directed_served = expect_directed_posted;
  end

  task automatic expect_directed(input int verdict [4]);
    expect_directed_verdict = verdict;
    expect_directed_posted++;
    wait (expect_directed_served == expect_directed_posted);
  endtask

  // four buses of March C-, single stuck cells on some, expectations from the collars
  task automatic directed_setup_body(input int words, input logic log_enable, input int faulty_buses,
                                     input int round_trip = 0);
    int verdict [4];
    clear_run();
    march_c(0);
    run_program = program_word(0, 5, log_enable);
    for (int n = 0; n < 4; n++) begin
      run_desc[n] = desc_word(1'b1, (round_trip != 0) ? round_trip : random_range(2, 6),
                              random_range(0, 255), words - 1, 63);
      verdict[n] = 0;
      if (faulty_buses > n) add_fault(n, STUCK, random_range(0, words - 1), random_range(0, 63), 1);
    end
    arm_collars();
    expect_directed(verdict);
  endtask

  int directed_setup_posted = 0;
  int directed_setup_served = 0;
  int directed_setup_words;
  logic directed_setup_log_enable;
  int directed_setup_faulty_buses;
  int directed_setup_round_trip;

  initial forever begin
    wait (directed_setup_posted != directed_setup_served);
    directed_setup_body(directed_setup_words, directed_setup_log_enable, directed_setup_faulty_buses,
                        directed_setup_round_trip);
    directed_setup_served = directed_setup_posted;
  end

  task automatic directed_setup(input int words, input logic log_enable, input int faulty_buses,
                                input int round_trip = 0);
    directed_setup_words = words;
    directed_setup_log_enable = log_enable;
    directed_setup_faulty_buses = faulty_buses;
    directed_setup_round_trip = round_trip;
    directed_setup_posted++;
    wait (directed_setup_served == directed_setup_posted);
  endtask

  // start, completion and checks of one run

  task automatic start_run_body(input bit refused = 1'b0, input bit quick = 1'b0);
    logic [31:0] status;
    reg_write(CTRL, 32'h1, refused);
    if (!refused) foreach (run_fuse[k]) fuse_expected.push_back(run_fuse[k]);
    if (!refused && !quick) begin
      read_status(status);
      check(status[0] == 1'b1, $sformatf("STATUS %h right after an accepted START", status));
      check(status[1] == 1'b0, $sformatf("STATUS %h: ABORTED not cleared by START", status));
    end
  endtask

  int start_run_posted = 0;
  int start_run_served = 0;
  bit start_run_refused;
  bit start_run_quick;

  initial forever begin
    wait (start_run_posted != start_run_served);
    start_run_body(start_run_refused, start_run_quick);
    start_run_served = start_run_posted;
  end

  task automatic start_run(input bit refused = 1'b0, input bit quick = 1'b0);
    start_run_refused = refused;
    start_run_quick = quick;
    start_run_posted++;
    wait (start_run_served == start_run_posted);
  endtask

  function automatic real run_bound_ns();
    int most;
    most = 0;
    for (int n = 0; n < 4; n++) if (ops_of(n) > most) most = ops_of(n);
    return real'(3 * most + 4 * 512 + 4000) * test_period + 5000.0;
  endfunction

  task automatic wait_run_end_body(input real limit_ns, output bit ended);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    ended = 1'b0;
    forever begin
      read_status(status);
      if (!status[0]) begin
        ended = 1'b1;
        break;
      end
      if ($realtime - start > limit_ns) begin
        check(1'b0, $sformatf("run did not end within %0.0f ns (watchdog)", limit_ns));
        break;
      end
      repeat (4) @(posedge apb_pclk);
    end
  endtask

  int wait_run_end_posted = 0;
  int wait_run_end_served = 0;
  real wait_run_end_limit_ns;
  bit wait_run_end_ended;

  initial forever begin
    wait (wait_run_end_posted != wait_run_end_served);
    wait_run_end_body(wait_run_end_limit_ns, wait_run_end_ended);
    wait_run_end_served = wait_run_end_posted;
  end

  task automatic wait_run_end(input real limit_ns, output bit ended);
    wait_run_end_limit_ns = limit_ns;
    wait_run_end_posted++;
    wait (wait_run_end_served == wait_run_end_posted);
    ended = wait_run_end_ended;
  endtask

  task automatic drain_log_body(output logic [63:0] records [$], input int most = 100000);
    logic [31:0] held;
    logic [31:0] low;
    logic [31:0] high;
    records.delete();
    repeat (15) @(posedge apb_pclk);
    forever begin
      reg_read(LOG_STATUS, held);
      check(held[31:10] == 0 && held[9:0] <= 512, $sformatf("LOG_STATUS %h", held));
      if (held[9:0] == 0 || records.size() >= most) break;
      for (int k = 0; k < int'(held[9:0]) && records.size() < most; k++) begin
        reg_read(LOG_DATA_LO, low);
        reg_read(LOG_DATA_HI, high);
        records.push_back({high, low});
      end
    end
  endtask

  int drain_log_posted = 0;
  int drain_log_served = 0;
  logic [63:0] drain_log_records [$];
  int drain_log_most;

  initial forever begin
    wait (drain_log_posted != drain_log_served);
    drain_log_body(drain_log_records, drain_log_most);
    drain_log_served = drain_log_posted;
  end

  task automatic drain_log(output logic [63:0] records [$], input int most = 100000);
    drain_log_most = most;
    drain_log_posted++;
    wait (drain_log_served == drain_log_posted);
    records = drain_log_records;
  endtask

  // logged records against run_log, per bus
  task automatic check_log_body(input logic [63:0] records [$], input logic [15:0] drops [4]);
    logic [63:0] mine [$];
    int total;
    int failing;
    int position;
    bit exact;
    total = 0;
    failing = 0;
    for (int n = 0; n < 4; n++) begin
      total += run_log[n].size();
      if (run_log[n].size() != 0) failing++;
    end
    exact = failing <= 2 && total <= 512;

    for (int n = 0; n < 4; n++) begin
      mine.delete();
      foreach (records[k]) if (int'(records[k][1:0]) == n) mine.push_back(records[k]);
      if (!run_program[16]) begin
        check(mine.size() == 0 && drops[n] == 0,
              $sformatf("bus %0d: %0d log records and %0d drops with LOG_ENABLE 0", n, mine.size(),
                        drops[n]));
        continue;
      end
      if (exact) begin
        check(drops[n] == 0, $sformatf("bus %0d: %0d log records dropped, none expected", n, drops[n]));
        check(mine.size() == run_log[n].size(),
              $sformatf("bus %0d: %0d log records, %0d expected", n, mine.size(), run_log[n].size()));
        foreach (mine[k]) begin
          if (k >= run_log[n].size()) break;
          check(mine[k] == run_log[n][k], $sformatf("bus %0d log record %0d is %h, expected %h", n, k,
                                                    mine[k], run_log[n][k]));
        end
      end else begin
        position = 0;
        foreach (mine[k]) begin
          while (position < run_log[n].size() && run_log[n][position] != mine[k]) position++;
          check(position < run_log[n].size(),
                $sformatf("bus %0d log record %0d (%h) is not in the expected order", n, k, mine[k]));
          position++;
        end
        $display("bus %0d: %0d log records kept, %0d dropped, of %0d", n, mine.size(), drops[n], run_log[n].size());
        check(mine.size() + int'(drops[n]) == run_log[n].size(),
              $sformatf("bus %0d: %0d logged + %0d dropped, %0d fails expected", n, mine.size(),
                        drops[n], run_log[n].size()));
      end
    end
  endtask

  int check_log_posted = 0;
  int check_log_served = 0;
  logic [63:0] check_log_records [$];
  logic [15:0] check_log_drops [4];

  initial forever begin
    wait (check_log_posted != check_log_served);
    check_log_body(check_log_records, check_log_drops);
    check_log_served = check_log_posted;
  end

  task automatic check_log(input logic [63:0] records [$], input logic [15:0] drops [4]);
    check_log_records = records;
    check_log_drops = drops;
    check_log_posted++;
    wait (check_log_served == check_log_posted);
  endtask

  // element starts against the hand-over rule, exact on a bus that did not stall and a lower bound on one
  // that did; the result tells whether no bus waited at any boundary
  function automatic bit check_hand_over(int stalls [4]);
    int first;
    int last;
    int latest;
    int handed;
    int own;
    int bound;
    bit gapless;
    first = int'(run_program[5:0]);
    last = int'(run_program[13:8]);
    gapless = 1'b1;
    for (int n = 0; n < 4; n++)
      if (run_desc[n][0] && (!sequence_done[n] || op_count[n] != ops_of(n))) return 1'b0;

    for (int n = 0; n < 4; n++) begin
      if (!run_desc[n][0]) continue;
      check(element_start_of(n, first) == element_start_of(first_enabled(), first),
            $sformatf("bus %0d started element %0d in cycle %0d, bus %0d in cycle %0d", n, first,
                      element_start_of(n, first), first_enabled(), element_start_of(first_enabled(), first)));
      for (int k = first; k <= last; k++) begin
        if (stalls[n] == 0)
          check(element_gaps_of(n, k) == 0,
                $sformatf("bus %0d: %0d cycles without an operation inside element %0d with no stall", n,
                          element_gaps_of(n, k), k));
        if (k == first) continue;
        if (k == first + 1) begin
          handed = element_start_of(n, first) + 3;
        end else begin
          latest = 0;
          for (int b = 0; b < 4; b++)
            if (run_desc[b][0] && element_start_of(b, k - 1) > latest) latest = element_start_of(b, k - 1);
          handed = latest + 5;
        end
        own = element_end_of(n, k - 1) + 1;
        bound = (handed > own) ? handed : own;
        if (handed > own) gapless = 1'b0;
        if (stalls[n] == 0)
          check(element_start_of(n, k) == bound,
                $sformatf("bus %0d started element %0d in cycle %0d, the hand-over rule gives %0d (%0d, %0d)", n,
                          k, element_start_of(n, k), bound, handed, own));
        else
          check(element_start_of(n, k) >= bound,
                $sformatf("bus %0d started element %0d in cycle %0d, before %0d that the hand-over rule allows",
                          n, k, element_start_of(n, k), bound));
      end
    end
    return gapless;
  endfunction

  // checks after BUSY has cleared at the end of a run
  task automatic finish_run_body(input bit wait_words = 1'b1, input bit keep_log = 1'b0);
    logic [31:0] data;
    logic [15:0] drops [4];
    logic [15:0] final_drops [4];
    logic [31:0] final_held;
    logic [63:0] records [$];
    int stalls [4];
    bit lockstep;
    bit gapless;
    lockstep = 1'b1;

    // log count and drops are final once BUSY reads 0
    reg_read(LOG_STATUS, final_held);
    for (int n = 0; n < 4; n++) begin
      reg_read(DROPS + 14'(4 * n), data);
      final_drops[n] = data[15:0];
    end

    if (wait_words) wait_fuse(5000.0 + 64.0 * test_period * real'(fuse_expected.size() - fuse_checked));

    reg_read(RESULT_COUNT, data);
    check(data == 32'(fuse_expected.size() & 16'hFFFF),
          $sformatf("RESULT_COUNT %0d, %0d words expected since reset", data, fuse_expected.size()));

    for (int n = 0; n < 4; n++) begin
      reg_read(FAILS + 14'(4 * n), data);
      if (run_fails[n] >= 0)
        check(data == 32'(run_fails[n]), $sformatf("BUS%0d_FAILS %0d, expected %0d", n, data, run_fails[n]));
      if (!run_desc[n][0]) check(data == 0, $sformatf("BUS%0d_FAILS %0d on a disabled bus", n, data));
      reg_read(DROPS + 14'(4 * n), data);
      check(data[31:16] == 0, $sformatf("BUS%0d_DROPS %h", n, data));
      check(data[15:0] == final_drops[n], $sformatf("BUS%0d_DROPS %0d after the run, %0d when BUSY cleared", n,
                                                     data[15:0], final_drops[n]));
      drops[n] = data[15:0];
      last_drops[n] = data[15:0];
      reg_read(STALLS + 14'(4 * n), data);
      check(data[31:16] == 0, $sformatf("BUS%0d_STALLS %h", n, data));
      stalls[n] = int'(data[15:0]);
      if (run_desc[n][0]) begin
        check(sequence_done[n], $sformatf("bus %0d: run ended after %0d of %0d operations", n,
                                          op_count[n], ops_of(n)));
        if (run_ops[n] >= 0)
          check(op_count[n] == run_ops[n], $sformatf("bus %0d: %0d operations, expected %0d", n,
                                                     op_count[n], run_ops[n]));
        if (data != 0 || op_count[n] != ops_of(n) || ops_of(n) != ops_of(first_enabled())) lockstep = 1'b0;
      end else begin
        check(op_count[n] == 0, $sformatf("bus %0d: %0d operations while disabled", n, op_count[n]));
      end
    end

    gapless = check_hand_over(stalls);

    // with no stall anywhere, equal memories and elements longer than the hand-over, each bus issues every cycle
    for (int n = 0; n < 4; n++)
      if (lockstep && gapless && run_desc[n][0] && op_count[n] > 0)
        check(last_op_cycle[n] - first_op_cycle[n] + 1 == op_count[n],
              $sformatf("bus %0d: %0d operations over %0d cycles with no stall", n, op_count[n],
                        last_op_cycle[n] - first_op_cycle[n] + 1));

    if (!keep_log) begin
      drain_log(records);
      check(records.size() == int'(final_held[9:0]),
            $sformatf("%0d log records drained, LOG_STATUS was %0d when BUSY cleared", records.size(),
                      final_held[9:0]));
      check_log(records, drops);
    end
  endtask

  int finish_run_posted = 0;
  int finish_run_served = 0;
  bit finish_run_wait_words;
  bit finish_run_keep_log;

  initial forever begin
    wait (finish_run_posted != finish_run_served);
    finish_run_body(finish_run_wait_words, finish_run_keep_log);
    finish_run_served = finish_run_posted;
  end

  task automatic finish_run(input bit wait_words = 1'b1, input bit keep_log = 1'b0);
    finish_run_wait_words = wait_words;
    finish_run_keep_log = keep_log;
    finish_run_posted++;
    wait (finish_run_served == finish_run_posted);
  endtask

  task automatic execute_run_body(input bit wait_words = 1'b1, input bit refuse_midway = 1'b0);
    bit ended;
    write_setup();
    start_run();
    if (refuse_midway) begin
      repeat (random_range(3, 40)) @(posedge apb_pclk);
      reg_write(CTRL, 32'h1, 1'b1);
      reg_write(PROGRAM, run_program, 1'b1);
    end
    wait_run_end(run_bound_ns(), ended);
    if (ended) finish_run(wait_words);
  endtask

  int execute_run_posted = 0;
  int execute_run_served = 0;
  bit execute_run_wait_words;
  bit execute_run_refuse_midway;

  initial forever begin
    wait (execute_run_posted != execute_run_served);
    execute_run_body(execute_run_wait_words, execute_run_refuse_midway);
    execute_run_served = execute_run_posted;
  end

  task automatic execute_run(input bit wait_words = 1'b1, input bit refuse_midway = 1'b0);
    execute_run_wait_words = wait_words;
    execute_run_refuse_midway = refuse_midway;
    execute_run_posted++;
    wait (execute_run_served == execute_run_posted);
  endtask

  // case files

  task automatic load_case(input string name);
    int file;
    int index;
    logic [7:0] tag;
    case_name = name;
    case_runs.delete();
    case_programs.delete();
    loaded_program = -1;
    file = $fopen(name, "r");
    check(file != 0, $sformatf("case file %s cannot be read", name));
    if (file == 0) return;
    $fclose(file);
    for (int k = 0; k < case_limit; k++) case_words[k] = 64'hFF00_0000_0000_0000;
    $readmemh(name, case_words);

    index = 0;
    forever begin
      tag = case_words[index][63:56];
      if (tag == TAG_END) break;
      if (tag == TAG_PROGRAM) begin
        case_programs.push_back(index);
        index += 1 + int'(case_words[index][6:0]);
      end else if (tag == TAG_RUN) begin
        case_runs.push_back(index);
        index += 5;
        while (index < CASE_WORDS && case_words[index][63:56] != TAG_RUN_END) begin
          case (case_words[index][63:56])
            TAG_FAULT, TAG_EXPECT_FAILS, TAG_EXPECT_OPS: index += 1;
            TAG_EXPECT_FUSE, TAG_EXPECT_LOG: index += 2;
            default: begin
              check(1'b0, $sformatf("%s word %0d: tag %02h inside a run", name, index,
                                    case_words[index][63:56]));
              return;
            end
          endcase
        end
        index++;
      end else begin
        check(1'b0, $sformatf("%s word %0d: unknown tag %02h", name, index, tag));
        return;
      end
      if (index >= CASE_WORDS) begin
        check(1'b0, $sformatf("%s has no END tag", name));
        return;
      end
    end
    check(case_runs.size() > 0, $sformatf("%s holds no run", name));
    $display("case %s: %0d runs", name, case_runs.size());
  endtask

  // program record in force at a run
  function automatic int program_of(int run);
    int found;
    found = -1;
    foreach (case_programs[k]) if (case_programs[k] < case_runs[run]) found = case_programs[k];
    return found;
  endfunction

  task automatic case_setup_body(input int run);
    int index;
    int at;
    int bus;
    logic [63:0] word;
    clear_run();

    at = program_of(run);
    check(at >= 0, $sformatf("%s run %0d has no program", case_name, run));
    if (at >= 0 && at != loaded_program) begin
      for (int k = 0; k < int'(case_words[at][6:0]); k++) program_words[k] = case_words[at + 1 + k];
      load_program(int'(case_words[at][6:0]));
      loaded_program = at;
    end

    index = case_runs[run];
    run_program = case_words[index][31:0];
    for (int n = 0; n < 4; n++) run_desc[n] = case_words[index + 1 + n][31:0];
    index += 5;
    while (case_words[index][63:56] != TAG_RUN_END) begin
      word = case_words[index];
      bus = int'(word[49:48]);
      case (word[63:56])
        TAG_FAULT: begin
          check(run_fault_count[bus] < 64, "more than 64 faults on one bus");
          if (run_fault_count[bus] < 64) begin
            run_faults[bus][run_fault_count[bus]] = word;
            run_fault_count[bus]++;
          end
          index += 1;
        end
        TAG_EXPECT_FUSE: begin
          run_fuse.push_back(case_words[index + 1]);
          index += 2;
        end
        TAG_EXPECT_LOG: begin
          run_log[bus].push_back(case_words[index + 1]);
          index += 2;
        end
        TAG_EXPECT_FAILS: begin
          run_fails[bus] = int'(word[15:0]);
          index += 1;
        end
        default: begin
          run_ops[bus] = int'(word[31:0]);
          index += 1;
        end
      endcase
    end
    arm_collars();
  endtask

  int case_setup_posted = 0;
  int case_setup_served = 0;
  int case_setup_run;

  initial forever begin
    wait (case_setup_posted != case_setup_served);
    case_setup_body(case_setup_run);
    case_setup_served = case_setup_posted;
  end

  task automatic case_setup(input int run);
    case_setup_run = run;
    case_setup_posted++;
    wait (case_setup_served == case_setup_posted);
  endtask

  task automatic play_case_body(input int run, input bit wait_words = 1'b1, input bit refuse_midway = 1'b0);
    $display("%s run %0d at %0t", case_name, run, $realtime);
    case_setup(run);
    execute_run(wait_words, refuse_midway);
  endtask

  int play_case_posted = 0;
  int play_case_served = 0;
  int play_case_run;
  bit play_case_wait_words;
  bit play_case_refuse_midway;

  initial forever begin
    wait (play_case_posted != play_case_served);
    play_case_body(play_case_run, play_case_wait_words, play_case_refuse_midway);
    play_case_served = play_case_posted;
  end

  task automatic play_case(input int run, input bit wait_words = 1'b1, input bit refuse_midway = 1'b0);
    play_case_run = run;
    play_case_wait_words = wait_words;
    play_case_refuse_midway = refuse_midway;
    play_case_posted++;
    wait (play_case_served == play_case_posted);
  endtask

  task automatic play_all(input string name);
    load_case(name);
    for (int k = 0; k < case_runs.size(); k++) play_case(k);
  endtask

  // bring-up

  task automatic power_on();
    test_rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    monitor_on = 1'b1;
    #(real'(random_range(100, 900)) / 10.0);
    if (random_range(0, 1) == 1) begin
      test_rst_n = 1'b1;
      #(real'(random_range(0, 300)) / 10.0);
      apb_presetn = 1'b1;
    end else begin
      apb_presetn = 1'b1;
      #(real'(random_range(0, 300)) / 10.0);
      test_rst_n = 1'b1;
    end
    wait_ready("bring-up");
  endtask

  // checks after a test-domain reset with no run started since
  task automatic check_test_reset_state_body(input bit aborted_run);
    logic [31:0] data;
    wait_ready("after test-domain reset");
    read_status(data);
    if (aborted_run) check(data[1], $sformatf("STATUS %h: ABORTED not set after a reset ended a run", data));
    reg_expect(RESULT_COUNT, 0);
    reg_expect(RESULT_SENT, 0);
    for (int n = 0; n < 4; n++) begin
      reg_expect(DROPS + 14'(4 * n), 0);
      reg_expect(FAILS + 14'(4 * n), 0);
      reg_expect(STALLS + 14'(4 * n), 0);
    end
    reg_expect(LOG_STATUS, 0);
    reg_read(LOG_DATA_LO, data, 1'b1);
    check(u_fuse.count == fuse_base, "fuse word sent after a test-domain reset");
  endtask

  int check_test_reset_state_posted = 0;
  int check_test_reset_state_served = 0;
  bit check_test_reset_state_aborted_run;

  initial forever begin
    wait (check_test_reset_state_posted != check_test_reset_state_served);
    check_test_reset_state_body(check_test_reset_state_aborted_run);
    check_test_reset_state_served = check_test_reset_state_posted;
  end

  task automatic check_test_reset_state(input bit aborted_run);
    check_test_reset_state_aborted_run = aborted_run;
    check_test_reset_state_posted++;
    wait (check_test_reset_state_served == check_test_reset_state_posted);
  endtask

  // workload: March C- throughput, then the model's workload

  task automatic test_workload();
    int cycles;
    logic [31:0] data;
    power_on();

    clear_run();
    march_c(0);
    load_program(6);
    run_program = program_word(0, 5, 1'b1);
    for (int n = 0; n < 4; n++) run_desc[n] = desc_word(1'b1, 2 + n + n / 2, 16 * n + 10, 511, 63);
    arm_collars();
    expect_directed('{0, 0, 0, 0});
    execute_run();

    cycles = last_op_cycle[0] - first_op_cycle[0] + 1;
    $display("FIGURE march_cycles %0d", cycles);
    check(cycles == 5120, $sformatf("March C- over 512 words took %0d cycles on bus 0, 5120 expected", cycles));
    for (int n = 0; n < 4; n++) begin
      reg_read(STALLS + 14'(4 * n), data);
      check(data == 0, $sformatf("BUS%0d_STALLS %0d in the fault-free workload", n, data));
    end

    u_fuse.ready_mode = 0;
    play_all(case_path("workload"));
  endtask

  task automatic test_cases(input string name);
    power_on();
    u_fuse.ready_mode = 0;
    play_all(case_path(name));
  endtask

  // limits, then a full results table behind a low fuse_ready

  task automatic test_limits();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] word;
    int held;
    int prior;
    int unsent;
    bit ended;
    realtime start;
    power_on();
    u_fuse.ready_mode = 0;
    load_case(case_path("limits"));
    play_case(0);

    // stall rate of the fail queue with every read failing
    reg_read(STALLS, data);
    $display("FIGURE stall_cycles_bus0 %0d", data[15:0]);
    $display("FIGURE stall_ops_bus0 %0d", op_count[0]);
    for (int k = 1; k < case_runs.size(); k++) play_case(k);

    load_case(case_path("results"));
    check(case_runs.size() >= 65, $sformatf("%s holds %0d runs, 65 needed", case_name, case_runs.size()));
    if (case_runs.size() < 65) return;
    wait_fuse(2000.0);
    u_fuse.ready_mode = 2;
    repeat (4) @(posedge test_clk);
    held = u_fuse.count;
    for (int k = 0; k < 64; k++) play_case(k, 1'b0);
    check(u_fuse.count == held, "fuse word sent while fuse_ready was low");

    prior = fuse_expected.size();
    for (int k = prior - 256; k < prior; k++) begin
      reg_read(RESULTS + 14'(8 * (k % 256)), word[31:0]);
      reg_read(RESULTS + 14'(8 * (k % 256) + 4), word[63:32]);
      check(word == fuse_expected[k], $sformatf("RESULTS slot %0d is %h, expected %h", k % 256, word,
                                                fuse_expected[k]));
    end

    // the run after 256 unsent words cannot end
    case_setup(64);
    write_setup();
    start_run();
    start = $realtime;
    while ($realtime - start < 4000.0 * test_period) begin
      read_status(status);
      check(status[0], $sformatf("STATUS %h: run ended with 256 words unsent", status));
      if (!status[0]) break;
      repeat (20) @(posedge apb_pclk);
    end
    for (int n = 0; n < 4; n++)
      check(!run_desc[n][0] || sequence_done[n], $sformatf("bus %0d did not finish its March", n));
    reg_expect(RESULT_COUNT, 32'(prior & 16'hFFFF));
    reg_write(CTRL, 32'h1, 1'b1);
    check(u_fuse.count == held, "fuse word sent while fuse_ready was low");

    u_fuse.ready_mode = 1;
    wait_run_end(run_bound_ns(), ended);

    // program store reads while the fuse link still reads the results table
    unsent = fuse_expected.size() - (u_fuse.count - fuse_base);
    $display("%0d fuse words unsent at the program store reads", unsent);
    check(unsent >= 32, $sformatf("only %0d fuse words unsent at the program store reads", unsent));
    check_store(64);

    if (ended) finish_run();
    reg_expect(RESULT_SENT, 32'((u_fuse.count - fuse_base) & 16'hFFFF));
  endtask

  // every register

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] prior;
    logic [63:0] word;
    logic [63:0] records [$];
    logic [13:0] addresses [$];
    int bad [3];
    bit ended;
    int count;
    power_on();

    // reset values
    reg_expect(ID, ID_VALUE);
    reg_expect(CTRL, 0);
    reg_expect(STATUS, TEST_READY | APB_READY);
    reg_expect(PROGRAM, 0);
    for (int n = 0; n < 4; n++) reg_expect(DESC + 14'(4 * n), 0);
    reg_expect(LOG_STATUS, 0);
    reg_expect(RESULT_COUNT, 0);
    reg_expect(RESULT_SENT, 0);
    for (int n = 0; n < 4; n++) begin
      reg_expect(DROPS + 14'(4 * n), 0);
      reg_expect(FAILS + 14'(4 * n), 0);
      reg_expect(STALLS + 14'(4 * n), 0);
    end
    reg_read(LOG_DATA_LO, data, 1'b1);
    reg_read(LOG_DATA_HI, data, 1'b1);

    // byte address bits 1:0 are ignored
    for (int k = 1; k < 4; k++) reg_expect(ID + 14'(k), ID_VALUE);
    reg_write(PROGRAM + 14'd3, program_word(7, 9, 1'b1));
    reg_expect(PROGRAM, program_word(7, 9, 1'b1), PROGRAM_MASK);

    // read and write
    repeat (8) begin
      data = random_next();
      reg_write(PROGRAM, data);
      reg_expect(PROGRAM, data, PROGRAM_MASK);
    end
    for (int n = 0; n < 4; n++) begin
      repeat (4) begin
        data = random_next();
        data[3:1] = 3'(random_range(2, 6));
        reg_write(DESC + 14'(4 * n), data);
        reg_expect(DESC + 14'(4 * n), data, DESC_MASK);
      end
    end

    // round trip outside 2..6 is refused and changes nothing
    bad = '{0, 1, 7};
    for (int n = 0; n < 4; n++) begin
      reg_read(DESC + 14'(4 * n), prior);
      for (int k = 0; k < 3; k++) begin
        data = random_next();
        data[3:1] = 3'(bad[k]);
        reg_write(DESC + 14'(4 * n), data, 1'b1);
        reg_expect(DESC + 14'(4 * n), prior);
      end
    end

    // read-only registers refuse writes
    addresses = '{ID, STATUS, LOG_STATUS, LOG_DATA_LO, LOG_DATA_HI, RESULT_COUNT, RESULT_SENT, RESULTS,
                  RESULTS + 14'h4, RESULTS + 14'h7FC};
    for (int n = 0; n < 4; n++) begin
      addresses.push_back(DROPS + 14'(4 * n));
      addresses.push_back(FAILS + 14'(4 * n));
      addresses.push_back(STALLS + 14'(4 * n));
    end
    foreach (addresses[k]) reg_write(addresses[k], random_next(), 1'b1);
    reg_expect(ID, ID_VALUE);
    reg_expect(STATUS, TEST_READY | APB_READY);
    reg_expect(RESULT_COUNT, 0);
    reg_expect(LOG_STATUS, 0);

    // unmapped addresses
    addresses = '{14'h003C, 14'h0040, 14'h00FC, 14'h0108, 14'h010C, 14'h0140, 14'h0200, 14'h0FFC,
                  14'h1200, 14'h1FFC, 14'h2800, 14'h3000, 14'h3FFC};
    foreach (addresses[k]) begin
      reg_read(addresses[k], data, 1'b1);
      reg_write(addresses[k], random_next(), 1'b1);
    end

    // program store keeps all 64 bits
    for (int k = 0; k < 64; k++) begin
      program_words[k] = {random_next(), random_next()};
      write_store(k, program_words[k]);
    end
    check_store(64);

    // START refusals
    clear_run();
    march_c(0);
    load_program(6);
    run_program = program_word(0, 5, 1'b0);
    write_setup();
    reg_write(CTRL, 32'h1, 1'b1);
    run_desc[2] = desc_word(1'b1, 4, 90, 7, 63);
    run_program = program_word(3, 2, 1'b0);
    write_setup();
    reg_write(CTRL, 32'h1, 1'b1);
    run_program = program_word(0, 5, 1'b0);
    write_setup();
    reg_write(CTRL, 32'h3, 1'b1);
    reg_write(CTRL, 32'h2);
    reg_expect(STATUS, TEST_READY | APB_READY);
    repeat (50) @(posedge test_clk);
    for (int n = 0; n < 4; n++) check(op_count[n] == 0, $sformatf("bus %0d: operations after a refused START", n));

    // refusals while BUSY
    directed_setup(64, 1'b1, 2);
    write_setup();
    start_run();
    reg_write(PROGRAM, program_word(1, 2, 1'b0), 1'b1);
    for (int n = 0; n < 4; n++) reg_write(DESC + 14'(4 * n), desc_word(1'b1, 2, 1, 1, 1), 1'b1);
    reg_write(CTRL, 32'h1, 1'b1);
    write_store(3, 64'h0123_4567_89AB_CDEF, 1'b1);
    reg_read(PROGRAM_STORE, data, 1'b1);
    reg_read(PROGRAM_STORE + 14'd4, data, 1'b1);
    reg_read(RESULTS, data, 1'b1);
    reg_read(RESULTS + 14'd4, data, 1'b1);
    reg_expect(ID, ID_VALUE);
    reg_expect(PROGRAM, run_program, PROGRAM_MASK);
    for (int n = 0; n < 4; n++) reg_expect(DESC + 14'(4 * n), run_desc[n], DESC_MASK);
    reg_expect(CTRL, 0);
    reg_read(LOG_STATUS, data);
    reg_read(RESULT_COUNT, data);
    reg_read(RESULT_SENT, data);
    for (int n = 0; n < 4; n++) begin
      reg_read(FAILS + 14'(4 * n), data);
      reg_read(STALLS + 14'(4 * n), data);
      reg_read(DROPS + 14'(4 * n), data);
    end
    reg_expect(STATUS, BUSY | TEST_READY | APB_READY);
    wait_run_end(run_bound_ns(), ended);
    if (ended) finish_run();
    check_store(6);

    // results table and counters
    reg_expect(RESULT_SENT, 32'(u_fuse.count - fuse_base));
    foreach (fuse_expected[k]) begin
      reg_read(RESULTS + 14'(8 * k), word[31:0]);
      reg_read(RESULTS + 14'(8 * k + 4), word[63:32]);
      check(word == fuse_expected[k], $sformatf("RESULTS slot %0d is %h, expected %h", k, word, fuse_expected[k]));
    end

    // log records held until read
    directed_setup(16, 1'b1, 2);
    write_setup();
    start_run();
    wait_run_end(run_bound_ns(), ended);
    if (ended) finish_run(1'b1, 1'b1);
    count = run_log[0].size() + run_log[1].size();
    repeat (10) @(posedge apb_pclk);
    reg_expect(LOG_STATUS, count);
    drain_log(records);
    check(records.size() == count, $sformatf("%0d log records drained, %0d expected", records.size(), count));
    check_log(records, last_drops);
    reg_read(LOG_DATA_HI, data, 1'b1);
    reg_read(LOG_DATA_LO, data, 1'b1);

    // ABORT stops the run, keeps the words written, and the next START clears ABORTED
    directed_setup(512, 1'b0, 4);
    write_setup();
    prior = 32'(fuse_expected.size());
    reg_expect(RESULT_COUNT, prior);
    reg_write(CTRL, 32'h1);
    wait_ops(0, random_range(200, 3000));
    reg_write(CTRL, 32'h2);
    wait_status(BUSY, 0, 5000.0, "after ABORT");
    reg_expect(STATUS, ABORTED | TEST_READY | APB_READY);
    count = op_count[0];
    repeat (100) @(posedge test_clk);
    for (int n = 0; n < 4; n++)
      check(!sequence_done[n], $sformatf("bus %0d finished its March although aborted", n));
    check(op_count[0] == count, "operations after the run was aborted");
    reg_expect(RESULT_COUNT, prior);
    wait_fuse(3000.0);
    drain_log(records);
    reg_write(CTRL, 32'h2);
    reg_expect(STATUS, ABORTED | TEST_READY | APB_READY);
    directed_setup(8, 1'b1, 1);
    execute_run();
    reg_expect(STATUS, TEST_READY | APB_READY);

    // window refused while the test domain is in reset
    after_test_edge();
    test_rst_n = 1'b0;
    #200;
    reg_expect(STATUS, APB_READY, TEST_READY | APB_READY);
    reg_read(RESULT_COUNT, data, 1'b1);
    reg_read(FAILS, data, 1'b1);
    reg_read(PROGRAM_STORE, data, 1'b1);
    write_store(9, 64'h1, 1'b1);
    reg_read(RESULTS, data, 1'b1);
    reg_write(CTRL, 32'h1, 1'b1);
    reg_expect(ID, ID_VALUE);
    #(real'(random_range(0, 100)) / 10.0);
    test_rst_n = 1'b1;
    check_test_reset_state(1'b0);
    check_store(6);
    directed_setup(8, 1'b1, 3);
    execute_run();
  endtask

  // test-domain reset in mid-run; follow 0 with an access in flight, 1 an access and 2 a START
  // in the first apb_clk cycle after the reset
  task automatic reset_test_mid_run_body(input int follow);
    logic [31:0] data;
    logic error;
    logic lost;
    bit ended;
    $display("test reset mid-run, follow-up %0d, at %0t", follow, $realtime);
    directed_setup(64, 1'b1, 2);
    write_setup();
    start_run();
    wait_ops(0, random_range(20, 600));
    if (follow == 0) access_in_flight(RESULT_COUNT);
    else after_test_edge();
    test_reset_and_arm();
    if (follow == 1) begin
      raw_access(1'b0, RESULT_COUNT, 32'h0, 1'b1, data, error, lost);
      check(!lost && data == 0, $sformatf("RESULT_COUNT read just after test reset: %h (pslverr %b)", data, error));
    end
    if (follow == 2) begin
      raw_access(1'b1, CTRL, 32'h1, 1'b1, data, error, lost);
      check(!lost, "START just after test reset lost");
      if (!error) begin
        $display("START in the first cycle after the test reset was taken");
        foreach (run_fuse[k]) fuse_expected.push_back(run_fuse[k]);
        wait_run_end(run_bound_ns(), ended);
        if (ended) finish_run();
        return;
      end
    end
    check_test_reset_state(1'b1);
    execute_run();
  endtask

  int reset_test_mid_run_posted = 0;
  int reset_test_mid_run_served = 0;
  int reset_test_mid_run_follow;

  initial forever begin
    wait (reset_test_mid_run_posted != reset_test_mid_run_served);
    reset_test_mid_run_body(reset_test_mid_run_follow);
    reset_test_mid_run_served = reset_test_mid_run_posted;
  end

  task automatic reset_test_mid_run(input int follow);
    reset_test_mid_run_follow = follow;
    reset_test_mid_run_posted++;
    wait (reset_test_mid_run_served == reset_test_mid_run_posted);
  endtask

  // what an APB reset leaves: the run that was going finishes and is the only one
  task automatic settle_after_apb_reset_body(input bit writes_refused);
    logic [31:0] status;
    bit tried;
    realtime start;
    tried = !writes_refused;
    start = $realtime;
    forever begin
      read_status(status);
      if (!status[0]) break;
      if (!tried) begin
        reg_write(PROGRAM, run_program, 1'b1);
        reg_write(DESC + 14'(4 * random_range(0, 3)), run_desc[0], 1'b1);
        reg_write(CTRL, 32'h1, 1'b1);
        tried = 1'b1;
      end
      if ($realtime - start > run_bound_ns()) begin
        check(1'b0, "BUSY stuck after an APB reset");
        break;
      end
      repeat (3) @(posedge apb_pclk);
    end
    check(tried, "BUSY cleared prior writes during the run could be tried");
    check(status == (TEST_READY | APB_READY), $sformatf("STATUS %h after APB reset and run end", status));
  endtask

  int settle_after_apb_reset_posted = 0;
  int settle_after_apb_reset_served = 0;
  bit settle_after_apb_reset_writes_refused;

  initial forever begin
    wait (settle_after_apb_reset_posted != settle_after_apb_reset_served);
    settle_after_apb_reset_body(settle_after_apb_reset_writes_refused);
    settle_after_apb_reset_served = settle_after_apb_reset_posted;
  end

  task automatic settle_after_apb_reset(input bit writes_refused);
    settle_after_apb_reset_writes_refused = writes_refused;
    settle_after_apb_reset_posted++;
    wait (settle_after_apb_reset_served == settle_after_apb_reset_posted);
  endtask

  task automatic reset_apb_mid_run_body(input int follow);
    logic [31:0] data;
    logic error;
    logic lost;
    $display("apb reset mid-run, follow-up %0d, at %0t", follow, $realtime);
    directed_setup(64, 1'b1, 3);
    load_program(6);
    write_setup();
    start_run();
    wait_ops(0, random_range(20, 400));
    access_in_flight(RESULT_COUNT);
    apb_presetn = 1'b0;
    #40;
    apb_presetn = 1'b1;
    if (follow == 0) begin
      raw_access(1'b0, ID, 32'h0, 1'b1, data, error, lost);
      check(!lost && !error && data == ID_VALUE,
            $sformatf("ID read just after APB reset: %h (pslverr %b)", data, error));
    end else begin
      raw_access(1'b1, CTRL, 32'h1, 1'b1, data, error, lost);
      check(!lost && error, "START just after APB reset not refused");
    end

    // BUSY holds until the run has ended
    settle_after_apb_reset(1'b1);
    for (int n = 0; n < 4; n++)
      check(sequence_done[n], $sformatf("BUSY cleared after APB reset with bus %0d at %0d of %0d operations",
                                        n, op_count[n], ops_of(n)));
    reg_expect(RESULT_COUNT, 32'(fuse_expected.size()));
    reg_expect(PROGRAM, 0);
    for (int n = 0; n < 4; n++) reg_expect(DESC + 14'(4 * n), 0);
    reg_expect(LOG_STATUS, 0);
    for (int n = 0; n < 4; n++) reg_expect(FAILS + 14'(4 * n), run_fails[n]);
    wait_fuse(5000.0);
    check_store(6);
    repeat (300) @(posedge test_clk);
    for (int n = 0; n < 4; n++) check(op_count[n] == ops_of(n), $sformatf("bus %0d ran again", n));
    check(u_fuse.count - fuse_base == fuse_expected.size(), "extra fuse words after an APB reset");

    directed_setup(8, 1'b0, 1);
    execute_run();
  endtask

  int reset_apb_mid_run_posted = 0;
  int reset_apb_mid_run_served = 0;
  int reset_apb_mid_run_follow;

  initial forever begin
    wait (reset_apb_mid_run_posted != reset_apb_mid_run_served);
    reset_apb_mid_run_body(reset_apb_mid_run_follow);
    reset_apb_mid_run_served = reset_apb_mid_run_posted;
  end

  task automatic reset_apb_mid_run(input int follow);
    reset_apb_mid_run_follow = follow;
    reset_apb_mid_run_posted++;
    wait (reset_apb_mid_run_served == reset_apb_mid_run_posted);
  endtask

  task automatic reset_both_mid_run();
    logic [31:0] data;
    logic error;
    logic lost;
    $display("both resets mid-run at %0t", $realtime);
    directed_setup(64, 1'b1, 4);
    write_setup();
    start_run();
    wait_ops(2, random_range(20, 600));
    access_in_flight(RESULT_COUNT);
    test_reset_and_arm(1'b1);
    raw_access(1'b0, STATUS, 32'h0, 1'b1, data, error, lost);
    check(!lost && !error && data[0], $sformatf("STATUS %h (pslverr %b) just after both resets", data, error));
    wait_ready("after both resets");
    reg_expect(STATUS, TEST_READY | APB_READY);
    reg_expect(PROGRAM, 0);
    for (int n = 0; n < 4; n++) reg_expect(DESC + 14'(4 * n), 0);
    check_test_reset_state(1'b0);
    execute_run();
  endtask

  // a reset in every cycle of a window access
  task automatic reset_in_window_body(input bit test_domain);
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    logic lost;
    realtime asserted;
    realtime left;
    int span;

    program_words[40] = {random_next(), random_next()};
    write_store(40, program_words[40]);
    expected = program_words[40][31:0];
    raw_access(1'b0, PROGRAM_STORE + 14'd320, 32'h0, 1'b0, data, error, lost);
    check(!error && data == expected, "window read prior the sweep");
    span = test_domain ? int'((u_apb.done_time - u_apb.setup_time) / test_period) + 2 : u_apb.last_cycles + 1;
    $display("reset of the %s domain across a window access of %0d cycles at %0t",
             test_domain ? "test" : "APB", span, $realtime);

    for (int k = 0; k <= span; k++) begin
      asserted = 0;
      fork
        begin
          @(posedge apb_pclk);
          #1;
          raw_access(1'b0, PROGRAM_STORE + 14'd320, 32'h0, 1'b1, data, error, lost);
        end
        begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          left = $realtime;
          if (test_domain) begin
            repeat (k) @(posedge test_clk);
            #(0.3 + real'(random_range(0, 300)) / 100.0);
            asserted = $realtime;
            pulse_test_reset();
          end else begin
            repeat (k) @(posedge apb_pclk);
            #(real'(random_range(10, 190)) / 10.0);
            asserted = $realtime;
            pulse_apb_reset();
          end
        end
      join

      if (test_domain) begin
        check(!lost, "window access lost in a test-domain reset");
        if (!error) check(data == expected, $sformatf("window read %h, expected %h", data, expected));
        else check(data == 0, $sformatf("refused window read returned %h", data));

        // the request leaves at the first apb_clk edge of the access; a reset within two test_clk cycles
        // of that finds it not yet served
        check(u_apb.setup_time < left && u_apb.setup_time > left - apb_period,
              $sformatf("window access set up at %0.1f ns, not in the apb_clk cycle before %0.1f ns",
                        u_apb.setup_time, left));
        if (asserted <= left + 2.0 * test_period)
          check(error, $sformatf("window access %0.1f-%0.1f ns got no pslverr, reset %0.1f ns after it left (cycle %0d)",
                                 u_apb.setup_time, u_apb.done_time, asserted - left, k));
        check_test_reset_state(1'b0);
      end else begin
        wait_ready("after APB reset in a window access");
      end
      reg_expect(PROGRAM_STORE + 14'd320, expected);
      directed_setup(4, 1'b0, 1);
      execute_run();
    end
  endtask

  int reset_in_window_posted = 0;
  int reset_in_window_served = 0;
  bit reset_in_window_test_domain;

  initial forever begin
    wait (reset_in_window_posted != reset_in_window_served);
    reset_in_window_body(reset_in_window_test_domain);
    reset_in_window_served = reset_in_window_posted;
  end

  task automatic reset_in_window(input bit test_domain);
    reset_in_window_test_domain = test_domain;
    reset_in_window_posted++;
    wait (reset_in_window_served == reset_in_window_posted);
  endtask

  // a reset in every cycle between START and the test domain taking it
  task automatic reset_in_start_body(input bit test_domain);
    logic [31:0] count;
    int limit;
    limit = test_domain ? int'(100.0 / test_period) + 2 : 5;
    $display("reset of the %s domain across a start handshake at %0t", test_domain ? "test" : "APB", $realtime);
    for (int k = 0; k <= limit; k++) begin
      directed_setup(4, 1'b0, 2);
      write_setup();
      start_run(1'b0, 1'b1);
      if (test_domain) begin
        repeat (k) @(posedge test_clk);
        #(0.3 + real'(random_range(0, 300)) / 100.0);
        test_reset_and_arm();
        check_test_reset_state(1'b1);
        execute_run();
      end else begin
        repeat (k) @(posedge apb_pclk);
        #(real'(random_range(10, 190)) / 10.0);
        pulse_apb_reset();
        settle_after_apb_reset(1'b0);
        reg_read(RESULT_COUNT, count);
        if (op_count[0] == 0) begin
          for (int n = 0; n < 4; n++) check(op_count[n] == 0, $sformatf("bus %0d ran alone", n));
          check(count == 32'(fuse_expected.size() - run_fuse.size()),
                $sformatf("RESULT_COUNT %0d with no run after the APB reset", count));
          repeat (run_fuse.size()) void'(fuse_expected.pop_back());
        end else begin
          for (int n = 0; n < 4; n++) check(sequence_done[n], $sformatf("bus %0d run cut short", n));
          check(count == 32'(fuse_expected.size()), $sformatf("RESULT_COUNT %0d after the APB reset", count));
          finish_run(1'b1, 1'b1);
        end
        wait_fuse(3000.0);
        reg_expect(LOG_STATUS, 0);
        directed_setup(4, 1'b0, 1);
        execute_run();
      end
    end
  endtask

  int reset_in_start_posted = 0;
  int reset_in_start_served = 0;
  bit reset_in_start_test_domain;

  initial forever begin
    wait (reset_in_start_posted != reset_in_start_served);
    reset_in_start_body(reset_in_start_test_domain);
    reset_in_start_served = reset_in_start_posted;
  end

  task automatic reset_in_start(input bit test_domain);
    reset_in_start_test_domain = test_domain;
    reset_in_start_posted++;
    wait (reset_in_start_served == reset_in_start_posted);
  endtask

  // resets at random times and phases of a run
  task automatic reset_random();
    int kind;
    logic [31:0] count;
    for (int k = 0; k < 4; k++) begin
      kind = (k < 3) ? k : random_range(0, 2);
      directed_setup(random_range(1, 40), 1'b1, random_range(0, 4));
      write_setup();
      start_run(1'b0, 1'b1);
      #(real'(random_range(0, 60000)) / 10.0 + real'(random_range(0, 999)) / 1000.0);
      $display("random reset kind %0d at %0t", kind, $realtime);
      case (kind)
        0: begin
          test_reset_and_arm();
          wait_ready("after random test reset");
          check(u_fuse.count == fuse_base, "fuse word sent after a test-domain reset");
        end
        1: begin
          pulse_apb_reset();
          settle_after_apb_reset(1'b0);
          reg_read(RESULT_COUNT, count);
          if (op_count[0] == 0) begin
            check(count == 32'(fuse_expected.size() - run_fuse.size()),
                  $sformatf("RESULT_COUNT %0d with no run after the APB reset", count));
            repeat (run_fuse.size()) void'(fuse_expected.pop_back());
          end else begin
            finish_run(1'b1, 1'b1);
          end
          reg_expect(LOG_STATUS, 0);
        end
        default: begin
          test_reset_and_arm(1'b1);
          wait_ready("after random resets of both domains");
          reg_expect(STATUS, TEST_READY | APB_READY);
          check_test_reset_state(1'b0);
        end
      endcase
      directed_setup(random_range(1, 16), 1'b1, random_range(0, 4));
      execute_run();
    end
  endtask

  task automatic test_resets();
    power_on();
    u_fuse.ready_mode = 0;
    march_c(0);
    load_program(6);
    directed_setup(8, 1'b1, 2);
    execute_run();

    reset_test_mid_run(0);
    reset_test_mid_run(1);
    reset_test_mid_run(2);
    reset_apb_mid_run(0);
    reset_apb_mid_run(1);
    reset_both_mid_run();
    reset_in_window(1'b1);
    reset_in_window(1'b0);
    reset_in_start(1'b1);
    reset_in_start(1'b0);
    reset_random();
  endtask

  // shift with random data, then both resets as after any scan sequence
  task automatic scan_sequence(input int cycles);
    real saved;
    saved = test_period;
    after_test_edge();
    test_period = 40.0;
    apb_period = 40.0;
    scan_mode = 1'b1;
    repeat (cycles) begin
      @(negedge test_clk);
      scan_en = random_range(0, 3) != 0;
      scan_in = 8'(random_next());
    end
    @(negedge test_clk);
    test_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #5;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    test_period = saved;
    apb_period = 20.0;
    #80;
    test_rst_n = 1'b1;
    #(real'(random_range(0, 100)) / 10.0);
    apb_presetn = 1'b1;
    wait_ready("after scan");
  endtask

  // design-review cases

  task automatic test_review();
    logic [63:0] records [$];
    logic [31:0] data;
    logic error;
    logic lost;
    int held;
    bit ended;
    power_on();
    u_fuse.ready_mode = 0;
    load_case(case_path("review"));
    check(case_runs.size() >= 9, $sformatf("%s holds %0d runs, 9 needed", case_name, case_runs.size()));
    if (case_runs.size() < 9) return;

    // first run after reset
    play_case(0);

    // first run after an aborted run that left fails in every row table
    clear_run();
    march_c(0);
    load_program(6);
    run_program = program_word(0, 5, 1'b0);
    for (int n = 0; n < 4; n++) begin
      run_desc[n] = desc_word(1'b1, 2 + n, 128 + n, 511, 63);
      add_fault(n, COL_STUCK, 0, 3 * n + 1, 1);
      add_fault(n, ROW_STUCK, 7 * n + 2, 0, 1);
    end
    arm_collars();
    write_setup();
    reg_write(CTRL, 32'h1);
    wait_ops(3, 3 * 512 + random_range(0, 1500));
    reg_write(CTRL, 32'h2);
    wait_status(BUSY, 0, 5000.0, "abort");
    reg_expect(STATUS, ABORTED | TEST_READY | APB_READY);
    drain_log(records);
    play_case(1);

    // first run after scan shift, with fails left in the row tables prior it
    clear_run();
    march_c(0);
    load_program(6);
    run_program = program_word(0, 5, 1'b0);
    for (int n = 0; n < 4; n++) begin
      run_desc[n] = desc_word(1'b1, 6 - n, 144 + n, 63, 63);
      add_fault(n, COL_STUCK, 0, 20 + n, 1);
    end
    arm_collars();
    expect_directed('{1, 1, 1, 1});
    execute_run();
    scan_sequence(200);
    arm_collars();
    play_case(2);

    // one, two and three buses
    play_case(3);
    play_case(4);
    play_case(5);

    // fuse_ready low over three runs, START refused prior each end
    u_fuse.ready_mode = 2;
    repeat (4) @(posedge test_clk);
    held = u_fuse.count;
    play_case(6, 1'b0, 1'b1);
    play_case(7, 1'b0, 1'b1);
    play_case(8, 1'b0, 1'b1);
    check(u_fuse.count == held, "fuse word sent while fuse_ready was low");
    u_fuse.ready_mode = 0;
    wait_fuse(20000.0);

    // descriptor writes in the first ten APB cycles after START
    march_c(0);
    load_program(6);
    for (int k = 0; k < 10; k++) begin
      directed_setup(8, 1'b0, 2);
      write_setup();
      start_run(1'b0, 1'b1);
      repeat (k) @(posedge apb_pclk);
      #1;
      raw_access(1'b1, DESC + 14'(4 * (k % 4)), desc_word(1'b1, 2, 51, 3, 7), 1'b1, data, error, lost);
      check(!lost && error, $sformatf("descriptor write %0d APB cycles after START not refused", k));
      wait_run_end(run_bound_ns(), ended);
      if (ended) finish_run();
      reg_expect(DESC + 14'(4 * (k % 4)), run_desc[k % 4], DESC_MASK);
    end
  endtask

  // further hazards

  task automatic test_hazards();
    logic [63:0] records [$];
    logic [63:0] rest [$];
    logic [63:0] earlier [$];
    int found;
    int index;
    bit ended;
    power_on();
    u_fuse.ready_mode = 0;
    march_c(0);
    load_program(6);

    // scan_mode forces the enables and fuse_valid low, with words waiting and a run going
    directed_setup(8, 1'b0, 2);
    u_fuse.ready_mode = 2;
    execute_run(1'b0);
    directed_setup(512, 1'b0, 4);
    write_setup();
    start_run();
    wait_ops(1, 1000);
    check(fuse_valid, "no fuse word offered with fuse_ready low");
    scan_sequence(300);
    arm_collars();
    u_fuse.ready_mode = 0;
    check_test_reset_state(1'b0);
    directed_setup(8, 1'b1, 1);
    execute_run();

    // test-domain reset right after START
    directed_setup(16, 1'b0, 2);
    write_setup();
    start_run(1'b0, 1'b1);
    #(real'(random_range(0, 500)) / 10.0 + 0.3);
    test_reset_and_arm();
    check_test_reset_state(1'b1);
    execute_run();

    // apb-domain reset during a run
    reset_apb_mid_run(0);

    // a memory that never answers
    directed_setup(32, 1'b0, 3);
    run_never_answer[1] = 1'b1;
    arm_collars();
    run_fuse.delete();
    for (int n = 0; n < 4; n++) run_fails[n] = -1;
    expect_directed('{0, 2, 0, 0});
    execute_run();

    // coupling that only the last element finds
    load_case(case_path("repair"));
    found = -1;
    foreach (case_runs[k]) begin
      index = case_runs[k] + 5;
      while (found < 0 && case_words[index][63:56] != TAG_RUN_END) begin
        if (case_words[index][63:56] == TAG_FAULT && int'(case_words[index][47:44]) == COUPLING) found = k;
        index += (case_words[index][63:56] == TAG_EXPECT_FUSE || case_words[index][63:56] == TAG_EXPECT_LOG) ? 2 : 1;
      end
    end
    check(found >= 0, $sformatf("%s holds no coupling case", case_name));
    if (found >= 0) play_case(found);

    // the log is one FIFO across runs
    march_c(0);
    load_program(6);
    directed_setup(8, 1'b1, 1);
    write_setup();
    start_run();
    wait_run_end(run_bound_ns(), ended);
    if (ended) finish_run(1'b1, 1'b1);
    earlier = run_log[0];
    check(earlier.size() >= 2, "first log run made fewer than two records");
    drain_log(records, 1);
    check(records.size() == 1 && earlier.size() > 0 && records[0] == earlier[0], "first log record");
    if (earlier.size() > 0) void'(earlier.pop_front());

    directed_setup(8, 1'b1, 3);
    write_setup();
    start_run();
    wait_run_end(run_bound_ns(), ended);
    if (ended) finish_run(1'b1, 1'b1);
    drain_log(records);
    foreach (earlier[k])
      check(k < records.size() && records[k] == earlier[k],
            $sformatf("log record %0d after the second run is %h, expected the first run's %h", k,
                      k < records.size() ? records[k] : 64'h0, earlier[k]));
    for (int k = earlier.size(); k < records.size(); k++) rest.push_back(records[k]);
    check_log(rest, last_drops);
  endtask

  // window reads against fuse-link reads of the results table

  // fuse_ready rises for one cycle, offset test_clk cycles after the apb_clk edge that sends the window
  // request. One of the offsets 0 to 7 puts the link's next table read in the cycle of the window's own
  // request, whatever the phase of the two clocks.
  task automatic read_against_link(input logic [13:0] address, input logic [31:0] expected, input int offset);
    logic [31:0] data;
    logic error;
    logic lost;
    int held;
    held = u_fuse.count;
    check(fuse_valid, $sformatf("no fuse word offered ahead of the read of %04h", address));
    fork
      begin
        @(posedge apb_pclk);
        #1;
        raw_access(1'b0, address, 32'h0, 1'b1, data, error, lost);
      end
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        repeat (offset) @(posedge test_clk);
        #0.1;
        u_fuse.ready_mode = 3;
      end
    join
    check(!lost && !error && data == expected,
          $sformatf("read of %04h with a fuse word moved %0d test_clk cycles after its request: %h (pslverr %b), expected %h",
                    address, offset, data, error, expected));
    repeat (8) @(posedge test_clk);
    check(u_fuse.count == held + 1, $sformatf("%0d fuse words moved by one cycle of fuse_ready", u_fuse.count - held));
  endtask

  task automatic test_window();
    logic [63:0] word;
    logic [13:0] address;
    logic [31:0] expected;
    int slot;
    power_on();
    u_fuse.ready_mode = 0;
    march_c(0);
    load_program(6);

    // twenty fuse words held back
    u_fuse.ready_mode = 2;
    repeat (4) @(posedge test_clk);
    for (int k = 0; k < 5; k++) begin
      directed_setup(8, 1'b0, k);
      execute_run(1'b0);
    end
    check(fuse_expected.size() == 20, $sformatf("%0d fuse words from five runs of four buses, 20 expected",
                                                fuse_expected.size()));
    reg_expect(RESULT_SENT, 0);

    // program store words unlike any fuse word
    for (int e = 40; e < 48; e++) begin
      program_words[e] = {random_next(), random_next()};
      write_store(e, program_words[e]);
    end

    for (int k = 0; k < 16; k++) begin
      slot = k / 2;
      if (k % 2 == 0) begin
        address = PROGRAM_STORE + 14'(8 * (40 + slot) + 4 * (slot % 2));
        word = program_words[40 + slot];
      end else begin
        address = RESULTS + 14'(8 * slot + 4 * (slot % 2));
        word = fuse_expected[slot];
      end
      expected = (slot % 2 == 1) ? word[63:32] : word[31:0];
      read_against_link(address, expected, slot);
    end

    u_fuse.ready_mode = 0;
    wait_fuse(20000.0);
    reg_expect(RESULT_SENT, 32'(u_fuse.count - fuse_base));
    for (int e = 40; e < 48; e++) begin
      read_store(e, word);
      check(word == program_words[e], $sformatf("program store element %0d reads %h, %h was written", e, word,
                                                program_words[e]));
    end
    check_store(6);
  endtask

  function automatic string case_path(string name);
    string given;
    if ($value$plusargs("cases=%s", given)) return {given, "/", name, ".hex"};
    return {"tests/cases/", name, ".hex"};
  endfunction

  // watchdog over the whole run
  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 3000;
    #(real'(watchdog_us) * 1000.0);
    $error("watchdog: %s did not finish within %0d us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void report();
    int all_errors;
    int all_checks;
    all_errors = errors + u_apb.errors + u_fuse.errors;
    all_checks = checks + u_apb.checks + u_fuse.checks;
    for (int n = 0; n < 4; n++) begin
      all_errors += collar_errors[n];
      all_checks += collar_checks[n];
    end
    $display("%s: %0d checks, %0d failed, %0d fuse words, %0d APB accesses, %0.1f us", test_name, all_checks,
             all_errors, u_fuse.count, u_apb.accesses, $realtime / 1000.0);
    if (all_errors == 0 && all_checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endfunction

  initial begin
    test_rst_n = 1'b0;
    apb_presetn = 1'b0;
    monitor_on = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    errors = 0;
    checks = 0;
    fuse_base = 0;
    fuse_checked = 0;
    loaded_program = -1;
    run_program = '0;
    for (int n = 0; n < 4; n++) begin
      collar_load[n] = 0;
      last_drops[n] = 0;
    end
    for (int k = 0; k < slots; k++) program_words[k] = '0;
    clear_run();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", test_period)) test_period = 8.695;
    apb_period = 20.0;
    random_state = seed * 32'h2545_F491 + 32'h6A09_E667;
    if (random_state == 0) random_state = 1;
    apb_phase = real'(random_range(0, 19999)) / 1000.0;
    u_fuse.seed(seed);
    u_apb.seed(seed);
    $display("test %s seed %0d test_clk %0.3f ns apb_clk phase %0.3f ns", test_name, seed, test_period, apb_phase);

    case (test_name)
      "workload": test_workload();
      "repair", "deadcols", "twobus": test_cases(test_name);
      "limits": test_limits();
      "apb": test_apb();
      "resets": test_resets();
      "review": test_review();
      "hazards": test_hazards();
      "window": test_window();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge apb_pclk);
    compare_fuse();
    check(u_fuse.count - fuse_base == fuse_expected.size(),
          $sformatf("%0d fuse words since reset at the end, %0d expected", u_fuse.count - fuse_base,
                    fuse_expected.size()));
    report();
    $finish;
  end

endmodule
