source [file dirname [info script]]/setup.tcl
load_stage 5_pdn
read_constraints

# one tie cell per load, so that ties land beside their loads
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation 0 $tie_library/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 $tie_library/sg13g2_tielo/L_LO

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_stage 6_place
# supply pins of the cells added here
global_connect

write_db $build/6_place.odb
