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
set route_args [list -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set rounds [repair_routed_antennas $route_args]

# record the router's violations
set violations [count_violations $reports/detail_route_drc.rpt]
set count [open $reports/detail_route_violations.txt w]
puts $count "router_violations $violations"
puts $count "antenna_rounds $rounds"
close $count
puts "Detailed route left $violations violations"

check_antennas -report_file $reports/detail_route_antennas.txt

save_stage $out/6_2_detail_route.odb
