set clock_fanout 8

# registers on one leaf buffer, held to sign-off's fanout limit
set clock_leaf_sinks 8

# largest weighted half perimeter of the registers under one buffer of level
# 2 (a net to leaves) and of level 3, in um: a level cuts its registers into
# more groups, up to the fanout, where they spread wider. a level-2 net of bus
# 2's datapath branch that reached leaves 500 um apart brought them 0.3 ns after
# the rest of the clock (run r20).
set clock_level_span {2 300 3 900}

set clock_cut_slack 0.25
set clock_cut_height 3

# wire capacitance at the slow corner, pF/um
set clock_wire_cap 2.1e-4

# buffer sizes by load: buf_8 up to 0.2 pF, which holds every leaf, and
# buf_16 above. one size for the leaves and the middle levels keeps their
# delays alike; with buf_4 on the lighter leaves, leaves of 95 and 105 fF
# differed by 0.08 ns.
set clock_buffer_sizes {sg13g2_buf_8 0.20 sg13g2_buf_16 1e9}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# split iterms into count groups, cutting in two again and again. each cut
# runs across x or y, near the point that divides the groups in proportion,
# wherever the two halves' boxes come out smallest, so that a branch with a
# few registers north of the macro band and the rest south of it is cut
# between them and no leaf net crosses the band. the groups then differ in
# size by up to clock_cut_slack of their share.
proc split_evenly {iterms count {slack ""} {capacity ""}} {
  if {$slack eq ""} { set slack $::clock_cut_slack }
  if {$count <= 1 || [llength $iterms] <= 1} { return [list $iterms] }
  set points {}
  foreach iterm $iterms { lappend points [list {*}[location_of $iterm] $iterm] }
  set total [llength $points]
  set first [expr {$count / 2}]
  set nominal [expr {double($total) * $first / $count}]
  set low [expr {max(1, int(floor($nominal * (1.0 - $slack))))}]
  set high [expr {min($total - 1, int(ceil($nominal * (1.0 + $slack))))}]
  if {$capacity ne ""} {
    set low [expr {max($low, $total - ($count - $first) * $capacity)}]
    set high [expr {min($high, $first * $capacity)}]
    if {$low > $high} { set low [set high [expr {int(round($nominal))}]] }
  }
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $points]
    set ahead [box_sizes $sorted]
    set behind [lreverse [box_sizes [lreverse $sorted]]]
    for {set cut $low} {$cut <= $high} {incr cut} {
      set size [expr {[lindex $ahead [expr {$cut - 1}]] + [lindex $behind $cut]}]
      if {$best eq "" || $size < $best} {
        set best $size
        set chosen [list $sorted $cut]
      }
    }
  }
  lassign $chosen sorted cut
  set groups [lmap point $sorted {lindex $point 2}]
  return [concat [split_evenly [lrange $groups 0 [expr {$cut - 1}]] $first $slack $capacity] \
    [split_evenly [lrange $groups $cut end] [expr {$count - $first}] $slack $capacity]]
}

# half perimeter of the box of the first 1, 2, ... points of a list, its
# height weighted, since a net that spans north and south of the macro band
# runs around the macros
proc box_sizes {points} {
  set sizes {}
  lassign [lindex $points 0] min_x min_y
  set max_x $min_x
  set max_y $min_y
  foreach point $points {
    lassign $point x y
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
    lappend sizes [expr {$max_x - $min_x + $::clock_cut_height * ($max_y - $min_y)}]
  }
  return $sizes
}

# the weighted half perimeter of a group's box, as box_sizes measures it
proc weighted_span {iterms} {
  set points [lmap iterm $iterms {location_of $iterm}]
  return [lindex [box_sizes $points] end]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# the member nearest the centroid, so that the buffer lands in a row and not
# on a macro
proc group_centre {iterms} {
  lassign [centroid $iterms] centre_x centre_y
  set best ""
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location [list $x $y]
    }
  }
  return $location
}

proc is_macro {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# one buffer driving the given loads of a net, at their centre unless a
# location is given. the buffer is marked as a netlist cell, so that repair
# takes it for a part of the design.
proc place_buffer {loads cell name {location ""}} {
  set at [expr {$location eq "" ? [group_centre $loads] : $location}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -location $at -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst setSourceType NETLIST
  return $inst
}

# registers that one buffer of each level may serve: a leaf takes up to
# clock_leaf_sinks registers, a level-2 buffer up to seven leaves, which
# leaves room for a macro leaf, and each level above up to eight buffers
proc level_capacity {level} {
  if {$level == 1} { return $::clock_leaf_sinks }
  return [expr {$::clock_leaf_sinks * 7 * int(pow($::clock_fanout, $level - 2))}]
}

# depth levels of buffers between a net and its register sinks, built from
# the top. each level cuts its sinks into as few groups as its capacity
# allows, or at levels 2 and 3 into as many as clock_level_span asks, up to
# the fanout, so that the leaves and the nets above them are alike on every
# branch and the upper levels are as light as the branch permits; levels 3
# and 4 take two buffers at least, so that no buffer drives a single one. no
# group is cut larger than its capacity, which holds every fanout within the
# limit. the buffers are returned with their level, leaves at level 1.
proc build_tree {sinks depth name} {
  set capacity [level_capacity $depth]
  set count [expr {int(ceil(double([llength $sinks]) / $capacity))}]
  if {$depth in {3 4}} { set count [expr {max(2, $count)}] }
  if {[dict exists $::clock_level_span $depth]} {
    set room $::clock_fanout
    set by_span [expr {int(ceil([weighted_span $sinks] / [dict get $::clock_level_span $depth]))}]
    set count [expr {max($count, min($by_span, $room))}]
  }
  set built {}
  foreach group [split_evenly $sinks $count "" $capacity] {
    if {$depth == 1} {
      lappend built [list 1 [place_buffer $group sg13g2_buf_8 ${name}_leaf]]
    } else {
      lappend built [list $depth [place_buffer $group sg13g2_buf_8 $name]]
      lappend built {*}[build_tree $group [expr {$depth - 1}] $name]
    }
  }
  return $built
}

# a macro clock pin gets a leaf buffer of its own beside the pin, fed from
# the nearest net of its branch that drives leaves and has room for one more
# load. grouped with the registers, the results table's pin on the south face
# of the macro band took a leaf net across the band, 0.3 ns late.
proc feed_macro {iterm buffers} {
  lassign [location_of $iterm] x y
  set best ""
  foreach entry $buffers {
    lassign $entry level inst
    if {$level != 2} { continue }
    set net [output_net $inst]
    if {[llength [net_loads $net]] >= $::clock_fanout} { continue }
    lassign [location_of [driver_of $net]] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set parent $net
    }
  }
  $iterm disconnect
  $iterm connect $parent
  return [list 1 [place_buffer [list $iterm] sg13g2_buf_8 clock_macro_leaf [list $x $y]]]
}

proc input_of {insts} {
  return [lmap inst $insts {$inst findITerm A}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# rectilinear spanning tree of the driver and loads, as the wire of the net
proc net_wire_length {net} {
  set points [lmap iterm [$net getITerms] {location_of $iterm}]
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  set length 0.0
  while {[llength $rest]} {
    set best ""
    set index 0
    foreach point $rest {
      lassign $point x y
      foreach node $tree {
        lassign $node node_x node_y
        set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      incr index
    }
    lappend tree [lindex $rest $nearest]
    set rest [lreplace $rest $nearest $nearest]
    set length [expr {$length + $best}]
  }
  return $length
}

proc pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set capacitance 0.0
  foreach port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] {
    set capacitance [expr {max($capacitance, [get_property $port capacitance])}]
  }
  return $capacitance
}

proc net_load {net} {
  set load [expr {[net_wire_length $net] * $::clock_wire_cap}]
  foreach iterm [net_loads $net] {
    set load [expr {$load + [pin_capacitance $iterm]}]
  }
  return $load
}

proc size_by_load {inst} {
  set load [net_load [output_net $inst]]
  foreach {cell limit} $::clock_buffer_sizes {
    if {$load <= $limit} { break }
  }
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  return [format "%s %s %.0f fF" [$inst getName] $cell [expr {$load * 1000}]]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# delay cells at a macro input until its hold slack at both corners reaches the
# margin, so that only the paths into that pin are slowed
proc delay_macro_pin {pin margin} {
  set added 0
  while {[get_property $pin slack_min] < $margin && $added < 6} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [location_of [$inst findITerm [get_property $pin lib_pin_name]]] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list $x $y] \
      -buffer_name macro_hold -net_name macro_hold_net
    incr added
  }
  return $added
}

# the buffers of a built tree with their level, leaves at level 1, found from
# the clock ports down through buffers and clock gates
proc clock_tree_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {test_clk apb_pclk} {
    lappend found {*}[tree_below [[$block findBTerm $port] getNet]]
  }
  return $found
}

proc tree_below {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match *lgcp* $master]} {
      set below [tree_below [output_net $inst]]
      if {[string match sg13g2_buf_* $master]} {
        set level [expr {[llength $below] ? [tcl::mathfunc::max {*}[lmap entry $below {lindex $entry 0}]] + 1 : 1}]
        lappend found [list $level $inst]
      }
      lappend found {*}$below
    }
  }
  return $found
}

# every tree buffer and clock gate with its level, place, driver, load and
# late arrival at its input and output at the slow corner
proc report_clock_tree {file} {
  set stream [open $file w]
  puts $stream "name cell level x y driver load_ff fanout input_ns output_ns"
  set entries [clock_tree_buffers]
  foreach gate [get_cells -filter "ref_name =~ *lgcp*"] {
    lappend entries [list gate [[ord::get_db_block] findInst [get_full_name $gate]]]
  }
  foreach entry $entries {
    lassign $entry level inst
    set input [expr {$level eq "gate" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set output [driver_of [output_net $inst]]
    set driver [driver_of [$input getNet]]
    lassign [location_of $output] x y
    puts $stream [format "%s %s %s %.0f %.0f %s %.0f %d %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $level \
      $x $y [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}] [expr {[net_load [output_net $inst]] * 1000}] \
      [llength [net_loads [output_net $inst]]] [late_arrival $input] [late_arrival $output]]
  }
  close $stream
}

# sizes a tree buffer may take, by its load in pF: a leaf keeps its registers'
# clock slew low, and buf_16 is used only on a load that needs it, above
# 0.15 pF on a leaf, where most of the clock power is spent
proc size_choices {inst leaf} {
  set load [net_load [output_net $inst]]
  set choices {}
  foreach {cell high} [expr {$leaf ? {sg13g2_buf_4 0.08 sg13g2_buf_8 0.20} : {sg13g2_buf_4 0.15 sg13g2_buf_8 0.35}}] {
    if {$load <= $high} { lappend choices $cell }
  }
  if {$load > ($leaf ? 0.15 : 0.10) || ![llength $choices]} { lappend choices sg13g2_buf_16 }
  return $choices
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [late_arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

# tree buffers on a clock net, through the clock gates
proc tree_loads {net tree} {
  set loads {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[dict exists $tree [$inst getName]]} {
      lappend loads $inst
    } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend loads {*}[tree_loads [output_net $inst] $tree]
    }
  }
  return $loads
}

proc leaf_outputs {inst tree} {
  if {[dict get $tree [$inst getName]] == 1} { return [list [driver_of [output_net $inst]]] }
  set outputs {}
  foreach child [tree_loads [output_net $inst] $tree] {
    lappend outputs {*}[leaf_outputs $child $tree]
  }
  return $outputs
}

# skew balance by size: from the top level down, every buffer takes the size
# among its choices that brings the mean arrival of the leaves below it
# nearest its clock's median, so that each level corrects what the levels
# above left. a size change clears the estimates of the nets around the
# buffer, so each level is timed once per size, each after a fresh estimate.
proc balance_clocks {buffers {estimate -placement}} {
  set tree [dict create]
  set by_clock [dict create]
  foreach entry $buffers {
    set inst [lindex $entry 1]
    dict set tree [$inst getName] [lindex $entry 0]
    dict lappend by_clock [get_property [lindex [get_property [sta_pin [$inst findITerm A]] clocks] 0] name] $entry
  }
  set targets [dict create]
  dict for {clock entries} $by_clock {
    set arrivals [lsort -real [lmap entry $entries {expr {[lindex $entry 0] == 1 ? [late_arrival [driver_of [output_net [lindex $entry 1]]]] : [continue]}}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "%s leaves before balance: %.3f to %.3f, median %.3f" $clock [lindex $arrivals 0] [lindex $arrivals end] $median]
    foreach entry $entries { dict set targets [[lindex $entry 1] getName] $median }
  }
  set top [tcl::mathfunc::max {*}[lmap entry $buffers {lindex $entry 0}]]
  set changed 0
  for {set level $top} {$level >= 1} {incr level -1} {
    set members {}
    foreach entry $buffers {
      lassign $entry entry_level inst
      if {$entry_level != $level} { continue }
      set choices [size_choices $inst [expr {$level == 1}]]
      if {[llength $choices] < 2} { continue }
      lappend members [list $inst $choices [leaf_outputs $inst $tree] [dict get $targets [$inst getName]] \
        [[$inst getMaster] getName]]
    }
    if {![llength $members]} { continue }
    set errors [dict create]
    foreach index {0 1 2} {
      foreach member $members {
        lassign $member inst choices
        set cell [lindex $choices [expr {min($index, [llength $choices] - 1)}]]
        if {[[$inst getMaster] getName] ne $cell} { $inst swapMaster [[ord::get_db] findMaster $cell] }
      }
      estimate_parasitics $estimate
      foreach member $members {
        lassign $member inst choices outputs target
        if {$index < [llength $choices]} {
          dict set errors [$inst getName] $index [expr {abs([mean_arrival $outputs] - $target)}]
        }
      }
    }
    foreach member $members {
      lassign $member inst choices outputs target original
      set best 0
      dict for {index error} [dict get $errors [$inst getName]] {
        if {$error < [dict get $errors [$inst getName] $best]} { set best $index }
      }
      set cell [lindex $choices $best]
      if {[[$inst getMaster] getName] ne $cell} { $inst swapMaster [[ord::get_db] findMaster $cell] }
      if {$cell ne $original} { incr changed }
    }
    estimate_parasitics $estimate
  }
  dict for {clock entries} $by_clock {
    set arrivals [lsort -real [lmap entry $entries {expr {[lindex $entry 0] == 1 ? [late_arrival [driver_of [output_net [lindex $entry 1]]]] : [continue]}}]]
    puts [format "%s leaves after balance: %.3f to %.3f, %d buffers resized" $clock [lindex $arrivals 0] [lindex $arrivals end] $changed]
  }
}
