source [file dirname [info script]]/setup.tcl
load_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# every flop gets its scan twin; scan data stays open until the chains are stitched
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    lappend flops $inst
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match *gcp_* $master]} {
    error "flop [$inst getName] of $master has no scan twin"
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

set report [open $build/reports/4_scan.rpt w]
puts $report "scan flops swapped [llength $flops]"
close $report
puts "scan flops swapped [llength $flops]"

read_constraints
report_stage 4_scan
write_db $build/4_scan.odb
