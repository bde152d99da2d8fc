# ECO route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

open_stage $out/6_3_eco_edits.odb 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the changed nets and repair their antennas. A pin without access point ends this
# process with code 3 and the edits database stripped of that cell's nets.
set ::access_restart_db $out/6_3_eco_edits.odb

# Note the wire of every routed net. The router also rewires nets that it was not given,
# clock trunks among them, and in the run of commit 29abfd9 it left ten trunk nets open
# while it reported no violation.
set block [ord::get_db_block]
set wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wires [$net getName] [list [[$net getWire] length] [llength [$net getITerms]]]
    }
}

# Give the router a bounded number of iterations and no restart, because a route that has
# not converged by then is rejected.
route_and_repair eco [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)] 0

# Count the nets whose wire changed although neither the edits nor a diode touched them.
set rewired 0
dict for {name entry} $wires {
    lassign $entry length pins
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        incr rewired
    } elseif {[llength [$net getITerms]] == $pins && [[$net getWire] length] != $length} {
        incr rewired
        if {$rewired <= 20} {
            puts "Rewired [$net getName], which the ECO did not change"
        }
    }
}
set count [open $reports/eco_violations.txt a]
puts $count "rewired_nets $rewired"
close $count
puts "The route rewired $rewired nets that the ECO did not change"
save_stage $out/6_3_eco_routed.odb
