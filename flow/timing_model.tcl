set build $::env(FLOW_BUILD)
set kit $::env(KIT_DIR)
set corner $::env(MODEL_CORNER)
set final $build/final
set_thread_count $::env(NUM_CORES)

# one corner a session: with several loaded, the model mixes their delays
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach lib [glob $kit/lib/RM_IHPSG13_*_[dict get $sram_views $corner].lib] {
  read_liberty $lib
}
read_db $final/final.odb
read_spef $final/mbist_$corner.spef

set ::clock_tree_built 1
source $final/model.sdc
write_timing_model -library_name mbist_$corner -cell_name mbist $final/mbist_$corner.lib
