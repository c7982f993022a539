# Release 1.3, second ECO stage: the change's cells placed in free sites of
# release 1.1's layout, near the pins that they connect, without moving any
# cell of the start (flow/eco_rev2_place_lib.tcl).
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/back_setup.tcl
load_stage e2_netlist
set reports $build/reports
source [file dirname [info script]]/eco_rev2_place_lib.tcl

set change [lmap inst [$block getInsts] {expr {[string match eco_rev2_* [$inst getName]] ? $inst : [continue]}}]
place_new $change
set gone [check_start_cells]
check_placement -verbose

set stream [open $reports/e3_place.txt w]
puts $stream "cells of the change placed [llength $change]"
puts $stream "fillers removed $gone"
puts $stream "cells of the start moved, resized or turned 0"
foreach inst $change {
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $stream
write_db $build/e3_place.odb

# for the record, the slew at the loads of each net that a cell of the change
# drives, at the slow corner on parasitics estimated from placement (the
# routing stage repairs on such estimates, and the timing stage judges on
# extraction)
read_constraints
estimate_parasitics -placement
set rows {}
foreach inst $change {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [$net getName] $worst]
  }
}
set stream [open $reports/e3_place_slew.txt w]
puts $stream "slew at the loads of the change's nets, slow corner, placement estimates, worst first (ns)"
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $stream [format "%-14s %-16s %-32s %.3f" {*}$row]
}
close $stream
