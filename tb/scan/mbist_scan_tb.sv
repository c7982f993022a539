`timescale 1ns/1ps

module mbist_scan_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam int CHAINS = 8;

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
  logic        fuse_ready = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;

  mbist dut (.*);

  // both clocks at the shift period
  always #(HALF_PERIOD) test_clk = ~test_clk;
  always #(HALF_PERIOD) apb_pclk = ~apb_pclk;

  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  bit          history [CHAINS][$];
  int unsigned state [CHAINS];
  int          cycles;
  int          missing;
  int          failed;

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  initial begin
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) missing++;
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) missing++;
    if (missing != 0) begin
      $display("SCAN FAIL: %0d plusargs missing", missing);
      $finish;
    end

    // drive and sample at the falling edge, so each rising edge shifts one bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== history[chain][cycle - length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], history[chain][cycle - length[chain]]);
          end
        end
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0 || mismatches[chain] != 0) failed++;
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d", chain, length[chain],
               compared[chain], mismatches[chain]);
    end
    if (failed != 0) $display("SCAN FAIL: %0d chains do not return their pattern", failed);
    else $display("SCAN PASS: %0d chains return their pattern over %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

// integrated clock gate, which read_liberty leaves out
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
