# Global route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
open_stage $out/6_0_clock_rebalance.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
reserve_router_tracks

# Route with the usage of each layer in a report, and keep a failed database for a look at
# the congested gcells.
set congestion $reports/global_route_congestion.rpt
set route [list global_route -congestion_report_file $congestion -verbose]
if {[catch {tee -file $reports/global_route_usage.txt $route} message]} {
    save_stage $out/6_1_global_route-failed.odb
    error "global route failed, see $congestion: $message"
}

set summary [open $reports/global_route_timing.txt w]
estimate_parasitics -global_routing
summarize_timing $summary "Before repair, parasitics from global route"

# Hold the clock nets while a repair runs, as in the tree stage.
proc hold_clock_nets {hold} {
    global clock_nets
    if {$hold} {
        set clock_nets {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend clock_nets $net
            }
        }
    } else {
        foreach net $clock_nets {
            $net setDoNotTouch 0
        }
    }
}
hold_clock_nets 1

# Repair slew, capacitance and fanout on the routed lengths, which detour around the macros
# where placement saw straight lines. The test pins are freed as in the tree stage, because
# the repair skips nets that case analysis holds constant. The margin covers the gap to the
# extracted layout, where 49 pins were still up to 24% over their slew limit. The same
# repair buffers every net longer than ROUTE_MAX_WIRE_LENGTH: the detailed route of f0d8b1f
# left net115 (1.4 mm from the scan_in buffer on the west edge to its chain's first flop)
# over its antenna ratio with 33 diodes, and 85 other nets carried ten diodes or more.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design -slew_margin $::env(ROUTE_DESIGN_MARGIN) -cap_margin $::env(ROUTE_DESIGN_MARGIN) \
    -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing

# Repair setup, take back power where paths keep more than ROUTE_RECOVER_MARGIN of slack,
# then repair hold at both corners, and route the changed nets again. The margin covers the
# gap to sign-off, where the worst path of release 1.0 came out 0.27 to 0.56 ns better than
# this estimate.
repair_timing -setup -verbose -repair_tns 100
if {$::env(ROUTE_RECOVER_POWER) > 0} {
    repair_timing -recover_power $::env(ROUTE_RECOVER_POWER) \
        -setup_margin $::env(ROUTE_RECOVER_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
hold_clock_nets 0

# Add diodes, with a 30% margin on each ratio, since each later repair costs another
# detailed route.
repair_antennas -iterations 5 -ratio_margin 30

# Repair the slews that the diodes slowed, and route the changed nets again. This round
# reads the slow corner's wire resistance from its extraction rules, which finds the long
# met1 and met2 runs that the platform's values understate. With those values from the
# start, the first repair placed its buffers differently and 39 pins were left over their
# limits after the reroute.
hold_clock_nets 1
set_corner_resistance
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
repair_design -slew_margin $::env(ROUTE_DESIGN_MARGIN) -cap_margin $::env(ROUTE_DESIGN_MARGIN)
split_slow_nets [expr {1.5 * (100 - $::env(ROUTE_DESIGN_MARGIN)) / 100.0}] $::env(ROUTE_SPLIT_LENGTH)
read_sdc $::env(SDC_FILE)

# Repair setup and hold again. In the clean-checkout run of 4d36e20 the repair above had
# left one endpoint at -0.165 ns, and this round's slew repair took the worst path to
# -0.248 ns with 2.9 ns of negative slack in all. repair_timing stops with RSZ-2011 on the
# extraction rules' resistance, so the platform's values come back first.
source $::env(WIRE_RC_TCL)
estimate_parasitics -global_routing
repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_diodes.rpt
hold_clock_nets 0
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt
connect_supplies

estimate_parasitics -global_routing
summarize_timing $summary "After repair, parasitics from global route"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/global_route_design_rules.txt
report_design_area

save_stage $out/6_1_1_route_func.odb
