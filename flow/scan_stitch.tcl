source [file dirname [info script]]/setup.tcl
load_stage 6_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    if {[string match *_dbBTerm $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [input_net_of $inst]
    } else {
      return ""
    }
  }
  return ""
}

# a flop may end a chain only if its data comes from logic or from a flop of its
# own domain; a flop fed by a port, a tie or another domain is a synchronizer's first stage
proc may_end_chain {flop port} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *_dbBTerm $driver]} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [input_net_of $inst]
      continue
    }
    if {[string match sg13g2_tie* $master]} { return 0 }
    if {[string match sg13g2_sdfrbpq_* $master]} {
      return [expr {[clock_port_of $inst] eq $port}]
    }
    return 1
  }
  return 0
}

proc location_of {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order a group of flops from the west edge east and back: the north half goes
# east and the south half returns, each in columns walked up and down
proc loop_order {flops} {
  set column [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_y [lsort -integer -index 2 [lmap flop $flops {concat $flop [location_of $flop]}]]
  set half [expr {[llength $by_y] / 2}]
  set south [lrange $by_y 0 [expr {$half - 1}]]
  set north [lrange $by_y $half end]
  set order {}
  foreach {part direction} [list $north -increasing $south -decreasing] {
    set columns [dict create]
    foreach entry $part {
      dict lappend columns [expr {[lindex $entry 1] / $column}] $entry
    }
    set up 1
    foreach key [lsort -integer $direction [dict keys $columns]] {
      set sense [expr {$up ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer $sense -index 2 [dict get $columns $key]] {
        lappend order [lindex $entry 0]
      }
      set up [expr {!$up}]
    }
  }
  return $order
}

# domains
set apb_flops {}
set test_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { continue }
  switch [clock_port_of $inst] {
    apb_pclk { lappend apb_flops $inst }
    test_clk { lappend test_flops $inst }
    default { error "flop [$inst getName] has no clock port" }
  }
}

# chain 0 holds the apb_clk flops, chains 1 to 7 share the test_clk flops in bands by y
set chains [list [loop_order $apb_flops]]
set by_y [lmap entry [lsort -integer -index 2 [lmap flop $test_flops {concat $flop [location_of $flop]}]] {lindex $entry 0}]
set count [llength $by_y]
for {set band 0} {$band < 7} {incr band} {
  set first [expr {$band * $count / 7}]
  set last [expr {($band + 1) * $count / 7 - 1}]
  lappend chains [loop_order [lrange $by_y $first $last]]
}

# no chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains port [concat apb_pclk [lrepeat 7 test_clk]] {
  set position [expr {[llength $chain] - 1}]
  while {$position >= 0 && ![may_end_chain [lindex $chain $position] $port]} {
    incr position -1
  }
  if {$position < 0} {
    error "no flop may end a chain of $port"
  }
  set last [lindex $chain $position]
  lappend ordered [concat [lreplace $chain $position $position] [list $last]]
}
set chains $ordered

# stitch
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [$block findNet scan_en]
set report [open $build/reports/7_stitch.rpt w]
set index 0
foreach chain $chains {
  set net [port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set scan_select [$flop findITerm SCE]
    if {[$scan_select getNet] ne $scan_enable} {
      if {[$scan_select getNet] ne "NULL"} { $scan_select disconnect }
      $scan_select connect $scan_enable
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_${index}_[llength [$block getNets]]"]
      [$flop findITerm Q] connect $net
    }
  }

  # scan_out is tied low in the rtl: drop the tie and drive the port from the last flop
  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
  }
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  $out_bterm disconnect
  $out_bterm connect $net

  puts $report "chain $index flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}
close $report

# an emptied port net has no pins left
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

read_constraints
estimate_parasitics -placement
report_stage 7_stitch
# supply pins of the cells added here
global_connect

write_db $build/7_stitch.odb
