module mbist_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic [5:0]  last_bit,
  // delayed operation
  input  logic        expect_read,
  input  logic        expect_polarity,
  input  logic [1:0]  expect_background,
  input  logic [8:0]  expect_address,
  input  logic [5:0]  expect_element,
  input  logic [2:0]  expect_operation,
  // response port register
  input  logic [63:0] response_data,
  input  logic        response_valid,
  // R1 register
  output logic [63:0] mismatch,
  output logic [31:0] group_count,
  output logic        result_read,
  output logic [8:0]  result_address,
  output logic [5:0]  result_element,
  output logic [2:0]  result_operation,
  output logic        bus_error
);

  logic        even_bit;
  logic        odd_bit;
  logic [63:0] expected;
  logic [63:0] compared;
  logic [63:0] difference;
  logic [31:0] count;
  logic [1:0]  pair [32];
  logic [2:0]  quad [16];

  // expected word
  always_comb begin
    case (expect_background)
      2'd0: begin
        even_bit = 1'b0;
        odd_bit = 1'b0;
      end
      2'd1: begin
        even_bit = expect_address[0];
        odd_bit = !expect_address[0];
      end
      2'd2: begin
        even_bit = 1'b0;
        odd_bit = 1'b1;
      end
      default: begin
        even_bit = expect_address[0];
        odd_bit = expect_address[0];
      end
    endcase
  end

  assign expected = {32{odd_bit ^ expect_polarity, even_bit ^ expect_polarity}};

  // compared columns
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      compared[b] = 6'(b) <= last_bit;
    end
  end

  assign difference = (response_data ^ expected) & compared & {64{expect_read}};

  // failing bits per group of eight, so the encoder only has to add eight small counts
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      pair[n] = {1'b0, difference[2 * n]} + {1'b0, difference[2 * n + 1]};
    end
    for (int n = 0; n < 16; n++) begin
      quad[n] = {1'b0, pair[2 * n]} + {1'b0, pair[2 * n + 1]};
    end
    for (int n = 0; n < 8; n++) begin
      count[4 * n +: 4] = {1'b0, quad[2 * n]} + {1'b0, quad[2 * n + 1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
      group_count <= '0;
      result_read <= 1'b0;
      result_address <= '0;
      result_element <= '0;
      result_operation <= '0;
    end else begin
      mismatch <= difference;
      group_count <= count;
      result_read <= expect_read && !run_start && !run_abort;
      result_address <= expect_address;
      result_element <= expect_element;
      result_operation <= expect_operation;
    end
  end

  // a missing or extra word is a bus error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_error <= 1'b0;
    end else if (run_start) begin
      bus_error <= 1'b0;
    end else if (expect_read != response_valid) begin
      bus_error <= 1'b1;
    end
  end

endmodule
