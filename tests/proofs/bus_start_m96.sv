// bus 0 under the test-domain control, with the delay line of the original and of the mutant side by side;
// inputs left open are free in every step, and the registers start from any value with the reset asserted.
// FREE_START takes run_start from a free input instead, which must give a counterexample.
module bus_start_m96 #(
  parameter bit FREE_START = 1'b0
) (
  input logic       rst_n,
  input logic       scan_mode,
  input logic [2:0] scan_done_others,
  input logic       free_start
);

  initial assume (!rst_n);

  logic        clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // control
  logic        run_start;
  logic        run_abort;
  logic [3:0]  desc_enable;
  logic [11:0] desc_round_trip;
  logic [31:0] desc_select;
  logic [35:0] desc_last_address;
  logic [23:0] desc_last_bit;
  logic        log_enable;
  logic        scan_done;

  mbist_test_ctrl u_test_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .run_start         (run_start),
    .run_abort         (run_abort),
    .log_enable        (log_enable),
    .desc_enable       (desc_enable),
    .desc_round_trip   (desc_round_trip),
    .desc_select       (desc_select),
    .desc_last_address (desc_last_address),
    .desc_last_bit     (desc_last_bit),
    .scan_done         ({scan_done_others, scan_done})
  );

  // bus 0 with scan_en low, as in functional operation
  logic        datapath_clk;
  logic        line_rst_n;
  logic        line_run_start;
  logic        line_run_abort;
  logic [2:0]  line_round_trip;
  logic        line_in_read;
  logic [20:0] line_in_fields;
  logic        original_out_read;
  logic [20:0] original_out_fields;
  logic        original_pending;
  logic        mutant_out_read;
  logic [20:0] mutant_out_fields;
  logic        mutant_pending;

  bus_cut u_bus (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .scan_en                     (1'b0),
    .scan_mode                   (scan_mode),
    .run_start                   (FREE_START ? free_start : run_start),
    .run_abort                   (run_abort),
    .desc_enable                 (desc_enable[0]),
    .desc_round_trip             (desc_round_trip[2:0]),
    .desc_select                 (desc_select[7:0]),
    .desc_last_address           (desc_last_address[8:0]),
    .desc_last_bit               (desc_last_bit[5:0]),
    .log_enable                  (log_enable),
    .scan_done                   (scan_done),
    .cut_u_delay_line_clk        (datapath_clk),
    .cut_u_delay_line_rst_n      (line_rst_n),
    .cut_u_delay_line_run_start  (line_run_start),
    .cut_u_delay_line_run_abort  (line_run_abort),
    .cut_u_delay_line_round_trip (line_round_trip),
    .cut_u_delay_line_in_read    (line_in_read),
    .cut_u_delay_line_in_fields  (line_in_fields),
    .cut_u_delay_line_out_read   (original_out_read),
    .cut_u_delay_line_out_fields (original_out_fields),
    .cut_u_delay_line_pending    (original_pending)
  );

  mbist_delay_line u_original (
    .clk        (datapath_clk),
    .rst_n      (line_rst_n),
    .run_start  (line_run_start),
    .run_abort  (line_run_abort),
    .round_trip (line_round_trip),
    .in_read    (line_in_read),
    .in_fields  (line_in_fields),
    .out_read   (original_out_read),
    .out_fields (original_out_fields),
    .pending    (original_pending)
  );

  delay_line_mutant u_mutant (
    .clk        (datapath_clk),
    .rst_n      (line_rst_n),
    .run_start  (line_run_start),
    .run_abort  (line_run_abort),
    .round_trip (line_round_trip),
    .in_read    (line_in_read),
    .in_fields  (line_in_fields),
    .out_read   (mutant_out_read),
    .out_fields (mutant_out_fields),
    .pending    (mutant_pending)
  );

  always_comb begin
    out_read_equal: assert (original_out_read == mutant_out_read);
    out_fields_equal: assert (original_out_fields == mutant_out_fields);
    pending_equal: assert (original_pending == mutant_pending);
  end

  // reachability: a read returns through the delay line, and a later run starts
  logic read_returned = 1'b0;

  always @(posedge clk) begin
    if (original_out_read)
      read_returned <= 1'b1;
  end

  always_comb begin
    read_out: cover (original_out_read);
    start_after_read: cover (read_returned && line_run_start);
  end

endmodule
