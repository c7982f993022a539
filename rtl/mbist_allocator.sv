module mbist_allocator (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic [3:0]  bus_enable,
  input  logic [31:0] bus_select,
  input  logic [3:0]  resid_valid,
  input  logic [35:0] resid_row,
  input  logic [23:0] resid_col,
  output logic [3:0]  resid_grant,
  input  logic [3:0]  scan_done,
  input  logic [7:0]  must_row_valid,
  input  logic [71:0] must_row,
  input  logic [7:0]  must_col_valid,
  input  logic [47:0] must_col,
  input  logic [3:0]  must_overflow,
  input  logic [3:0]  any_fail,
  input  logic [3:0]  bus_error,
  output logic        alloc_done,
  input  logic        link_req,
  input  logic [7:0]  link_slot,
  output logic        link_ack,
  output logic [63:0] link_data,
  output logic [8:0]  results_written,
  input  logic [8:0]  results_sent,
  input  logic        window_req,
  input  logic [8:0]  window_addr,
  output logic        window_ack,
  output logic [31:0] window_rdata,
  output logic [15:0] result_count
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT_BUS,
    COLLECT,
    VERDICT,
    SEARCH,
    SPARES,
    WRITE,
    DONE
  } state_t;

  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] REPAIRED = 2'd1;
  localparam logic [1:0] UNREPAIRABLE = 2'd2;
  localparam logic [1:0] BUS_ERROR = 2'd3;

  state_t      state;
  logic [1:0]  bus;

  // input slice
  logic        resid_seen;
  logic [8:0]  resid_seen_row;
  logic [5:0]  resid_seen_col;
  logic [3:0]  scan_done_seen;
  logic [3:0]  armed;
  logic        bus_finished;

  // residual faults of the bus in service
  logic [8:0]  fault_row [8];
  logic [5:0]  fault_col [8];
  logic [3:0]  fault_count;
  logic        fault_overflow;
  logic [7:0]  row_cover [8];
  logic [7:0]  col_cover [8];
  logic [7:0]  row_match;
  logic [7:0]  col_match;
  logic [2:0]  fault_index;

  // summary of the bus in service
  logic        summary_bus_error;
  logic        summary_any_fail;
  logic        summary_overflow;
  logic [1:0]  rows_left;
  logic [1:0]  cols_left;
  logic [3:0]  fault_bound;

  // search
  logic [2:0]  depth;
  logic [7:0]  cover_mask;
  logic [1:0]  rows_used;
  logic [1:0]  cols_used;
  logic        level_col [4];
  logic [2:0]  level_fault [4];
  logic        level_retry [4];
  logic [7:0]  level_retry_mask [4];
  logic [1:0]  level_rows [4];
  logic [1:0]  level_cols [4];
  logic [7:0]  uncovered;
  logic [2:0]  first_uncovered;
  logic        retry_found;
  logic [1:0]  retry_level;

  // fuse word
  logic [1:0]  status;
  logic [2:0]  spare_level;
  logic [1:0]  spare_row_valid;
  logic [8:0]  spare_row [2];
  logic [1:0]  spare_col_valid;
  logic [5:0]  spare_col [2];
  logic        insert_valid;
  logic        insert_is_col;
  logic [8:0]  insert_row;
  logic [5:0]  insert_col;
  logic [63:0] fuse_word;

  // results table port
  logic        results_full;
  logic        table_write;
  logic        link_pending;
  logic [7:0]  link_slot_held;
  logic        window_pending;
  logic [8:0]  window_addr_held;
  logic        serve_link;
  logic        serve_window;
  logic        table_me;
  logic [7:0]  table_addr;
  logic [63:0] table_dout;
  logic [63:0] read_data;
  logic        fetch_link;
  logic        fetch_window;
  logic        fetch_half;
  logic        word_window;
  logic        word_half;

  // input slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_seen <= 1'b0;
      resid_seen_row <= '0;
      resid_seen_col <= '0;
      scan_done_seen <= '0;
    end else begin
      resid_seen <= |(resid_valid & resid_grant);
      resid_seen_row <= resid_row[9 * bus +: 9];
      resid_seen_col <= resid_col[6 * bus +: 6];
      scan_done_seen <= scan_done;
    end
  end

  // a bus's scan_done counts only after it has been seen low in this run, which hides the
  // value left from the last run while the new run_start travels to the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed <= '0;
    else if (run_start)
      armed <= '0;
    else
      armed <= armed | ~scan_done_seen;
  end

  assign bus_finished = scan_done_seen[bus] && armed[bus];

  // sequence over the buses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bus <= '0;
      resid_grant <= '0;
      alloc_done <= 1'b0;
    end else if (run_abort) begin
      state <= IDLE;
      bus <= '0;
      resid_grant <= '0;
      alloc_done <= 1'b0;
    end else if (run_start) begin
      state <= SELECT_BUS;
      bus <= '0;
      resid_grant <= '0;
      alloc_done <= 1'b0;
    end else begin
      case (state)
        SELECT_BUS: begin
          if (bus_enable[bus]) begin
            state <= COLLECT;
            resid_grant <= 4'b0001 << bus;
          end else if (bus == 2'd3) begin
            state <= DONE;
            alloc_done <= 1'b1;
          end else begin
            bus <= bus + 2'd1;
          end
        end
        COLLECT: begin
          if (bus_finished) begin
            state <= VERDICT;
            resid_grant <= '0;
          end
        end
        VERDICT: begin
          if (summary_bus_error || !summary_any_fail || summary_overflow || fault_overflow || fault_count > fault_bound)
            state <= WRITE;
          else
            state <= SEARCH;
        end
        SEARCH: begin
          if (uncovered == 8'd0)
            state <= SPARES;
          else if (rows_used >= rows_left && cols_used >= cols_left && !retry_found)
            state <= WRITE;
        end
        SPARES: begin
          if (spare_level == 3'd4)
            state <= WRITE;
        end
        WRITE: begin
          if (table_write) begin
            if (bus == 2'd3) begin
              state <= DONE;
              alloc_done <= 1'b1;
            end else begin
              state <= SELECT_BUS;
              bus <= bus + 2'd1;
            end
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // collect residual faults, with the row and column matches against the faults already held
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_match[i] = (fault_row[i] == resid_seen_row);
      col_match[i] = (fault_col[i] == resid_seen_col);
    end
  end

  assign fault_index = fault_count[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_count <= '0;
      fault_overflow <= 1'b0;
    end else if (state == SELECT_BUS) begin
      fault_count <= '0;
      fault_overflow <= 1'b0;
    end else if (state == COLLECT && resid_seen) begin
      if (fault_count[3])
        fault_overflow <= 1'b1;
      else
        fault_count <= fault_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COLLECT && resid_seen && !fault_count[3]) begin
      fault_row[fault_index] <= resid_seen_row;
      fault_col[fault_index] <= resid_seen_col;
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (k == int'(fault_index) && i < int'(fault_index)) begin
            row_cover[k][i] <= row_match[i];
            col_cover[k][i] <= col_match[i];
          end else if (k == int'(fault_index) && i == int'(fault_index)) begin
            row_cover[k][i] <= 1'b1;
            col_cover[k][i] <= 1'b1;
          end else if (k < int'(fault_index) && i == int'(fault_index)) begin
            row_cover[k][i] <= row_match[k];
            col_cover[k][i] <= col_match[k];
          end
        end
      end
    end
  end

  // summary
  always_ff @(posedge clk) begin
    if (state == COLLECT && bus_finished) begin
      summary_bus_error <= bus_error[bus];
      summary_any_fail <= any_fail[bus];
      summary_overflow <= must_overflow[bus];
      rows_left <= 2'd2 - 2'(must_row_valid[2 * bus]) - 2'(must_row_valid[2 * bus + 1]);
      cols_left <= 2'd2 - 2'(must_col_valid[2 * bus]) - 2'(must_col_valid[2 * bus + 1]);
    end
  end

  assign fault_bound = {1'b0, rows_left, 1'b0} + {1'b0, cols_left, 1'b0};

  // depth-first search, one node a cycle
  // cover_mask marks the faults covered by the lines chosen so far, so no line is compared again
  assign uncovered = ~cover_mask;

  always_comb begin
    first_uncovered = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (uncovered[i])
        first_uncovered = 3'(i);
  end

  // a row choice that can still be swapped for its column keeps that node's mask and spare counts
  always_comb begin
    retry_found = 1'b0;
    retry_level = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (l < int'(depth) && level_retry[l]) begin
        retry_found = 1'b1;
        retry_level = 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == VERDICT) begin
      depth <= '0;
      rows_used <= '0;
      cols_used <= '0;
      for (int i = 0; i < 8; i++)
        cover_mask[i] <= (i >= int'(fault_count));
    end else if (state == SEARCH && uncovered != 8'd0) begin
      if (rows_used < rows_left) begin
        level_col[depth[1:0]] <= 1'b0;
        level_fault[depth[1:0]] <= first_uncovered;
        level_retry[depth[1:0]] <= (cols_used < cols_left);
        level_retry_mask[depth[1:0]] <= cover_mask | col_cover[first_uncovered];
        level_rows[depth[1:0]] <= rows_used;
        level_cols[depth[1:0]] <= cols_used;
        cover_mask <= cover_mask | row_cover[first_uncovered];
        depth <= depth + 3'd1;
        rows_used <= rows_used + 2'd1;
      end else if (cols_used < cols_left) begin
        level_col[depth[1:0]] <= 1'b1;
        level_fault[depth[1:0]] <= first_uncovered;
        level_retry[depth[1:0]] <= 1'b0;
        cover_mask <= cover_mask | col_cover[first_uncovered];
        depth <= depth + 3'd1;
        cols_used <= cols_used + 2'd1;
      end else if (retry_found) begin
        level_col[retry_level] <= 1'b1;
        level_retry[retry_level] <= 1'b0;
        cover_mask <= level_retry_mask[retry_level];
        depth <= {1'b0, retry_level} + 3'd1;
        rows_used <= level_rows[retry_level];
        cols_used <= level_cols[retry_level] + 2'd1;
      end
    end
  end

  // spares, each list kept ascending with its valid entries first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_is_col <= 1'b0;
      insert_row <= '0;
      insert_col <= '0;
    end else begin
      insert_valid <= (state == SPARES) && (spare_level < depth);
      insert_is_col <= level_col[spare_level[1:0]];
      insert_row <= fault_row[level_fault[spare_level[1:0]]];
      insert_col <= fault_col[level_fault[spare_level[1:0]]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= PASS;
      spare_level <= '0;
      spare_row_valid <= '0;
      spare_row[0] <= '0;
      spare_row[1] <= '0;
      spare_col_valid <= '0;
      spare_col[0] <= '0;
      spare_col[1] <= '0;
    end else if (state == COLLECT && bus_finished) begin
      spare_row_valid <= must_row_valid[2 * bus +: 2];
      spare_row[0] <= must_row[18 * bus +: 9];
      spare_row[1] <= must_row[18 * bus + 9 +: 9];
      spare_col_valid <= must_col_valid[2 * bus +: 2];
      spare_col[0] <= must_col[12 * bus +: 6];
      spare_col[1] <= must_col[12 * bus + 6 +: 6];
    end else if (state == VERDICT) begin
      spare_level <= '0;
      if (summary_bus_error)
        status <= BUS_ERROR;
      else if (!summary_any_fail)
        status <= PASS;
      else if (summary_overflow || fault_overflow || fault_count > fault_bound)
        status <= UNREPAIRABLE;
      else
        status <= REPAIRED;
      if (summary_bus_error || !summary_any_fail || summary_overflow || fault_overflow || fault_count > fault_bound) begin
        spare_row_valid <= '0;
        spare_col_valid <= '0;
      end
    end else if (state == SEARCH) begin
      if (uncovered != 8'd0 && rows_used >= rows_left && cols_used >= cols_left && !retry_found) begin
        status <= UNREPAIRABLE;
        spare_row_valid <= '0;
        spare_col_valid <= '0;
      end
    end else if (state == SPARES) begin
      spare_level <= spare_level + 3'd1;
      if (insert_valid) begin
        if (!insert_is_col) begin
          if (!spare_row_valid[0]) begin
            spare_row_valid[0] <= 1'b1;
            spare_row[0] <= insert_row;
          end else if (insert_row < spare_row[0]) begin
            spare_row_valid[1] <= 1'b1;
            spare_row[0] <= insert_row;
            spare_row[1] <= spare_row[0];
          end else begin
            spare_row_valid[1] <= 1'b1;
            spare_row[1] <= insert_row;
          end
        end else begin
          if (!spare_col_valid[0]) begin
            spare_col_valid[0] <= 1'b1;
            spare_col[0] <= insert_col;
          end else if (insert_col < spare_col[0]) begin
            spare_col_valid[1] <= 1'b1;
            spare_col[0] <= insert_col;
            spare_col[1] <= spare_col[0];
          end else begin
            spare_col_valid[1] <= 1'b1;
            spare_col[1] <= insert_col;
          end
        end
      end
    end
  end

  // unused spare fields go out as zero
  assign fuse_word = {18'd0,
                      spare_col[1] & {6{spare_col_valid[1]}}, spare_col_valid[1],
                      spare_col[0] & {6{spare_col_valid[0]}}, spare_col_valid[0],
                      spare_row[1] & {9{spare_row_valid[1]}}, spare_row_valid[1],
                      spare_row[0] & {9{spare_row_valid[0]}}, spare_row_valid[0],
                      bus_select[8 * bus +: 8], bus, status};

  // results table: allocator write, then link read, then window read
  assign results_full = (results_written[8] != results_sent[8]) && (results_written[7:0] == results_sent[7:0]);
  assign table_write = (state == WRITE) && !results_full;
  assign serve_link = !table_write && link_pending;
  assign serve_window = !table_write && !link_pending && window_pending;
  assign table_me = table_write || serve_link || serve_window;

  always_comb begin
    if (table_write)
      table_addr = results_written[7:0];
    else if (serve_link)
      table_addr = link_slot_held;
    else
      table_addr = window_addr_held[8:1];
  end

  mbist_sram_256x64 u_results (
    .clk  (clk),
    .scan_mode (scan_mode),
    .me   (table_me),
    .we   (table_write),
    .re   (serve_link || serve_window),
    .addr (table_addr),
    .din  (fuse_word),
    .mask ({64{1'b1}}),
    .dout (table_dout)
  );

  always_ff @(posedge clk) begin
    read_data <= table_dout;
  end

  assign link_data = read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_written <= '0;
      result_count <= '0;
      link_pending <= 1'b0;
      link_slot_held <= '0;
      window_pending <= 1'b0;
      window_addr_held <= '0;
      fetch_link <= 1'b0;
      fetch_window <= 1'b0;
      fetch_half <= 1'b0;
      word_window <= 1'b0;
      word_half <= 1'b0;
      link_ack <= 1'b0;
      window_ack <= 1'b0;
      window_rdata <= '0;
    end else begin
      if (table_write) begin
        results_written <= results_written + 9'd1;
        result_count <= result_count + 16'd1;
      end
      link_pending <= (link_pending && !serve_link) || link_req;
      if (link_req)
        link_slot_held <= link_slot;
      window_pending <= (window_pending && !serve_window) || window_req;
      if (window_req)
        window_addr_held <= window_addr;
      fetch_link <= serve_link;
      fetch_window <= serve_window;
      fetch_half <= window_addr_held[0];
      word_window <= fetch_window;
      word_half <= fetch_half;
      link_ack <= fetch_link;
      window_ack <= word_window;
      if (word_window)
        window_rdata <= word_half ? read_data[63:32] : read_data[31:0];
    end
  end

  // assertions wait for the first reset, because every flop is random before it
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;
  end

  always_comb begin
    if (reset_seen && rst_n && state == SPARES && insert_valid) begin
      spare_fits: assert (insert_is_col ? !spare_col_valid[1] : !spare_row_valid[1]);
    end
  end

endmodule
