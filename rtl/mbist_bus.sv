module mbist_bus #(
  parameter int FAIL_QUEUE_DEPTH = 8,
  parameter logic [1:0] BUS_INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // port
  output logic [7:0]  bus_sel,
  output logic [8:0]  bus_addr,
  output logic [63:0] bus_wdata,
  output logic        bus_me,
  output logic        bus_we,
  output logic        bus_re,
  input  logic [63:0] bus_rdata,
  input  logic        bus_rvalid,
  // run control
  input  logic        run_start,
  input  logic        run_abort,
  input  logic        desc_enable,
  input  logic [2:0]  desc_round_trip,
  input  logic [7:0]  desc_select,
  input  logic [8:0]  desc_last_address,
  input  logic [5:0]  desc_last_bit,
  input  logic        log_enable,
  // elements
  input  logic        element_push,
  input  logic [21:0] element_word,
  input  logic [5:0]  element_index,
  input  logic        element_last,
  output logic        element_started,
  // residual faults
  output logic        resid_valid,
  output logic [8:0]  resid_row,
  output logic [5:0]  resid_col,
  input  logic        resid_grant,
  output logic        scan_done,
  output logic [1:0]  must_row_valid,
  output logic [8:0]  must_row0,
  output logic [8:0]  must_row1,
  output logic [1:0]  must_col_valid,
  output logic [5:0]  must_col0,
  output logic [5:0]  must_col1,
  output logic        must_overflow,
  output logic        any_fail,
  output logic        bus_error,
  // log offers
  output logic        log_valid,
  output logic [63:0] log_record,
  // counters
  output logic [15:0] fail_total,
  output logic [15:0] stall_cycles
);

  // input slice
  // each bus keeps its own copy of the broadcast registers, so synthesis
  // does not merge them into one flop that drives the whole strip
  (* keep *) logic        run_start_q;
  (* keep *) logic        run_abort_q;
  logic        desc_enable_q;
  logic [2:0]  desc_round_trip_q;
  logic [7:0]  desc_select_q;
  logic [8:0]  desc_last_address_q;
  logic [5:0]  desc_last_bit_q;
  (* keep *) logic        log_enable_q;
  (* keep *) logic        element_push_q;
  (* keep *) logic [21:0] element_word_q;
  (* keep *) logic [5:0]  element_index_q;
  (* keep *) logic        element_last_q;
  logic        resid_grant_q;

  // run state
  logic        datapath_active;
  logic        start_tail;
  logic        analyzer_active;
  logic        analyzer_aborted;
  logic [2:0]  linger;
  logic        analyzer_quiet;
  logic        datapath_enable;
  logic        analyzer_enable;
  logic        datapath_clk;
  logic        analyzer_clk;

  // generator
  logic        generator_started;
  logic        generator_done;
  logic [15:0] generator_stalls;
  logic        issue;
  logic        issue_write;
  logic        issue_polarity;
  logic [1:0]  issue_background;
  logic [8:0]  issue_address;
  logic [5:0]  issue_element;
  logic [2:0]  issue_operation;
  logic [63:0] issue_wdata;

  // response and delayed descriptor
  logic [63:0] response_data;
  logic        response_valid;
  logic        expect_read;
  logic [20:0] expect_fields;
  logic        delay_pending;

  // R1
  logic [63:0] mismatch;
  logic [31:0] group_count;
  logic        r1_read;
  logic [8:0]  r1_address;
  logic [5:0]  r1_element;
  logic [2:0]  r1_operation;
  logic        compare_error;

  // R2
  logic        r2_valid;
  logic [8:0]  r2_row;
  logic [6:0]  r2_count;
  logic [5:0]  r2_col0;
  logic [5:0]  r2_col1;
  logic [5:0]  r2_element;
  logic [2:0]  r2_op;

  // fail queue
  logic        queue_full;
  logic        queue_empty;
  logic [36:0] queue_record;
  logic        fail_valid;
  logic        fail_ready;
  logic        drained;
  logic        issue_done;

  // analyzer outputs
  logic        analyzer_resid_valid;
  logic [8:0]  analyzer_resid_row;
  logic [5:0]  analyzer_resid_col;
  logic        analyzer_scan_done;
  logic [1:0]  analyzer_must_row_valid;
  logic [8:0]  analyzer_must_row0;
  logic [8:0]  analyzer_must_row1;
  logic [1:0]  analyzer_must_col_valid;
  logic [5:0]  analyzer_must_col0;
  logic [5:0]  analyzer_must_col1;
  logic        analyzer_must_overflow;
  logic        analyzer_any_fail;
  logic        analyzer_log_valid;
  logic [63:0] analyzer_log_record;
  logic [15:0] analyzer_fail_total;

  // input slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start_q <= 1'b0;
      run_abort_q <= 1'b0;
      desc_enable_q <= 1'b0;
      desc_round_trip_q <= 3'd2;
      desc_select_q <= '0;
      desc_last_address_q <= '0;
      desc_last_bit_q <= '0;
      log_enable_q <= 1'b0;
      element_push_q <= 1'b0;
      element_word_q <= '0;
      element_index_q <= '0;
      element_last_q <= 1'b0;
      resid_grant_q <= 1'b0;
    end else begin
      run_start_q <= run_start;
      run_abort_q <= run_abort;
      desc_enable_q <= desc_enable;
      desc_round_trip_q <= desc_round_trip;
      desc_select_q <= desc_select;
      desc_last_address_q <= desc_last_address;
      desc_last_bit_q <= desc_last_bit;
      log_enable_q <= log_enable;
      element_push_q <= element_push;
      element_word_q <= element_word;
      element_index_q <= element_index;
      element_last_q <= element_last;
      resid_grant_q <= resid_grant;
    end
  end

  // datapath clock runs from run_start to the drain, and for the start and abort pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_active <= 1'b0;
      start_tail <= 1'b0;
    end else begin
      start_tail <= run_start_q;
      if (run_start_q) begin
        datapath_active <= desc_enable_q;
      end else if (run_abort_q || drained) begin
        datapath_active <= 1'b0;
      end
    end
  end

  // analyzer clock stops eight quiet cycles after the scan is done or the run aborted, so its
  // one-cycle outputs are low before they freeze
  assign analyzer_quiet = analyzer_aborted || (analyzer_scan_done && !datapath_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analyzer_active <= 1'b0;
      analyzer_aborted <= 1'b0;
      linger <= '0;
    end else if (run_start_q) begin
      analyzer_active <= 1'b1;
      analyzer_aborted <= 1'b0;
      linger <= '0;
    end else if (run_abort_q) begin
      analyzer_aborted <= 1'b1;
      linger <= '0;
    end else if (analyzer_active && analyzer_quiet) begin
      linger <= linger + 3'd1;
      if (linger == 3'd7) begin
        analyzer_active <= 1'b0;
      end
    end else begin
      linger <= '0;
    end
  end

  assign datapath_enable = run_start_q || start_tail || run_abort_q || datapath_active;
  assign analyzer_enable = datapath_enable || analyzer_active;

  mbist_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  mbist_clock_gate u_analyzer_gate (
    .clk         (clk),
    .enable      (analyzer_enable),
    .test_enable (scan_en),
    .gclk        (analyzer_clk)
  );

  // issue
  mbist_generator u_generator (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .run_start         (run_start_q),
    .run_abort         (run_abort_q),
    .desc_enable       (desc_enable_q),
    .desc_last_address (desc_last_address_q),
    .element_push      (element_push_q),
    .element_word      (element_word_q),
    .element_index     (element_index_q),
    .element_last      (element_last_q),
    .element_started   (generator_started),
    .queue_full        (queue_full),
    .issue             (issue),
    .issue_write       (issue_write),
    .issue_polarity    (issue_polarity),
    .issue_background  (issue_background),
    .issue_address     (issue_address),
    .issue_element     (issue_element),
    .issue_operation   (issue_operation),
    .issue_wdata       (issue_wdata),
    .done              (generator_done),
    .stall_cycles      (generator_stalls)
  );

  mbist_bus_port u_port (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .request_valid   (issue),
    .request_write   (issue_write),
    .request_select  (desc_select_q),
    .request_address (issue_address),
    .request_wdata   (issue_wdata),
    .bus_sel         (bus_sel),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_me          (bus_me),
    .bus_we          (bus_we),
    .bus_re          (bus_re),
    .bus_rdata       (bus_rdata),
    .bus_rvalid      (bus_rvalid),
    .response_data   (response_data),
    .response_valid  (response_valid)
  );

  mbist_delay_line u_delay_line (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .run_start  (run_start_q),
    .run_abort  (run_abort_q),
    .round_trip (desc_round_trip_q),
    .in_read    (issue && !issue_write),
    .in_fields  ({issue_polarity, issue_background, issue_address, issue_element, issue_operation}),
    .out_read   (expect_read),
    .out_fields (expect_fields),
    .pending    (delay_pending)
  );

  // R1 compare
  mbist_compare u_compare (
    .clk               (datapath_clk),
    .rst_n             (rst_n),
    .run_start         (run_start_q),
    .run_abort         (run_abort_q),
    .last_bit          (desc_last_bit_q),
    .expect_read       (expect_read),
    .expect_polarity   (expect_fields[20]),
    .expect_background (expect_fields[19:18]),
    .expect_address    (expect_fields[17:9]),
    .expect_element    (expect_fields[8:3]),
    .expect_operation  (expect_fields[2:0]),
    .response_data     (response_data),
    .response_valid    (response_valid),
    .mismatch          (mismatch),
    .group_count       (group_count),
    .result_read       (r1_read),
    .result_address    (r1_address),
    .result_element    (r1_element),
    .result_operation  (r1_operation),
    .bus_error         (compare_error)
  );

  // R2 encode
  mbist_fail_encoder u_encoder (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .run_start    (run_start_q),
    .run_abort    (run_abort_q),
    .mismatch     (mismatch),
    .group_count  (group_count),
    .in_read      (r1_read),
    .in_address   (r1_address),
    .in_element   (r1_element),
    .in_operation (r1_operation),
    .fail_valid   (r2_valid),
    .fail_row     (r2_row),
    .fail_count   (r2_count),
    .fail_col0    (r2_col0),
    .fail_col1    (r2_col1),
    .fail_element (r2_element),
    .fail_op      (r2_op)
  );

  // R3 queue write
  mbist_fail_queue #(
    .FAIL_QUEUE_DEPTH (FAIL_QUEUE_DEPTH)
  ) u_queue (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .run_start    (run_start_q),
    .run_abort    (run_abort_q),
    .write_valid  (r2_valid),
    .write_record ({r2_row, r2_count, r2_col0, r2_col1, r2_element, r2_op}),
    .read_valid   (fail_valid),
    .read_record  (queue_record),
    .read_ready   (fail_ready),
    .full         (queue_full),
    .empty        (queue_empty)
  );

  // everything issued has been answered, compared and taken by the analyzer
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= !run_start_q && !run_abort_q && generator_done && !delay_pending && !r1_read && !r2_valid && queue_empty;
    end
  end

  assign issue_done = drained && !run_start_q;

  mbist_analyzer #(
    .BUS_INDEX (BUS_INDEX)
  ) u_analyzer (
    .clk               (analyzer_clk),
    .scan_mode         (scan_mode),
    .rst_n             (rst_n),
    .run_start         (run_start_q),
    .run_abort         (run_abort_q),
    .desc_enable       (desc_enable_q),
    .desc_select       (desc_select_q),
    .desc_last_address (desc_last_address_q),
    .log_enable        (log_enable_q),
    .fail_valid        (fail_valid),
    .fail_row          (queue_record[36:28]),
    .fail_count        (queue_record[27:21]),
    .fail_col0         (queue_record[20:15]),
    .fail_col1         (queue_record[14:9]),
    .fail_element      (queue_record[8:3]),
    .fail_op           (queue_record[2:0]),
    .fail_ready        (fail_ready),
    .issue_done        (issue_done),
    .resid_valid       (analyzer_resid_valid),
    .resid_row         (analyzer_resid_row),
    .resid_col         (analyzer_resid_col),
    .resid_grant       (resid_grant_q),
    .scan_done         (analyzer_scan_done),
    .must_row_valid    (analyzer_must_row_valid),
    .must_row0         (analyzer_must_row0),
    .must_row1         (analyzer_must_row1),
    .must_col_valid    (analyzer_must_col_valid),
    .must_col0         (analyzer_must_col0),
    .must_col1         (analyzer_must_col1),
    .must_overflow     (analyzer_must_overflow),
    .any_fail          (analyzer_any_fail),
    .log_valid         (analyzer_log_valid),
    .log_record        (analyzer_log_record),
    .fail_total        (analyzer_fail_total)
  );

  // output slice. A disabled bus reports its scan done with no fail, and the analyzer's scan_done
  // of the last run is hidden until this run has drained.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_started <= 1'b0;
      resid_valid <= 1'b0;
      resid_row <= '0;
      resid_col <= '0;
      scan_done <= 1'b0;
      must_row_valid <= '0;
      must_row0 <= '0;
      must_row1 <= '0;
      must_col_valid <= '0;
      must_col0 <= '0;
      must_col1 <= '0;
      must_overflow <= 1'b0;
      any_fail <= 1'b0;
      bus_error <= 1'b0;
      log_valid <= 1'b0;
      log_record <= '0;
      fail_total <= '0;
      stall_cycles <= '0;
    end else begin
      element_started <= generator_started;
      resid_valid <= analyzer_resid_valid;
      resid_row <= analyzer_resid_row;
      resid_col <= analyzer_resid_col;
      scan_done <= !desc_enable_q || (analyzer_scan_done && issue_done);
      must_row_valid <= analyzer_must_row_valid;
      must_row0 <= analyzer_must_row0;
      must_row1 <= analyzer_must_row1;
      must_col_valid <= analyzer_must_col_valid;
      must_col0 <= analyzer_must_col0;
      must_col1 <= analyzer_must_col1;
      must_overflow <= analyzer_must_overflow;
      any_fail <= desc_enable_q && analyzer_any_fail && !run_start_q;
      bus_error <= compare_error;
      log_valid <= analyzer_log_valid;
      log_record <= analyzer_log_record;
      fail_total <= analyzer_fail_total;
      stall_cycles <= generator_stalls;
    end
  end

endmodule
