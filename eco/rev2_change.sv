// The netlist change of revision 2 (Adapazari-MBIST interface, section
// Revisions), mapped by hand to cells of the approved list, as logic that
// flow/eco_rev2_netlist.tcl splices into release 1.1's routed database. Its
// behaviour is eco/rev2_change_ref.sv, which flow/eco_rev2_change.sh proves
// it equal to; the ports and their nets are the reference's.
//
// The mapping follows the layout. The counters sit at x 1,500 to 1,910 um
// and eight of the twelve window_rdata registers at x 290 um. Synthesis of
// the reference gave a tree of drive-1 gates whose inner nets ran between the
// counters and test_ctrl, with up to 0.29 pF and 4.0 ns of slew behind an
// sg13g2_nand3_1 (run r24, try 6). Here each summary bit is reduced beside
// its counter, gated there with the read of offset 2, and driven to its
// register by one sg13g2_inv_8 (an sg13g2_inv_4 gave 0.90 ns of slew on
// extraction at the far end of the longest, 1.3 mm, over the flow's 0.8 ns
// bound; run r25, first try); the only gate at the register is the OR with
// the old next state. The placement stage puts each cell at the mean of its
// fan-in, or at the register whose D pin it drives, so that every net but the
// twelve inv_8 nets and the read strobe (two sg13g2_buf_4) stays local.
module mbist_rev2_change (
  input  wire        window_decode,
  input  wire [3:0]  request_addr,
  input  wire [63:0] fail_total,
  input  wire [63:0] drop_count,
  input  wire [63:0] stall_cycles,
  input  wire [11:0] rdata_next,
  output wire [11:0] rdata_next_rev2,
  input  wire [11:0] word,
  output wire        decode_paddr3,
  output wire        decode_paddr3_n,
  input  wire        psel,
  input  wire        pwrite,
  input  wire        access_state0,
  input  wire        access_window,
  input  wire        access_log_respond,
  input  wire [1:0]  warm_count,
  input  wire [1:0]  prdata_next,
  output wire [1:0]  prdata_next_rev2
);

  // the read of offset 2 in the Decode state, buffered to the twelve gates
  // beside the counters by two buffers of six loads each (the block's fanout
  // limit is 8): one for the counters above y 740 um (summary bits 0, 1, 4,
  // 6, 8 and 9), one for those below
  localparam [11:0] UPPER = 12'b0011_0101_0011;
  wire addr_rest_low, summary_read_local, summary_read_upper, summary_read_lower;
  sg13g2_nor3_1 read_addr (.A(request_addr[0]), .B(request_addr[2]), .C(request_addr[3]), .Y(addr_rest_low));
  sg13g2_and3_1 read_gate (.A(window_decode), .B(request_addr[1]), .C(addr_rest_low), .X(summary_read_local));
  sg13g2_buf_4 read_buffer_upper (.A(summary_read_local), .X(summary_read_upper));
  sg13g2_buf_4 read_buffer_lower (.A(summary_read_local), .X(summary_read_lower));

  // summary bit b: the OR of its 16-bit counter, in three levels beside the
  // counter, ANDed with the read, and driven to window_rdata[b]
  wire [191:0] counter = {stall_cycles, drop_count, fail_total};
  genvar b;
  generate
    for (b = 0; b < 12; b = b + 1) begin : summary
      wire [15:0] c = counter[16*b +: 16];
      wire n0, n1, n2, n3, n4, n5, low_any, high_any, gated_n, gated;
      wire summary_read = UPPER[b] ? summary_read_upper : summary_read_lower;
      sg13g2_nor3_1 l1_0 (.A(c[0]), .B(c[1]), .C(c[2]), .Y(n0));
      sg13g2_nor3_1 l1_1 (.A(c[3]), .B(c[4]), .C(c[5]), .Y(n1));
      sg13g2_nor2_1 l1_2 (.A(c[6]), .B(c[7]), .Y(n2));
      sg13g2_nor3_1 l1_3 (.A(c[8]), .B(c[9]), .C(c[10]), .Y(n3));
      sg13g2_nor3_1 l1_4 (.A(c[11]), .B(c[12]), .C(c[13]), .Y(n4));
      sg13g2_nor2_1 l1_5 (.A(c[14]), .B(c[15]), .Y(n5));
      sg13g2_nand3_1 l2_0 (.A(n0), .B(n1), .C(n2), .Y(low_any));
      sg13g2_nand3_1 l2_1 (.A(n3), .B(n4), .C(n5), .Y(high_any));
      sg13g2_o21ai_1 l3 (.A1(low_any), .A2(high_any), .B1(summary_read), .Y(gated_n));
      sg13g2_inv_8 drive (.A(gated_n), .Y(gated));
      sg13g2_or2_1 merge (.A(rdata_next[b]), .B(gated), .X(rdata_next_rev2[b]));
    end
  endgenerate

  // word 0x042 and word 0x000: bits 0, 2 to 5 and 7 to 11 of the word low
  wire w_a, w_b, w_c, w_d, w_ab_n, w_cd_n, rest_low, hit_042_n;
  sg13g2_nor3_1 word_a (.A(word[0]), .B(word[2]), .C(word[3]), .Y(w_a));
  sg13g2_nor3_1 word_b (.A(word[4]), .B(word[5]), .C(word[7]), .Y(w_b));
  sg13g2_nor2_1 word_c (.A(word[8]), .B(word[9]), .Y(w_c));
  sg13g2_nor2_1 word_d (.A(word[10]), .B(word[11]), .Y(w_d));
  sg13g2_nand2_1 word_ab (.A(w_a), .B(w_b), .Y(w_ab_n));
  sg13g2_nand2_1 word_cd (.A(w_c), .B(w_d), .Y(w_cd_n));
  sg13g2_nor2_1 word_rest (.A(w_ab_n), .B(w_cd_n), .Y(rest_low));
  // apb_paddr[3] as the decode sees it: cleared for word 0x042
  sg13g2_nand2_1 word_042 (.A(rest_low), .B(word[6]), .Y(hit_042_n));
  sg13g2_and2_2 decode (.A(word[1]), .B(hit_042_n), .X(decode_paddr3));
  sg13g2_nand2_2 decode_n (.A(word[1]), .B(hit_042_n), .Y(decode_paddr3_n));

  // the answered ID read: a read of word 0x000 with the access state machine
  // in its Idle arm (bits 0, 1 and 3 low) and warm_count at 3. The port
  // buffers sit at the left edge, about 250 um from the access state and
  // prdata registers, so the two gates that reach across are of drive 2
  // (drive 1 gave 0.80 and 0.77 ns of slew on placement estimates)
  wire state_idle, id_word, id_word_n, id_bus_n, id_read;
  sg13g2_nor3_2 id_state (.A(access_state0), .B(access_window), .C(access_log_respond), .Y(state_idle));
  sg13g2_nor3_1 id_bits (.A(pwrite), .B(word[6]), .C(word[1]), .Y(id_word));
  sg13g2_nand3_1 id_low (.A(state_idle), .B(id_word), .C(rest_low), .Y(id_word_n));
  sg13g2_nand3_1 id_bus (.A(psel), .B(warm_count[0]), .C(warm_count[1]), .Y(id_bus_n));
  sg13g2_nor2_2 id_gate (.A(id_word_n), .B(id_bus_n), .Y(id_read));
  sg13g2_nor2b_1 id_bit0 (.A(id_read), .B_N(prdata_next[0]), .Y(prdata_next_rev2[0]));
  sg13g2_or2_1 id_bit1 (.A(prdata_next[1]), .B(id_read), .X(prdata_next_rev2[1]));

endmodule
