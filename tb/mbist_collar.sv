`timescale 1ns/1ps

module mbist_collar #(
  parameter int BUS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        monitor_on,

  // test bus
  input  logic [7:0]  sel,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic        me,
  input  logic        we,
  input  logic        re,
  output logic [63:0] rdata,
  output logic        rvalid,

  // run set-up, taken when load changes
  input  int          load,
  input  logic [31:0] desc,
  input  logic [5:0]  first,
  input  logic [5:0]  last,
  input  logic [63:0] program_words [64],
  input  logic [63:0] fault_words [64],
  input  int          fault_count,
  input  logic        never_answer,

  // observations of the run
  output int          op_count,
  output int          first_op_cycle,
  output int          last_op_cycle,
  output logic        sequence_done,
  output int          predicted_fails,
  output int          predicted_log_count,
  output int          errors,
  output int          checks
);

  localparam int STUCK = 0;
  localparam int ROW_STUCK = 1;
  localparam int COL_STUCK = 2;
  localparam int COUPLING = 3;
  localparam int MISSING_WORD = 4;
  localparam int EXTRA_WORD = 5;

  logic [63:0] mem [512];
  logic [63:0] program_copy [64];
  logic [63:0] faults [64];
  int          faults_held;
  int          loaded;
  logic [31:0] run_desc;
  logic [5:0]  run_first;
  logic [5:0]  run_last;
  logic        run_never_answer;
  logic [63:0] predicted_log [$];

  // first and last operation of each element, and cycles without an operation inside it
  int          element_start [64];
  int          element_end [64];
  int          element_gaps [64];
  int          previous_op_cycle;

  int          cycle;
  int          rows = 512;
  int          slots = 64;
  int          top_bit = 63;
  int          read_count;
  int          write_count;

  // expected operation walk
  int          walk_element;
  int          walk_index;
  int          walk_op;
  logic        walk_done;

  // answers by cycle, slot 0 is the current cycle
  logic        answer_valid [8];
  logic [63:0] answer_data [8];

  logic [7:0]  last_sel;
  logic [8:0]  last_addr;
  logic [63:0] last_wdata;
  logic        hold_known;
  logic        reset_seen;

  initial begin
    rdata = '0;
    rvalid = 1'b0;
    loaded = 0;
    cycle = 0;
    errors = 0;
    checks = 0;
    op_count = 0;
    first_op_cycle = -1;
    last_op_cycle = -1;
    previous_op_cycle = -1;
    sequence_done = 1'b1;
    predicted_fails = 0;
    predicted_log_count = 0;
    read_count = 0;
    write_count = 0;
    faults_held = 0;
    run_desc = '0;
    run_first = '0;
    run_last = '0;
    run_never_answer = 1'b0;
    walk_element = 0;
    walk_index = 0;
    walk_op = 0;
    walk_done = 1'b1;
    hold_known = 1'b0;
    reset_seen = 1'b0;
    last_sel = '0;
    last_addr = '0;
    last_wdata = '0;
    for (int k = 0; k < 8; k++) begin
      answer_valid[k] = 1'b0;
      answer_data[k] = '0;
    end
    for (int k = 0; k < rows; k++) mem[k] = '0;
    for (int k = 0; k < slots; k++) begin
      program_copy[k] = '0;
      faults[k] = '0;
      element_start[k] = -1;
      element_end[k] = -1;
      element_gaps[k] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $error("bus %0d collar: %s (cycle %0d)", BUS, text, cycle);
  endfunction

  function automatic logic [3:0] kind_of(logic [63:0] fault);
    return fault[47:44];
  endfunction

  function automatic logic [8:0] row_of(logic [63:0] fault);
    return fault[43:35];
  endfunction

  function automatic logic [5:0] col_of(logic [63:0] fault);
    return fault[34:29];
  endfunction

  function automatic logic value_of(logic [63:0] fault);
    return fault[28];
  endfunction

  function automatic logic [8:0] aggressor_of(logic [63:0] fault);
    return fault[27:19];
  endfunction

  function automatic int n_of(logic [63:0] fault);
    return int'(fault[18:0]);
  endfunction

  function automatic logic [63:0] background(logic [1:0] kind, logic [8:0] address);
    case (kind)
      2'd0: return 64'h0;
      2'd1: return address[0] ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
      2'd2: return 64'hAAAA_AAAA_AAAA_AAAA;
      default: return address[0] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0;
    endcase
  endfunction

  // stuck bits act on reads, stored bits are what was written
  function automatic logic [63:0] faulty_read(logic [8:0] address);
    logic [63:0] word;
    word = mem[address];
    for (int k = 0; k < faults_held; k++) begin
      case (int'(kind_of(faults[k])))
        STUCK: if (row_of(faults[k]) == address) word[col_of(faults[k])] = value_of(faults[k]);
        ROW_STUCK: if (row_of(faults[k]) == address) word = {64{value_of(faults[k])}};
        COL_STUCK: word[col_of(faults[k])] = value_of(faults[k]);
        default: ;
      endcase
    end
    return word;
  endfunction

  function automatic void faulty_write(logic [8:0] address, logic [63:0] data);
    logic [63:0] old;
    logic [63:0] written;
    old = mem[address];
    written = data;
    for (int k = 0; k < faults_held; k++) begin
      if (int'(kind_of(faults[k])) == STUCK && row_of(faults[k]) == address)
        written[col_of(faults[k])] = old[col_of(faults[k])];
    end
    mem[address] = written;
    for (int k = 0; k < faults_held; k++) begin
      if (int'(kind_of(faults[k])) == COUPLING && aggressor_of(faults[k]) == address
          && row_of(faults[k]) != address
          && old[col_of(faults[k])] && !written[col_of(faults[k])])
        mem[row_of(faults[k])][col_of(faults[k])] = value_of(faults[k]);
    end
  endfunction

  function automatic bit listed(int kind, int n);
    for (int k = 0; k < faults_held; k++) begin
      if (int'(kind_of(faults[k])) == kind && n_of(faults[k]) == n) return 1'b1;
    end
    return 1'b0;
  endfunction

  // expected operation walk over FIRST..LAST
  function automatic void walk_reset();
    walk_element = int'(run_first);
    walk_index = 0;
    walk_op = 0;
    walk_done = !run_desc[0] || (run_first > run_last);
  endfunction

  function automatic void walk_current(output logic [8:0] address, output logic write,
                                       output logic [63:0] data, output int element,
                                       output int operation);
    logic [63:0] word;
    logic        polarity;
    word = program_copy[walk_element];
    address = word[0] ? 9'(int'(run_desc[24:16]) - walk_index) : 9'(walk_index);
    write = word[6 + 2 * walk_op];
    polarity = word[7 + 2 * walk_op];
    data = background(word[2:1], address) ^ {64{polarity}};
    element = walk_element;
    operation = walk_op;
  endfunction

  function automatic void walk_advance();
    logic [63:0] word;
    word = program_copy[walk_element];
    walk_op++;
    if (walk_op > int'(word[5:3])) begin
      walk_op = 0;
      walk_index++;
      if (walk_index > int'(run_desc[24:16])) begin
        walk_index = 0;
        walk_element++;
        if (walk_element > int'(run_last)) walk_done = 1'b1;
      end
    end
  endfunction

  function automatic void clear_memory();
    for (int k = 0; k < rows; k++) mem[k] = '0;
  endfunction

  // compare and fail records of the run on this collar, for directed runs
  function automatic void predict();
    logic [8:0]  address;
    logic        write;
    logic [63:0] data;
    logic [63:0] difference;
    logic [63:0] mask;
    logic [63:0] record;
    int          element;
    int          operation;
    int          count;
    int          col0;
    int          col1;
    int          reads;
    int          writes;
    clear_memory();
    predicted_log.delete();
    predicted_fails = 0;
    reads = 0;
    writes = 0;
    mask = (int'(run_desc[30:25]) == 63) ? '1 : ((64'd1 << (int'(run_desc[30:25]) + 1)) - 1);
    walk_reset();
    while (!walk_done) begin
      walk_current(address, write, data, element, operation);
      if (write) begin
        faulty_write(address, data);
        writes++;
      end else begin
        difference = ((listed(MISSING_WORD, reads) ? 64'h0 : faulty_read(address)) ^ data) & mask;
        reads++;
        if (difference != 0) begin
          count = 0;
          col0 = 0;
          col1 = 0;
          for (int b = top_bit; b >= 0; b--) begin
            if (difference[b]) begin
              count++;
              col1 = col0;
              col0 = b;
            end
          end
          if (count < 2) col1 = 0;
          record = '0;
          record[1:0] = 2'(BUS);
          record[9:2] = run_desc[15:8];
          record[15:10] = 6'(element);
          record[18:16] = 3'(operation);
          record[27:19] = address;
          record[34:28] = 7'(count);
          record[40:35] = 6'(col0);
          record[46:41] = 6'(col1);
          predicted_log.push_back(record);
          predicted_fails++;
        end
      end
      walk_advance();
    end
    predicted_log_count = predicted_log.size();
  endfunction

  function automatic void take_setup();
    run_desc = desc;
    run_first = first;
    run_last = last;
    run_never_answer = never_answer;
    for (int k = 0; k < slots; k++) program_copy[k] = program_words[k];
    faults_held = (fault_count > 64) ? 64 : fault_count;
    for (int k = 0; k < slots; k++) faults[k] = fault_words[k];
    predict();
    clear_memory();
    walk_reset();
    sequence_done = walk_done;
    op_count = 0;
    read_count = 0;
    write_count = 0;
    first_op_cycle = -1;
    last_op_cycle = -1;
    previous_op_cycle = -1;
    for (int k = 0; k < slots; k++) begin
      element_start[k] = -1;
      element_end[k] = -1;
      element_gaps[k] = 0;
    end
    loaded = load;
  endfunction

  function automatic void place_answer(logic valid, logic [63:0] data);
    int slot;
    slot = int'(run_desc[3:1]) - 2;
    if (slot < 0 || slot > 4) begin
      fail($sformatf("round trip %0d outside 2..6 in the collar set-up", run_desc[3:1]));
      return;
    end
    if (answer_valid[slot]) fail("two answers due in one cycle");
    answer_valid[slot] = valid;
    answer_data[slot] = valid ? data : 64'h0;
  endfunction

  always @(negedge rst_n) reset_seen <= 1'b1;

  always @(posedge clk) begin
    logic [8:0]  want_address;
    logic        want_write;
    logic [63:0] want_data;
    int          element;
    int          operation;

    cycle++;
    if (loaded != load) take_setup();

    // port rules
    if (monitor_on) begin
      checks += 2;
      if ((!rst_n || scan_mode) && (me || we || re))
        fail($sformatf("me/we/re %b%b%b while %s", me, we, re, scan_mode ? "scan_mode is 1" : "test_rst_n is low"));
      if (me ? !(we ^ re) : (we || re)) fail($sformatf("me %b with we %b and re %b", me, we, re));
      if (!me && hold_known && rst_n && !scan_mode && !reset_seen) begin
        checks++;
        if (sel != last_sel || addr != last_addr || wdata != last_wdata)
          fail("sel/addr/wdata changed with no operation");
      end
    end
    hold_known = monitor_on && rst_n && !scan_mode;
    reset_seen <= 1'b0;
    last_sel = sel;
    last_addr = addr;
    last_wdata = wdata;

    // operation of the cycle that just ended
    if (me && monitor_on) begin
      op_count++;
      if (first_op_cycle < 0) first_op_cycle = cycle;
      previous_op_cycle = last_op_cycle;
      last_op_cycle = cycle;
      checks += 2;
      if (!run_desc[0]) fail("operation on a bus that the run does not enable");
      if (sel != run_desc[15:8]) fail($sformatf("select %02h, descriptor has %02h", sel, run_desc[15:8]));
      if (walk_done) begin
        fail($sformatf("operation %0d beyond the expected sequence (addr %0d we %b)", op_count, addr, we));
      end else begin
        walk_current(want_address, want_write, want_data, element, operation);
        if (walk_index == 0 && walk_op == 0) element_start[element] = cycle;
        else element_gaps[element] += cycle - previous_op_cycle - 1;
        element_end[element] = cycle;
        checks++;
        if (addr != want_address || we != want_write)
          fail($sformatf("op %0d (element %0d op %0d): %s addr %0d, expected %s addr %0d", op_count, element,
                         operation, we ? "write" : "read", addr, want_write ? "write" : "read", want_address));
        if (want_write && we) begin
          checks++;
          if (wdata != want_data) fail($sformatf("op %0d write data %h, expected %h", op_count, wdata, want_data));
        end
        walk_advance();
        sequence_done = walk_done;
      end

      if (re) begin
        if (!run_never_answer && !listed(MISSING_WORD, read_count)) place_answer(1'b1, faulty_read(addr));
        read_count++;
      end
      if (we) begin
        faulty_write(addr, wdata);
        if (listed(EXTRA_WORD, write_count)) place_answer(1'b1, 64'h0);
        write_count++;
      end
    end

    // answer of this cycle
    rvalid <= answer_valid[0];
    rdata <= answer_valid[0] ? answer_data[0] : 64'h0;
    for (int k = 0; k < 7; k++) begin
      answer_valid[k] = answer_valid[k + 1];
      answer_data[k] = answer_data[k + 1];
    end
    answer_valid[7] = 1'b0;
    answer_data[7] = 64'h0;
  end

endmodule
