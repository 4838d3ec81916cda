# A placed top spoiled in one way that check_floorplan must find: a flop of the DMA
# port's fence moved up the spine, out of its region.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set region [$block findRegion dma_port]
set fence [lindex [$region getBoundaries] 0]
set flop [lindex [lsearch -all -inline -glob [lmap inst [$region getRegionInsts] {$inst getName}] *entry*] 0]
set inst [$block findInst $flop]
$inst setLocation [lindex [$inst getLocation] 0] [expr {[$fence yMax] + 20 * 3780}]
write_db $::env(BAD_OUT)
