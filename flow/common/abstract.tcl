# One corner a session: with several loaded, every view gets the slow clock-to-output.
# Usage: openroad -exit abstract.tcl, with ABSTRACT_ODB, ABSTRACT_CORNER, ABSTRACT_LIBS,
# FLOW_SDC and ABSTRACT_DIR set.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set ::env(FLOW_VIEWS) 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$::env(ABSTRACT_CORNER).lib
if {[string match slow* $::env(ABSTRACT_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
