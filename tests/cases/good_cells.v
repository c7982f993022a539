module mbist (test_clk, apb_pclk, test_rst_n, apb_presetn, scan_en, bus0_rdata, bus0_addr, apb_pready);
  input test_clk;
  input apb_pclk;
  input test_rst_n;
  input apb_presetn;
  input scan_en;
  input [1:0] bus0_rdata;
  output [1:0] bus0_addr;
  output apb_pready;
  wire clk_root;
  wire clk_gated;
  wire clk_leaf;
  wire apb_clk_n;
  wire apb_clk_leaf;
  wire enable;
  wire match;
  wire ready_d;
  wire logic_one;
  wire [15:0] row_entry;

  sg13g2_buf_16 clkbuf_0_test_clk (.A(test_clk), .X(clk_root));
  (* keep *)
  sg13g2_slgcp_1 \u_bus0.u_clock_gate.u_cell (.GATE(enable), .SCE(scan_en), .CLK(clk_root), .GCLK(clk_gated));
  sg13g2_buf_16 clkbuf_1_gated (.A(clk_gated), .X(clk_leaf));
  sg13g2_sdfrbpq_1 \u_bus0.u_port.addr_q[0] (.CLK(clk_leaf), .D(bus0_rdata[0]), .SCD(1'b0), .SCE(scan_en), .RESET_B(test_rst_n), .Q(bus0_addr[0]));
  sg13g2_sdfrbpq_1 \u_bus0.u_port.addr_q[1] (.CLK(clk_leaf), .D(match), .SCD(bus0_addr[0]), .SCE(scan_en), .RESET_B(test_rst_n), .Q(bus0_addr[1]));
  sg13g2_xnor2_1 _1041_ (.A(bus0_rdata[1]), .B(bus0_addr[0]), .Y(match));
  sg13g2_nand2_1 _1042_ (.A(match), .B(bus0_addr[1]), .Y(enable));

  // inverter pair on the apb clock
  sg13g2_inv_16 clkinv_0_apb (.A(apb_pclk), .Y(apb_clk_n));
  sg13g2_inv_4 clkinv_1_apb (.A(apb_clk_n), .Y(apb_clk_leaf));
  sg13g2_dfrbpq_1 \u_apb.ready_q (.CLK(apb_clk_leaf), .D(ready_d), .RESET_B(apb_presetn), .Q(apb_pready));
  sg13g2_a21oi_1 _1043_ (.A1(apb_pready), .A2(match), .B1(enable), .Y(ready_d));

  sg13g2_tiehi tie_0 (.L_HI(logic_one));
  RM_IHPSG13_1P_512x16_c2_bm_bist \u_bus0.u_analyzer.u_row_table.u_macro (.A_CLK(clk_root),
    .A_ADDR({7'b0000000, bus0_addr}), .A_MEN(logic_one), .A_DLY(logic_one), .A_DOUT(row_entry));
  sg13g2_fill_2 FILLER_0_0 ();
  sg13g2_fill_8 FILLER_0_1 ();
endmodule
