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
set lib_file $::env(ABSTRACT_DIR)/${design}_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design $lib_file

# ABSTRACT_OUTPUT_LOAD (pF) puts the output budget's load on every output pin as its limit:
# the timing model carries none, and the top then left a channel output driving 828 fF
if {[info exists ::env(ABSTRACT_OUTPUT_LOAD)]} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(\n(\s*)direction : output;)} $text \
    "\\1\n\\2max_capacitance : $::env(ABSTRACT_OUTPUT_LOAD);" text]
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: max_capacitance $::env(ABSTRACT_OUTPUT_LOAD) on $count output pins and buses"
}
if {[string match slow* $::env(ABSTRACT_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
