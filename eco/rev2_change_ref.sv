// The netlist change of revision 2 (Adapazari-MBIST interface, section
// Revisions) as behaviour: the reference that flow/eco_rev2_change.sh proves
// the mapped change (eco/rev2_change.sv) equal to, before the splice.
//
// Test domain. In release 1.1, window_rdata[15:0] takes the counter at
// request_addr[3:0] in the Decode state of the window, and offset 2 gives
// zero. Revision 2 gives RUN_SUMMARY there, so the next state of
// window_rdata[b] (b = 0 to 11) becomes the old one ORed with bit b of the
// summary in that state. The old next state is zero there, so the OR is the
// whole change.
//
// APB domain. Revision 2 decodes word 0x042 (0x0108) as a counter of the
// window. The old decode sees apb_paddr[3] cleared for that word, which makes
// it word 0x040 (RESULT_COUNT, a counter of the window with the same refusal
// rules and a read value of zero), while window_addr keeps the true address.
// The decode takes the bit in both polarities, since release 1.1 shares the
// inverted bit of window_addr's data path with one decode gate.
// ID reads 0x4D42_0002: the answered ID read loads prdata bit 0 with 0 and
// bit 1 with 1.
module mbist_rev2_change_ref (
  // u_test_ctrl.window_state[2], the Decode state of the one-hot window state machine
  input  logic        window_decode,
  input  logic [3:0]  request_addr,
  // registered counters of the four buses: u_busN.fail_total, u_log.drop_count, u_busN.stall_cycles
  input  logic [63:0] fail_total,
  input  logic [63:0] drop_count,
  input  logic [63:0] stall_cycles,
  // next state of u_test_ctrl.window_rdata[11:0] in release 1.1, and in revision 2
  input  logic [11:0] rdata_next,
  output logic [11:0] rdata_next_rev2,
  // apb_paddr[13:2] after the port buffers, and bit 3 as the decode is to see it
  input  logic [11:0] word,
  output logic        decode_paddr3,
  output logic        decode_paddr3_n,
  // apb_psel and apb_pwrite after the port buffers, bits 0, 1 and 3 of the
  // one-hot access state machine as synthesis encodes it (u_apb.access_state),
  // and u_apb.warm_count. Both syntheses load prdata from the read value when
  // bits 0, 1 and 3 are all low: bits 3 and 1 are the Window and LogRespond
  // states, which load prdata from elsewhere, and the Idle arm is taken with
  // bit 0 low. This condition was found by a SAT miter of the prdata[1:0]
  // next-state logic against the patched RTL's synthesis, which a first try
  // with bit 0 high as Idle failed, and sign-off's equiv proves the result.
  input  logic        psel,
  input  logic        pwrite,
  input  logic        access_state0,
  input  logic        access_window,
  input  logic        access_log_respond,
  input  logic [1:0]  warm_count,
  // next state of u_apb.prdata[1:0] in release 1.1, and in revision 2
  input  logic [1:0]  prdata_next,
  output logic [1:0]  prdata_next_rev2
);

  logic [11:0] summary;
  logic        summary_read;
  logic        id_read;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      summary[n] = |fail_total[16*n +: 16];
      summary[4+n] = |drop_count[16*n +: 16];
      summary[8+n] = |stall_cycles[16*n +: 16];
    end
  end

  assign summary_read = window_decode & (request_addr == 4'd2);
  assign rdata_next_rev2 = rdata_next | ({12{summary_read}} & summary);

  assign decode_paddr3 = word[1] & (word != 12'h042);
  assign decode_paddr3_n = ~decode_paddr3;

  assign id_read = psel & ~access_state0 & ~access_window & ~access_log_respond & (warm_count == 2'd3) & (word == 12'h000) & ~pwrite;
  assign prdata_next_rev2 = {prdata_next[1] | id_read, prdata_next[0] & ~id_read};

endmodule
