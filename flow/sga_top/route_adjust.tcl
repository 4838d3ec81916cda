# The spine carries every channel's port nets upright on Metal2, Metal4 and TopMetal1,
# and its width counts on 60% of their tracks, so the top keeps more of Metal2 and
# Metal3 than a partition does.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.1
set_global_routing_layer_adjustment TopMetal2 0.1
