module mbist_sequencer (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic [5:0]  prog_first,
  input  logic [5:0]  prog_last,
  input  logic [3:0]  bus_enable,
  output logic        element_push,
  output logic [21:0] element_word,
  output logic [5:0]  element_index,
  output logic        element_last,
  input  logic [3:0]  element_started,
  input  logic        window_req,
  input  logic        window_write,
  input  logic [6:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic        window_ack,
  output logic [31:0] window_rdata
);

  logic            store_me;
  logic            store_we;
  logic            store_re;
  logic [5:0]      store_addr;
  logic [31:0]     store_wdata;
  logic            store_half;
  logic [63:0]     store_dout;
  logic [63:0]     store_data;

  logic            running;
  logic [1:0]      fetch_pipe;
  logic            element_held;
  logic [5:0]      fetch_index;
  logic [1:0]      early_pushes;
  logic [3:0][1:0] lag;
  logic [3:0]      bus_caught_up;
  logic            barrier_open;
  logic            push_now;
  logic            push_last;
  logic            fetch_issue;
  logic [5:0]      fetch_addr;
  logic [2:0]      window_pipe;

  // program store
  mbist_sram_64x64 u_program_store (
    .clk  (clk),
    .scan_mode (scan_mode),
    .me   (store_me),
    .we   (store_we),
    .re   (store_re),
    .addr (store_addr),
    .din  ({store_wdata, store_wdata}),
    .mask ({{32{store_half}}, {32{~store_half}}}),
    .dout (store_dout)
  );

  always_ff @(posedge clk) begin
    store_data <= store_dout;
  end

  // element barrier
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bus_caught_up[b] = ~bus_enable[b] | (lag[b] == 2'd0);
    end
  end

  assign barrier_open = &bus_caught_up;
  assign push_now = running & element_held & ((early_pushes != 2'd2) | barrier_open);
  assign push_last = (fetch_index == prog_last);
  assign fetch_issue = run_start | (push_now & ~push_last);
  assign fetch_addr = run_start ? prog_first : fetch_index + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (run_start) begin
          lag[b] <= 2'd0;
        end else if (push_now & bus_enable[b] & ~element_started[b]) begin
          lag[b] <= lag[b] + 2'd1;
        end else if (~(push_now & bus_enable[b]) & element_started[b]) begin
          lag[b] <= lag[b] - 2'd1;
        end
      end
    end
  end

  // element fetch and push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_pipe <= 2'b00;
      element_held <= 1'b0;
      fetch_index <= 6'd0;
      early_pushes <= 2'd0;
    end else if (run_abort) begin
      running <= 1'b0;
      fetch_pipe <= 2'b00;
      element_held <= 1'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], fetch_issue};

      if (run_start) begin
        running <= 1'b1;
        fetch_index <= prog_first;
        early_pushes <= 2'd0;
      end else if (push_now) begin
        running <= ~push_last;
        fetch_index <= fetch_addr;
        if (early_pushes != 2'd2) begin
          early_pushes <= early_pushes + 2'd1;
        end
      end

      if (fetch_pipe[1]) begin
        element_held <= 1'b1;
      end else if (push_now | run_start) begin
        element_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_push <= 1'b0;
      element_word <= '0;
      element_index <= '0;
      element_last <= 1'b0;
    end else begin
      element_push <= push_now & ~run_abort;
      if (push_now) begin
        element_word <= store_data[21:0];
        element_index <= fetch_index;
        element_last <= push_last;
      end
    end
  end

  // store port: element reads during a run, window accesses otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_me <= 1'b0;
      store_we <= 1'b0;
      store_re <= 1'b0;
    end else begin
      store_me <= window_req | (fetch_issue & ~run_abort);
      store_we <= window_req & window_write;
      store_re <= (window_req & ~window_write) | (fetch_issue & ~run_abort);
    end
  end

  always_ff @(posedge clk) begin
    if (window_req) begin
      store_addr <= window_addr[6:1];
      store_wdata <= window_wdata;
      store_half <= window_addr[0];
    end else if (fetch_issue) begin
      store_addr <= fetch_addr;
    end
  end

  // window response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pipe <= 3'b000;
      window_ack <= 1'b0;
      window_rdata <= '0;
    end else begin
      window_pipe <= {window_pipe[1:0], window_req};
      window_ack <= window_pipe[2];
      if (window_pipe[2]) begin
        window_rdata <= store_half ? store_data[63:32] : store_data[31:0];
      end
    end
  end

endmodule
