`timescale 1ns/1ps

module mbist_fuse_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        monitor_on,
  input  logic [63:0] data,
  input  logic        valid,
  output logic        ready
);

  localparam int WORDS = 8192;

  // ready_mode: 0 random, 1 held high, 2 held low, 3 high for one cycle and then held low
  int          ready_mode;
  int          ready_percent;
  int unsigned state;
  logic [63:0] words [WORDS];
  int          count;
  int          limit = WORDS;
  int          errors;
  int          checks;

  logic        last_offer;
  logic [63:0] last_data;
  logic        disturbed;

  initial begin
    ready = 1'b0;
    ready_mode = 1;
    ready_percent = 60;
    state = 32'h1234_5678;
    count = 0;
    errors = 0;
    checks = 0;
    last_offer = 1'b0;
    last_data = '0;
    disturbed = 1'b0;
    for (int k = 0; k < limit; k++) words[k] = '0;
  end

  function automatic void seed(int unsigned value);
    state = value ^ 32'h9E37_79B9;
    if (state == 0) state = 1;
  endfunction

  function automatic int unsigned random_next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("fuse link: %s", text);
  endfunction

  // valid and data may drop only through reset or scan_mode
  always @(negedge rst_n or posedge scan_mode) disturbed <= 1'b1;

  always @(posedge clk) begin
    if (monitor_on) begin
      checks += 2;
      if ((!rst_n || scan_mode) && valid)
        fail($sformatf("fuse_valid high while %s", scan_mode ? "scan_mode is 1" : "test_rst_n is low"));
      if (valid && data[63:46] != '0) fail($sformatf("fuse word %h has bits 63:46 set", data));
      if (last_offer && !disturbed && rst_n && !scan_mode) begin
        checks++;
        if (!valid || data != last_data)
          fail($sformatf("offer withdrawn or changed before transfer: valid %b data %h, offered %h", valid, data,
                         last_data));
      end
      if (valid && ready) begin
        if (count < WORDS) words[count] = data;
        count++;
      end
    end
    last_offer = monitor_on && valid && !ready;
    last_data = data;
    disturbed <= 1'b0;

    case (ready_mode)
      1: ready <= 1'b1;
      2: ready <= 1'b0;
      3: begin
        ready <= 1'b1;
        ready_mode = 2;
      end
      default: ready <= (random_next() % 100) < ready_percent;
    endcase
  end

endmodule
