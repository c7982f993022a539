module mbist_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic        desc_enable,
  input  logic [8:0]  desc_last_address,
  input  logic        element_push,
  input  logic [21:0] element_word,
  input  logic [5:0]  element_index,
  input  logic        element_last,
  output logic        element_started,
  input  logic        queue_full,
  output logic        issue,
  output logic        issue_write,
  output logic        issue_polarity,
  output logic [1:0]  issue_background,
  output logic [8:0]  issue_address,
  output logic [5:0]  issue_element,
  output logic [2:0]  issue_operation,
  output logic [63:0] issue_wdata,
  output logic        done,
  output logic [15:0] stall_cycles
);

  logic [21:0] slot_word [2];
  logic [5:0]  slot_index [2];
  logic [1:0]  slot_last;
  logic [1:0]  slot_count;
  logic        running;
  logic        fresh;
  logic [8:0]  address;
  logic [2:0]  operation;

  logic        has_element;
  logic        down;
  logic [2:0]  last_operation;
  logic [7:0]  write_bits;
  logic [7:0]  polarity_bits;
  logic [8:0]  start_address;
  logic [8:0]  end_address;
  logic        operation_last;
  logic        address_last;
  logic        element_end;
  logic        stalled;
  logic        take;
  logic        take_second;
  logic        even_bit;
  logic        odd_bit;

  // head element
  assign has_element = slot_count != 2'd0;
  assign down = slot_word[0][0];
  assign issue_background = slot_word[0][2:1];
  assign last_operation = slot_word[0][5:3];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_bits[k] = slot_word[0][6 + 2 * k];
      polarity_bits[k] = slot_word[0][7 + 2 * k];
    end
  end

  assign start_address = down ? desc_last_address : 9'd0;
  assign end_address = down ? 9'd0 : desc_last_address;

  // operation issued this cycle
  assign issue = running && has_element && !queue_full && !run_abort;
  assign issue_address = fresh ? start_address : address;
  assign issue_operation = operation;
  assign issue_element = slot_index[0];
  assign issue_write = write_bits[operation];
  assign issue_polarity = polarity_bits[operation];

  assign operation_last = operation == last_operation;
  assign address_last = issue_address == end_address;
  assign element_end = issue && operation_last && address_last;
  assign element_started = issue && fresh;
  assign stalled = running && has_element && queue_full;

  // background pattern, even and odd columns
  always_comb begin
    case (issue_background)
      2'd0: begin
        even_bit = 1'b0;
        odd_bit = 1'b0;
      end
      2'd1: begin
        even_bit = issue_address[0];
        odd_bit = !issue_address[0];
      end
      2'd2: begin
        even_bit = 1'b0;
        odd_bit = 1'b1;
      end
      default: begin
        even_bit = issue_address[0];
        odd_bit = issue_address[0];
      end
    endcase
  end

  assign issue_wdata = {32{odd_bit ^ issue_polarity, even_bit ^ issue_polarity}};

  // element buffer
  assign take = element_push && !run_abort && (run_start ? desc_enable : running);
  assign take_second = !run_start && (element_end ? slot_count == 2'd2 : slot_count == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
      slot_word[0] <= '0;
      slot_word[1] <= '0;
      slot_index[0] <= '0;
      slot_index[1] <= '0;
      slot_last <= '0;
    end else begin
      if (run_start || run_abort) begin
        slot_count <= {1'b0, take};
      end else begin
        slot_count <= slot_count + {1'b0, take} - {1'b0, element_end};
      end

      if (element_end) begin
        slot_word[0] <= slot_word[1];
        slot_index[0] <= slot_index[1];
        slot_last[0] <= slot_last[1];
      end

      if (take) begin
        slot_word[take_second] <= element_word;
        slot_index[take_second] <= element_index;
        slot_last[take_second] <= element_last;
      end
    end
  end

  // address and operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fresh <= 1'b1;
      address <= '0;
      operation <= '0;
    end else if (run_start || run_abort) begin
      running <= run_start && desc_enable && !run_abort;
      done <= run_start && !desc_enable && !run_abort;
      fresh <= 1'b1;
      address <= '0;
      operation <= '0;
    end else if (issue) begin
      fresh <= element_end;
      if (operation_last) begin
        operation <= '0;
        address <= down ? issue_address - 9'd1 : issue_address + 9'd1;
      end else begin
        operation <= operation + 3'd1;
        address <= issue_address;
      end
      if (element_end && slot_last[0]) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // stall counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
    end else if (run_start) begin
      stall_cycles <= '0;
    end else if (stalled && stall_cycles != 16'hffff) begin
      stall_cycles <= stall_cycles + 16'd1;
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

  // the sequencer never has more than two elements outstanding
  always_ff @(posedge clk) begin
    if (reset_seen && take && !run_start && !element_end) begin
      assert (slot_count != 2'd2);
    end
  end

endmodule
