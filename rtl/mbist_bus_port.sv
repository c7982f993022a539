module mbist_bus_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  // request from the generator
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_select,
  input  logic [8:0]  request_address,
  input  logic [63:0] request_wdata,
  // bus
  output logic [7:0]  bus_sel,
  output logic [8:0]  bus_addr,
  output logic [63:0] bus_wdata,
  output logic        bus_me,
  output logic        bus_we,
  output logic        bus_re,
  input  logic [63:0] bus_rdata,
  input  logic        bus_rvalid,
  // response to the compare
  output logic [63:0] response_data,
  output logic        response_valid
);

  logic [7:0]  sel_q;
  logic [8:0]  addr_q;
  logic        me_q;
  logic        we_q;
  logic        re_q;
  logic [63:0] wdata_q;

  // request port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_q <= 1'b0;
      we_q <= 1'b0;
      re_q <= 1'b0;
    end else begin
      me_q <= request_valid;
      we_q <= request_valid && request_write;
      re_q <= request_valid && !request_write;
    end
  end

  // keep one flop per write data pin, because synthesis would merge the replicated background bits
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
    end else if (request_valid) begin
      sel_q <= request_select;
      addr_q <= request_address;
      wdata_q <= request_wdata;
    end
  end

  assign bus_sel = sel_q;
  assign bus_addr = addr_q;
  assign bus_wdata = wdata_q;
  assign bus_me = me_q && !scan_mode;
  assign bus_we = we_q && !scan_mode;
  assign bus_re = re_q && !scan_mode;

  // response port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
      response_valid <= 1'b0;
    end else begin
      response_data <= bus_rdata;
      response_valid <= bus_rvalid;
    end
  end

endmodule
