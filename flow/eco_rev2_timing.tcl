# Release 1.3, fourth ECO stage: setup and hold of the paths through the
# touched nets, on the extraction of the routed ECO, and their repair; and the
# electrical repair of the touched nets on that extraction.
#
# The endpoints are those that a touched net reaches. A hold miss at such an
# endpoint, at either corner, gets a delay cell at its pin (insert_buffer
# -load_pins), placed in free sites like the change's cells; the new nets are
# then routed and the stage is judged again on a fresh extraction, at most
# three rounds. Setup is not repaired: a setup slack under the ECO's target
# on a touched path fails the stage with its report.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/back_setup.tcl
set round $::env(ECO_ROUND)
set source_db $::env(ECO_TIMING_DB)
set spef $::env(ECO_TIMING_SPEF)
read_db $source_db
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set reports $build/reports
source [file dirname [info script]]/eco_rev2_place_lib.tcl
read_spef -corner slow ${spef}_slow.spef
read_spef -corner fast ${spef}_fast.spef
set ::clock_tree_built 1
read_constraints

set hold_margin 0.02
set setup_target 0.266

# the touched nets: those on a cell that is not of the start (the change,
# the routing stage's buffers, the delay cells of earlier rounds) and those
# that lost a pin in the splice
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set stream [open $build/e2_touched_nets.txt]
lappend touched {*}[split [string trim [read $stream]] \n]
close $stream
set touched [lsort -unique $touched]
set drivers {}
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} { continue }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { fail "touched net $name not found by the timer" }
  lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  lappend drivers {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
}
if {![llength $drivers]} { fail "no driver of a touched net found" }
set endpoints [lsort -unique [lmap pin [get_fanout -from $drivers -endpoints_only -flat] {get_full_name $pin}]]
puts "eco_rev2_timing: round $round, [llength $endpoints] endpoints behind [llength $touched] touched nets"

# an endpoint is a register or macro pin, or an output port (the port of a
# scan chain whose last register changed)
proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { set pin [get_ports -quiet $name] }
  if {[llength $pin] != 1} { fail "endpoint $name is neither one pin nor one port" }
  return $pin
}
set worst_setup 1e9
set worst_hold 1e9
set misses {}
foreach name $endpoints {
  set pin [endpoint $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup ne "INF" && $setup < $worst_setup} { set worst_setup $setup; set worst_setup_pin $name }
  if {$hold ne "INF" && $hold < $worst_hold} { set worst_hold $hold; set worst_hold_pin $name }
  if {$hold ne "INF" && $hold < $hold_margin} { lappend misses [list $name $hold] }
}
set summary [format "round %d: %d endpoints, worst setup %.3f ns at %s, worst hold %.3f ns at %s, %d under the hold margin of %.2f ns" \
  $round [llength $endpoints] $worst_setup $worst_setup_pin $worst_hold $worst_hold_pin [llength $misses] $hold_margin]
puts "eco_rev2_timing: $summary"
set stream [open $reports/e5_timing_round$round.txt w]
puts $stream $summary
foreach miss $misses { puts $stream "hold [lindex $miss 0] [format %.3f [lindex $miss 1]]" }
close $stream
report_checks -path_delay max -to [endpoint $worst_setup_pin] -fields {slew capacitance fanout} -digits 3 \
  > $reports/e5_timing_round${round}_setup.rpt
report_checks -path_delay min -to [endpoint $worst_hold_pin] -fields {slew capacitance fanout} -digits 3 \
  > $reports/e5_timing_round${round}_hold.rpt
report_stage e5_timing_round$round

if {$worst_setup < $setup_target} {
  puts "eco_rev2_timing: FAIL, setup slack $worst_setup ns on a touched path, under the target of $setup_target ns"
  exit 1
}
# slew, capacitance and fanout of the touched nets on their extraction; every
# line that the timer reports as violated must name a pin, and the pins on
# touched nets are the stage's electrical misses
set is_touched [dict create]
foreach name $touched { dict set is_touched $name 1 }
set drv_report $reports/e5_timing_round${round}_drv.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $drv_report
set electrical {}
set stream [open $drv_report]
foreach line [split [read $stream] \n] {
  if {![string match *VIOLATED* $line]} { continue }
  if {![regexp {^\s*(\S+)\s} $line -> pin_name]} { fail "unparsed line of $drv_report: $line" }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { fail "no single pin $pin_name, from $drv_report" }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [dict exists $is_touched [$net getName]]} { lappend electrical $pin_name }
}
close $stream
puts "eco_rev2_timing: [llength $electrical] pins of touched nets over a slew, capacitance or fanout limit on extraction: $electrical"
if {![llength $misses] && ![llength $electrical]} {
  puts "eco_rev2_timing: no hold miss and no electrical miss; the database is final"
  write_db $build/e5_timing.odb
  exit 0
}

# the electrical repair of the touched nets, with every other net and every
# cell of the start held by dont_touch as in the routing stage; the global
# routes come first, so that new cells are routed incrementally. It runs only
# when the extraction shows a miss on a touched net, so that a clean routed
# database is not routed again; the resizer warns here that it has no
# estimated parasitics (EST-0027), and in the first try of run r25 it mended
# the one miss, an sg13g2_inv_4 net at 0.90 ns of slew, with an sg13g2_buf_1
# in the middle of the net.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $is_touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
set masters_before [new_cell_masters]
repair_design
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
puts "eco_rev2_timing: the electrical repair of the touched nets added [llength $added] cells"
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}

set resized_count 0
dict for {name master} $masters_before {
  if {[[[$block findInst $name] getMaster] getName] ne $master} { incr resized_count }
}
if {![llength $misses] && ![llength $added] && !$resized_count} {
  puts "eco_rev2_timing: no hold miss and no electrical repair; the database is final"
  write_db $build/e5_timing.odb
  exit 0
}
if {$round >= 3} {
  puts "eco_rev2_timing: FAIL, hold misses or electrical repairs left after three rounds"
  exit 1
}

# a delay cell at each pin that misses hold
set index 0
foreach miss $misses {
  set pin [get_pins -quiet [lindex $miss 0]]
  if {[llength $pin] != 1} { fail "hold miss at [lindex $miss 0], which is no cell pin for a delay cell" }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  set name [format eco_rev2_hold%d_%02d $round [incr index]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  lappend added [$block findInst $name]
  lappend touched $old_net ${name}_net
  puts "eco_rev2_timing: $name before [lindex $miss 0], hold [format %.3f [lindex $miss 1]] ns"
}
place_where_put $added
foreach inst [place_resized $masters_before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/e5_timing_round${round}_congestion.rpt
set route_options [list -output_drc $reports/e5_timing_round${round}_drc.rpt -verbose 1 -droute_end_iter 10]
set touched [dict create]
route_clean $reports/e5_timing_round${round}_drc.rpt
reroute_open_nets $route_options
check_antennas -report_file $reports/e5_timing_round${round}_antennas.rpt
filler_placement -prefix ECO_REV2_ROUND${round}_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_start_cells
write_db $build/e5_timing_round$round.odb
exit 2
