# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(BMOD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(BMOD_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC without its drivers, which write_timing_model would count into every arc.
# A routed partition has its tree, so its clock is propagated and the views carry its latency.
set ::bmod_views 1
if { $stage == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(BMOD_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(BMOD_SDC)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set views $::env(BMOD_ABSTRACT)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
