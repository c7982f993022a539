source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# pin order
# each bus in collar order: select, address and enables, then write data bit k
# beside read data bit k from bit 0, then rvalid; listed west to east
proc bus_pins {n} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} { lappend pins "bus${n}_sel\[$bit\]" }
  for {set bit 0} {$bit < 9} {incr bit} { lappend pins "bus${n}_addr\[$bit\]" }
  lappend pins bus${n}_me bus${n}_we bus${n}_re
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "bus${n}_wdata\[$bit\]" "bus${n}_rdata\[$bit\]"
  }
  lappend pins bus${n}_rvalid
  return $pins
}

proc bits {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend pins "$name\[$bit\]" }
  return $pins
}

# west edge, listed north to south
set apb_pins [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  [bits apb_paddr 14] [bits apb_pwdata 32] [bits apb_prdata 32] apb_pready apb_pslverr]
set scan_pins [concat scan_en scan_mode [bits scan_in 8] [bits scan_out 8]]
set fuse_pins [concat fuse_valid fuse_ready [bits fuse_data 64]]

set pin_order [dict create \
  north_west [bus_pins 0] \
  north_middle {test_clk test_rst_n} \
  north_east [bus_pins 1] \
  south_west [bus_pins 2] \
  south_east [bus_pins 3] \
  west [concat $apb_pins $scan_pins $fuse_pins]]

# every port exactly once
set listed [lsort [concat {*}[dict values $pin_order]]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$listed ne $ports} {
  set missing {}
  foreach port $ports { if {$port ni $listed} { lappend missing $port } }
  set unknown {}
  foreach pin $listed { if {$pin ni $ports} { lappend unknown $pin } }
  error "pin order and ports differ: missing {$missing} unknown {$unknown}"
}

# spread pins evenly over a segment of an edge, on the routing tracks
proc place_segment {pins layer edge from to pitch} {
  set count [llength $pins]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error "segment $edge $from..$to too short for $count pins"
  }
  set start [expr {round(($from + ($to - $from - $step * ($count - 1)) / 2.0) / $pitch) * $pitch}]
  set index 0
  foreach pin $pins {
    set position [expr {$start + $index * $step}]
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

set corner 20.0
set middle [expr {round($die_width / 2.0 / 0.48) * 0.48}]
set gap 20.0
place_segment [dict get $pin_order north_west] Metal4 north $corner [expr {$middle - $gap}] 0.48
place_segment [dict get $pin_order north_middle] Metal4 north [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}] 0.48
place_segment [dict get $pin_order north_east] Metal4 north [expr {$middle + $gap}] [expr {$die_width - $corner}] 0.48
place_segment [dict get $pin_order south_west] Metal4 south $corner [expr {$middle - $gap}] 0.48
place_segment [dict get $pin_order south_east] Metal4 south [expr {$middle + $gap}] [expr {$die_width - $corner}] 0.48
place_segment [lreverse [dict get $pin_order west]] Metal3 west $corner [expr {$die_height - $corner}] 0.42

# pin order file for integration
set stream [open $build/reports/pin_order.txt w]
dict for {side pins} $pin_order {
  foreach pin $pins { puts $stream "$side $pin" }
}
close $stream

report_stage 3_pins
write_db $build/3_pins.odb
