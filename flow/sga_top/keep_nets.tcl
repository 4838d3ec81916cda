# kept nets
# The nets named in TOP_DMA_REGION_CONE keep their names through synthesis on a buffer
# each, and the floorplan's buffer removal would merge them into their drivers' nets.
# Marked here, before that removal (the floorplan stage sources this where a footprint
# script would stand), they stay; keepouts.tcl finds them and releases them to repair.
set block [ord::get_db_block]
foreach name $::env(TOP_DMA_REGION_CONE) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "keep_nets: no net $name in the netlist"
  }
  $net setDoNotTouch 1
}
