set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/8_repair.odb"}]
set scan_db "$build/4_scan.odb"

# targets
set utilization_target 52.0
set utilization_tolerance 1.5
set aspect_target 4.0
set aspect_tolerance 0.02
set channel_min 80.0
set channel_max 95.0
set keep_out_min 5.0
set west_logic 240.0
set chain_spread_max 3
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] ||
    [string match sg13g2_antenna* $master]}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
    [string match sg13g2_dlygate* $master]}]
}

# utilization at the floorplan, with scan flops, from its own database
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $scan_db
set scan_block [[$scan_database getChip] getBlock]
set dbu [$scan_block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$scan_block getCoreArea]
set utilization [expr {100.0 * $instance_area / (double([$core dx]) * [$core dy])}]
puts [format "utilization at floorplan %.2f%%" $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail utilization [format "%.2f%% at the floorplan, target %.1f%%" $utilization $utilization_target]
}

read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, aspect %.3f; core %.2f x %.2f um" $die_width $die_height $aspect \
  [um [$core dx]] [um [$core dy]]]
if {abs($aspect - $aspect_target) > $aspect_target * $aspect_tolerance} {
  fail outline [format "die aspect %.3f, target %.1f with the long side east-west" $aspect $aspect_target]
}

# macros
proc macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail macros "[llength $found] macros match $pattern"
    return NULL
  }
  return [lindex $found 0]
}

set stacks {
  {*u_log.u_log_hi* MX *u_log.u_log_lo* R0}
  {*u_bus0.*u_row_table* MX *u_bus2.*u_row_table* R0}
  {*u_sequencer.u_program_store* MX *u_allocator.u_results* R0}
  {*u_bus1.*u_row_table* MX *u_bus3.*u_row_table* R0}
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 8} {
  fail macros "$macro_count macros, expected 8"
}

set stack_boxes {}
foreach stack $stacks {
  lassign $stack north_pattern north_orient south_pattern south_orient
  set north [macro $north_pattern]
  set south [macro $south_pattern]
  if {$north eq "NULL" || $south eq "NULL"} { continue }
  foreach inst [list $north $south] orient [list $north_orient $south_orient] {
    if {[$inst getOrient] ne $orient} {
      fail macros "[$inst getName] is [$inst getOrient], expected $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macros "[$inst getName] is [$inst getPlacementStatus], expected fixed"
    }
    lassign [box_of $inst] x1 y1 x2 y2
    if {$x1 % 480 != 0 || $y1 % 420 != 0} {
      fail macros [format "%s at (%.3f, %.3f) is off the track grid" [$inst getName] [um $x1] [um $y1]]
    }
    if {$x1 < [$core xMin] + $west_logic * $dbu} {
      fail macros [format "%s starts %.1f um from the core's west edge, within the west logic" \
        [$inst getName] [um [expr {$x1 - [$core xMin]}]]]
    }
  }
  lassign [box_of $north] nx1 ny1 nx2 ny2
  lassign [box_of $south] sx1 sy1 sx2 sy2
  if {$ny1 < $sy2} {
    fail macros "[$north getName] is not above [$south getName]"
  }
  lappend stack_boxes [list [expr {min($nx1, $sx1)}] $sy1 [expr {max($nx2, $sx2)}] $ny2]
}

# keep-outs: channels between stacks, and halos
set previous {}
set channels {}
foreach stack_box $stack_boxes {
  if {$previous ne {}} {
    set width [um [expr {[lindex $stack_box 0] - [lindex $previous 2]}]]
    if {$width < $channel_min || $width > $channel_max} {
      fail keepouts [format "channel of %.2f um at x %.1f, expected %.0f to %.0f" $width \
        [um [lindex $previous 2]] $channel_min $channel_max]
    }
    lappend channels [list [lindex $previous 2] [expr {max([lindex $previous 1], [lindex $stack_box 1])}] \
      [lindex $stack_box 0] [expr {min([lindex $previous 3], [lindex $stack_box 3])}]]
  }
  set previous $stack_box
}
foreach channel $channels {
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [overlaps [box_of $blockage] $channel]} { set covered 1 }
  }
  if {!$covered} {
    fail keepouts [format "channel at x %.1f has no soft blockage" [um [lindex $channel 0]]]
  }
}

set halo [expr {round($keep_out_min * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x1 y1 x2 y2
    lappend macro_boxes [list [$inst getName] [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]
  }
}
set in_halo 0
set in_channel 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [box_of $inst]
  foreach entry $macro_boxes {
    if {[overlaps $box [lindex $entry 1]]} {
      incr in_halo
      if {$in_halo <= 5} { fail keepouts "[$inst getName] lies within $keep_out_min um of [lindex $entry 0]" }
    }
  }
  if {![is_repeater $inst] && ![is_filler $inst]} {
    foreach channel $channels {
      if {[overlaps $box $channel]} {
        incr in_channel
        if {$in_channel <= 5} { fail keepouts "[$inst getName] ([[$inst getMaster] getName]) lies in a channel" }
      }
    }
  }
}
if {$in_halo > 5 || $in_channel > 5} {
  fail keepouts "$in_halo cells within macro keep-outs, $in_channel logic cells in channels"
}
if {$unplaced > 0} {
  fail placement "$unplaced cells are not placed"
}

# legal macros: inside the core, apart from each other
set core_rect [$block getCoreArea]
set core_box [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [box_of $inst]
  lassign $box x1 y1 x2 y2
  lassign $core_box cx1 cy1 cx2 cy2
  if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
    fail macros "[$inst getName] lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[overlaps $box $other_box]} { fail macros "[$inst getName] overlaps $other" }
  }
  lappend macro_boxes [$inst getName] $box
}

# supplies: every supply pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      if {$unconnected <= 5} { fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}
if {$unconnected > 5} {
  fail supplies "$unconnected supply pins on no supply net"
}

# pins
proc collar_order {bus} {
  set order {}
  for {set bit 0} {$bit < 8} {incr bit} { lappend order "bus${bus}_sel\[$bit\]" }
  for {set bit 0} {$bit < 9} {incr bit} { lappend order "bus${bus}_addr\[$bit\]" }
  lappend order bus${bus}_me bus${bus}_we bus${bus}_re
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend order "bus${bus}_wdata\[$bit\]" "bus${bus}_rdata\[$bit\]"
  }
  lappend order bus${bus}_rvalid
  return $order
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail layers "supply pin [$bterm getName] on [[$box getTechLayer] getName], expected TopMetal1"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail pins "$name has [llength $bpins] pins"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    fail pins "$name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    fail layers "pin $name on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  dict set pins $name [list $side $x $y]
}

proc expected_side {name} {
  switch -glob $name {
    bus0_* - bus1_* - test_clk - test_rst_n { return north }
    bus2_* - bus3_* { return south }
    apb_* - fuse_* - scan_* { return west }
  }
  return unknown
}

dict for {name pin} $pins {
  lassign $pin side x y
  if {$side ne [expected_side $name]} {
    fail pins "$name on the $side edge, expected [expected_side $name]"
  }
  if {[string match bus* $name]} {
    set west_half [string match {bus[02]_*} $name]
    if {$west_half != ($x < $middle)} {
      fail pins "$name in the wrong half of the [expected_side $name] edge"
    }
  }
}

foreach bus {0 1 2 3} {
  set order [collar_order $bus]
  set placed {}
  foreach name $order {
    if {![dict exists $pins $name]} {
      fail pins "$name missing"
      continue
    }
    lappend placed [list $name [lindex [dict get $pins $name] 1]]
  }
  set by_x [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
  if {$by_x ne $order} {
    foreach expected $order found $by_x {
      if {$expected ne $found} {
        fail pins "bus $bus out of collar order: $found where $expected belongs"
        break
      }
    }
  }
}
set bus0_east [tcl::mathfunc::max {*}[lmap name [collar_order 0] {lindex [dict get $pins $name] 1}]]
set bus1_west [tcl::mathfunc::min {*}[lmap name [collar_order 1] {lindex [dict get $pins $name] 1}]]
foreach name {test_clk test_rst_n} {
  set x [lindex [dict get $pins $name] 1]
  if {$x <= $bus0_east || $x >= $bus1_west} {
    fail pins "$name is not between bus 0 and bus 1"
  }
}
set west [lsort -integer -decreasing -index 1 [lmap name [dict keys $pins] {
  expr {[lindex [dict get $pins $name] 0] eq "west" ? [list $name [lindex [dict get $pins $name] 2]] : [continue]}
}]]
set groups {}
foreach entry $west {
  set group [lindex [split [lindex $entry 0] _] 0]
  if {[lindex $groups end] ne $group} { lappend groups $group }
}
if {[llength $groups] != [llength [lsort -unique $groups]]} {
  fail pins "west edge interfaces are not contiguous: $groups"
}

# routing layers
set max_layer [$block getMaxRoutingLayer]
set layer_names [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
if {$max_layer > 0} {
  set top [[[ord::get_db_tech] findRoutingLayer $max_layer] getName]
  puts "routing layers up to $top"
  if {$top ni $signal_layers} {
    fail layers "signal routing allowed up to $top"
  }
} else {
  fail layers "the database holds no routing layer setting"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          fail layers "[$net getName] has a wire on TopMetal2"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set wrong ""
  while {$wrong eq "" && [$paths getNextPath $path]} {
    set layer_names [list [[$path cget -layer] getName]]
    while {[$paths getNextShape $shape]} { lappend layer_names [[$shape cget -layer] getName] }
    foreach layer_name $layer_names {
      if {$layer_name ni $signal_layers} { set wrong $layer_name }
    }
  }
  if {$wrong ne ""} { fail layers "[$net getName] routed on $wrong" }
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] { return $bterm }
  return NULL
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# the port behind a pin, through repeaters and clock gates, with the number of inversions
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "" $inversions] }
    if {[string match *_dbBTerm $driver]} { return [list [$driver getName] $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [input_net_of $inst]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [input_net_of $inst]
    } else {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

# scan inputs and ports reached from a net through repeaters
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    } elseif {[is_repeater $inst]} {
      set next [output_net_of $inst]
      if {$next ne "NULL"} { lappend loads {*}[scan_loads $next] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads $bterm }
  }
  return $loads
}

proc first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *_dbBTerm $driver]} { return 1 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [input_net_of $inst]
      continue
    }
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[is_scan_flop $inst]} { return [expr {[lindex [source_of [[$inst findITerm CLK] getNet]] 0] ne $domain}] }
    return 0
  }
  return 1
}

set domain [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    fail chains "[$inst getName] is a plain flop ($master)"
  }
  if {![is_scan_flop $inst]} { continue }
  incr scan_flops
  dict set domain $inst [lindex [source_of [[$inst findITerm CLK] getNet]] 0]
  lassign [source_of [[$inst findITerm SCE] getNet]] enable inversions
  if {$enable ne "scan_en" || $inversions % 2} {
    fail chains "[$inst getName] SCE is not driven by scan_en"
  }
}

set stitched [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected_domain [expr {$chain == 0 ? "apb_pclk" : "test_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail chains "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    set flops [lmap load $loads {expr {[string match *_dbInst $load] ? $load : [continue]}}]
    set ports [lmap load $loads {expr {[string match *_dbBTerm $load] ? [$load getName] : [continue]}}]
    if {[llength $flops] + [llength $ports] != 1} {
      fail chains "chain $chain forks after $length flops: [llength $flops] scan inputs, ports {$ports}"
      break
    }
    if {[llength $ports] == 1} {
      if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
        fail chains "chain $chain ends on [lindex $ports 0]"
      }
      set ended 1
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $stitched $flop]} {
      fail chains "chain $chain meets [$flop getName] twice"
      break
    }
    dict set stitched $flop $chain
    if {[dict get $domain $flop] ne $expected_domain} {
      fail chains "chain $chain holds [$flop getName] of [dict get $domain $flop]"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$last ne "NULL" && [first_stage $last $expected_domain]} {
    fail chains "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  puts "chain $chain: $length flops"
  lappend lengths $length
}
if {[dict size $stitched] != $scan_flops} {
  fail chains "[expr {$scan_flops - [dict size $stitched]}] of $scan_flops scan flops are on no chain"
}
set test_lengths [lrange $lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$test_lengths] - [tcl::mathfunc::min {*}$test_lengths]}]
if {$spread > $chain_spread_max} {
  fail chains "test_clk chains differ by $spread flops: $test_lengths"
}

if {$failures > 0} {
  puts "check_floorplan: $failures violations in $placed_db"
  exit 1
}
puts "check_floorplan: PASS ($placed_db)"
exit 0
