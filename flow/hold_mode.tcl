# Hold repair in a test mode
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

# After global route the repair reads the routed lengths with the corners' resistance, as
# the last repair of the functional mode does, and routes the changed nets again.
set routed [expr {$::env(HOLD_PARASITICS) eq "global_routing"}]
set ::clock_tree_built 1
open_stage $out/$::env(HOLD_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$routed} {
    set_corner_resistance
}
estimate_parasitics -$::env(HOLD_PARASITICS)
summarize_hold "$::env(HOLD_MODE) hold before repair"

# Hold every clock net, since scan_clk reaches the trunks in this mode.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}

# Repair hold. Paths between domains run on one clock here, in shift mode on scan_clk, and
# no other mode times them.
if {$routed} {
    global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach net $clock_nets {
    $net setDoNotTouch 0
}

# legalize the buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
if {$routed} {
    global_route -end_incremental \
        -congestion_report_file $reports/global_route_congestion_$::env(HOLD_MODE).rpt
}
connect_supplies

estimate_parasitics -$::env(HOLD_PARASITICS)
summarize_hold "$::env(HOLD_MODE) hold after repair"
save_stage $out/$::env(HOLD_OUTPUT).odb
