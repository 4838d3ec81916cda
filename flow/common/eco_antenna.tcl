# Antenna repair on a routed database whose repair rounds rerouted nets.
# Usage: openroad -exit eco_antenna.tcl, with ECO_IN, ECO_OUT, FLOW_ROOT, FILL_CELLS,
# MIN_ROUTING_LAYER and MAX_ROUTING_LAYER set.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

remove_fillers
source $::env(FLOW_ROOT)/flow/common/routing_layers.tcl

# each round places diodes on the nets that break a rule and routes them again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -verbose 1
  incr rounds
}
set remaining [check_antennas]

# the rounds' work is kept even where a net remains, and the stage then fails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
if {$remaining} {
  error "eco: antenna violations remain after $rounds rounds"
}
puts "eco: antennas clean after $rounds rounds"
