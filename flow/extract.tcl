set build $::env(FLOW_BUILD)
set kit $::env(KIT_DIR)
set corner $::env(EXTRACT_CORNER)
set_thread_count $::env(NUM_CORES)

# one corner a session, as sign-off times them; the kit has sram views at -55 C
# only, so those serve the fast corner
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach lib [glob $kit/lib/RM_IHPSG13_*_[dict get $sram_views $corner].lib] {
  read_liberty $lib
}
read_db $::env(EXTRACT_DB)

# extraction as sign-off does it: the platform's OpenRCX rules, the cut
# resistances that sign-off sets, and one extraction for all corners whose
# capacitance, to ground and coupling alike, sign-off scales by 1.12 at the slow
# corner and 0.88 at the fast one (its SPEF's C_UNIT), with resistance as extracted
set cap_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $cap_factor -gndc_factor $cap_factor
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
read_spef $::env(EXTRACT_SPEF)

# timing in the functional mode as signed off
set ::clock_tree_built 1
source $::env(SDC_FILE)
if {[info exists ::env(EXTRACT_SDC)]} {
  write_sdc -no_timestamp $::env(EXTRACT_SDC)
}
set name $::env(EXTRACT_REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance input_pin fanout} -digits 3 > $build/reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance input_pin fanout} -digits 3 > $build/reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${name}_drv.rpt
report_clock_skew -setup -digits 3 > $build/reports/${name}_skew.rpt
set lines [list \
  [format "setup_wns_ns %.3f" [sta::worst_slack -max]] \
  [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ns %.3f" [sta::worst_slack -min]] \
  [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]] \
  "setup_violations [sta::endpoint_violation_count max]" \
  "hold_violations [sta::endpoint_violation_count min]"]
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
lappend lines [format "peak_memory_mb %.0f" [expr {$peak_kb / 1024.0}]]
set report [open $build/reports/${name}_summary.rpt w]
puts $report [join $lines \n]
close $report
puts "$name:\n  [join $lines "\n  "]"
