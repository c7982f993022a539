# a cell of drive 1 or 2 fails on a net of over 0.2 pF, the first ECO round's
# weak-driver limit (flow/back_setup.tcl), or at over 1.0 ns of slew at any pin
# of its net, the second ECO round's bound for weak buffers and inverters
# (flow/eco_pins.tcl), here for every cell of drive 1 or 2. the load bound alone
# passed run r21's sg13g2_buf_1 at 2.53 ns
set limit_pf 0.20
set limit_ns 1.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set db [setting WEAK_DB ""]
set spef [setting WEAK_SPEF ""]
set out [setting WEAK_OUT build/checks/weak_drivers.rpt]
foreach {name value} [list database $db parasitics $spef] {
  if {$value eq "" || ![file exists $value]} {
    puts "WEAK DRIVERS FAIL: no $name, got '$value'"
    exit 1
  }
}

# slow corner with extracted parasitics
set kit [setting KIT_DIR build/kit]
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file [lsort [glob $kit/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] { read_liberty $file }
read_db $db
read_spef $spef
set ::clock_tree_built 1
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
source [setting SDC_FILE constraints/mbist.sdc]

# a planted case, for the check's own test
set hook [setting WEAK_HOOK ""]
if {$hook ne ""} { source $hook }

# every driver over the limit, then those of drive strength 1 or 2
set_max_capacitance $limit_pf [current_design]
file mkdir [file dirname $out]
set raw $out.all
report_check_types -max_capacitance -violators -digits 3 > $raw
set stream [open $raw]
set text [read $stream]
close $stream
if {![string match "*max capacitance*" $text] && [string trim $text] ne ""} {
  puts "WEAK DRIVERS FAIL: cannot read $raw"
  exit 1
}
set report [open $out w]
set count 0
set over 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin limit cap slack]} { continue }
  incr over
  set cell [get_cells -of_objects [get_pins $pin]]
  set master [get_property $cell ref_name]
  if {![regexp {_(1|2)$} $master]} { continue }
  incr count
  set entry [format "%-40s %-22s %.3f pF" $pin $master $cap]
  puts $report $entry
  if {$count <= 20} { puts "WEAK DRIVERS FAIL: $entry" }
}
close $report

# every pin over the slew bound, then the nets of those with a driver of drive 1 or 2
set_max_transition $limit_ns [current_design]
set raw_slew $out.slew
report_check_types -max_slew -violators -digits 3 > $raw_slew
set stream [open $raw_slew]
set text [read $stream]
close $stream
if {![string match "*max slew*" $text] && [string trim $text] ne ""} {
  puts "WEAK DRIVERS FAIL: cannot read $raw_slew"
  exit 1
}
set report [open $out a]
set slow_pins 0
set slow_nets 0
set seen [dict create]
foreach line [split $text \n] {
  if {[regexp {^(max slew|Pin\s|-+$|\s*$)} $line]} { continue }
  if {![regexp {^(\S+)\s+(?:\S\s+)?([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack]} {
    puts "WEAK DRIVERS FAIL: cannot read the line '$line' of $raw_slew"
    exit 1
  }
  # a pin under its own, tighter Liberty limit is sign-off's, not this bound's
  if {$slew <= $limit_ns} { continue }
  incr slow_pins
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { continue }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { continue }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {_(1|2)$} $master]} { continue }
  set key [get_full_name $driver]
  if {[dict exists $seen $key] && [dict get $seen $key] >= $slew} { continue }
  if {![dict exists $seen $key]} { incr slow_nets }
  dict set seen $key $slew
}
set shown 0
dict for {key slew} $seen {
  set master [get_property [get_cells -of_objects [get_pins $key]] ref_name]
  set entry [format "%-40s %-22s %.3f ns" $key $master $slew]
  puts $report $entry
  if {[incr shown] <= 20} { puts "WEAK DRIVERS FAIL: $entry" }
}
close $report

set failed 0
if {$count} {
  puts "WEAK DRIVERS FAIL: $count cells of drive 1 or 2 drive over $limit_pf pF at the slow corner ($over drivers over it in all; $out)"
  set failed 1
}
if {$slow_nets} {
  puts "WEAK DRIVERS FAIL: $slow_nets cells of drive 1 or 2 drive nets over $limit_ns ns of slew at the slow corner ($slow_pins pins over it in all; $out)"
  set failed 1
}
if {$failed} { exit 1 }
puts "WEAK DRIVERS PASS: no cell of drive 1 or 2 drives over $limit_pf pF or $limit_ns ns at the slow corner ($over larger drivers over $limit_pf pF, $slow_pins pins over $limit_ns ns in all; $db)"
exit 0
