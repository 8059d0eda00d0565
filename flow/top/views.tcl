# Timing and abstract views of the routed top, one corner a session

set corner $::env(VIEW_CORNER)
set kit_libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library $::env($kit_libraries) {
  read_liberty $library
}
read_liberty $::env(SLICE_VIEWS)/qm_slice_$corner.lib

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name qm_top_$corner $::env(VIEW_DIR)/qm_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qm_top.lef
}
