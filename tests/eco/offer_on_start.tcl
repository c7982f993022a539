# bus 0's log enable pin of the offer gate moved to run_start_q
set gate [driver [[[flop u_bus0.u_analyzer.log_valid] findITerm D] getNet]]
foreach iterm [input_iterms $gate] {
  if {[lsearch -glob [fanin_registers [$iterm getNet]] *log_enable_q] >= 0} {
    $iterm disconnect
    $iterm connect [[$start_source findITerm Q] getNet]
    puts "planted [$gate getName]/[[$iterm getMTerm] getName] on run_start_q"
    break
  }
}
