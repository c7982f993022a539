# Procedures of the ECO stages of release 1.3 that place cells: the free runs
# of the filled layout, the placement of new cells in them, and the check that
# no cell of the start moved. Sourced after the database is read.
proc fail {message} {
  puts "eco_rev2: FAIL, $message"
  exit 1
}
set block [ord::get_db_block]
set removed_fillers {}

# master, place and orientation of every cell of release 1.1's final
# database, which the ECO's first stage wrote beside its own
set start_cells [dict create]
set stream [open $::build/start_cells.txt]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line name master x y orient
  dict set start_cells $name [list $master [list $x $y] $orient]
}
close $stream

proc is_filler {inst} { return [string match sg13g2_fill_* [[$inst getMaster] getName]] }

# free runs: each row's fillers, merged where they abut
set rows {}
foreach row [$block getRows] { lappend rows $row }
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
array set fillers_at {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} { continue }
  set box [$inst getBBox]
  lappend fillers_at([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
# rows beside and between the macros share their y, so each y is taken once
array set orient_at {}
foreach row $rows { set orient_at([lindex [$row getOrigin] 1]) [$row getOrient] }
set runs {}
foreach y [lsort -integer [array names orient_at]] {
  if {![info exists fillers_at($y)]} { continue }
  set current {}
  foreach filler [lsort -integer -index 0 $fillers_at($y)] {
    lassign $filler x0 x1 inst
    if {$current ne {} && [lindex $current 1] == $x0} {
      lset current 1 $x1
      lset current 4 [concat [lindex $current 4] [list $inst]]
    } else {
      if {$current ne {}} { lappend runs $current }
      set current [list $x0 $x1 $y $orient_at($y) [list $inst]]
    }
  }
  if {$current ne {}} { lappend runs $current }
}
puts "eco_rev2_place: [llength $runs] runs of free sites"

# a cell's target: the pin of a start register that it drives, if any, else
# the mean of the drivers of its inputs, new cells counted at their targets,
# so that each gate sits beside what it reads and the change's long nets are
# the outputs of its strong drivers (eco/rev2_change.sv). Earlier rules: the
# mean of all pins on the cell's nets drew the last gate of each summary bit
# 1 mm away from its register (0.24 pF and 1.5 ns of slew at the D pin, setup
# +0.001 ns) and left the inner gates of the summary between the counters and
# test_ctrl, with long nets behind drive-1 gates (run r24, try 6); the mean of
# the loads alone packed every gate of the summary beside test_ctrl's counter
# multiplexer, and detailed routing stalled there at about 2,150 violations.
proc pin_mean {inst targets} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {[dict exists $::start_cells [$cell getName]] && [[$other getMTerm] getName] eq "D"
          && [[$cell getMaster] findMTerm Q] ne "NULL"} {
        lassign [$other getAvgXY] found x y
        if {$found} { return [list $x $y] }
      }
    }
  }
  return [fanin_mean $inst $targets]
}
proc fanin_mean {inst targets} {
  set sx 0.0; set sy 0.0; set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} { continue }
      set cell [$other getInst]
      set name [$cell getName]
      if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] x y
      } elseif {[$cell isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {!$found} { lassign [$cell getLocation] x y }
      } else {
        continue
      }
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]; set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]; incr n
    }
  }
  if {$n == 0} { return {} }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# places each cell of the list in the run of free sites nearest its target:
# the one given for it, else the mean of its pins
proc place_new {insts {given {}}} {
  set targets [dict create]
  foreach inst $insts {
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      dict set targets [$inst getName] [list $x $y]
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      if {[dict exists $given [$inst getName]]} {
        dict set targets [$inst getName] [dict get $given [$inst getName]]
      } elseif {![$inst isPlaced] || $round > 0} {
        set target [pin_mean $inst $targets]
        if {$target ne {}} { dict set targets [$inst getName] $target }
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $targets [$inst getName]]} { fail "[$inst getName] reads no placed pin" }
  }
  set placed 0
  set removed 0
  set worst 0
  foreach inst $insts {
    lassign [dict get $targets [$inst getName]] tx ty
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_cost 0
    set index 0
    foreach run $::runs {
      lassign $run x0 x1 y
      # a free site is kept on either side, so that the new cell's pins do
      # not abut a neighbour's: the third try, with cells flush against
      # their neighbours, left detailed routing at 7 violations between new
      # nets and old ones at the pins on Metal2
      set margin $::site_width
      if {$x1 - $x0 >= $width + 2 * $margin} {
        set x [expr {max($x0 + $margin, min($x1 - $width - $margin, int($tx - $width / 2)))}]
        set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
        set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $::row_height / 2 - $ty)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_x $x
        }
      }
      incr index
    }
    if {$best < 0} { fail "no free run for [$inst getName]" }
    lassign [lindex $::runs $best] x0 x1 y orient fillers
    set x $best_x
    # the fillers under the cell go; the sites they leave on either side are
    # left empty and filled again after routing
    set kept {}
    foreach filler $fillers {
      set box [$filler getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        lappend ::removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
        incr removed
      } else {
        lappend kept $filler
      }
    }
    set left {}
    set right {}
    foreach filler $kept {
      if {[[$filler getBBox] xMax] <= $x} { lappend left $filler } else { lappend right $filler }
    }
    set replacement {}
    if {$x > $x0} { lappend replacement [list $x0 $x $y $orient $left] }
    if {$x1 > $x + $width} { lappend replacement [list [expr {$x + $width}] $x1 $y $orient $right] }
    set ::runs [lreplace $::runs $best $best {*}$replacement]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set worst [expr {max($worst, $best_cost)}]
    incr placed
  }
  puts [format "eco_rev2_place: %d cells placed, %d fillers removed, farthest %.1f um from its target" \
    $placed $removed [ord::dbu_to_microns [expr {int($worst)}]]]
}


# places cells that the resizer or a delay insertion put down (repair
# buffers, hold delay cells) in the run of free sites nearest where they were
# put, which is on the net that they split or at the pin that they serve
proc place_where_put {insts} {
  set given [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict set given [$inst getName] [list $x $y]
  }
  place_new $insts $given
}

# the masters of the cells that are not of the start, before a repair
proc new_cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}
# a new cell that a repair resized no longer fits its sites, so it is placed
# again, beside where it was; returns the cells placed again
proc place_resized {masters_before} {
  set resized {}
  dict for {name master} $masters_before {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { lappend resized $inst }
  }
  puts "eco_rev2: [llength $resized] new cells resized: [lmap inst $resized {list [$inst getName] [[$inst getMaster] getName]}]"
  if {[llength $resized]} { place_where_put $resized }
  return $resized
}

# fails unless every cell of the start is where it was, with its master and
# orientation, or is a filler that a new cell took the place of
proc check_start_cells {} {
  set moved 0
  set present 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} { continue }
    incr present
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $::start_cells $name]} {
      puts "eco_rev2: $name moved, resized or turned"
      incr moved
    }
  }
  set gone [expr {[dict size $::start_cells] - $present}]
  set fillers 0
  dict for {name state} $::start_cells {
    if {[$::block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $state 0]]} {
      puts "eco_rev2: $name ([lindex $state 0]) removed"
      incr moved
    }
  }
  if {$moved} { fail "$moved cells of the start moved, resized, turned or removed" }
  puts "eco_rev2: no cell of the start moved; $gone fillers gave their sites to new cells"
  return $gone
}

# detailed routing with a bounded number of iterations, then the wires of every
# net that a remaining violation names (or of every signal net on a named
# cell) are removed and routed again, twice at most; the stage fails if a
# violation is left. An unbounded run of this ECO's second placement stalled
# at 6 to 8 violations for over a dozen iterations of about a minute each.
proc drc_nets {report} {
  set nets [dict create]
  if {![file exists $report]} { return {} }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {[$::block findNet $name] ne "NULL"} { dict set nets $name 1 }
  }
  foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
  return [dict keys $nets]
}
proc drc_count {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
proc route_clean {report} {
  set options [list -output_drc $report -verbose 1 -droute_end_iter 10]
  detailed_route {*}$options
  for {set pass 1} {[drc_count $report] > 0} {incr pass} {
    set nets [drc_nets $report]
    if {$pass > 2} { fail "[drc_count $report] routing violations left after two passes of rerouting ($report)" }
    if {![llength $nets]} { fail "[drc_count $report] routing violations name no net ($report)" }
    puts "eco_rev2: [drc_count $report] routing violations; wires of [llength $nets] nets removed and routed again"
    foreach name $nets {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set ::touched $name 1
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route {*}$options
  }
}
