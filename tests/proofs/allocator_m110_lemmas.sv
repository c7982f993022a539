  // the search registers agree wherever the search, its verdict or the spare insertion reads them; a level
  // keeps its retry mask and spare counts only while it can still be retried
  localparam logic [2:0] SEARCH = 3'd4;
  localparam logic [2:0] SPARES = 3'd5;

  logic searching;

  assign searching = original_probe_state == SEARCH || original_probe_state == SPARES;

  always_comb begin
    kept_equal: assert (original_probe_kept == mutant_probe_kept);
    if (original_probe_insert_valid)
      insert_equal: assert (original_probe_insert == mutant_probe_insert);
    if (searching) begin
      depth_equal: assert (original_probe_depth == mutant_probe_depth);
      cover_mask_equal: assert (original_probe_cover_mask == mutant_probe_cover_mask);
      used_equal: assert (original_probe_used == mutant_probe_used);
      if (original_probe_depth > 3'd0) begin
        level0_equal: assert (original_probe_level[16:12] == mutant_probe_level[16:12]);
        if (original_probe_level[12])
          retry0_equal: assert (original_probe_level[11:0] == mutant_probe_level[11:0]);
      end
      if (original_probe_depth > 3'd1) begin
        level1_equal: assert (original_probe_level[33:29] == mutant_probe_level[33:29]);
        if (original_probe_level[29])
          retry1_equal: assert (original_probe_level[28:17] == mutant_probe_level[28:17]);
      end
      if (original_probe_depth > 3'd2) begin
        level2_equal: assert (original_probe_level[50:46] == mutant_probe_level[50:46]);
        if (original_probe_level[46])
          retry2_equal: assert (original_probe_level[45:34] == mutant_probe_level[45:34]);
      end
      if (original_probe_depth > 3'd3) begin
        level3_equal: assert (original_probe_level[67:63] == mutant_probe_level[67:63]);
        if (original_probe_level[63])
          retry3_equal: assert (original_probe_level[62:51] == mutant_probe_level[62:51]);
      end
    end
    if (original_probe_state == SPARES)
      spares_covered: assert (original_probe_cover_mask == 8'hFF);
  end
