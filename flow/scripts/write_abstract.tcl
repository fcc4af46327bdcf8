# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(BMOD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(BMOD_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC without its drivers, which write_timing_model would count into every arc.
set ::bmod_views 1
read_sdc $::env(BMOD_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set views $::env(BMOD_ABSTRACT)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
