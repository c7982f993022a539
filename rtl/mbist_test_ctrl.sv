module mbist_test_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_ready,
  input  logic        start_toggle,
  input  logic        abort_toggle,
  input  logic [5:0]  apb_prog_first,
  input  logic [5:0]  apb_prog_last,
  input  logic        apb_log_enable,
  input  logic [3:0]  apb_desc_enable,
  input  logic [11:0] apb_desc_round_trip,
  input  logic [31:0] apb_desc_select,
  input  logic [35:0] apb_desc_last_address,
  input  logic [23:0] apb_desc_last_bit,
  input  logic        window_toggle,
  input  logic [11:0] window_addr,
  input  logic        window_write,
  input  logic [31:0] window_wdata,
  output logic        test_ready,
  output logic        test_idle,
  output logic        done_toggle,
  output logic        done_aborted,
  output logic        window_ack_toggle,
  output logic [31:0] window_rdata,
  output logic        log_apb_ready,
  output logic        run_start,
  output logic        run_abort,
  output logic [5:0]  prog_first,
  output logic [5:0]  prog_last,
  output logic        log_enable,
  output logic [3:0]  desc_enable,
  output logic [11:0] desc_round_trip,
  output logic [31:0] desc_select,
  output logic [35:0] desc_last_address,
  output logic [23:0] desc_last_bit,
  input  logic [3:0]  scan_done,
  input  logic        alloc_done,
  input  logic        log_idle,
  output logic        store_req,
  output logic        store_write,
  output logic [6:0]  store_addr,
  output logic [31:0] store_wdata,
  input  logic        store_ack,
  input  logic [31:0] store_rdata,
  output logic        results_req,
  output logic [8:0]  results_addr,
  input  logic        results_ack,
  input  logic [31:0] results_rdata,
  input  logic [15:0] result_count,
  input  logic [15:0] sent_count,
  input  logic [63:0] drop_count,
  input  logic [63:0] fail_total,
  input  logic [63:0] stall_cycles
);

  typedef enum logic [1:0] {
    WindowIdle,
    WindowDecode,
    WindowWait
  } window_state_t;

  logic          apb_ready_synced;
  logic          start_synced;
  logic          abort_synced;
  logic          window_synced;
  logic          acting;

  logic [3:0]    resync_count;
  logic          start_seen;
  logic          abort_seen;
  logic          window_seen;
  logic          take_start;
  logic          take_abort;
  logic          take_window;

  logic          run_active;
  logic          aborting;
  logic          run_tag;
  logic          start_launch;
  logic [3:0]    settle_count;
  logic [3:0]    scan_done_q;
  logic          alloc_done_q;
  logic          log_idle_q;
  logic          run_end;

  window_state_t window_state;
  logic [11:0]   request_addr;
  logic          request_write;
  logic [31:0]   request_wdata;
  logic          request_store;
  logic          request_results;
  logic [255:0]  counters;
  logic [15:0]   counter_value;

  // crossings from the apb domain
  mbist_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_apb_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_ready),
    .q     (apb_ready_synced)
  );

  mbist_sync #(
    .STAGES (3),
    .WIDTH  (3)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({start_toggle, abort_toggle, window_toggle}),
    .q     ({start_synced, abort_synced, window_synced})
  );

  assign acting = test_ready & apb_ready_synced;
  assign log_apb_ready = acting;

  assign take_start = acting & (start_synced != start_seen) & ~run_active;
  assign take_abort = acting & (abort_synced != abort_seen);
  assign take_window = acting & (window_synced != window_seen) & (window_state == WindowIdle);

  // resynchronization after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_count <= 4'd0;
      test_ready <= 1'b0;
    end else if (!test_ready) begin
      resync_count <= resync_count + 4'd1;
      test_ready <= (resync_count == 4'd15);
    end
  end

  // handshake state; toggles are tracked without action while either side is not ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
      window_seen <= 1'b0;
    end else begin
      if (!acting || take_start) begin
        start_seen <= start_synced;
      end
      if (!acting || take_abort) begin
        abort_seen <= abort_synced;
      end
      if (!acting || take_window) begin
        window_seen <= window_synced;
      end
    end
  end

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done_q <= 4'd0;
      alloc_done_q <= 1'b0;
      log_idle_q <= 1'b0;
    end else begin
      scan_done_q <= scan_done;
      alloc_done_q <= alloc_done;
      log_idle_q <= log_idle;
    end
  end

  // an aborted run also waits for the log buffers, after the records still in flight have arrived
  assign run_end = run_active & (settle_count == 4'd15) & log_idle_q
                   & (aborting | ((&(scan_done_q | ~desc_enable)) & alloc_done_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      aborting <= 1'b0;
      run_tag <= 1'b0;
      start_launch <= 1'b0;
      run_start <= 1'b0;
      run_abort <= 1'b0;
      settle_count <= 4'd0;
      done_toggle <= 1'b0;
    end else begin
      start_launch <= take_start;
      run_start <= start_launch & ~take_abort;
      run_abort <= take_abort & run_active;

      if (take_start | (take_abort & run_active)) begin
        settle_count <= 4'd0;
      end else if (settle_count != 4'd15) begin
        settle_count <= settle_count + 4'd1;
      end

      if (!test_ready) begin
        done_toggle <= start_synced;
      end else if (take_abort & run_active) begin
        aborting <= 1'b1;
      end else if (run_end) begin
        run_active <= 1'b0;
        aborting <= 1'b0;
        done_toggle <= run_tag;
      end else if (take_start) begin
        run_active <= 1'b1;
        run_tag <= start_synced;
      end
    end
  end

  // held for the apb domain with no reset, so that a test reset cannot change it while it is sampled
  always_ff @(posedge clk) begin
    if (take_abort & run_active) begin
      done_aborted <= 1'b1;
    end else if (run_end & ~aborting) begin
      done_aborted <= 1'b0;
    end
  end

  // run parameters are held by the apb domain while it is busy; they are sampled one cycle after the
  // toggle is seen so that the sampling point lies 30 ns or more after the START write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_first <= '0;
      prog_last <= '0;
      log_enable <= 1'b0;
      desc_enable <= '0;
      desc_round_trip <= '0;
      desc_select <= '0;
      desc_last_address <= '0;
      desc_last_bit <= '0;
    end else if (start_launch) begin
      prog_first <= apb_prog_first;
      prog_last <= apb_prog_last;
      log_enable <= apb_log_enable;
      desc_enable <= apb_desc_enable;
      desc_round_trip <= apb_desc_round_trip;
      desc_select <= apb_desc_select;
      desc_last_address <= apb_desc_last_address;
      desc_last_bit <= apb_desc_last_bit;
    end
  end

  // register window
  assign request_store = (request_addr[11:10] == 2'b01);
  assign request_results = request_addr[11];

  // counters at their word offsets; the two unused offsets are refused by the apb slave
  assign counters = {stall_cycles, fail_total, drop_count, 32'd0, sent_count, result_count};
  assign counter_value = counters[16*request_addr[3:0] +: 16];

  always_ff @(posedge clk) begin
    if (take_window) begin
      request_addr <= window_addr;
      request_write <= window_write;
      request_wdata <= window_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WindowIdle;
      window_ack_toggle <= 1'b0;
      store_req <= 1'b0;
      results_req <= 1'b0;
    end else begin
      store_req <= 1'b0;
      results_req <= 1'b0;

      if (!test_ready) begin
        window_ack_toggle <= window_synced;
      end

      case (window_state)
        WindowIdle: begin
          if (take_window) begin
            window_state <= WindowDecode;
          end
        end
        WindowDecode: begin
          if (request_store) begin
            window_state <= WindowWait;
            store_req <= 1'b1;
          end else if (request_results) begin
            window_state <= WindowWait;
            results_req <= 1'b1;
          end else begin
            window_state <= WindowIdle;
            window_ack_toggle <= window_seen;
          end
        end
        default: begin  // window wait
          if (store_ack | results_ack) begin
            window_state <= WindowIdle;
            window_ack_toggle <= window_seen;
          end
        end
      endcase
    end
  end

  // read data has no reset for the same reason as done_aborted
  always_ff @(posedge clk) begin
    if (window_state == WindowDecode) begin
      window_rdata <= {16'd0, counter_value};
    end else if (store_ack | results_ack) begin
      window_rdata <= store_ack ? store_rdata : results_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (window_state == WindowDecode) begin
      store_write <= request_write;
      store_addr <= request_addr[6:0];
      store_wdata <= request_wdata;
      results_addr <= request_addr[8:0];
    end
  end

  // idle falls with a start or a window request in the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_idle <= 1'b0;
    end else begin
      test_idle <= ~run_active & ~take_start & (window_state == WindowIdle) & ~take_window;
    end
  end

endmodule
