# Detailed route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

open_stage $out/6_1_global_route.odb 0
if {![grt::have_routes]} {
    error "$out/6_1_global_route.odb holds no global routes"
}
fill_rows

# route, then repair antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_and_repair detail_route

save_stage $out/6_2_detail_route.odb
