source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/back_setup.tcl
load_stage 11_route

# plain fill cells only: the approved list has no decap, and fill cells carry
# nothing but the rails, so they go in after routing without new markers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/12_fill.odb

report_cell_usage -file $build/reports/12_fill_cells.rpt
sta::redirect_file_begin $build/reports/12_fill_area.rpt
report_design_area
sta::redirect_file_end
