# Timing ECO edits on the routed database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

set ::clock_tree_built 1
open_stage $out/6_2_detail_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# time on the extracted parasitics
read_spef -corner slow $out/6_2_detail_route_slow.spef
read_spef -corner fast $out/6_2_detail_route_fast.spef

set summary [open $reports/eco_timing.txt w]
summarize_timing $summary "Before the ECO, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_design_rules_before.txt

# Note each cell's master and place, and each net's pins, to find what the repair changes.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Lock the placed cells, fill included, and the clock nets, so that only new and resized
# cells move.
set locked [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] 1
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
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
read_sdc $::env(SDC_FILE)

# Keep the routed database unchanged, and say why, when a step of the ECO stops: the repair
# estimates a changed net along its global route and stops with RSZ-0074 on a net whose
# guides miss the diodes of the routed antenna rounds, and legalization can find no room
# for a new buffer among the locked cells (DPL-0036).
proc keep_routed {message} {
    global reports summary
    puts "ECO stopped: $message"
    set edits [open $reports/eco_edits.txt w]
    puts $edits "changed_cells 0"
    puts $edits "repair_stopped [string map {\n { }} $message]"
    close $edits
    close $summary
    exit 0
}
if {[catch {
    repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)
} message]} {
    keep_routed $message
}

# Free the new and resized cells, which may overlap their neighbours, and clear the fill
# in a window around each, so that they legalize nearby and the rest of the fill stays.
# The repair may have removed cells, so they are found again by name.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [dbu $::env(ECO_FILL_WINDOW)]
set windows [dict create]
set moving 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
        continue
    }
    if {![dict exists $before $name]
            || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus PLACED
        incr moving
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
            dict lappend windows $near [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
        }
    }
}
set cleared 0
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $windows $row]} {
        continue
    }
    foreach window [dict get $windows $row] {
        if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "Legalizing $moving new and resized cells in windows cleared of $cleared fill cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement} message]} {
    keep_routed $message
}
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Take the padding off again, since the fill before this ECO already abuts the tie cells.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach net $clock_nets {
    $net setDoNotTouch 0
}

# Strip the wires of every net whose pins changed or whose cells were added, resized or
# moved, so that the router joins them afresh.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed $name 1
    }
}
set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set strip [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set strip 1
        }
    }
    if {$strip} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "ECO changed [dict size $changed] cells and stripped the wires of $stripped nets"

# Leave the routed database as it is when the repair changed nothing.
set edits [open $reports/eco_edits.txt w]
puts $edits "changed_cells [dict size $changed]"
close $edits
if {[dict size $changed] == 0} {
    close $summary
    puts "ECO made no edits"
    exit
}

# Strip the nets whose wires end on one of their own pins exactly on a global-route cell
# line. The router cuts its worker boxes on these lines, and the box past the line takes
# such an end for a pin connection while every access point of the pin lies on the other
# side, so the incremental route stops with DRT-1231. The RESET_B bar of sdfrtp_1 reaches
# 55 nm over a line in two places of the routed database.
set grid [$block getGCellGrid]
set grid_x [dict create]
set grid_y [dict create]
foreach x [$grid getGridX] {
    dict set grid_x $x 1
}
foreach y [$grid getGridY] {
    dict set grid_y $y 1
}
set decoder [odb::dbWireDecoder]
set cut_ends 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set ends {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0 && ([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
                lappend ends $x $y
            }
        }
    }
    set pin_end {}
    foreach {x y} $ends {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set pin_end "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ([um $x], [um $y])"
            }
        }
    }
    if {$pin_end ne ""} {
        puts "Stripping [$net getName], whose wire ends on $pin_end on a cell line"
        odb::dbWire_destroy [$net getWire]
        incr cut_ends
    }
}
puts "Stripped the wires of $cut_ends more nets that ended on a pin on a cell line"

# list each changed cell with its old and new master and place
set changes [open $reports/eco_changes.txt w]
dict for {name _} $changed {
    set inst [$block findInst $name]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
    puts $changes "$name was {$was} now {$now}"
}
close $changes
puts $summary "Changed [dict size $changed] cells and stripped the wires of [expr {$stripped + $cut_ends}] nets"

# Let the incremental route end with congestion. On the routed database it reports
# congestion (GRT-0232) that the detailed route then clears.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Fill the windows and save the edits. The route runs in processes of its own
# (flow/eco_route.tcl), because a detailed route that stops on a pin without access point
# leaves the router's state behind in this session.
fill_rows
summarize_timing $summary "After the repair, extracted parasitics, new wires not yet routed"
close $summary
save_stage $out/6_3_eco_edits.odb
