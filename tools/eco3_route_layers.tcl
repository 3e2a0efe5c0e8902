# The router's own command keeps the nets of release 1.5's metal-only ECO to
# M2 to M7, the top's signal layers, so that the power layers above stay as
# they were.
set_net_routing -layers M2-M7 $eco_route_nets
