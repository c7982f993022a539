module mbist_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        apb_ready,
  output logic        start_toggle,
  output logic        abort_toggle,
  output logic [5:0]  prog_first,
  output logic [5:0]  prog_last,
  output logic        log_enable,
  output logic [3:0]  desc_enable,
  output logic [11:0] desc_round_trip,
  output logic [31:0] desc_select,
  output logic [35:0] desc_last_address,
  output logic [23:0] desc_last_bit,
  output logic        window_toggle,
  output logic [11:0] window_addr,
  output logic        window_write,
  output logic [31:0] window_wdata,
  input  logic        test_ready,
  input  logic        test_idle,
  input  logic        done_toggle,
  input  logic        done_aborted,
  input  logic        window_ack_toggle,
  input  logic [31:0] window_rdata,
  input  logic [9:0]  write_ptr_gray,
  output logic [9:0]  read_ptr_gray,
  output logic        log_read_enable,
  output logic [8:0]  log_read_addr,
  input  logic [63:0] log_read_data
);

  localparam logic [31:0] IdValue = 32'h4D42_0001;

  typedef enum logic [2:0] {
    AccessIdle,
    AccessWindow,
    AccessLogRead,
    AccessLogCapture,
    AccessLogRespond,
    AccessRespond
  } access_state_t;

  logic          test_ready_synced;
  logic          test_ready_last;
  logic          idle_synced;
  logic          done_synced;
  logic          ack_synced;
  logic [9:0]    write_ptr_synced;
  logic [9:0]    write_ptr_binary;

  logic [1:0]    idle_cycles;
  logic          settling;
  logic          settle_count;
  logic          adopt;

  logic          done_seen;
  logic          run_busy;
  logic          busy;
  logic          aborted;

  logic [9:0]    write_ptr;
  logic [9:0]    read_ptr;
  logic [9:0]    log_count;
  logic          log_empty;
  logic [63:0]   log_data;
  logic          log_high;

  access_state_t access_state;
  logic [1:0]    warm_count;
  logic          setup;
  logic          complete;
  logic [11:0]   word;
  logic          hit_id;
  logic          hit_ctrl;
  logic          hit_status;
  logic          hit_program;
  logic          hit_desc;
  logic [1:0]    desc_index;
  logic          hit_log_status;
  logic          hit_log_data;
  logic          hit_counter;
  logic          hit_store;
  logic          hit_results;
  logic          window_open;
  logic          round_trip_valid;
  logic          start_allowed;
  logic          refuse;
  logic          forward;
  logic          read_log;
  logic [31:0]   read_value;

  logic [5:0]    reg_prog_first;
  logic [5:0]    reg_prog_last;
  logic          reg_log_enable;
  logic [3:0]    reg_desc_enable;
  logic [11:0]   reg_desc_round_trip;
  logic [31:0]   reg_desc_select;
  logic [35:0]   reg_desc_last_address;
  logic [23:0]   reg_desc_last_bit;

  logic          commit_start;
  logic          commit_abort;
  logic          commit_program;
  logic [3:0]    commit_desc;

  // crossings from the test domain
  mbist_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_test_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_ready),
    .q     (test_ready_synced)
  );

  mbist_sync #(
    .STAGES (3),
    .WIDTH  (3)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({test_idle, done_toggle, window_ack_toggle}),
    .q     ({idle_synced, done_synced, ack_synced})
  );

  mbist_sync #(
    .STAGES (3),
    .WIDTH  (10)
  ) u_write_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_ptr_gray),
    .q     (write_ptr_synced)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_ptr_binary[i] = ^(write_ptr_synced >> i);
    end
  end

  // resynchronization after reset
  assign adopt = ~apb_ready & ~settling & test_ready_synced & idle_synced & (idle_cycles == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 2'd0;
      settling <= 1'b0;
      settle_count <= 1'b0;
      apb_ready <= 1'b0;
    end else if (!apb_ready) begin
      if (settling) begin
        settle_count <= 1'b1;
        apb_ready <= settle_count;
      end else if (adopt) begin
        settling <= 1'b1;
      end else if (test_ready_synced & idle_synced) begin
        idle_cycles <= idle_cycles + 2'd1;
      end else begin
        idle_cycles <= 2'd0;
      end
    end
  end

  // run status
  assign run_busy = apb_ready & (start_toggle != done_seen);
  assign busy = ~apb_ready | (start_toggle != done_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_ready_last <= 1'b0;
      done_seen <= 1'b0;
      aborted <= 1'b0;
    end else begin
      test_ready_last <= test_ready_synced;

      if (!test_ready_synced) begin
        done_seen <= start_toggle;
      end else if (apb_ready | adopt) begin
        done_seen <= done_synced;
      end

      if (!test_ready_synced & (run_busy | (test_ready_last & ~apb_ready))) begin
        aborted <= 1'b1;
      end else if (test_ready_synced & run_busy & (done_synced == start_toggle) & done_aborted) begin
        aborted <= 1'b1;
      end else if (complete & commit_start) begin
        aborted <= 1'b0;
      end
    end
  end

  // log pointers, held at zero while the test domain is not ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_ptr_gray <= '0;
    end else begin
      read_ptr_gray <= read_ptr ^ (read_ptr >> 1);

      if (!test_ready_synced) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= write_ptr_binary;
      end

      if (!test_ready_synced) begin
        read_ptr <= '0;
      end else if (adopt) begin
        read_ptr <= write_ptr;
      end else if (access_state == AccessLogRespond && log_high) begin
        read_ptr <= read_ptr + 10'd1;
      end
    end
  end

  assign log_count = apb_ready ? write_ptr - read_ptr : 10'd0;
  assign log_empty = (log_count == 10'd0);
  assign log_read_addr = read_ptr[8:0];

  always_ff @(posedge clk) begin
    log_data <= log_read_data;
  end

  // accesses wait until the synchronizers have filled after reset, so that the first one reads
  // settled status; an access phase without a seen setup phase is decoded all the same
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= 2'd0;
    end else if (warm_count != 2'd3) begin
      warm_count <= warm_count + 2'd1;
    end
  end

  assign setup = psel & (access_state == AccessIdle) & (warm_count == 2'd3);
  assign complete = psel & penable & pready;

  // address decode
  assign word = paddr[13:2];

  assign hit_id = (word == 12'h000);
  assign hit_ctrl = (word == 12'h001);
  assign hit_status = (word == 12'h002);
  assign hit_program = (word == 12'h003);
  assign hit_desc = (word[11:2] == 10'h001);
  assign desc_index = word[1:0];
  assign hit_log_status = (word == 12'h00C);
  assign hit_log_data = (word == 12'h00D) | (word == 12'h00E);
  assign hit_counter = (word[11:4] == 8'h04) & (word[3:1] != 3'b001);
  assign hit_store = (word[11:7] == 5'b01000);
  assign hit_results = (word[11:9] == 3'b100);

  assign window_open = apb_ready & test_ready_synced;
  assign round_trip_valid = (pwdata[3:1] >= 3'd2) & (pwdata[3:1] <= 3'd6);
  assign start_allowed = ~busy & test_ready_synced & (|reg_desc_enable) & (reg_prog_first <= reg_prog_last);

  always_comb begin
    refuse = 1'b1;
    forward = 1'b0;
    read_log = 1'b0;
    read_value = 32'd0;
    if (hit_id) begin
      refuse = pwrite;
      read_value = IdValue;
    end else if (hit_ctrl) begin
      refuse = pwrite & (pwdata[0] & (pwdata[1] | ~start_allowed));
    end else if (hit_status) begin
      refuse = pwrite;
      read_value = {28'd0, apb_ready, test_ready_synced, aborted, busy};
    end else if (hit_program) begin
      refuse = pwrite & busy;
      read_value = {15'd0, reg_log_enable, 2'd0, reg_prog_last, 2'd0, reg_prog_first};
    end else if (hit_desc) begin
      refuse = pwrite & (busy | ~round_trip_valid);
      read_value = {1'b0, reg_desc_last_bit[6*desc_index +: 6], reg_desc_last_address[9*desc_index +: 9],
                    reg_desc_select[8*desc_index +: 8], 4'd0, reg_desc_round_trip[3*desc_index +: 3],
                    reg_desc_enable[desc_index]};
    end else if (hit_log_status) begin
      refuse = pwrite;
      read_value = {22'd0, log_count};
    end else if (hit_log_data) begin
      refuse = pwrite | log_empty;
      read_log = ~pwrite & ~log_empty;
    end else if (hit_counter | hit_results) begin
      refuse = pwrite | ~window_open | (hit_results & busy);
      forward = ~refuse;
    end else if (hit_store) begin
      refuse = ~window_open | busy;
      forward = ~refuse;
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= AccessIdle;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      log_read_enable <= 1'b0;
      log_high <= 1'b0;
      commit_start <= 1'b0;
      commit_abort <= 1'b0;
      commit_program <= 1'b0;
      commit_desc <= '0;
    end else begin
      log_read_enable <= 1'b0;
      case (access_state)
        AccessIdle: begin
          if (setup) begin
            commit_start <= pwrite & hit_ctrl & ~refuse & pwdata[0];
            commit_abort <= pwrite & hit_ctrl & ~refuse & pwdata[1] & run_busy;
            commit_program <= pwrite & hit_program & ~refuse;
            commit_desc <= {4{pwrite & hit_desc & ~refuse}} & (4'b0001 << desc_index);
            if (forward) begin
              access_state <= AccessWindow;
            end else if (read_log) begin
              access_state <= AccessLogRead;
              log_read_enable <= 1'b1;
              log_high <= ~word[0];
            end else begin
              access_state <= AccessRespond;
              pready <= 1'b1;
              pslverr <= refuse;
              prdata <= (refuse | pwrite) ? 32'd0 : read_value;
            end
          end
        end
        AccessWindow: begin
          if (!test_ready_synced) begin
            access_state <= AccessRespond;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
          end else if (ack_synced == window_toggle) begin
            access_state <= AccessRespond;
            pready <= 1'b1;
            pslverr <= 1'b0;
            prdata <= window_write ? 32'd0 : window_rdata;
          end
        end
        AccessLogRead: begin
          access_state <= AccessLogCapture;
        end
        AccessLogCapture: begin
          access_state <= AccessLogRespond;
        end
        AccessLogRespond: begin
          access_state <= AccessRespond;
          pready <= 1'b1;
          pslverr <= 1'b0;
          prdata <= log_high ? log_data[63:32] : log_data[31:0];
        end
        default: begin  // respond
          if (complete) begin
            access_state <= AccessIdle;
            pready <= 1'b0;
            pslverr <= 1'b0;
            commit_start <= 1'b0;
            commit_abort <= 1'b0;
            commit_program <= 1'b0;
            commit_desc <= '0;
          end
        end
      endcase
    end
  end

  // window request, held until the acknowledge returns; the request fields have no reset, so that
  // an apb reset cannot change them while the test domain samples a request that it already took
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_toggle <= 1'b0;
    end else if (adopt) begin
      window_toggle <= ack_synced;
    end else if (setup & forward) begin
      window_toggle <= ~window_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (setup & forward) begin
      window_addr <= word;
      window_write <= pwrite;
      window_wdata <= pwdata;
    end
  end

  // registers, written when the access completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
      reg_prog_first <= '0;
      reg_prog_last <= '0;
      reg_log_enable <= 1'b0;
      reg_desc_enable <= '0;
      reg_desc_round_trip <= '0;
      reg_desc_select <= '0;
      reg_desc_last_address <= '0;
      reg_desc_last_bit <= '0;
    end else if (adopt) begin
      start_toggle <= done_synced;
    end else if (complete) begin
      if (commit_start) begin
        start_toggle <= ~start_toggle;
      end
      if (commit_abort) begin
        abort_toggle <= ~abort_toggle;
      end
      if (commit_program) begin
        reg_prog_first <= pwdata[5:0];
        reg_prog_last <= pwdata[13:8];
        reg_log_enable <= pwdata[16];
      end
      for (int n = 0; n < 4; n++) begin
        if (commit_desc[n]) begin
          reg_desc_enable[n] <= pwdata[0];
          reg_desc_round_trip[3*n +: 3] <= pwdata[3:1];
          reg_desc_select[8*n +: 8] <= pwdata[15:8];
          reg_desc_last_address[9*n +: 9] <= pwdata[24:16];
          reg_desc_last_bit[6*n +: 6] <= pwdata[30:25];
        end
      end
    end
  end

  // run parameters as the test domain samples them; copied at START and never reset, so that an apb
  // reset just after START cannot change them while the test domain takes the run
  always_ff @(posedge clk) begin
    if (complete & commit_start) begin
      prog_first <= reg_prog_first;
      prog_last <= reg_prog_last;
      log_enable <= reg_log_enable;
      desc_enable <= reg_desc_enable;
      desc_round_trip <= reg_desc_round_trip;
      desc_select <= reg_desc_select;
      desc_last_address <= reg_desc_last_address;
      desc_last_bit <= reg_desc_last_bit;
    end
  end

endmodule
