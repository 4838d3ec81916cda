# The spine carries every channel's port nets upright on Metal2, Metal4 and TopMetal1,
# and its width counts on 60% of their tracks. Its middle half holds no cells, so the
# port nets find Metal2 free there, while in the band the cells' pins take Metal2 and
# Metal3 tracks that the global router does not see: the first top route, with 0.3 on
# both, left 23,122 Metal2 shorts after the router's first pass (runs/top-route-1).
# With 0.45 on Metal2 and 0.4 on Metal3 the global route overflowed where the spine meets
# the band (2,300 gcells after fifteen extra passes, 1,900 of them vertical, between
# 1,500 and 1,900 um up), so both stay at 0.3 and the lower placement density and the
# spine's free middle take the place of a higher adjustment.
# Region adjustments would keep the band apart from the spine, but with them (0.5 on
# Metal2 over the band and the spine's outer quarters) the global router reported
# 17,380,398 derated Metal2 resources against 1,238,406 before derating, a rise where a
# cut was asked, so one adjustment a layer serves both.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.1
set_global_routing_layer_adjustment TopMetal2 0.1
