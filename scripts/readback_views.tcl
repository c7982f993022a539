set side $::env(READBACK_SIDE)
set output $::env(READBACK_OUT)

# database pins: die and every pin's boxes, unclassified
if {$side eq "pins"} {
  read_db $::env(HANDOFF_FINAL)/final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set stream [open $output w]
  puts $stream "units [$block getDbUnitsPerMicron]"
  puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $stream
  exit
}

set mode $::env(SIGNOFF_MODE)
set corner $::env(READBACK_CORNER)
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(READBACK_THREADS) }

# the cells' view gives the driving cell on both sides
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit $::env(KIT_DIR)
read_liberty $kit/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib

if {$side eq "flat"} {
  foreach lib [lsort [glob $kit/lib/RM_IHPSG13_*_[dict get $sram_views $corner].lib]] {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_FINAL)/final.odb
  read_spef $::env(HANDOFF_FINAL)/mbist_$corner.spef
  set ::clock_tree_built 1
  source $::env(SDC_FILE)

  # the output loads that the sdc sets after the parasitics are timed only
  # once these are read again
  read_spef $::env(HANDOFF_FINAL)/mbist_$corner.spef
} else {
  # the model for max paths and its early twin for min paths, as a parent reads them
  read_liberty -max $::env(READBACK_MODEL)
  read_liberty -min $::env(READBACK_MODEL_EARLY)
  read_verilog $::env(READBACK_WRAPPER)
  link_design mbist_wrapper
  set ::clock_tree_built 1
  source $::env(SDC_FILE)

  # the model's arcs carry the block's derates already
  set_timing_derate -cell_delay -early 1.0 [get_cells u_mbist]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_mbist]
}

proc names {objects} {
  set names {}
  foreach object $objects { lappend names [get_full_name $object] }
  return [lsort -dictionary $names]
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# each port's worst path: for an input the time at the port by which data must
# arrive (setup) or after which it may change (hold), for an output the arrival
# at the port; both count from the clock's edge at its port, so they do not
# depend on the reference pin of the input and output delays
set stream [open $output w]
foreach port [names [all_inputs]] {
  if {$port in {test_clk apb_pclk}} continue
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set start [[[$end path] start_path] arrival]
    set slack [$end slack]
    set limit [expr {$check eq "setup" ? $start + $slack : $start - $slack}]
    puts $stream "$port $check [ns $limit] [ns $slack] [get_name [$end target_clk]] [$end check_role]"
  }
}
foreach port [names [all_outputs]] {
  foreach {delay check} {max output_max min output_min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    puts $stream "$port $check [ns [$end data_arrival_time]] [ns [$end slack]] [get_name [$end target_clk]] [$end check_role]"
  }
}

# clock arrival at the registers on the clock's rising edge, earliest and
# latest, for the model's insertion delay
if {$side eq "flat"} {
  foreach clock {test_clk apb_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set vertex [lindex [$pin vertices] 0]
      foreach {delay times} {min early max late} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
        if {$path ne "NULL" && [regexp "$clock \\^ \\(clock" [$path tag]]} { lappend $times [$path arrival] }
      }
    }
    puts $stream "$clock insertion_min [ns [tcl::mathfunc::min {*}$early]] 0 $clock latency"
    puts $stream "$clock insertion_max [ns [tcl::mathfunc::max {*}$late]] 0 $clock latency"
  }
}
close $stream
