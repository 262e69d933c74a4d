# Keep clock nets on their layers
# The router and the repairs keep to these ranges, and nets behind new
# buffers take them over.
set_net_routing -layers $::clock_layers $::trunk_nets
set_net_routing -layers $::leaf_layers $::leaf_nets
