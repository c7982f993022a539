source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/back_setup.tcl
load_stage 8_repair
read_constraints
set reports $build/reports

# clock trees
# the 16x buffer and inverter are approved on clock nets only, so they are freed
# for the tree builder alone and barred again before any repair
unset_dont_use $dont_use_cells
set_dont_use $dont_use_cts_cells
estimate_parasitics -placement

# the liberty fanout limit of 8 binds the tree too: leaf clusters of at most 8
# sinks, and a buffer every 100 um on the trunk from the north pin. dummy loads
# are left out because a 16x dummy drives no net, which the cell list forbids.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

unset_dont_use $dont_use_cts_cells
set_dont_use $dont_use_cells
legalize

# gated branches
# a clock gate is a sink of a leaf net of the main tree, so a small branch behind
# it comes out early. each branch whose registers arrive over 0.1 ns before the
# mean of all test_clk registers at the slow corner gets buffers ahead of its gate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_arrivals test_clk slow] count minimum maximum target
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set added 0
  lassign [pin_arrivals $sinks slow] count minimum maximum mean
  while {$target - $mean > 0.1 && $added < 8} {
    set location [$gate getLocation]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name gate_delay -net_name gate_delay
    estimate_parasitics -placement
    lassign [pin_arrivals $sinks slow] count minimum maximum mean
    incr added
  }
  puts [format "gate %s: %d buffers, branch mean %.3f ns against %.3f" [$gate getName] $added $mean $target]
}
legalize

# constraints against the built tree
# port delays count from the mean register clock arrival, so the sdc is read again
# once the tree exists, and after the parasitics that the arrival rests on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

report_clock_skew -setup -digits 3 > $reports/9_cts_skew_before_repair.rpt
report_clock_skew -hold -digits 3 >> $reports/9_cts_skew_before_repair.rpt
report_clock_latency -digits 3 > $reports/9_cts_latency_before_repair.rpt
report_back_stage 9_cts_before_repair

# repair
# setup binds at the slow corner; hold is repaired at both corners, which covers
# the sram address and data inputs that need up to 0.85 ns at the slow one
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

legalize
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -setup -digits 3 > $reports/9_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/9_cts_skew.rpt
report_clock_latency -digits 3 > $reports/9_cts_latency.rpt
write_timing_reports 9_cts
report_cell_usage -file $reports/9_cts_cells.rpt
sta::redirect_file_begin $reports/9_cts_area.rpt
report_design_area
sta::redirect_file_end
report_back_stage 9_cts

write_db $build/9_cts.odb
