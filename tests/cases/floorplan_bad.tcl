read_db $::env(FLOW_BUILD)/8_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# row table of bus 0 turned to face south
set row_table [$block findInst u_bus0.u_analyzer.u_row_table.u_sram]
$row_table setPlacementStatus PLACED
$row_table setOrient R0
$row_table setPlacementStatus FIRM

# two read data pins of bus 1 swapped
set first [lindex [[$block findBTerm {bus1_rdata[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {bus1_rdata[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_x [expr {([$first_box xMin] + [$first_box xMax]) / 2.0 / $dbu}]
set second_x [expr {([$second_box xMin] + [$second_box xMax]) / 2.0 / $dbu}]
set y [expr {[$first_box yMax] / double($dbu)}]
place_pin -pin_name {bus1_rdata[0]} -layer Metal4 -location [list $second_x $y] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name {bus1_rdata[1]} -layer Metal4 -location [list $first_x $y] -pin_size {0.2 1.0} -force_to_die_boundary

# apb clock on the north edge
place_pin -pin_name apb_pclk -layer Metal4 -location [list 100.08 $y] -pin_size {0.2 1.0} -force_to_die_boundary

# one scan flop taken off scan_en
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set select [$inst findITerm SCE]
    $select disconnect
    $select connect [[$inst findITerm D] getNet]
    break
  }
}

# a logic cell in the first channel
set log_hi [$block findInst u_log.u_log_hi.u_sram]
set row_table_0_west [[$row_table getBBox] xMin]
set channel_x [expr {([[$log_hi getBBox] xMax] + $row_table_0_west) / 2}]
set channel_y [[$log_hi getBBox] yMin]
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    $inst setLocation $channel_x [expr {$channel_y + 10 * $dbu}]
    break
  }
}

# results table moved onto the program store
set store [$block findInst u_sequencer.u_program_store.u_sram]
set results [$block findInst u_allocator.u_results.u_sram]
$results setPlacementStatus PLACED
$results setLocation [[$store getBBox] xMin] [[$store getBBox] yMin]
$results setPlacementStatus FIRM

# one cell's ground pin taken off its net
foreach inst [$block getInsts] {
  if {[string match sg13g2_nor2_1 [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm disconnect }
    }
    break
  }
}

# one signal net given a wire on TopMetal1
set net [[[$block findInst u_apb.pready\$_DFFE_PN0P_] findITerm Q] getNet]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {100 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {120 * $dbu}] [expr {100 * $dbu}]
$encoder end

# the die drawn 200 um wider to the east, off its 4:1 aspect
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 200 * $dbu}] [$die yMax]]

write_db $::env(FLOW_BUILD)/floorplan_bad.odb
