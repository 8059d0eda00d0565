# Timing and abstract views of the routed slice, at one corner

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# The placed database serves the top's early checks where the slice is not routed.
if {[info exists ::env(VIEW_DB)]} {
  read_db $::env(VIEW_DB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {![info exists ::env(VIEW_DB)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# The top adds its own latency up to the slice clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qm_slice_$::env(VIEW_NAME) $::env(VIEW_DIR)/qm_slice_$::env(VIEW_NAME).lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qm_slice.lef
}
