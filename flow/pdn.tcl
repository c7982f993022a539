source [file dirname [info script]]/setup.tcl
load_stage 4_scan

# supplies
# the array supply of every sram joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, and topmetal1 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid: the supply pins run north-south on metal4, so metal5 straps cross them
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -halo {10.08 7.56 10.08 7.56}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every metal4 supply shape of every sram is crossed by a metal5 strap of its net
set block [ord::get_db_block]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set report [open $build/reports/5_pdn.rpt w]
set open_shapes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    set net_name [[$iterm getNet] getName]
    set shapes 0
    set crossed 0
    foreach geometry [$iterm getGeometries] {
      set pin_box [lindex $geometry 1]
      incr shapes
      foreach strap [dict get $straps $net_name] {
        lassign $strap x1 y1 x2 y2
        if {$x1 < [$pin_box xMax] && $x2 > [$pin_box xMin] && $y1 < [$pin_box yMax] && $y2 > [$pin_box yMin]} {
          incr crossed
          break
        }
      }
    }
    puts $report "[$inst getName] [[$iterm getMTerm] getName] $net_name shapes $shapes crossed $crossed"
    incr open_shapes [expr {$shapes - $crossed}]
  }
}
close $report
if {$open_shapes > 0} {
  error "$open_shapes sram supply shapes are crossed by no strap"
}

check_power_grid -net VDD
check_power_grid -net VSS

read_constraints
report_stage 5_pdn
write_db $build/5_pdn.odb
