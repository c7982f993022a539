# Release 1.2, second ECO stage: the change's cells placed in free sites of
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
