# Release 1.3, third ECO stage: repair and routing of the nets that the change
# touched, as release 1.1's ECO rounds route theirs (flow/eco.tcl).
#
# The untouched nets keep release 1.1's extracted parasitics; the touched nets
# are estimated on global routes. Every cell of the start and every untouched
# net is held by dont_touch while the resizer works, so that its electrical
# repair can only buffer the touched nets and size the new cells. Its buffers
# go into free sites like the change's cells. Then the touched nets lose their
# wires and are routed again, globally and in detail; the other nets keep
# theirs. Setup and hold are repaired in the next stage, on extraction.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/back_setup.tcl
load_stage e3_place
set reports $build/reports
source [file dirname [info script]]/eco_rev2_place_lib.tcl

read_spef -corner slow $::env(ECO_START_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_START_SPEF)_fast.spef
set ::clock_tree_built 1
read_constraints

# the touched nets: every net on a cell of the change, and every net whose
# pins differ from the start's (the spliced next-state pins, the decode loads)
set touched [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_rev2_* [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
set stream [open $build/e2_touched_nets.txt]
foreach name [split [string trim [read $stream]] \n] { dict set touched $name 1 }
close $stream
puts "eco_rev2_route: [dict size $touched] touched nets"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# a fresh session has no global routes, which the resizer builds its buffer
# trees on, so every net is routed globally first; nets that keep their wires
# keep them in detailed route
global_route -congestion_iterations 30
global_route -start_incremental

foreach inst [$block getInsts] {
  if {![string match eco_rev2_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
write_timing_reports e4_route_before
report_stage e4_route_before
# slew, capacitance and fanout of the touched nets, on parasitics estimated
# from placement (without an estimate the repair saw no wire on the new nets,
# and the timing stage's repair of 70 slew misses then left detailed routing
# stuck at 6 to 12 violations; the estimate from global routes stopped with
# RSZ-0074 on a touched net); their timing is judged and repaired on
# extracted parasitics in the next stage
estimate_parasitics -placement
set masters_before [new_cell_masters]
repair_design
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# the repair's buffers, placed where the resizer put them, moved into free sites
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco_rev2_* $name]} { lappend repair_cells $inst }
}
puts "eco_rev2_route: the repair added [llength $repair_cells] cells: [lmap inst $repair_cells {$inst getName}]"
if {[llength $repair_cells]} { place_where_put $repair_cells }
set resized [place_resized $masters_before]
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
# a resized cell of the change touches its nets too, which are touched already

set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco_rev2_route: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $reports/e4_route_congestion.rpt

set route_options [list -output_drc $reports/e4_route_drc.rpt -verbose 1 -droute_end_iter 10]
route_clean $reports/e4_route_drc.rpt
# antennas: each pin that check_antennas reports gets a diode beside it,
# placed in free sites like the change's cells, and its net is routed again;
# repair_antennas would legalize its diodes with the placer, which stops on
# the start's fillers (DPL-0036, first try of this stage), and its jumpers
# mended none of the seven violations of the second try. Routing can open a
# net elsewhere and move a wire, so the check is repeated, three passes at most.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
proc antenna_pins {report} {
  set pins [dict create]
  set stream [open $report]
  set net ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} { continue }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst pin]} { dict lappend pins $net [list $inst $pin] }
  }
  close $stream
  return $pins
}
for {set pass 1} {1} {incr pass} {
  reroute_open_nets $route_options
  set count [check_antennas -report_file $reports/e4_route_antennas_$pass.rpt]
  if {$count == 0} { break }
  if {$pass > 3} { fail "$count antenna violations left after three passes ($reports/e4_route_antennas_$pass.rpt)" }
  set pins [antenna_pins $reports/e4_route_antennas_$pass.rpt]
  if {![dict size $pins]} { fail "$count antenna violations, none read from $reports/e4_route_antennas_$pass.rpt" }
  set targets [dict create]
  set new {}
  dict for {name list} $pins {
    set net [$block findNet $name]
    foreach entry [lsort -unique $list] {
      lassign $entry inst pin
      set iterm [[$block findInst $inst] findITerm $pin]
      set diode [odb::dbInst_create $block $diode_master [format eco_rev2_antenna_%03d [expr {[llength $diodes] + 1}]]]
      [$diode findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      dict set targets [$diode getName] [list $x $y]
      lappend diodes $diode
      lappend new $diode
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set touched $name 1
  }
  global_connect
  puts "eco_rev2_route: pass $pass, $count antenna violations, [llength $new] diodes on [dict size $pins] nets"
  place_new $new $targets
  global_route -start_incremental
  global_route -end_incremental
  route_clean $reports/e4_route_drc.rpt
}
puts "eco_rev2_route: no antenna violation after [llength $diodes] diodes"
file copy -force $reports/e4_route_antennas_$pass.rpt $reports/e4_route_antennas.rpt

# the sites that new cells left free in the fillers' runs are filled again,
# by fillers of their own names: filler_placement names its cells by row and
# index, which would give a new filler the name of a removed one
filler_placement -prefix ECO_REV2_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
# the database is kept before the last check, so that a failure can be read
write_db $build/e4_route_unchecked.odb
set gone [check_start_cells]

set stream [open $reports/e4_route.txt w]
puts $stream "touched nets [dict size $touched]"
puts $stream "wires removed and routed again $rewired"
puts $stream "cells added by the repair [llength $repair_cells]: [lmap inst $repair_cells {list [$inst getName] [[$inst getMaster] getName]}]"
puts $stream "cells of the change resized by the repair [llength $resized]: [lmap inst $resized {list [$inst getName] [[$inst getMaster] getName]}]"
puts $stream "fillers of the start removed $gone"
close $stream

write_db $build/e4_route.odb
report_route_stage e4_route $reports/e4_route_drc.rpt
report_cell_usage -file $reports/e4_route_cells.rpt
