module mbist_fail_queue #(
  parameter int FAIL_QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  // R2 register
  input  logic        write_valid,
  input  logic [36:0] write_record,
  // analyzer side
  output logic        read_valid,
  output logic [36:0] read_record,
  input  logic        read_ready,
  // occupancy
  output logic        full,
  output logic        empty
);

  // ten entries above the stall level take the reads still in flight when it is reached
  localparam int CAPACITY = FAIL_QUEUE_DEPTH + 10;
  localparam int POINTER_WIDTH = $clog2(CAPACITY);
  localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(CAPACITY - 1);

  logic [36:0]              entry [CAPACITY];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic [COUNT_WIDTH-1:0]   occupancy_next;
  logic                     clear;
  logic                     push;
  logic                     pop;

  assign clear = run_start || run_abort;
  assign push = write_valid && !clear;
  assign pop = read_valid && read_ready && !clear;

  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop) begin
      occupancy_next = occupancy + COUNT_WIDTH'(1);
    end else if (pop && !push) begin
      occupancy_next = occupancy - COUNT_WIDTH'(1);
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      full <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      occupancy <= occupancy_next;
      full <= occupancy_next >= COUNT_WIDTH'(FAIL_QUEUE_DEPTH);
    end
  end

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CAPACITY; k++) begin
        entry[k] <= '0;
      end
    end else if (push) begin
      entry[write_pointer] <= write_record;
    end
  end

  assign empty = occupancy == '0;
  assign read_valid = !empty;
  assign read_record = entry[read_pointer];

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

  always_ff @(posedge clk) begin
    if (reset_seen && push && !pop) begin
      assert (occupancy != COUNT_WIDTH'(CAPACITY));
    end
  end

endmodule
