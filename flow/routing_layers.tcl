# Routing layers and global-route capacity, for every stage that routes
# Signals on Metal1 to Metal5; TopMetal1 holds the grid and TopMetal2 is the chip's.
# The upper layers give up little of their capacity, Metal2 and Metal3 much,
# which keeps the crowding away from where detailed routing is slowest.
# Clock trunks, the nets that reach no register, keep to Metal4 and Metal5,
# whose resistance is a quarter of Metal2's.

set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
