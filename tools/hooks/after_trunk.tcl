# The trunk and branch nets keep to the upper layers, where the router gives them room.
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
