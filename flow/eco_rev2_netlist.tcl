# Release 1.3, first ECO stage: the netlist change of revision 2 spliced into
# release 1.1's final database. The change is eco/rev2_change.sv, synthesized
# on its own with the approved cells (build/eco/rev2_change.json); its ports
# are connected here to the nets of the registers and ports that the module's
# comments name, each found by query. A chain that ends on a register without
# reset is made to end on one with a reset, and each analyzer's log offer
# loses its term in the run abort by moving one gate pin (sections below). No
# cell of the start is moved, resized or removed; the new cells are left
# unplaced for the next stage.
package require json
source [file dirname [info script]]/setup.tcl
set start $::env(ECO_START)
set change_json $::env(ECO_CHANGE)
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# every cell of the start with its master, place and orientation, for the
# later stages' check that none moved
set stream [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $stream [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $stream

proc fail {message} {
  puts "eco_rev2_netlist: FAIL, $message"
  exit 1
}

# the flop of each register, by the register's name in front of the '$' that
# synthesis appends; the tie cells of its reset pin share the prefix
set flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut < 0 || [[$inst getMaster] findMTerm Q] eq "NULL"} { continue }
  dict lappend flops [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
}
proc flop {register} {
  if {![dict exists $::flops $register] || [llength [dict get $::flops $register]] != 1} {
    fail "no single flop for register $register"
  }
  return [lindex [dict get $::flops $register] 0]
}
proc flop_q {register} { return [[[flop $register] findITerm Q] getNet] }

# the net that a port's buffer drives: the port's net must load that one buffer
proc buffered_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    fail "port $port does not load exactly one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  return [[$buffer findITerm X] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return NULL
}
proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# --- the nets of the change's ports ---
set port_nets [dict create]
dict set port_nets window_decode [list [flop_q {u_test_ctrl.window_state[2]}]]
dict set port_nets request_addr [lmap b {0 1 2 3} {flop_q "u_test_ctrl.request_addr\[$b\]"}]
set fail_total {}
set stall_cycles {}
set drop_count {}
foreach n {0 1 2 3} {
  for {set b 0} {$b < 16} {incr b} {
    lappend fail_total [flop_q "u_bus$n.fail_total\[$b\]"]
    lappend stall_cycles [flop_q "u_bus$n.stall_cycles\[$b\]"]
    lappend drop_count [flop_q "u_log.drop_count\[[expr {16 * $n + $b}]\]"]
  }
}
dict set port_nets fail_total $fail_total
dict set port_nets stall_cycles $stall_cycles
dict set port_nets drop_count $drop_count
dict set port_nets word [lmap b {2 3 4 5 6 7 8 9 10 11 12 13} {buffered_port "apb_paddr\[$b\]"}]
dict set port_nets psel [list [buffered_port apb_psel]]
dict set port_nets pwrite [list [buffered_port apb_pwrite]]
dict set port_nets access_state0 [list [flop_q {u_apb.access_state[0]}]]
dict set port_nets access_window [list [flop_q {u_apb.access_state[3]}]]
dict set port_nets access_log_respond [list [flop_q {u_apb.access_state[1]}]]
dict set port_nets warm_count [lmap b {0 1} {flop_q "u_apb.warm_count\[$b\]"}]

# the next-state nets that the change replaces: each flop's D pin is moved to a
# new net, which the change drives, and the old net feeds the change
proc splice_d {register name} {
  set d [[flop $register] findITerm D]
  set old [$d getNet]
  set new [odb::dbNet_create $::block $name]
  $d disconnect
  $d connect $new
  lappend ::new_nets $name
  return [list $old $new]
}
set new_nets {}
set rdata_next {}
set rdata_next_rev2 {}
for {set b 0} {$b < 12} {incr b} {
  lassign [splice_d "u_test_ctrl.window_rdata\[$b\]" eco_rev2_rdata_next_$b] old new
  lappend rdata_next $old
  lappend rdata_next_rev2 $new
}
dict set port_nets rdata_next $rdata_next
dict set port_nets rdata_next_rev2 $rdata_next_rev2
set prdata_next {}
set prdata_next_rev2 {}
foreach b {0 1} {
  lassign [splice_d "u_apb.prdata\[$b\]" eco_rev2_prdata_next_$b] old new
  lappend prdata_next $old
  lappend prdata_next_rev2 $new
}
dict set port_nets prdata_next $prdata_next
dict set port_nets prdata_next_rev2 $prdata_next_rev2

# apb_paddr[3] as the decode sees it. The data path of u_apb.window_addr[1]
# keeps the true address; every other load of that path's nets, from the port
# buffer's net on, moves to the decode's copy of the same polarity. The path is
# found from the flop's D pin: through its driver, then back through cells of
# one input (buffers and inverters) until the port's net is reached.
set paddr3 [lindex [dict get $port_nets word] 1]
set paths {}
set gate [driver [[[flop {u_apb.window_addr[1]}] findITerm D] getNet]]
foreach iterm [input_iterms $gate] {
  set path {}
  set load $iterm
  set net [$iterm getNet]
  while {$net ne $paddr3} {
    set cell [driver $net]
    if {$cell eq "NULL" || [llength [input_iterms $cell]] != 1} { break }
    lappend path [list $net $load $cell]
    set load [lindex [input_iterms $cell] 0]
    set net [$load getNet]
  }
  if {$net eq $paddr3} { lappend paths [linsert $path end [list $net $load NULL]] }
}
if {[llength $paths] != 1} { fail "[llength $paths] data paths from apb_paddr\[3\] to u_apb.window_addr\[1\], not one" }
set decode_nets [dict create 1 [odb::dbNet_create $block eco_rev2_decode_paddr3] 0 [odb::dbNet_create $block eco_rev2_decode_paddr3_n]]
lappend new_nets eco_rev2_decode_paddr3 eco_rev2_decode_paddr3_n
set moved {}
set lost_pins {}
set kept {}
set polarity 1
foreach step [lreverse [lindex $paths 0]] {
  lassign $step net load cell
  # the polarity of this net, from the cell that drives it
  if {$cell ne "NULL"} {
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set polarity [expr {1 - $polarity}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      fail "[$cell getName] ($master) on the data path of window_addr\[1\] is neither buffer nor inverter"
    }
  }
  lappend kept "[[$load getInst] getName]/[[$load getMTerm] getName]"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $load} { continue }
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend lost_pins [$net getName]
    $iterm disconnect
    $iterm connect [dict get $decode_nets $polarity]
  }
}
set data_load [lindex [lindex $paths 0] end 1]
puts "eco_rev2_netlist: the data path of window_addr\[1\] keeps $kept; moved to the decode nets: $moved"
dict set port_nets decode_paddr3_n [list [dict get $decode_nets 0]]
set decode_paddr3 [dict get $decode_nets 1]
dict set port_nets decode_paddr3 [list $decode_paddr3]

# --- the scan chain ends ---
# Revision 2 ends every chain on a register with a reset, so that each
# scan_out is known after the reset of its domain. Release 1.1's stitch
# requires only that a chain not end on a synchronizer's first stage, and one
# of its chains ends on a register without reset (its RESET_B on a tie cell).
# Such a chain's last register changes place with the one before it, which
# must have a reset and take its D input from logic, not straight from a flop
# (so it is no synchronizer stage); each scan data pin on either side must be
# on the Q net of the register before it, with no cell between. Three nets
# change pins: those of the two registers' Q and of the one before them.
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} { fail "[$flop getName] has no net on RESET_B" }
  set source [driver $net]
  return [expr {$source eq "NULL" || ![string match sg13g2_tie* [[$source getMaster] getName]]}]
}
proc from_logic {flop} {
  set net [[$flop findITerm D] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} { return 0 }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[lindex [input_iterms $source] 0] getNet]
      continue
    }
    return [expr {![string match sg13g2_sdfrbpq_* $master] && ![string match sg13g2_tie* $master]}]
  }
}
proc scan_flop {net what} {
  set source [driver $net]
  if {$source eq "NULL" || ![string match sg13g2_sdfrbpq_* [[$source getMaster] getName]]} {
    fail "$what is not driven by a scan register"
  }
  return $source
}
set chain_swaps {}
for {set index 0} {$index < 8} {incr index} {
  set port "scan_out\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set buffer [driver [$bterm getNet]]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { fail "$port is not driven by a buffer" }
  # back from the port's buffer through buffers to the last register; out_load
  # is the pin on that register's Q net that leads to the port
  set out_load [$buffer findITerm A]
  set last_q [$out_load getNet]
  while {[driver $last_q] ne "NULL" && [string match sg13g2_buf_* [[[driver $last_q] getMaster] getName]]} {
    set out_load [[driver $last_q] findITerm A]
    set last_q [$out_load getNet]
  }
  set last [scan_flop $last_q "the path from $port"]
  if {[has_reset $last]} { continue }
  set last_sd [$last findITerm SCD]
  set before_q [$last_sd getNet]
  set before [scan_flop $before_q "SCD of [$last getName]"]
  if {![has_reset $before] || ![from_logic $before]} {
    fail "chain $index ends on [$last getName], which has no reset, and [$before getName] before it may not end the chain"
  }
  set before_sd [$before findITerm SCD]
  set earlier_q [$before_sd getNet]
  # the last register takes the chain from the earlier one, the one before it
  # from the last, and the port's buffer from the one before
  $last_sd disconnect
  $last_sd connect $earlier_q
  $before_sd disconnect
  $before_sd connect $last_q
  $out_load disconnect
  $out_load connect $before_q
  lappend lost_pins [$earlier_q getName] [$before_q getName] [$last_q getName]
  lappend chain_swaps "chain $index ([$last getName] without reset, now before [$before getName])"
  puts "eco_rev2_netlist: chain $index ended on [$last getName], without reset; it now ends on [$before getName]"
}
if {![llength $chain_swaps]} { puts "eco_rev2_netlist: every chain ends on a register with a reset" }

# --- the log offer in the abort cycle ---
# The mended analyzer offers the record of a fail that it accepts in the abort
# cycle, so log_valid's next state loses its term in run_abort. Synthesis made
# it one NOR3 of the inverted log enable, the bus's clear (run_start_q or
# run_abort_q, through a NOR2 and an odd number of inverters) and the inverted
# accept. The clear's pin moves to the nearest net of run_start_q's buffer
# tree, which leaves log_enable and accept and not run_start. The other two
# inputs must not depend on either run flop, or the rewire would not be that.
proc is_flop {inst} { return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}] }
proc register_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}
proc single_input {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}]
}

# back through buffers and inverters: the net reached, its driver and the inversions
proc strand {net} {
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || [is_flop $source] || ![single_input $source]} { return [list $net $source $inversions] }
    if {[string match sg13g2_inv_* [[$source getMaster] getName]]} { incr inversions }
    set net [[lindex [input_iterms $source] 0] getNet]
  }
}

# the registers and ports in a net's combinational fan-in
proc fanin_registers {net} {
  set seen [dict create]
  set found [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 5000} { fail "fan-in of [$net getName] has over 5000 nets" }
    set source [driver $net]
    if {$source eq "NULL"} {
      dict set found port:[$net getName] 1
    } elseif {[is_flop $source]} {
      dict set found [register_name $source] 1
    } else {
      foreach iterm [input_iterms $source] { lappend todo [$iterm getNet] }
    }
  }
  return [dict keys $found]
}
proc run_flop {register} { return [expr {[string match *.run_start_q $register] || [string match *.run_abort_q $register]}] }

# the nets of run_start_q's buffer tree, each with its driver
# synthesis merged the buses' equal run_start_q registers into one
set start_registers [lsearch -all -inline -glob [dict keys $flops] u_bus*.run_start_q]
if {[llength $start_registers] != 1} { fail "[llength $start_registers] run_start_q registers, not one" }
set start_source [flop [lindex $start_registers 0]]
set start_nets {}
set todo [list [[$start_source findITerm Q] getNet]]
while {[llength $todo]} {
  set todo [lassign $todo net]
  lappend start_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend todo [[$inst findITerm X] getNet]
    }
  }
}

# a check's planted fault
if {[info exists ::env(ECO_NETLIST_HOOK)]} { source $::env(ECO_NETLIST_HOOK) }

set offer_rewires {}
foreach n {0 1 2 3} {
  set gate [driver [[[flop "u_bus$n.u_analyzer.log_valid"] findITerm D] getNet]]
  if {$gate eq "NULL" || ![string match sg13g2_nor3_* [[$gate getMaster] getName]]} {
    fail "the next state of u_bus$n.u_analyzer.log_valid is not one NOR3"
  }
  set clear_pins {}
  foreach iterm [input_iterms $gate] {
    lassign [strand [$iterm getNet]] net source inversions
    set registers [fanin_registers [$iterm getNet]]
    if {$source ne "NULL" && [string match sg13g2_nor2_* [[$source getMaster] getName]] && $inversions % 2 == 1} {
      # the clear: a NOR2 of the two run flops, each through buffers alone
      set inputs {}
      foreach input [input_iterms $source] {
        lassign [strand [$input getNet]] input_net input_source input_inversions
        if {$input_source eq "NULL" || ![is_flop $input_source] || $input_inversions != 0} { set inputs {}; break }
        lappend inputs [lindex [split [register_name $input_source] .] end]
      }
      if {[lsort $inputs] eq {run_abort_q run_start_q}} {
        lappend clear_pins $iterm
        continue
      }
    }
    foreach register $registers {
      if {[run_flop $register]} { fail "[$gate getName]/[[$iterm getMTerm] getName] of u_bus$n.u_analyzer.log_valid depends on $register" }
    }
  }
  if {[llength $clear_pins] != 1} { fail "[llength $clear_pins] pins of [$gate getName] take the bus's clear, not one" }
  set pin [lindex $clear_pins 0]

  # the nearest net of the start tree, by its driver's place
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  foreach net $start_nets {
    lassign [[driver $net] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  lassign $best distance start_net
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $start_net
  lappend lost_pins [$old_net getName] [$start_net getName]
  lappend offer_rewires "[$gate getName]/[[$pin getMTerm] getName] from [$old_net getName] to [$start_net getName]"
  puts [format "eco_rev2_netlist: u_bus%d.u_analyzer.log_valid: %s/%s moved from %s to %s, driven %.1f um away" \
    $n [$gate getName] [[$pin getMTerm] getName] [$old_net getName] [$start_net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# --- the change's cells ---
set module [dict get [json::json2dict [read [open $change_json]]] modules mbist_rev2_change]
set bit_nets [dict create]
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  if {![dict exists $port_nets $port]} { fail "port $port of the change has no net" }
  set nets [dict get $port_nets $port]
  if {[llength $nets] != [llength $bits]} { fail "port $port has [llength $bits] bits and [llength $nets] nets" }
  foreach bit $bits net $nets {
    if {[dict exists $bit_nets $bit]} { fail "bit $bit of port $port is also another port's" }
    dict set bit_nets $bit $net
  }
}
set index 0
set added {}
foreach cell_name [lsort -dictionary [dict keys [dict get $module cells]]] {
  set cell [dict get $module cells $cell_name]
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} { fail "no master [dict get $cell type]" }
  set inst [odb::dbInst_create $block $master [format eco_rev2_%03d [incr index]]]
  lappend added [$inst getName]
  dict for {pin bits} [dict get $cell connections] {
    if {[llength $bits] != 1} { fail "$cell_name/$pin has [llength $bits] bits" }
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} { fail "$cell_name/$pin is tied to $bit" }
    if {![dict exists $bit_nets $bit]} {
      set net [odb::dbNet_create $block [format eco_rev2_n%d $bit]]
      lappend new_nets [$net getName]
      dict set bit_nets $bit $net
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on [dict get $cell type]" }
    $iterm connect [dict get $bit_nets $bit]
  }
}
global_connect

# every new net has one driver and at least one load
foreach name $new_nets {
  set net [$block findNet $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$drivers != 1 || $loads < 1} { fail "net $name has $drivers drivers and $loads loads" }
}
puts "eco_rev2_netlist: [llength $added] cells added, [llength $new_nets] nets added, 14 next-state pins spliced, [llength $moved] decode loads moved, [llength $chain_swaps] chain ends changed, [llength $offer_rewires] log offer pins moved"

set stream [open $build/reports/e2_netlist.txt w]
puts $stream "cells added [llength $added]"
puts $stream "nets added [llength $new_nets]"
puts $stream "decode loads moved from apb_paddr\[3\]: $moved"
puts $stream "apb_paddr\[3\] kept for window_addr\[1\]: $kept"
puts $stream "chain ends changed [llength $chain_swaps]: [join $chain_swaps {; }]"
puts $stream "log offer pins moved [llength $offer_rewires]: [join $offer_rewires {; }]"
close $stream
# nets that lost a pin and connect no cell of the change: the later stages
# route them again too
set stream [open $build/e2_touched_nets.txt w]
puts $stream [join [lsort -unique $lost_pins] \n]
close $stream
write_db $build/e2_netlist.odb
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $build/e2_netlist.v
