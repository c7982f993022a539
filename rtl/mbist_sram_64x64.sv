module mbist_sram_64x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        me,
  input  logic        we,
  input  logic        re,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] mask,
  output logic [63:0] dout
);

  // scan_mode holds the macro idle, because the registers that drive its
  // pins shift arbitrary data; shift then writes nothing into it
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (me && !scan_mode),
    .A_WEN       (we && !scan_mode),
    .A_REN       (re && !scan_mode),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
