# Hold repair in a test mode
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $out/$::env(HOLD_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach net $clock_nets {
    $net setDoNotTouch 0
}

# legalize the buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
summarize_hold "$::env(HOLD_MODE) hold after repair"
save_stage $out/$::env(HOLD_OUTPUT).odb
