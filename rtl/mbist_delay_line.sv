module mbist_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic [2:0]  round_trip,
  input  logic        in_read,
  input  logic [20:0] in_fields,
  output logic        out_read,
  output logic [20:0] out_fields,
  output logic        pending
);

  // stage k holds the operation issued k cycles ago
  logic [6:1]  stage_read;
  logic [20:0] stage_fields [1:6];
  logic        tap_read;
  logic [20:0] tap_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= '0;
    end else if (run_start || run_abort) begin
      stage_read <= '0;
    end else begin
      stage_read <= {stage_read[5:1], in_read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        stage_fields[k] <= '0;
      end
    end else begin
      stage_fields[1] <= in_fields;
      for (int k = 2; k <= 6; k++) begin
        stage_fields[k] <= stage_fields[k - 1];
      end
    end
  end

  // tap at stage L, registered once more to meet the response port register
  always_comb begin
    case (round_trip)
      3'd3: begin
        tap_read = stage_read[3];
        tap_fields = stage_fields[3];
      end
      3'd4: begin
        tap_read = stage_read[4];
        tap_fields = stage_fields[4];
      end
      3'd5: begin
        tap_read = stage_read[5];
        tap_fields = stage_fields[5];
      end
      3'd6: begin
        tap_read = stage_read[6];
        tap_fields = stage_fields[6];
      end
      default: begin
        tap_read = stage_read[2];
        tap_fields = stage_fields[2];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_read <= 1'b0;
      out_fields <= '0;
    end else begin
      out_read <= tap_read && !run_start && !run_abort;
      out_fields <= tap_fields;
    end
  end

  assign pending = (|stage_read) || out_read;

endmodule
