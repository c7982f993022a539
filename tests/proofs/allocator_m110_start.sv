  // the two units start in one state, whatever it is, with the reset asserted
  initial begin
    assume (!rst_n);
    assume (original_probe_kept == mutant_probe_kept);
    assume (original_probe_insert_valid == mutant_probe_insert_valid);
    assume (original_probe_insert == mutant_probe_insert);
    assume (original_probe_depth == mutant_probe_depth);
    assume (original_probe_cover_mask == mutant_probe_cover_mask);
    assume (original_probe_used == mutant_probe_used);
    assume (original_probe_level == mutant_probe_level);
  end
