# Usage: openroad -exit eco_names.tcl, with ECO_IN, ECO_OUT and FLOW_ROOT set.
read_db $::env(ECO_IN)
source $::env(FLOW_ROOT)/flow/common/port_buffer.tcl
puts "eco: [rename_port_named_nets] nets renamed"
write_db $::env(ECO_OUT)
