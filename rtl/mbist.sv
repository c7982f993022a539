module mbist #(
  parameter int FAIL_QUEUE_DEPTH = 4
) (
  input  logic        test_clk,
  input  logic        test_rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic [7:0]  bus0_sel,
  output logic [8:0]  bus0_addr,
  output logic [63:0] bus0_wdata,
  output logic        bus0_me,
  output logic        bus0_we,
  output logic        bus0_re,
  input  logic [63:0] bus0_rdata,
  input  logic        bus0_rvalid,
  output logic [7:0]  bus1_sel,
  output logic [8:0]  bus1_addr,
  output logic [63:0] bus1_wdata,
  output logic        bus1_me,
  output logic        bus1_we,
  output logic        bus1_re,
  input  logic [63:0] bus1_rdata,
  input  logic        bus1_rvalid,
  output logic [7:0]  bus2_sel,
  output logic [8:0]  bus2_addr,
  output logic [63:0] bus2_wdata,
  output logic        bus2_me,
  output logic        bus2_we,
  output logic        bus2_re,
  input  logic [63:0] bus2_rdata,
  input  logic        bus2_rvalid,
  output logic [7:0]  bus3_sel,
  output logic [8:0]  bus3_addr,
  output logic [63:0] bus3_wdata,
  output logic        bus3_me,
  output logic        bus3_we,
  output logic        bus3_re,
  input  logic [63:0] bus3_rdata,
  input  logic        bus3_rvalid,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [63:0] fuse_data,
  output logic        fuse_valid,
  input  logic        fuse_ready,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  logic         test_rst_n_synced;
  logic         apb_rst_n_synced;

  logic         run_start;
  logic         run_abort;
  logic [5:0]   prog_first;
  logic [5:0]   prog_last;
  logic         log_enable;
  logic [3:0]   desc_enable;
  logic [11:0]  desc_round_trip;
  logic [31:0]  desc_select;
  logic [35:0]  desc_last_address;
  logic [23:0]  desc_last_bit;

  logic         element_push;
  logic [21:0]  element_word;
  logic [5:0]   element_index;
  logic         element_last;
  logic [3:0]   element_started;

  logic [3:0]   resid_valid;
  logic [35:0]  resid_row;
  logic [23:0]  resid_col;
  logic [3:0]   resid_grant;
  logic [3:0]   scan_done;
  logic [7:0]   must_row_valid;
  logic [71:0]  must_row;
  logic [7:0]   must_col_valid;
  logic [47:0]  must_col;
  logic [3:0]   must_overflow;
  logic [3:0]   any_fail;
  logic [3:0]   bus_error;
  logic         alloc_done;

  logic [3:0]   log_valid;
  logic [255:0] log_record;
  logic [63:0]  fail_total;
  logic [63:0]  stall_cycles;
  logic [63:0]  drop_count;
  logic         log_idle;

  logic         link_req;
  logic [7:0]   link_slot;
  logic         link_ack;
  logic [63:0]  link_data;
  logic [8:0]   results_written;
  logic [8:0]   results_sent;
  logic [15:0]  result_count;
  logic [15:0]  sent_count;

  logic         store_req;
  logic         store_write;
  logic [6:0]   store_addr;
  logic [31:0]  store_wdata;
  logic         store_ack;
  logic [31:0]  store_rdata;
  logic         results_req;
  logic [8:0]   results_addr;
  logic         results_ack;
  logic [31:0]  results_rdata;

  logic         apb_ready;
  logic         start_toggle;
  logic         abort_toggle;
  logic [5:0]   apb_prog_first;
  logic [5:0]   apb_prog_last;
  logic         apb_log_enable;
  logic [3:0]   apb_desc_enable;
  logic [11:0]  apb_desc_round_trip;
  logic [31:0]  apb_desc_select;
  logic [35:0]  apb_desc_last_address;
  logic [23:0]  apb_desc_last_bit;
  logic         window_toggle;
  logic [11:0]  window_addr;
  logic         window_write;
  logic [31:0]  window_wdata;
  logic         test_ready;
  logic         test_idle;
  logic         done_toggle;
  logic         done_aborted;
  logic         window_ack_toggle;
  logic [31:0]  window_rdata;
  logic         log_apb_ready;
  logic [9:0]   write_ptr_gray;
  logic [9:0]   read_ptr_gray;
  logic         log_read_enable;
  logic [8:0]   log_read_addr;
  logic [63:0]  log_read_data;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // reset synchronizers
  mbist_reset_sync u_test_reset_sync (
    .clk       (test_clk),
    .rst_n_in  (test_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (test_rst_n_synced)
  );

  mbist_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_synced)
  );

  // test bus 0
  mbist_bus #(
    .FAIL_QUEUE_DEPTH (FAIL_QUEUE_DEPTH),
    .BUS_INDEX        (2'd0)
  ) u_bus0 (
    .clk               (test_clk),
    .rst_n             (test_rst_n_synced),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bus_sel           (bus0_sel),
    .bus_addr          (bus0_addr),
    .bus_wdata         (bus0_wdata),
    .bus_me            (bus0_me),
    .bus_we            (bus0_we),
    .bus_re            (bus0_re),
    .bus_rdata         (bus0_rdata),
    .bus_rvalid        (bus0_rvalid),
    .run_start         (run_start),
    .run_abort         (run_abort),
    .desc_enable       (desc_enable[0]),
    .desc_round_trip   (desc_round_trip[2:0]),
    .desc_select       (desc_select[7:0]),
    .desc_last_address (desc_last_address[8:0]),
    .desc_last_bit     (desc_last_bit[5:0]),
    .log_enable        (log_enable),
    .element_push      (element_push),
    .element_word      (element_word),
    .element_index     (element_index),
    .element_last      (element_last),
    .element_started   (element_started[0]),
    .resid_valid       (resid_valid[0]),
    .resid_row         (resid_row[8:0]),
    .resid_col         (resid_col[5:0]),
    .resid_grant       (resid_grant[0]),
    .scan_done         (scan_done[0]),
    .must_row_valid    (must_row_valid[1:0]),
    .must_row0         (must_row[8:0]),
    .must_row1         (must_row[17:9]),
    .must_col_valid    (must_col_valid[1:0]),
    .must_col0         (must_col[5:0]),
    .must_col1         (must_col[11:6]),
    .must_overflow     (must_overflow[0]),
    .any_fail          (any_fail[0]),
    .bus_error         (bus_error[0]),
    .log_valid         (log_valid[0]),
    .log_record        (log_record[63:0]),
    .fail_total        (fail_total[15:0]),
    .stall_cycles      (stall_cycles[15:0])
  );

  // test bus 1
  mbist_bus #(
    .FAIL_QUEUE_DEPTH (FAIL_QUEUE_DEPTH),
    .BUS_INDEX        (2'd1)
  ) u_bus1 (
    .clk               (test_clk),
    .rst_n             (test_rst_n_synced),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bus_sel           (bus1_sel),
    .bus_addr          (bus1_addr),
    .bus_wdata         (bus1_wdata),
    .bus_me            (bus1_me),
    .bus_we            (bus1_we),
    .bus_re            (bus1_re),
    .bus_rdata         (bus1_rdata),
    .bus_rvalid        (bus1_rvalid),
    .run_start         (run_start),
    .run_abort         (run_abort),
    .desc_enable       (desc_enable[1]),
    .desc_round_trip   (desc_round_trip[5:3]),
    .desc_select       (desc_select[15:8]),
    .desc_last_address (desc_last_address[17:9]),
    .desc_last_bit     (desc_last_bit[11:6]),
    .log_enable        (log_enable),
    .element_push      (element_push),
    .element_word      (element_word),
    .element_index     (element_index),
    .element_last      (element_last),
    .element_started   (element_started[1]),
    .resid_valid       (resid_valid[1]),
    .resid_row         (resid_row[17:9]),
    .resid_col         (resid_col[11:6]),
    .resid_grant       (resid_grant[1]),
    .scan_done         (scan_done[1]),
    .must_row_valid    (must_row_valid[3:2]),
    .must_row0         (must_row[26:18]),
    .must_row1         (must_row[35:27]),
    .must_col_valid    (must_col_valid[3:2]),
    .must_col0         (must_col[17:12]),
    .must_col1         (must_col[23:18]),
    .must_overflow     (must_overflow[1]),
    .any_fail          (any_fail[1]),
    .bus_error         (bus_error[1]),
    .log_valid         (log_valid[1]),
    .log_record        (log_record[127:64]),
    .fail_total        (fail_total[31:16]),
    .stall_cycles      (stall_cycles[31:16])
  );

  // test bus 2
  mbist_bus #(
    .FAIL_QUEUE_DEPTH (FAIL_QUEUE_DEPTH),
    .BUS_INDEX        (2'd2)
  ) u_bus2 (
    .clk               (test_clk),
    .rst_n             (test_rst_n_synced),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bus_sel           (bus2_sel),
    .bus_addr          (bus2_addr),
    .bus_wdata         (bus2_wdata),
    .bus_me            (bus2_me),
    .bus_we            (bus2_we),
    .bus_re            (bus2_re),
    .bus_rdata         (bus2_rdata),
    .bus_rvalid        (bus2_rvalid),
    .run_start         (run_start),
    .run_abort         (run_abort),
    .desc_enable       (desc_enable[2]),
    .desc_round_trip   (desc_round_trip[8:6]),
    .desc_select       (desc_select[23:16]),
    .desc_last_address (desc_last_address[26:18]),
    .desc_last_bit     (desc_last_bit[17:12]),
    .log_enable        (log_enable),
    .element_push      (element_push),
    .element_word      (element_word),
    .element_index     (element_index),
    .element_last      (element_last),
    .element_started   (element_started[2]),
    .resid_valid       (resid_valid[2]),
    .resid_row         (resid_row[26:18]),
    .resid_col         (resid_col[17:12]),
    .resid_grant       (resid_grant[2]),
    .scan_done         (scan_done[2]),
    .must_row_valid    (must_row_valid[5:4]),
    .must_row0         (must_row[44:36]),
    .must_row1         (must_row[53:45]),
    .must_col_valid    (must_col_valid[5:4]),
    .must_col0         (must_col[29:24]),
    .must_col1         (must_col[35:30]),
    .must_overflow     (must_overflow[2]),
    .any_fail          (any_fail[2]),
    .bus_error         (bus_error[2]),
    .log_valid         (log_valid[2]),
    .log_record        (log_record[191:128]),
    .fail_total        (fail_total[47:32]),
    .stall_cycles      (stall_cycles[47:32])
  );

  // test bus 3
  mbist_bus #(
    .FAIL_QUEUE_DEPTH (FAIL_QUEUE_DEPTH),
    .BUS_INDEX        (2'd3)
  ) u_bus3 (
    .clk               (test_clk),
    .rst_n             (test_rst_n_synced),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bus_sel           (bus3_sel),
    .bus_addr          (bus3_addr),
    .bus_wdata         (bus3_wdata),
    .bus_me            (bus3_me),
    .bus_we            (bus3_we),
    .bus_re            (bus3_re),
    .bus_rdata         (bus3_rdata),
    .bus_rvalid        (bus3_rvalid),
    .run_start         (run_start),
    .run_abort         (run_abort),
    .desc_enable       (desc_enable[3]),
    .desc_round_trip   (desc_round_trip[11:9]),
    .desc_select       (desc_select[31:24]),
    .desc_last_address (desc_last_address[35:27]),
    .desc_last_bit     (desc_last_bit[23:18]),
    .log_enable        (log_enable),
    .element_push      (element_push),
    .element_word      (element_word),
    .element_index     (element_index),
    .element_last      (element_last),
    .element_started   (element_started[3]),
    .resid_valid       (resid_valid[3]),
    .resid_row         (resid_row[35:27]),
    .resid_col         (resid_col[23:18]),
    .resid_grant       (resid_grant[3]),
    .scan_done         (scan_done[3]),
    .must_row_valid    (must_row_valid[7:6]),
    .must_row0         (must_row[62:54]),
    .must_row1         (must_row[71:63]),
    .must_col_valid    (must_col_valid[7:6]),
    .must_col0         (must_col[41:36]),
    .must_col1         (must_col[47:42]),
    .must_overflow     (must_overflow[3]),
    .any_fail          (any_fail[3]),
    .bus_error         (bus_error[3]),
    .log_valid         (log_valid[3]),
    .log_record        (log_record[255:192]),
    .fail_total        (fail_total[63:48]),
    .stall_cycles      (stall_cycles[63:48])
  );

  // shared units
  mbist_sequencer u_sequencer (
    .clk             (test_clk),
    .scan_mode       (scan_mode),
    .rst_n           (test_rst_n_synced),
    .run_start       (run_start),
    .run_abort       (run_abort),
    .prog_first      (prog_first),
    .prog_last       (prog_last),
    .bus_enable      (desc_enable),
    .element_push    (element_push),
    .element_word    (element_word),
    .element_index   (element_index),
    .element_last    (element_last),
    .element_started (element_started),
    .window_req      (store_req),
    .window_write    (store_write),
    .window_addr     (store_addr),
    .window_wdata    (store_wdata),
    .window_ack      (store_ack),
    .window_rdata    (store_rdata)
  );

  mbist_allocator u_allocator (
    .clk             (test_clk),
    .scan_mode       (scan_mode),
    .rst_n           (test_rst_n_synced),
    .run_start       (run_start),
    .run_abort       (run_abort),
    .bus_enable      (desc_enable),
    .bus_select      (desc_select),
    .resid_valid     (resid_valid),
    .resid_row       (resid_row),
    .resid_col       (resid_col),
    .resid_grant     (resid_grant),
    .scan_done       (scan_done),
    .must_row_valid  (must_row_valid),
    .must_row        (must_row),
    .must_col_valid  (must_col_valid),
    .must_col        (must_col),
    .must_overflow   (must_overflow),
    .any_fail        (any_fail),
    .bus_error       (bus_error),
    .alloc_done      (alloc_done),
    .link_req        (link_req),
    .link_slot       (link_slot),
    .link_ack        (link_ack),
    .link_data       (link_data),
    .results_written (results_written),
    .results_sent    (results_sent),
    .window_req      (results_req),
    .window_addr     (results_addr),
    .window_ack      (results_ack),
    .window_rdata    (results_rdata),
    .result_count    (result_count)
  );

  mbist_fuse_link u_fuse (
    .clk             (test_clk),
    .rst_n           (test_rst_n_synced),
    .scan_mode       (scan_mode),
    .results_written (results_written),
    .results_sent    (results_sent),
    .link_req        (link_req),
    .link_slot       (link_slot),
    .link_ack        (link_ack),
    .link_data       (link_data),
    .fuse_data       (fuse_data),
    .fuse_valid      (fuse_valid),
    .fuse_ready      (fuse_ready),
    .sent_count      (sent_count)
  );

  mbist_log u_log (
    .clk            (test_clk),
    .scan_mode      (scan_mode),
    .rst_n          (test_rst_n_synced),
    .run_start      (run_start),
    .log_valid      (log_valid),
    .log_record     (log_record),
    .read_ptr_gray  (read_ptr_gray),
    .apb_ready      (log_apb_ready),
    .write_ptr_gray (write_ptr_gray),
    .drop_count     (drop_count),
    .idle           (log_idle),
    .read_clk       (apb_pclk),
    .read_enable    (log_read_enable),
    .read_addr      (log_read_addr),
    .read_data      (log_read_data)
  );

  // run and window control, test domain
  mbist_test_ctrl u_test_ctrl (
    .clk                   (test_clk),
    .rst_n                 (test_rst_n_synced),
    .apb_ready             (apb_ready),
    .start_toggle          (start_toggle),
    .abort_toggle          (abort_toggle),
    .apb_prog_first        (apb_prog_first),
    .apb_prog_last         (apb_prog_last),
    .apb_log_enable        (apb_log_enable),
    .apb_desc_enable       (apb_desc_enable),
    .apb_desc_round_trip   (apb_desc_round_trip),
    .apb_desc_select       (apb_desc_select),
    .apb_desc_last_address (apb_desc_last_address),
    .apb_desc_last_bit     (apb_desc_last_bit),
    .window_toggle         (window_toggle),
    .window_addr           (window_addr),
    .window_write          (window_write),
    .window_wdata          (window_wdata),
    .test_ready            (test_ready),
    .test_idle             (test_idle),
    .done_toggle           (done_toggle),
    .done_aborted          (done_aborted),
    .window_ack_toggle     (window_ack_toggle),
    .window_rdata          (window_rdata),
    .log_apb_ready         (log_apb_ready),
    .run_start             (run_start),
    .run_abort             (run_abort),
    .prog_first            (prog_first),
    .prog_last             (prog_last),
    .log_enable            (log_enable),
    .desc_enable           (desc_enable),
    .desc_round_trip       (desc_round_trip),
    .desc_select           (desc_select),
    .desc_last_address     (desc_last_address),
    .desc_last_bit         (desc_last_bit),
    .scan_done             (scan_done),
    .alloc_done            (alloc_done),
    .log_idle              (log_idle),
    .store_req             (store_req),
    .store_write           (store_write),
    .store_addr            (store_addr),
    .store_wdata           (store_wdata),
    .store_ack             (store_ack),
    .store_rdata           (store_rdata),
    .results_req           (results_req),
    .results_addr          (results_addr),
    .results_ack           (results_ack),
    .results_rdata         (results_rdata),
    .result_count          (result_count),
    .sent_count            (sent_count),
    .drop_count            (drop_count),
    .fail_total            (fail_total),
    .stall_cycles          (stall_cycles)
  );

  // apb slave, apb domain
  mbist_apb u_apb (
    .clk               (apb_pclk),
    .rst_n             (apb_rst_n_synced),
    .paddr             (apb_paddr),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .apb_ready         (apb_ready),
    .start_toggle      (start_toggle),
    .abort_toggle      (abort_toggle),
    .prog_first        (apb_prog_first),
    .prog_last         (apb_prog_last),
    .log_enable        (apb_log_enable),
    .desc_enable       (apb_desc_enable),
    .desc_round_trip   (apb_desc_round_trip),
    .desc_select       (apb_desc_select),
    .desc_last_address (apb_desc_last_address),
    .desc_last_bit     (apb_desc_last_bit),
    .window_toggle     (window_toggle),
    .window_addr       (window_addr),
    .window_write      (window_write),
    .window_wdata      (window_wdata),
    .test_ready        (test_ready),
    .test_idle         (test_idle),
    .done_toggle       (done_toggle),
    .done_aborted      (done_aborted),
    .window_ack_toggle (window_ack_toggle),
    .window_rdata      (window_rdata),
    .write_ptr_gray    (write_ptr_gray),
    .read_ptr_gray     (read_ptr_gray),
    .log_read_enable   (log_read_enable),
    .log_read_addr     (log_read_addr),
    .log_read_data     (log_read_data)
  );

endmodule
