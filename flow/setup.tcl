set flow_dir [file normalize [file dirname [info script]]]
set build $::env(FLOW_BUILD)
set kit $::env(KIT_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/reports

set sram_macros {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# corners
# the kit has sram views at -55 C only, so those are paired with the cells at -40 C
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $kit/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/lib/${macro}_fast_1p32V_m55C.lib
}

set dont_use_file [open $kit/dont_use.txt]
set dont_use_cells [string trim [read $dont_use_file]]
close $dont_use_file

proc load_stage {name} {
  read_db $::build/$name.odb
  source $::flow_dir/wire_rc.tcl
  set_dont_use $::dont_use_cells
}

# scan_en is left free in the flow, so that its net is buffered like any other and
# the shift paths get hold repair; sign-off holds it by case analysis in each mode.
# its own setup paths are dropped, because from apb_clk they meet the crossing
# bound after a half-period input delay, which no path can
#
# the flow also holds every net to 0.8 ns of slew, below Liberty's limits, which
# sign-off keeps: a gate with a slow input gives a slow output even on a short
# net, and the first placement of run r13 left two row-table address pins at 0.72 and
# 0.77 ns, over their 0.60 ns limit, behind a nand3b_1 at 1.36 ns
proc read_constraints {} {
  uplevel #0 [list source $::env(SDC_FILE)]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_max_transition 0.8 [current_design]
}

# the placers treat soft blockages as a density target only, so the channels are
# held by hard copies while cells are legalized
proc legalize {} {
  set block [ord::get_db_block]
  set copies {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend copies [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  detailed_placement
  foreach copy $copies {
    odb::dbBlockage_destroy $copy
  }
}

# setup at the slow corner, hold at both
proc report_stage {stage} {
  set lines [list "stage $stage mode $::env(SIGNOFF_MODE)"]
  lappend lines [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -scene slow]]
  lappend lines [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -scene slow]]
  foreach corner {slow fast} {
    lappend lines [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
    lappend lines [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
  }
  set stream [open $::build/reports/${stage}_timing.rpt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines "\n  "]
}
