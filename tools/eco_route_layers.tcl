# The router's own command keeps the nets of a metal-only ECO to M2 to M5,
# so that V5 and the layers above it stay as they were.
set_net_routing -layers M2-M5 $eco_route_nets
