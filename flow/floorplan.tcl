source [file dirname [info script]]/setup.tcl
load_stage 1_synth
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc count_cells {block} {
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  }
  return [list $cells $buffers]
}

# abc buffers
lassign [count_cells $block] synth_cells synth_buffers
remove_buffers
lassign [count_cells $block] cells buffers

# area with scan flops
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}

# outline, fixed at RTL freeze (specification, section Outline)
# the frozen netlist gives 712,183 um2 of cells, 128,764 um2 of scan growth and
# 626,207 um2 of macros, 1,467,154 um2 in all, so 52% utilization needs a core of
# 2,821,450 um2. The die is 4:1, long side east-west, with margins of 10.08 and
# 11.34 um; with whole rows of 3.78 um and sites of 0.48 um that takes an even
# row count, and 220 rows is the least that holds the area: core 3,396.96 x
# 831.60 um, die 3,417.12 x 854.28 um, 51.9%. The outline no longer follows the
# netlist; the report gives the utilization that the netlist reaches in it.
set utilization 0.52
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set core_width 3396.96
set core_height 831.60
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
if {$core_width * $core_height < 0.98 * $needed} {
  puts "FLOORPLAN: the netlist needs [format %.0f $needed] um2 of core at 52%, over 2% more than the fixed outline holds"
  exit 1
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# signals stay on metal5 and below, topmetal1 carries the grid and topmetal2 is the soc's
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# macro band
proc find_macro {block master_pattern name_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro $master_pattern $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place_at {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set log_hi [find_macro $block RM_IHPSG13_2P_512x32* *u_log.u_log_hi*]
set log_lo [find_macro $block RM_IHPSG13_2P_512x32* *u_log.u_log_lo*]
set row_table_0 [find_macro $block RM_IHPSG13_1P_512x16* *u_bus0.*]
set row_table_1 [find_macro $block RM_IHPSG13_1P_512x16* *u_bus1.*]
set row_table_2 [find_macro $block RM_IHPSG13_1P_512x16* *u_bus2.*]
set row_table_3 [find_macro $block RM_IHPSG13_1P_512x16* *u_bus3.*]
set program_store [find_macro $block RM_IHPSG13_1P_64x64* *u_sequencer.u_program_store*]
set results [find_macro $block RM_IHPSG13_1P_256x64* *u_allocator.u_results*]

# stacks from west to east, north macro first; north macros are mirrored so that
# their pins face north, south macros keep R0 with pins south
set stacks [list \
  [list $log_hi $log_lo] \
  [list $row_table_0 $row_table_2] \
  [list $program_store $results] \
  [list $row_table_1 $row_table_3]]

# the band starts at the same fraction of the core width as in the 3,240 um
# estimate (310 um), and channels keep their width as the core moves
set band_start [expr {$margin_x + [snap [expr {$core_width * 310.0 / 3240.0}] $site_width]}]
set channel 86.4
set stack_gap 7.56
set middle [expr {$margin_y + [snap [expr {$core_height / 2.0}] $row_height]}]

set x $band_start
set channels {}
foreach stack $stacks {
  lassign $stack north south
  set width [expr {max([[$north getMaster] getWidth], [[$south getMaster] getWidth]) / double($dbu)}]
  set north_y [snap [expr {$middle + $stack_gap / 2.0}] 0.42]
  set south_y [snap [expr {$middle - $stack_gap / 2.0 - [[$south getMaster] getHeight] / double($dbu)}] 0.42]
  place_at $north $x $north_y MX
  place_at $south $x $south_y R0
  set x [expr {$x + [snap [expr {$width + 0.479}] $site_width]}]
  lappend channels $x
  set x [expr {$x + $channel}]
}
set channels [lrange $channels 0 end-1]
set band_end [expr {$x - $channel}]
if {$band_end > $margin_x + $core_width - 200.0} {
  error "macro band ends at $band_end um, too close to the east edge"
}

# rows and keep-outs
set halo_x 10.08
set halo_y 7.56
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# channels between stacks stay free of logic, repeaters may still land there;
# a channel spans the height that both of its stacks share
proc stack_extent {stack} {
  set dbu [[[lindex $stack 0] getBlock] getDbUnitsPerMicron]
  set bottom 1e9
  set top 0
  foreach inst $stack {
    set box [$inst getBBox]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
    set top [expr {max($top, [$box yMax] / double($dbu))}]
  }
  return [list $bottom $top]
}

set index 0
foreach west_edge $channels {
  lassign [stack_extent [lindex $stacks $index]] west_bottom west_top
  lassign [stack_extent [lindex $stacks [expr {$index + 1}]]] east_bottom east_top
  create_blockage -soft -region [list $west_edge [expr {max($west_bottom, $east_bottom)}] \
    [expr {$west_edge + $channel}] [expr {min($west_top, $east_top)}]]
  incr index
}

# report
set report [open $build/reports/2_floorplan.rpt w]
puts $report "synthesized cells $synth_cells, of which buffers $synth_buffers"
puts $report "cells after abc buffer removal $cells, of which buffers $buffers"
puts $report [format "cell area %.0f um2, scan growth %.0f um2 (%d flops), macro area %.0f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "utilization with scan %.1f%%" \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
foreach stack $stacks {
  foreach inst $stack {
    set box [$inst getBBox]
    puts $report [format "%-45s %-32s %s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report
report_stage 2_floorplan

write_db $build/2_floorplan.odb
