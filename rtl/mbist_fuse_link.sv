module mbist_fuse_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [8:0]  results_written,
  output logic [8:0]  results_sent,
  output logic        link_req,
  output logic [7:0]  link_slot,
  input  logic        link_ack,
  input  logic [63:0] link_data,
  output logic [63:0] fuse_data,
  output logic        fuse_valid,
  input  logic        fuse_ready,
  output logic [15:0] sent_count
);

  logic offered;
  logic waiting;
  logic transfer;
  logic transferred;

  // scan_mode gates the output directly because the flop behind it shifts in scan
  assign fuse_valid = offered && !scan_mode;
  assign transfer = fuse_valid && fuse_ready;
  assign link_slot = results_sent[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_sent <= '0;
      sent_count <= '0;
      link_req <= 1'b0;
      waiting <= 1'b0;
      offered <= 1'b0;
      fuse_data <= '0;
      transferred <= 1'b0;
    end else begin
      // the statistic counts one cycle late, to keep its carry chain off the fuse_ready input path
      transferred <= transfer;
      if (transferred)
        sent_count <= sent_count + 16'd1;
      link_req <= !offered && !waiting && !link_req && (results_written != results_sent);
      if (link_req)
        waiting <= 1'b1;
      else if (link_ack)
        waiting <= 1'b0;
      if (link_ack && waiting) begin
        offered <= 1'b1;
        fuse_data <= link_data;
      end else if (transfer) begin
        offered <= 1'b0;
        results_sent <= results_sent + 9'd1;
      end
    end
  end

endmodule
