`timescale 1ns/1ps

module mbist_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        monitor_on,
  output logic [13:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int ACCESS_LIMIT = 16;
  localparam int GIVE_UP = 400;

  int          idle_max;
  int unsigned state;
  logic        lock;
  int          errors;
  int          checks;
  int          accesses;

  // the last completed access
  realtime     setup_time;
  realtime     done_time;
  int          last_cycles;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    idle_max = 2;
    state = 32'h2545_F491;
    lock = 1'b0;
    errors = 0;
    checks = 0;
    accesses = 0;
    setup_time = 0;
    done_time = 0;
    last_cycles = 0;
  end

  function automatic void seed(int unsigned value);
    state = value ^ 32'h85EB_CA6B;
    if (state == 0) state = 1;
  endfunction

  function automatic int unsigned random_next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good) begin
      errors++;
      $error("apb: %s", text);
    end
  endfunction

  always @(posedge pclk) begin
    if (monitor_on && !presetn) check(!pready, "apb_pready high while apb_presetn is low");
  end

  // the master shares the APB reset, so a transfer in flight is dropped
  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

  // now: drive the setup phase at once instead of after the next edge
  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                        input bit now, output logic [31:0] rdata, output logic error,
                        output logic lost);
    int cycles;
    int idle;
    rdata = '0;
    error = 1'b0;
    lost = 1'b0;
    while (lock) @(posedge pclk);
    lock = 1'b1;

    if (!now) begin
      idle = (idle_max > 0) ? int'(random_next() % (idle_max + 1)) : 0;
      repeat (idle + 1) @(posedge pclk);
      paddr <= address;
      pwrite <= write;
      pwdata <= write ? wdata : 32'(random_next());
      psel <= 1'b1;
      penable <= 1'b0;
    end else begin
      paddr = address;
      pwrite = write;
      pwdata = write ? wdata : 32'(random_next());
      psel = 1'b1;
      penable = 1'b0;
    end
    setup_time = $realtime;

    @(posedge pclk);
    cycles = 1;
    if (!presetn) lost = 1'b1;
    else penable <= 1'b1;

    while (!lost) begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        lost = 1'b1;
      end else if (pready) begin
        rdata = write ? 32'h0 : prdata;
        error = pslverr;
        break;
      end else if (cycles >= GIVE_UP) begin
        check(1'b0, $sformatf("access to %04h never completed", address));
        lost = 1'b1;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    done_time = $realtime;
    last_cycles = cycles;
    accesses++;

    if (!lost) check(cycles <= ACCESS_LIMIT,
                     $sformatf("%s of %04h took %0d apb_clk cycles", write ? "write" : "read",
                               address, cycles));
    lock = 1'b0;
  endtask

endmodule
