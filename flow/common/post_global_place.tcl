source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl

# port buffers came after the grid
global_connect
