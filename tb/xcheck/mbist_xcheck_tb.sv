`timescale 1ns/1ps

module mbist_xcheck_tb;

  localparam real TEST_HALF = 4.3475;
  localparam real APB_HALF = 10.0;
  localparam real RESET_AT = 12.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int APB_CYCLES = 320;
  localparam int ACCESS_LIMIT = 16;
  localparam int REPORT_LIMIT = 20;

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] STATUS = 14'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
  localparam logic [31:0] STATUS_READY = 32'h0000_000C;

  logic        test_clk = 1'b0;
  logic        test_rst_n = 1'b1;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
  logic [7:0]  bus0_sel;
  logic [8:0]  bus0_addr;
  logic [63:0] bus0_wdata;
  logic        bus0_me;
  logic        bus0_we;
  logic        bus0_re;
  logic [63:0] bus0_rdata = '0;
  logic        bus0_rvalid = 1'b0;
  logic [7:0]  bus1_sel;
  logic [8:0]  bus1_addr;
  logic [63:0] bus1_wdata;
  logic        bus1_me;
  logic        bus1_we;
  logic        bus1_re;
  logic [63:0] bus1_rdata = '0;
  logic        bus1_rvalid = 1'b0;
  logic [7:0]  bus2_sel;
  logic [8:0]  bus2_addr;
  logic [63:0] bus2_wdata;
  logic        bus2_me;
  logic        bus2_we;
  logic        bus2_re;
  logic [63:0] bus2_rdata = '0;
  logic        bus2_rvalid = 1'b0;
  logic [7:0]  bus3_sel;
  logic [8:0]  bus3_addr;
  logic [63:0] bus3_wdata;
  logic        bus3_me;
  logic        bus3_we;
  logic        bus3_re;
  logic [63:0] bus3_rdata = '0;
  logic        bus3_rvalid = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] fuse_data;
  logic        fuse_valid;
  logic        fuse_ready = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  mbist dut (.*);

  always #(TEST_HALF) test_clk = ~test_clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // output groups
  wire [23:0] control = {bus0_me, bus0_we, bus0_re, bus1_me, bus1_we, bus1_re,
                         bus2_me, bus2_we, bus2_re, bus3_me, bus3_we, bus3_re,
                         fuse_valid, apb_pready, apb_pslverr, scan_out};
  wire [80:0] bus0_data = {bus0_sel, bus0_addr, bus0_wdata};
  wire [80:0] bus1_data = {bus1_sel, bus1_addr, bus1_wdata};
  wire [80:0] bus2_data = {bus2_sel, bus2_addr, bus2_wdata};
  wire [80:0] bus3_data = {bus3_sel, bus3_addr, bus3_wdata};

  logic armed = 1'b0;
  int   samples = 0;
  int   edges = 0;
  int   unknowns = 0;
  int   reads = 0;
  logic [31:0] id_value;
  logic [31:0] status_value;

  function automatic void flag(string text);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void known(string name, logic [80:0] value);
    if ($isunknown(value))
      flag($sformatf("%s is %0h", name, value));
  endfunction

  function automatic void check_outputs();
    samples++;
    known("bus0_me", bus0_me);
    known("bus0_we", bus0_we);
    known("bus0_re", bus0_re);
    known("bus1_me", bus1_me);
    known("bus1_we", bus1_we);
    known("bus1_re", bus1_re);
    known("bus2_me", bus2_me);
    known("bus2_we", bus2_we);
    known("bus2_re", bus2_re);
    known("bus3_me", bus3_me);
    known("bus3_we", bus3_we);
    known("bus3_re", bus3_re);
    known("fuse_valid", fuse_valid);
    known("apb_pready", apb_pready);
    known("apb_pslverr", apb_pslverr);
    known("scan_out", scan_out);

    // data only with its qualifier
    if (bus0_me === 1'b1) known("bus0 sel/addr/wdata with bus0_me", bus0_data);
    if (bus1_me === 1'b1) known("bus1 sel/addr/wdata with bus1_me", bus1_data);
    if (bus2_me === 1'b1) known("bus2 sel/addr/wdata with bus2_me", bus2_data);
    if (bus3_me === 1'b1) known("bus3 sel/addr/wdata with bus3_me", bus3_data);
    if (fuse_valid === 1'b1) known("fuse_data with fuse_valid", fuse_data);
  endfunction

  // both resets for their minimum length
  initial begin
    #(RESET_AT);
    test_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    test_rst_n = 1'b1;
    apb_presetn = 1'b1;
  end

  // armed from the first clock edge after reset assertion
  always @(posedge test_clk or negedge test_clk or posedge apb_pclk or negedge apb_pclk) begin
    if (test_rst_n === 1'b0 || apb_presetn === 1'b0)
      armed = 1'b1;
    if (armed) begin
      edges++;
      #0.001 check_outputs();
    end
  end

  // and 1 ps after every output change
  always @(control or bus0_data or bus1_data or bus2_data or bus3_data or fuse_data) begin
    if (armed) #0.001 check_outputs();
  end

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    int cycles;
    @(posedge apb_pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    cycles = 1;
    data = 'x;
    forever begin
      @(posedge apb_pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        if ($isunknown(apb_prdata))
          flag($sformatf("apb_prdata %h unknown with apb_pready, read of %04h", apb_prdata, address));
        if ($isunknown(apb_pslverr))
          flag($sformatf("apb_pslverr unknown with apb_pready, read of %04h", address));
        else if (apb_pslverr)
          flag($sformatf("read of %04h refused", address));
        reads++;
        break;
      end
      if (cycles >= ACCESS_LIMIT) begin
        flag($sformatf("read of %04h did not complete in %0d cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // idle buses and two reads
  initial begin
    wait (apb_presetn === 1'b0);
    wait (apb_presetn === 1'b1);
    repeat (4) @(posedge apb_pclk);
    apb_read(ID, id_value);
    if (id_value !== ID_VALUE) flag($sformatf("ID read %h, expected %h", id_value, ID_VALUE));

    // both domains are ready about 220 ns after release
    repeat (40) @(posedge apb_pclk);
    apb_read(STATUS, status_value);
    if (status_value !== STATUS_READY)
      flag($sformatf("STATUS read %h, expected %h", status_value, STATUS_READY));

    repeat (APB_CYCLES - 50) @(posedge apb_pclk);
    #1;
    if (!armed || edges == 0 || samples == 0 || reads != 2) begin
      $display("XCHECK FAIL: checks incomplete (armed %b, edges %0d, samples %0d, reads %0d)",
               armed, edges, samples, reads);
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown values in %0d samples", unknowns, samples);
    end else begin
      $display("XCHECK PASS: %0d samples over %0d clock edges to %0.1f ns, ID %h, STATUS %h",
               samples, edges, $realtime, id_value, status_value);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(APB_CYCLES * 2 * APB_HALF * 2);
    $display("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
