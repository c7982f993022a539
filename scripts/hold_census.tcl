# HOLD_DB, HOLD_SPEF (%c for the corner) and HOLD_OUT, besides the flow's settings
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(HOLD_DB)
source $::flow_dir/wire_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list %c $corner] $::env(HOLD_SPEF)]
}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
proc is_hold {inst} { string match hold* [$inst getName] }

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc in_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# loads reached through hold cells, and the number of cells in the tree
proc chain_loads {inst} {
  set loads {}
  set cells 1
  set net [out_net $inst]
  if {$net eq "NULL"} { return [list {} 1] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lassign [chain_loads $load] more count
      lappend loads {*}$more
      incr cells $count
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads "port:[$bterm getName]" }
  return [list $loads $cells]
}

proc pin_kind {iterm} {
  if {[string match port:* $iterm]} { return port }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13* $master]} { return macro }
  if {[string match sg13g2_sdf* $master]} {
    if {$pin eq "SCD"} { return scan_in }
    if {$pin eq "SCE"} { return scan_en }
    if {$pin eq "RESET_B"} { return reset }
    return data
  }
  return logic
}

proc arrival {pin_name rf minmax scene} {
  set pin [get_pins $pin_name]
  set best ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $rf $minmax]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene} {
        set value [expr {[$path arrival] * 1e9}]
        if {$best eq "" || ($minmax eq "min" && $value < $best) || ($minmax eq "max" && $value > $best)} { set best $value }
      }
    }
    $paths finish
  }
  return $best
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK}} { return "[$inst getName]/CLK" }
  }
  return ""
}

sta::worst_slack -max
file mkdir [file dirname $::env(HOLD_OUT)]
set out [open $::env(HOLD_OUT) w]
puts $out [join {head cells source source_fanout_other kinds load_count hold_slack_fast setup_slack_slow launch_clk_fast capture_clk_fast} \t]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  incr total
  set input [in_iterm $inst]
  set net [$input getNet]
  set driver [driver_iterm $net]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} { continue }
  lassign [chain_loads $inst] loads cells
  set source [expr {$driver eq "NULL" ? "port:[[lindex [$net getBTerms] 0] getName]" : [iterm_name $driver]}]
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_hold [$iterm getInst]]} { incr other }
  }
  set kinds {}
  set hold_slack ""
  set setup_slack ""
  set capture ""
  foreach load $loads {
    set kind [pin_kind $load]
    if {$kind ni $kinds} { lappend kinds $kind }
    if {[string match port:* $load]} { continue }
    set pin [get_pins [iterm_name $load]]
    set hs [get_property $pin slack_min_fall]
    set hr [get_property $pin slack_min_rise]
    foreach s [list $hs $hr] { if {$s ne "" && ($hold_slack eq "" || $s < $hold_slack)} { set hold_slack $s } }
    set ss [get_property $pin slack_max]
    if {$ss ne "" && ($setup_slack eq "" || $ss < $setup_slack)} { set setup_slack $ss }
    if {$capture eq ""} {
      set clk [clock_pin_of [$load getInst]]
      if {$clk ne ""} { set capture [arrival $clk rise min fast] }
    }
  }
  set launch ""
  if {$driver ne "NULL"} {
    set clk [clock_pin_of [$driver getInst]]
    if {$clk ne ""} { set launch [arrival $clk rise min fast] }
  }
  puts $out [join [list [$inst getName] $cells $source $other [join $kinds ,] [llength $loads] $hold_slack $setup_slack $launch $capture] \t]
}
close $out
puts "hold cells: $total"
