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

# macro input pins over 0.5 ns at the slow corner (limit 0.60 ns, 0.595 with
# the derates): a buf_4 beside the pin
set slews {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 0.5} { lappend slews [list $pin $slew] }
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
global_route -end_incremental -congestion_report_file $reports/13b_pins_congestion.rpt

set route_options [list -output_drc $reports/13b_pins_drc.rpt -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $reports/13b_pins_antennas.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/13b_pins.odb

report_route_stage 13b_pins $reports/13b_pins_drc.rpt
report_cell_usage -file $reports/13b_pins_cells.rpt
