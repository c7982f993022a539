module mbist_fail_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  // R1 register
  input  logic [63:0] mismatch,
  input  logic [31:0] group_count,
  input  logic        in_read,
  input  logic [8:0]  in_address,
  input  logic [5:0]  in_element,
  input  logic [2:0]  in_operation,
  // R2 register
  output logic        fail_valid,
  output logic [8:0]  fail_row,
  output logic [6:0]  fail_count,
  output logic [5:0]  fail_col0,
  output logic [5:0]  fail_col1,
  output logic [5:0]  fail_element,
  output logic [2:0]  fail_op
);

  logic [63:0] any;
  logic [63:0] many;
  logic [4:0]  count_quarter [4];
  logic [5:0]  count_half [2];
  logic [6:0]  count;
  logic [5:0]  first [64];
  logic [5:0]  second [64];
  logic        low;
  logic        high;

  // lowest two failing columns by a binary tree, where node n of a level is written over
  // entry n after that level has read it
  always_comb begin
    any = mismatch;
    many = '0;
    for (int n = 0; n < 64; n++) begin
      first[n] = '0;
      second[n] = '0;
    end

    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (32 >> level); n++) begin
        low = any[2 * n];
        high = any[2 * n + 1];
        if (many[2 * n]) begin
          second[n] = second[2 * n];
        end else if (low) begin
          second[n] = first[2 * n + 1] | 6'(1 << level);
        end else begin
          second[n] = second[2 * n + 1] | 6'(1 << level);
        end
        if (low) begin
          first[n] = first[2 * n];
        end else begin
          first[n] = first[2 * n + 1] | 6'(1 << level);
        end
        many[n] = many[2 * n] || many[2 * n + 1] || (low && high);
        any[n] = low || high;
      end
    end
  end

  // fail count from the group counts of the compare stage
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      count_quarter[n] = {1'b0, group_count[8 * n +: 4]} + {1'b0, group_count[8 * n + 4 +: 4]};
    end
    for (int n = 0; n < 2; n++) begin
      count_half[n] = {1'b0, count_quarter[2 * n]} + {1'b0, count_quarter[2 * n + 1]};
    end
    count = {1'b0, count_half[0]} + {1'b0, count_half[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
      fail_row <= '0;
      fail_count <= '0;
      fail_col0 <= '0;
      fail_col1 <= '0;
      fail_element <= '0;
      fail_op <= '0;
    end else begin
      fail_valid <= in_read && any[0] && !run_start && !run_abort;
      fail_row <= in_address;
      fail_count <= count;
      fail_col0 <= first[0];
      fail_col1 <= many[0] ? second[0] : 6'd0;
      fail_element <= in_element;
      fail_op <= in_operation;
    end
  end

endmodule
