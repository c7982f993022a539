source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/back_setup.tcl
load_stage 13_eco
set reports $build/reports

# Second ECO round on the routed database: pin slews that the timing repair of
# the first round does not take. Run r13 left, after extraction, two macro
# input pins over their 0.60 ns limit (u_log.u_log_lo.u_sram/A_ADDR[4] at
# 0.76 ns behind a buf_4 whose 0.34 pF net runs 700 um, and
# u_allocator.u_results.u_sram/A_DIN[23] at 0.61 ns, 250 um from an inv_1) and
# two register clock pins over sign-off's 150 ps at the typical corner
# (_97373_/CLK at 183.8 ps, on a mid-tree net beside the next level's buffers,
# and u_bus2.u_generator.stall_cycles[8]). Each such pin gets a buffer beside
# it. This round repairs no timing: an inserted buffer leaves its nets without
# extracted parasitics until they are routed again, and a repair on such
# estimates inserted 286 hold buffers in a trial and lost 0.3 ns of setup
# (run r13). The buffers' own delay is judged by the extraction after routing.
read_spef -corner slow $build/spef/13_eco_slow.spef
read_spef -corner fast $build/spef/13_eco_fast.spef
set ::clock_tree_built 1
read_constraints

# master, place and nets of every cell, to find the nets that the edits touch
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

proc buffer_pin {pin cell name} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    puts "eco_pins: FAIL, no location for [get_full_name $pin]"
    exit 1
  }
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_buf -net_name ${name}_net
}

remove_fillers
set before [cell_snapshot]
# a fresh session has no global routes, so every net is routed globally first;
# the edits then happen in incremental mode, as in the first round
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30
global_route -start_incremental

# macro input pins over 0.45 ns at the slow corner (the SRAM views' limit is
# 0.5952 ns): a buf_4 beside the pin. The margin covers the routing of this
# round: in the build of c84603f the nets near the edits were routed again,
# and u_log.u_log_lo.u_sram/A_ADDR[7] went from 0.495 ns (0.199 pF of wire)
# to 0.625 ns (0.255 pF) on the final database
set slews {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 0.45} { lappend slews [list $pin $slew] }
}
# register clock pins over 0.17 ns at the slow corner (sign-off's 150 ps at
# the typical corner is about 0.2 ns at the slow one): a buf_8 beside the pin
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} { continue }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 0.17} { lappend clock_slews [list $pin $slew] }
}
foreach entry $slews {
  lassign $entry pin slew
  buffer_pin $pin sg13g2_buf_4 macro_pin
  puts [format "eco_pins: buf_4 at %s, slew %.3f ns" [get_full_name $pin] $slew]
}
foreach entry $clock_slews {
  lassign $entry pin slew
  buffer_pin $pin sg13g2_buf_8 clock_pin
  puts [format "eco_pins: buf_8 at %s, slew %.3f ns" [get_full_name $pin] $slew]
}
puts "eco_pins: [llength $slews] macro pins and [llength $clock_slews] clock pins buffered"

# weak buffers and inverters over 1.0 ns of output slew at the slow corner
# (the cells' limit is 2.51 ns): the drive-4 cell. The first round's fanout
# repair of run r21 put an sg13g2_buf_1 on eight buffers of the log's
# address nets, at 2.53 ns, which broke sign-off's slew limit at ten pins
# and took one macro address pin to 0.63 ns.
set resized 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_1 || ref_name =~ sg13g2_buf_2 || ref_name =~ sg13g2_inv_1 || ref_name =~ sg13g2_inv_2"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slew [get_property $output slew_max]
  if {$slew eq "" || $slew <= 1.0} { continue }
  set master [string map {_1 _4 _2 _4} [get_property $cell ref_name]]
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr resized
  puts [format "eco_pins: %s to %s, output slew %.3f ns" [get_full_name $cell] $master $slew]
}
puts "eco_pins: $resized weak drivers resized"

# macro output nets over 0.05 pF at the slow corner (the SRAM views' limit
# is 0.064 pF): a buf_4 beside the pin drives the net. In run r21 a log
# memory's read data ran 258 um to the APB block at 65.4 fF.
set heavy 0
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { continue }
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  # the total is one figure where the pins' min and max capacitance agree (an
  # output that nothing reads) and a range min-max otherwise
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?\n} $text -> low high]} {
    puts "eco_pins: FAIL, no capacitance for [get_full_name $net]"
    exit 1
  }
  set load [expr {$high eq "" ? $low : $high}]
  if {$load <= 0.05} { continue }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name macro_out_buf -net_name macro_out_net
  incr heavy
  puts [format "eco_pins: buf_4 at %s, %.1f fF" [get_full_name $pin] [expr {$load * 1000}]]
}
puts "eco_pins: $heavy macro outputs buffered"

# port registers late on their clock: the tree's west branch reaches the test
# controller and log about 0.55 ns after the mean of the port registers at the
# slow corner (run r15), over sign-off's 0.5 ns for the scan chains' end flops
# there. The leaf buffer of each register over 0.4 ns is moved up one level
# of the tree, onto the net that drives its parent, which takes the parent's
# delay out of the whole leaf. Its old and new input nets are routed again.
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {test_clk apb_pclk test_rst_n apb_presetn scan_en scan_mode}} { continue }
  foreach pin [get_fanout -from $port -endpoints_only -flat] { lappend port_registers [get_cells -of_objects $pin] }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
  }
}
set late_arrivals [dict create]
foreach cell [lsort -unique $port_registers] {
  if {![string match sg13g2_sdfrbpq_* [get_property $cell ref_name]]} { continue }
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  set clock [get_property [lindex [get_property $pin clocks] 0] name]
  lassign [pin_arrivals $pin slow] count arrival
  dict lappend late_arrivals $clock [list $pin $arrival]
}
set moved_leaves {}
set reparent_nets {}
dict for {clock entries} $late_arrivals {
  set sum 0.0
  foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
  set mean [expr {$sum / [llength $entries]}]
  foreach entry $entries {
    lassign $entry pin arrival
    if {$arrival < $mean + 0.4} { continue }
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set leaf [[lindex [lmap iterm [$leaf_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {[lsearch -exact $moved_leaves [$leaf getName]] >= 0} { continue }
    set leaf_input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set parent_net [$leaf_input getNet]
    set parent [[lindex [lmap iterm [$parent_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      puts "eco_pins: FAIL, [$leaf getName] is driven by [$parent getName], not a clock buffer"
      exit 1
    }
    set parent_input [lindex [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set grand_net [$parent_input getNet]
    $leaf_input disconnect
    $leaf_input connect $grand_net
    lappend moved_leaves [$leaf getName]
    lappend reparent_nets [$parent_net getName] [$grand_net getName]
    puts [format "eco_pins: %s moved from %s to %s for %s, %.3f ns against a mean of %.3f" [$leaf getName] \
      [$parent_net getName] [$grand_net getName] [get_full_name $pin] $arrival $mean]
  }
}
puts "eco_pins: [llength $moved_leaves] clock leaves moved up one level"
legalize
set after [cell_snapshot]

# the wires of every net on a new, removed, resized or moved cell are rebuilt
set touched {}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend touched {*}[lindex $state 3]
  } elseif {[lrange [dict get $after $name] 0 2] ne [lrange $state 0 2]} {
    lappend touched {*}[lindex [dict get $after $name] 3]
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} { lappend touched {*}[lindex $state 3] }
}
lappend touched {*}$reparent_nets
set block [ord::get_db_block]
set rewired 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco_pins: [llength [lsort -unique $touched]] nets touched, $rewired wires removed"

# a wire that an earlier round left open stops the router (DRT-0206) once it
# edits the net, so such a net is routed again from its guides
set opens [open_nets]
foreach name $opens {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "eco_pins: [llength $opens] open nets routed again: $opens"
global_route -end_incremental -congestion_report_file $reports/13b_pins_congestion.rpt

set route_options [list -output_drc $reports/13b_pins_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_options
  incr rounds
}
reroute_open_nets $route_options
check_antennas -report_file $reports/13b_pins_antennas.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/13b_pins.odb

report_route_stage 13b_pins $reports/13b_pins_drc.rpt
report_cell_usage -file $reports/13b_pins_cells.rpt
