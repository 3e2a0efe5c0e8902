# Routing ECO. The router can leave a marker where two SRAMs of a column
# abut and a wire reaches the pin at the corner (one M4 spacing marker at
# u_sg2 in the first routed run). The markers left are mended on the routed
# database before fill.
set left [finish_route]
puts "route_eco: $left markers left"
