source [file dirname [info script]]/setup.tcl
load_stage 7_stitch
read_constraints

# case analysis keeps buffering off the scan_mode net, so it is freed for the
# electrical repair only; in functional timing it would reach the bus outputs,
# which it forces low
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
read_constraints

# both corners are loaded: setup binds at the slow one, and hold at the fast one
# except at the sram inputs, whose hold requirement is largest at the slow one
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03

# a buffer that lands over a macro is legalized up to 240 um away, which can break
# the slew of its net again, so the electrical repair is run once more
legalize
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
legalize
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/8_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance input_pin fanout} -digits 3 > $reports/8_repair_hold.rpt
check_setup -verbose > $reports/8_repair_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_repair_drv.rpt
report_cell_usage -file $reports/8_repair_cells.rpt
sta::redirect_file_begin $reports/8_repair_area.rpt
report_design_area
sta::redirect_file_end
report_stage 8_repair

# placement picture, about 1,000 pixels wide
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::picture_resolution [expr {$die_width / 1000.0}]
set ::picture_file $reports/placement.png
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::picture_resolution $::picture_file
} false

# supply pins of the cells added here
global_connect

write_db $build/8_repair.odb
