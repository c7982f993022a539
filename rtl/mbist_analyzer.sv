module mbist_analyzer #(
  parameter logic [1:0] BUS_INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic        desc_enable,
  input  logic [7:0]  desc_select,
  input  logic [8:0]  desc_last_address,
  input  logic        log_enable,
  input  logic        fail_valid,
  input  logic [8:0]  fail_row,
  input  logic [6:0]  fail_count,
  input  logic [5:0]  fail_col0,
  input  logic [5:0]  fail_col1,
  input  logic [5:0]  fail_element,
  input  logic [2:0]  fail_op,
  output logic        fail_ready,
  input  logic        issue_done,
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
  output logic        log_valid,
  output logic [63:0] log_record,
  output logic [15:0] fail_total
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MERGE,
    WAIT_GRANT,
    SCAN,
    DONE
  } state_t;

  // lowest two set positions of a vector and how many are set (3 means three or more)
  function automatic logic [13:0] lowest_pair(input logic [13:0] low, input logic [13:0] high);
    logic [2:0] total;
    logic [1:0] count;
    logic [5:0] first;
    logic [5:0] second;
    total = {1'b0, low[13:12]} + {1'b0, high[13:12]};
    count = (total > 3'd3) ? 2'd3 : total[1:0];
    first = (low[13:12] != 2'd0) ? low[11:6] : high[11:6];
    if (low[13])
      second = low[5:0];
    else if (low[12])
      second = high[11:6];
    else
      second = high[5:0];
    return {count, first, second};
  endfunction

  function automatic logic [13:0] lowest_pair16(input logic [15:0] bits, input logic [5:0] base);
    logic [13:0] node [16];
    for (int i = 0; i < 16; i++)
      node[i] = {1'b0, bits[i], bits[i] ? base + 6'(i) : 6'd0, 6'd0};
    for (int width = 8; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++)
        node[i] = lowest_pair(node[2 * i], node[2 * i + 1]);
    return node[0];
  endfunction

  // merge rules written as a list update, used only by the merge check
  function automatic logic [15:0] merge_reference(input logic [15:0] entry, input logic [6:0] count,
                                                  input logic [5:0] col0, input logic [5:0] col1);
    logic [5:0] recorded [4];
    logic [5:0] fails [2];
    int         kept;
    int         found;
    logic       known;
    kept = int'(entry[1:0]);
    recorded[0] = entry[7:2];
    recorded[1] = entry[13:8];
    recorded[2] = '0;
    recorded[3] = '0;
    fails[0] = col0;
    fails[1] = col1;
    found = 0;
    merge_reference = entry;
    if (kept == 3) begin
      merge_reference = entry;
    end else if (count > 7'd2) begin
      merge_reference[1:0] = 2'd3;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (k < int'(count)) begin
          known = 1'b0;
          for (int j = 0; j < 2; j++)
            if (j < kept && recorded[j] == fails[k])
              known = 1'b1;
          if (!known) begin
            recorded[kept + found] = fails[k];
            found = found + 1;
          end
        end
      end
      if (kept + found >= 3) begin
        merge_reference[1:0] = 2'd3;
      end else begin
        merge_reference[1:0] = 2'(kept + found);
        merge_reference[7:2] = recorded[0];
        merge_reference[13:8] = recorded[1];
      end
    end
    return merge_reference;
  endfunction

  state_t      state;
  state_t      state_next;

  // row table port
  logic        table_me;
  logic        table_we;
  logic        table_re;
  logic [8:0]  table_addr;
  logic [15:0] table_din;
  logic [15:0] table_dout;
  logic [15:0] table_word;

  // clear
  logic        clear_write;
  logic [8:0]  clear_addr;

  // merge pipeline
  logic        accept;
  logic        lookup_valid;
  logic        merge_valid;
  logic        write_valid;
  logic        merge_busy;
  logic [8:0]  current_row;
  logic [6:0]  current_count;
  logic [5:0]  current_col0;
  logic [5:0]  current_col1;
  logic [5:0]  current_element;
  logic [2:0]  current_op;
  logic        forward;
  logic [15:0] entry;
  logic [1:0]  entry_count;
  logic        known0;
  logic        known1;
  logic        new0;
  logic        new1;
  logic [2:0]  grown_count;
  logic [15:0] merged;
  logic        merged_inc0;
  logic        merged_inc1;
  logic [15:0] merged_word;
  logic [8:0]  write_row;
  logic        inc0_valid;
  logic        inc1_valid;
  logic [5:0]  inc0_col;
  logic [5:0]  inc1_col;

  // column counts and the must-repair column list
  logic [1:0]  col_count [64];
  logic [63:0] must_col_bit;
  logic [13:0] must_col_group [4];
  logic [13:0] must_col_pair;

  // residual scan
  logic [8:0]  scan_addr;
  logic        scan_last;
  logic        scan_read;
  logic        fetch_valid;
  logic [8:0]  fetch_row;
  logic        word_valid;
  logic [8:0]  word_row;
  logic        held_valid;
  logic [15:0] held_word;
  logic [8:0]  held_row;
  logic        pending_valid;
  logic [8:0]  pending_row;
  logic [5:0]  pending_col;
  logic        take_held;
  logic        take_word;
  logic        scan_valid;
  logic [15:0] scan_word;
  logic [8:0]  scan_row;
  logic        keep_first;
  logic        keep_second;
  logic        must_row_seen;
  logic        scan_end;
  logic [1:0]  must_row_count;

  // merge check
  logic        check_valid;
  logic [15:0] check_entry;
  logic [6:0]  check_count;
  logic [5:0]  check_col0;
  logic [5:0]  check_col1;
  logic [8:0]  check_row;

  // state
  assign accept = fail_valid && fail_ready;
  assign merge_busy = accept || lookup_valid || merge_valid || write_valid;

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_addr == 9'd511)
          state_next = MERGE;
      end
      MERGE: begin
        if (issue_done && !fail_valid && !merge_busy)
          state_next = WAIT_GRANT;
      end
      WAIT_GRANT: begin
        if (resid_grant)
          state_next = SCAN;
      end
      SCAN: begin
        if (scan_end)
          state_next = DONE;
      end
      default: begin
        state_next = state;
      end
    endcase
    if (run_start)
      state_next = state_t'(desc_enable ? CLEAR : DONE);
    if (run_abort)
      state_next = IDLE;
  end

  // a read is never offered in the cycle before a merge write, so the single port never sees both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fail_ready <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      state <= state_next;
      fail_ready <= (state_next == MERGE) && !accept && !merge_valid;
      scan_done <= (state_next == DONE);
    end
  end

  // row table
  assign clear_write = (state == CLEAR);
  assign table_me = clear_write || accept || write_valid || scan_read;
  assign table_we = clear_write || write_valid;
  assign table_re = accept || scan_read;
  assign table_din = write_valid ? merged_word : 16'd0;

  always_comb begin
    if (clear_write)
      table_addr = clear_addr;
    else if (write_valid)
      table_addr = write_row;
    else if (accept)
      table_addr = fail_row;
    else
      table_addr = scan_addr;
  end

  mbist_sram_512x16 u_row_table (
    .clk  (clk),
    .scan_mode (scan_mode),
    .me   (table_me),
    .we   (table_we),
    .re   (table_re),
    .addr (table_addr),
    .din  (table_din),
    .mask (16'hffff),
    .dout (table_dout)
  );

  always_ff @(posedge clk) begin
    table_word <= table_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_addr <= '0;
    else if (run_start)
      clear_addr <= '0;
    else if (clear_write)
      clear_addr <= clear_addr + 9'd1;
  end

  // merge pipeline: read, register, merge, write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
      forward <= 1'b0;
      inc0_valid <= 1'b0;
      inc1_valid <= 1'b0;
    end else if (run_start || run_abort) begin
      lookup_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
      forward <= 1'b0;
      inc0_valid <= 1'b0;
      inc1_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
      merge_valid <= lookup_valid;
      write_valid <= merge_valid;
      forward <= lookup_valid && write_valid && (write_row == current_row);
      inc0_valid <= merge_valid && merged_inc0;
      inc1_valid <= merge_valid && merged_inc1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= '0;
      current_count <= '0;
      current_col0 <= '0;
      current_col1 <= '0;
      current_element <= '0;
      current_op <= '0;
    end else if (accept) begin
      current_row <= fail_row;
      current_count <= fail_count;
      current_col0 <= fail_col0;
      current_col1 <= (fail_count == 7'd1) ? 6'd0 : fail_col1;
      current_element <= fail_element;
      current_op <= fail_op;
    end
  end

  // the entry read just before the last write of the same row is stale, so the merged word replaces it
  assign entry = forward ? merged_word : table_word;
  assign entry_count = entry[1:0];
  assign known0 = (entry_count != 2'd0 && entry[7:2] == current_col0) || (entry_count[1] && entry[13:8] == current_col0);
  assign known1 = (entry_count != 2'd0 && entry[7:2] == current_col1) || (entry_count[1] && entry[13:8] == current_col1);
  assign new0 = !known0;
  assign new1 = (current_count == 7'd2) && !known1;
  assign grown_count = {1'b0, entry_count} + {2'b0, new0} + {2'b0, new1};

  always_comb begin
    merged = entry;
    merged_inc0 = 1'b0;
    merged_inc1 = 1'b0;
    if (entry_count == 2'd3) begin
      merged = entry;
    end else if (current_count > 7'd2 || grown_count > 3'd2) begin
      merged[1:0] = 2'd3;
    end else begin
      merged[1:0] = grown_count[1:0];
      merged_inc0 = new0;
      merged_inc1 = new1;
      if (entry_count == 2'd0) begin
        merged[7:2] = current_col0;
        if (new1)
          merged[13:8] = current_col1;
      end else if (new0) begin
        merged[13:8] = current_col0;
      end else if (new1) begin
        merged[13:8] = current_col1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      merged_word <= merged;
      write_row <= current_row;
      inc0_col <= current_col0;
      inc1_col <= current_col1;
    end
  end

  // column counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 64; c++)
        col_count[c] <= 2'd0;
    end else if (run_start) begin
      for (int c = 0; c < 64; c++)
        col_count[c] <= 2'd0;
    end else begin
      for (int c = 0; c < 64; c++)
        if (((inc0_valid && inc0_col == 6'(c)) || (inc1_valid && inc1_col == 6'(c))) && col_count[c] != 2'd3)
          col_count[c] <= col_count[c] + 2'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 64; c++)
      must_col_bit[c] = (col_count[c] == 2'd3);
  end

  // must-repair columns in two register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++)
        must_col_group[g] <= '0;
      must_col_pair <= '0;
    end else if (run_start) begin
      for (int g = 0; g < 4; g++)
        must_col_group[g] <= '0;
      must_col_pair <= '0;
    end else begin
      for (int g = 0; g < 4; g++)
        must_col_group[g] <= lowest_pair16(must_col_bit[16 * g +: 16], 6'(16 * g));
      must_col_pair <= lowest_pair(lowest_pair(must_col_group[0], must_col_group[1]),
                                   lowest_pair(must_col_group[2], must_col_group[3]));
    end
  end

  assign must_col_valid = {must_col_pair[13], must_col_pair[13] | must_col_pair[12]};
  assign must_col0 = must_col_pair[11:6];
  assign must_col1 = must_col_pair[5:0];

  // residual scan
  assign scan_read = (state == SCAN) && !scan_last && !pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_addr <= '0;
      scan_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_row <= '0;
      word_valid <= 1'b0;
      word_row <= '0;
    end else if (run_start || run_abort) begin
      scan_addr <= '0;
      scan_last <= 1'b0;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (scan_read) begin
        scan_addr <= scan_addr + 9'd1;
        scan_last <= (scan_addr == desc_last_address);
      end
      fetch_valid <= scan_read;
      fetch_row <= scan_addr;
      word_valid <= fetch_valid;
      word_row <= fetch_row;
    end
  end

  // the second fault of a row goes out a cycle late, and the reads pause for that cycle
  assign take_held = !pending_valid && held_valid;
  assign take_word = !pending_valid && !held_valid && word_valid;
  assign scan_valid = take_held || take_word;
  assign scan_word = held_valid ? held_word : table_word;
  assign scan_row = held_valid ? held_row : word_row;
  assign keep_first = scan_valid && (scan_word[1:0] == 2'd1 || scan_word[1:0] == 2'd2) && !must_col_bit[scan_word[7:2]];
  assign keep_second = scan_valid && (scan_word[1:0] == 2'd2) && !must_col_bit[scan_word[13:8]];
  assign must_row_seen = scan_valid && (scan_word[1:0] == 2'd3);
  assign scan_end = (state == SCAN) && scan_last && !fetch_valid && !word_valid && !held_valid && !pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
      held_row <= '0;
      pending_valid <= 1'b0;
      pending_row <= '0;
      pending_col <= '0;
      resid_valid <= 1'b0;
      resid_row <= '0;
      resid_col <= '0;
    end else if (run_start || run_abort) begin
      held_valid <= 1'b0;
      pending_valid <= 1'b0;
      resid_valid <= 1'b0;
    end else begin
      if (word_valid && !take_word) begin
        held_valid <= 1'b1;
        held_word <= table_word;
        held_row <= word_row;
      end else if (take_held) begin
        held_valid <= 1'b0;
      end
      pending_valid <= keep_first && keep_second;
      if (keep_first && keep_second) begin
        pending_row <= scan_row;
        pending_col <= scan_word[13:8];
      end
      resid_valid <= pending_valid || keep_first || keep_second;
      if (pending_valid) begin
        resid_row <= pending_row;
        resid_col <= pending_col;
      end else if (keep_first) begin
        resid_row <= scan_row;
        resid_col <= scan_word[7:2];
      end else if (keep_second) begin
        resid_row <= scan_row;
        resid_col <= scan_word[13:8];
      end
    end
  end

  // must-repair rows, in scan order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      must_row_count <= '0;
      must_row0 <= '0;
      must_row1 <= '0;
    end else if (run_start) begin
      must_row_count <= '0;
      must_row0 <= '0;
      must_row1 <= '0;
    end else if (must_row_seen) begin
      if (must_row_count == 2'd0)
        must_row0 <= scan_row;
      if (must_row_count == 2'd1)
        must_row1 <= scan_row;
      if (must_row_count != 2'd3)
        must_row_count <= must_row_count + 2'd1;
    end
  end

  assign must_row_valid = {must_row_count[1], must_row_count != 2'd0};
  assign must_overflow = (must_row_count == 2'd3) || (must_col_pair[13:12] == 2'd3);

  // fail counters and log offers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_fail <= 1'b0;
      fail_total <= '0;
      log_valid <= 1'b0;
    end else if (run_start) begin
      any_fail <= 1'b0;
      fail_total <= '0;
      log_valid <= 1'b0;
    end else begin
      log_valid <= accept && log_enable && !run_abort;
      if (accept) begin
        any_fail <= 1'b1;
        if (fail_total != 16'hffff)
          fail_total <= fail_total + 16'd1;
      end
    end
  end

  assign log_record = {17'd0, current_col1, current_col0, current_count, current_row, current_op,
                       current_element, desc_select, BUS_INDEX};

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

  // the word written back three cycles after a merge read must be the merge of the word
  // registered from the table (or the forwarded one) with that fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= merge_valid && !run_start && !run_abort;
  end

  always_ff @(posedge clk) begin
    check_entry <= entry;
    check_count <= current_count;
    check_col0 <= current_col0;
    check_col1 <= current_col1;
    check_row <= current_row;
  end

  always_comb begin
    if (reset_seen && check_valid) begin
      merge_written: assert (write_valid && table_we && table_addr == check_row
                             && table_din == merge_reference(check_entry, check_count, check_col0, check_col1));
    end
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      table_single_use: assert (32'(clear_write) + 32'(accept) + 32'(write_valid) + 32'(scan_read) <= 32'd1);
      fail_rate: assert (!(accept && lookup_valid));
      held_free: assert (!(word_valid && !take_word && held_valid && !take_held));
    end
  end

endmodule
