# the typical corner is reported for the integration notes and has no target
set corners {slow typ fast}
# test_clk targets at the slow corner, in ns: latest clock pin, and latest less earliest
set targets {test_clk {insertion 2.2 spread 0.40}}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set db [setting CLOCK_REPORT_DB ""]
set spef [setting CLOCK_REPORT_SPEF ""]
set reports [setting CLOCK_REPORT_OUT build/checks/clock_report]
if {$db eq "" || ![file exists $db]} {
  puts "CLOCK REPORT FAIL: no database (set CLOCK_REPORT_DB), got '$db'"
  exit 1
}
if {$spef eq ""} {
  puts "CLOCK REPORT FAIL: no parasitics (set CLOCK_REPORT_SPEF, with %c for the corner)"
  exit 1
}
file mkdir $reports

# one session a corner, because a clock's latency mixes corners when several are loaded
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set failed {}
  foreach corner $corners {
    set ::env(CLOCK_REPORT_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads [setting CLOCK_REPORT_THREADS 2] \
        [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "CLOCK REPORT FAIL: corners $failed ($db)"
    exit 1
  }
  puts "CLOCK REPORT PASS: test_clk insertion and spread within targets ($db)"
  exit 0
}

# views and parasitics of one corner
set corner $::env(CLOCK_REPORT_CORNER)
set kit [setting KIT_DIR build/kit]
set view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty -corner $corner $kit/lib/sg13g2_stdcell_${view}.lib
foreach file [lsort [glob $kit/lib/RM_IHPSG13_*_${sram_view}.lib]] {
  read_liberty -corner $corner $file
}
read_db $db
set spef [string map [list %c $corner] $spef]
if {![file exists $spef]} {
  puts "CLOCK REPORT FAIL: no parasitics $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
source [setting SDC_FILE constraints/mbist.sdc]

# clock pins of registers and macros, by the clock that reaches them
set sinks [dict create]
set kinds [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_property $clock name] $pin
    dict set kinds [get_full_name $pin] $kind
  }
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} { continue }
    if {[dict exists $kinds [get_full_name $pin]]} { continue }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_property $clock name] $pin
      dict set kinds [get_full_name $pin] macro
    }
  }
}

# earliest, latest and mean arrival a clock and kind
set stream [open $reports/$corner.rpt w]
puts $stream "corner $corner database $db parasitics $spef"
set problems 0
foreach clock [lsort [dict keys $sinks]] {
  set values {register {} macro {} all {}}
  set earliest ""
  set latest ""
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "CLOCK REPORT FAIL: $corner $clock reaches [get_full_name $pin] with no arrival"
      incr problems
      continue
    }
    set kind [dict get $kinds [get_full_name $pin]]
    dict lappend values $kind $arrival
    dict lappend values all $arrival
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  foreach kind {register macro all} {
    set list [dict get $values $kind]
    if {![llength $list]} { continue }
    set sum 0.0
    foreach value $list { set sum [expr {$sum + $value}] }
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    set line [format "%-5s %-8s %-8s %5d pins  earliest %.3f  latest %.3f  mean %.3f  spread %.3f ns" \
      $corner $clock $kind [llength $list] $low $high [expr {$sum / [llength $list]}] [expr {$high - $low}]]
    puts "CLOCK REPORT $line"
    puts $stream $line
    if {$kind eq "all"} {
      set insertion $high
      set spread [expr {$high - $low}]
    }
  }
  puts $stream [format "%-5s %-8s earliest at %s, latest at %s" $corner $clock [lindex $earliest 1] [lindex $latest 1]]

  # targets
  if {$corner eq "slow" && [dict exists $targets $clock]} {
    set target [dict get $targets $clock]
    if {$insertion > [dict get $target insertion]} {
      puts [format "CLOCK REPORT FAIL: %s %s insertion %.3f ns at %s, over %.2f ns" $corner $clock $insertion \
        [lindex $latest 1] [dict get $target insertion]]
      incr problems
    }
    if {$spread > [dict get $target spread]} {
      puts [format "CLOCK REPORT FAIL: %s %s spread %.3f ns, %s to %s, over %.2f ns" $corner $clock $spread \
        [lindex $earliest 1] [lindex $latest 1] [dict get $target spread]]
      incr problems
    }
  }
}
if {![dict exists $sinks test_clk] || ![dict exists $sinks apb_clk]} {
  puts "CLOCK REPORT FAIL: $corner finds no clock pins of [expr {[dict exists $sinks test_clk] ? "apb_clk" : "test_clk"}]"
  incr problems
}
close $stream

if {$problems} {
  puts "CLOCK REPORT FAIL: $corner has $problems problems"
  exit 1
}
puts "CLOCK REPORT $corner ok: report in $reports/$corner.rpt"
exit 0
