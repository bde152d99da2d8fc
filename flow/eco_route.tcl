# ECO route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

open_stage $out/6_3_eco_edits.odb 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the changed nets and repair their antennas. A pin without access point ends this
# process with code 3 and the edits database stripped of that cell's nets.
set ::access_restart_db $out/6_3_eco_edits.odb

# Give the router a bounded number of iterations and no restart, because a route that has
# not converged by then is rejected.
route_and_repair eco [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)] 0
save_stage $out/6_3_eco_routed.odb
