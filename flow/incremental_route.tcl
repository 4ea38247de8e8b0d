# Incremental routing for the change steps

# Open the incremental route before any edit, and give every net's pins as they stand
proc start_incremental_route {} {
    global flow
    foreach {layer share} $flow(route_adjustments) { set_global_routing_layer_adjustment $layer $share }
    global_route -start_incremental
    return [net_shapes]
}
