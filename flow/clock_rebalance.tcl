# Clock taps balanced on global routes
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/clock_balance.tcl

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
open_stage $out/5_cts.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

reserve_router_tracks

# Move both cells of a two-pin net that spans a macro into the nearer side channel. Repair
# before the tree buffered such wires in a straight line, with one buffer on each side of
# the macro, and the router finds no track over the macro nor the detour around it. A net
# with a register at either end stays, because the register's leaf clock net was built
# around its place: in the development run of 6ba4302 such a move took u_buffer_usb's
# credit_reg 349 um from its leaf buffer, and ten clock pins saw 185 ps at typical.
set channel_offset [dbu 30]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set moved {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [llength $iterms] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    set insts [lmap iterm $iterms {$iterm getInst}]
    set masters [lmap inst $insts {$inst getMaster}]
    if {[[lindex $masters 0] isBlock] || [[lindex $masters 1] isBlock]
            || [[lindex $masters 0] isSequential] || [[lindex $masters 1] isSequential]} {
        continue
    }
    lassign [lmap inst $insts {$inst getBBox}] first second
    foreach box $macro_boxes {
        set across_y [expr {min([$first yMax], [$second yMax]) <= [$box yMin]
            && max([$first yMin], [$second yMin]) >= [$box yMax]
            && min([$first xMin], [$second xMin]) >= [$box xMin]
            && max([$first xMax], [$second xMax]) <= [$box xMax]}]
        set across_x [expr {min([$first xMax], [$second xMax]) <= [$box xMin]
            && max([$first xMin], [$second xMin]) >= [$box xMax]
            && min([$first yMin], [$second yMin]) >= [$box yMin]
            && max([$first yMax], [$second yMax]) <= [$box yMax]}]
        if {$across_y} {
            set centre [expr {([$first xMin] + [$second xMin]) / 2}]
            set x [expr {$centre - [$box xMin] < [$box xMax] - $centre
                ? [$box xMin] - $channel_offset : [$box xMax] + $channel_offset}]
            foreach inst $insts {
                $inst setLocation $x [lindex [$inst getLocation] 1]
                lappend moved [$inst getName]
            }
        } elseif {$across_x} {
            set centre [expr {([$first yMin] + [$second yMin]) / 2}]
            set y [expr {$centre - [$box yMin] < [$box yMax] - $centre
                ? [$box yMin] - $channel_offset : [$box yMax] + $channel_offset}]
            foreach inst $insts {
                $inst setLocation [lindex [$inst getLocation] 0] $y
                lappend moved [$inst getName]
            }
        }
    }
}
puts "Moved [llength $moved] cells of nets across macros to the side channels"

# Buffer every macro input whose driver lies further away than the reach, just outside the
# macro edge next to the pin. The SRAM inputs have a gate area of 0.06 um2 in the run-time
# LEF, so a long wire into one breaks the met4 side-area rule even with the most diode area
# that the rule counts, and repair piled dozens of diodes into the channels for nothing.
set reach [dbu $::env(MACRO_INPUT_REACH)]
set edge_offset [dbu 4]
set buffered 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }

        # step out of the nearest macro edge
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$box xMin] - $edge_offset}] }
            1 { set x [expr {[$box xMax] + $edge_offset}] }
            2 { set y [expr {[$box yMin] - $edge_offset}] }
            3 { set y [expr {[$box yMax] + $edge_offset}] }
        }
        incr buffered
        set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell $::env(MACRO_INPUT_BUFFER) -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name macro_input_$buffered -net_name macro_input_$buffered
    }
}
puts "Buffered $buffered macro inputs beside their pins"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Take the double width and spacing off the trunk nets with a cell within a gcell of a
# macro. The gcells along a macro edge keep room for one default track at most, and the
# router would otherwise relax these rules itself, one net and 50 iterations at a time.
set edge_margin [dbu 7]
set relaxed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        foreach box $macro_boxes {
            if {[$cell xMax] > [$box xMin] - $edge_margin && [$cell xMin] < [$box xMax] + $edge_margin
                    && [$cell yMax] > [$box yMin] - $edge_margin && [$cell yMin] < [$box yMax] + $edge_margin} {
                $net setNonDefaultRule NULL
                incr relaxed
                break
            }
        }
        if {[$net getNonDefaultRule] eq "NULL"} {
            break
        }
    }
}
puts "Routed $relaxed trunk nets beside macros without their non-default rule"

# Route with the usage of each layer in a report, and keep a failed database for a look at
# the congested gcells.
set congestion $reports/clock_rebalance_congestion.rpt
set route [list global_route -congestion_report_file $congestion -verbose]
if {[catch {tee -file $reports/clock_rebalance_usage.txt $route} message]} {
    save_stage $out/6_0_clock_rebalance-failed.odb
    error "global route failed, see $congestion: $message"
}

estimate_parasitics -global_routing

# Balance the clock taps again on the routed lengths. The tree stage saw straight wires, and
# the branches to the macro clock pins came out up to 0.8 ns later than the register taps
# once extracted. The repairs run in a session of their own, since they stopped on an
# inconsistent parasitics state (EST-0104) after these edits in the same session.
# Congested routes are kept here, since the repair session routes every net again.
set db [ord::get_db]
set balance_prefix clock_rebalance
load_clock_pins
set clock_taps [find_clock_taps]
puts "Found [expr {[llength $clock_taps] / 2}] clock taps"
global_route -start_incremental
lower_clock_taps $clock_taps global_routing
balance_clock_taps $clock_taps global_routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_clock.rpt
estimate_parasitics -global_routing
report_clock_taps $clock_taps

save_stage $out/6_0_clock_rebalance.odb
