# One corner a session: with several loaded, every view gets the slow clock-to-output.
# Usage: openroad -exit abstract.tcl, with ABSTRACT_ODB, ABSTRACT_CORNER, ABSTRACT_LIBS,
# FLOW_SDC and ABSTRACT_DIR set, and ABSTRACT_SPEF for a routed block.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set ::env(FLOW_VIEWS) 1

# a routed block has its tree, so the views carry its insertion delay
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$::env(ABSTRACT_CORNER).lib
if {[string match slow* $::env(ABSTRACT_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
