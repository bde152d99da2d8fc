# Release 1.2 edits

# Sourced by flow/eco.tcl in place of its repair, on the routed database of release 1.1.
set eco_dir [file dirname [info script]]
source $eco_dir/place.tcl
set added [dict create]

# functional patch and its scan flops
set snapshot [cell_places]
eco_step patch {
    source $eco_dir/patch.tcl
}
eco_step scan {
    source $eco_dir/scan.tcl
}
set cells [new_cells $snapshot]
dict set added patch [llength $cells]
read_sdc $::env(SDC_FILE)
place_on_fill $cells 1

# spares
set snapshot [cell_places]
eco_step spares {
    source $eco_dir/spares.tcl
}
set cells [new_cells $snapshot]
dict set added spares [llength $cells]
place_on_fill $cells 2

# Hold every cell of the start from here on, so that the repairs only add cells there.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![string match FILLER_* [$inst getName]]
            && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}

# Pad the transfers between aclk and clk_samp for the phase window. The hold uncertainty
# between the two clocks stands in for the window here alone, and is taken off again before
# the ECO's timing summary.
proc window_margin {value} {
    foreach {from to} {aclk clk_samp clk_samp aclk} {
        set_clock_uncertainty -hold $value -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Repair the patch's design rules and setup, then hold with the window's margin.
set snapshot [cell_places]
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
eco_step repair_design {
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
}
read_sdc $::env(SDC_FILE)
eco_step repair_setup {
    repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
}
set cells [new_cells $snapshot]
dict set added repair [llength $cells]
if {[llength $cells] > 0} {
    place_on_fill $cells 3
}

# Hold repair only adds buffers, and stops on a driver that is dont_touch.
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
set snapshot [cell_places]
window_margin $::env(ECO_WINDOW_MARGIN)
eco_step repair_hold {
    repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)
}
window_margin 0.05
set cells [new_cells $snapshot]
dict set added padding [llength $cells]
if {[llength $cells] > 0} {
    place_on_fill $cells 4
}

# Buffer the nets that the padding's places made long. In the fifth trial a delay cell put
# 248 um from its load drove 0.72 pF with a 10.6 ns edge, 1.71 ns over setup once routed.
set snapshot [cell_places]
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
eco_step repair_padding {
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
}
read_sdc $::env(SDC_FILE)
set cells [new_cells $snapshot]
dict incr added repair [llength $cells]
if {[llength $cells] > 0} {
    place_on_fill $cells 6
}

# Repair hold on the scan links that the patch made, with scan_en high, against the flow's
# hold margin. The links run within one domain, whose tree below its root controller is the
# same in shift as here. With 0.05 ns the repair estimate found nothing, and the routed link
# into the toggle synchronizer missed hold by 0.057 ns in the fifth trial.
set snapshot [cell_places]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
eco_step repair_scan_hold {
    repair_timing -hold -verbose -hold_margin $::env(HOLD_MARGIN)
}
read_sdc $::env(SDC_FILE)
set cells [new_cells $snapshot]
dict set added scan_padding [llength $cells]
if {[llength $cells] > 0} {
    place_on_fill $cells 5
}

# No cell of the start may have changed its master.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        eco_step frozen_cells {
            error "the repair resized $name, a cell of the start"
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Free the unchanged nets that ECO_FREE_NETS names, beside the shorts that the route left in
# the trials: a pin of each is connected again, so that the incremental global route makes
# it new guides on the signal layers, and the net is stripped with the changed ones.
set eco_free_nets {}
foreach name $::env(ECO_FREE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        eco_step free_nets {
            error "ECO_FREE_NETS names $name, which is no net of the start"
        }
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend eco_free_nets $name
}
dict set added freed_nets [llength $eco_free_nets]

# the added cells by kind, and the window's worst slacks as the repair estimates them
set counts [open $::env(FLOW_OUT)/reports/eco_added.txt w]
dict for {kind count} $added {
    puts $counts "$kind $count"
}
close $counts
set window_report [open $::env(FLOW_OUT)/reports/eco_window.txt w]
foreach {from to} {aclk clk_samp clk_samp aclk} {
    foreach delay {min max} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1] {
            puts $window_report [format "%s to %s %s: worst %.3f ns at %s" $from $to $delay \
                [expr {[$path slack] * 1e9}] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $window_report

# scan chain list with the final places
write_scan_chains $::env(FLOW_OUT)/reports/scan_chains.txt
