# Timing ECO on the routed database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

set ::clock_tree_built 1
open_stage $out/6_2_detail_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# time on the extracted parasitics
read_spef -corner slow $out/6_2_detail_route_slow.spef
read_spef -corner fast $out/6_2_detail_route_fast.spef

proc summarize_timing {channel title} {
    puts $channel $title
    foreach scene {slow fast} {
        foreach min_max {max min} {
            set corner [sta::find_scene $scene]
            set worst [expr {[sta::worst_slack_scene $corner $min_max] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $corner $min_max] * 1e9}]
            set line [format "  %-4s %-5s worst slack %8.3f ns  total negative %9.3f ns" \
                $scene [expr {$min_max eq "max" ? "setup" : "hold"}] $worst $total]
            puts $channel $line
            puts $line
        }
    }
}
set summary [open $reports/eco_timing.txt w]
summarize_timing $summary "Before the ECO, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_design_rules_before.txt

# Note each cell's master and place, to find what the repair changes.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the placed cells and the clock nets, so that only new and resized cells move.
remove_fill
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}

# Repair design rules, then setup and hold. The test pins are freed for the design rules
# as in the earlier stages, because the repair skips nets that case analysis holds.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design
read_sdc $::env(SDC_FILE)
repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $clock_nets {
    $net setDoNotTouch 0
}

# Strip the wires of every net whose cells were added, resized or moved, so that the
# router joins them afresh.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set stripped 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
}
puts "ECO changed [llength $changed] cells and stripped the wires of $stripped nets"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# fill the rows, route the changed nets and repair their antennas
fill_rows
set route_args [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set rounds [repair_routed_antennas $route_args]

set violations [count_violations $reports/eco_drc.rpt]
set count [open $reports/eco_violations.txt w]
puts $count "router_violations $violations"
puts $count "antenna_rounds $rounds"
puts $count "changed_cells [llength $changed]"
close $count
puts "ECO route left $violations violations"
check_antennas -report_file $reports/eco_antennas.txt
close $summary

save_stage $out/6_3_eco.odb
