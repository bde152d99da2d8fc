# ECO route, and the check of the routed layout
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

# Hold every routed net while the router works: its wire becomes special wiring of the same
# shapes, patches included, which the router keeps as it is and routes around, and the wire
# itself is taken off the net, since the router writes back its own nets after destroying
# every wire that is not fixed. The wire path iterator leaves patches out, and the route of
# 4d36e20 came 35 nm from a met1 patch that the hold had missed. The router stops on the
# guides of a special net (DRT-0218) and on a pin of one whose preferred access point it has
# not made again (DRT-0300), so both are put aside; the check of the routed layout makes the
# access points of every pin again. Without the hold the router rewired 39 (4d36e20) and 49
# (895d6f5) nets that the ECO had not changed: 38 clock trunk nets, whose wires it wrote again
# with the trunk rule on met1 and li1 paths (15 minimum-area shapes in a full check of the
# result on 895d6f5), and up to 11 signal nets beside the new wires.
set held_guides [dict create]
set held_wires [dict create]
proc net_guides {net} {
    return [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
    }]
}

# The patches of a wire, which the wire path iterator leaves out, each as its layer and box.
# The wire's opcodes: 0 path, 1 short, 2 junction, 4 x, 5 y, 7 via, 8 tech via, 13 virtual
# wire and 14 patch, whose box follows relative to the current point.
proc wire_patches {wire} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set patches {}
    set x 0
    set y 0
    set layer "NULL"
    set states {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        set opcode [$wire getOpcode $i]
        set data [$wire getData $i]
        switch [expr {$opcode & 0x1F}] {
            0 - 1 - 13 {
                set layer [odb::dbTechLayer_getTechLayer $tech $data]
            }
            2 {
                lassign [lindex $states $data] x y layer
            }
            4 {
                set x $data
            }
            5 {
                set y $data
            }
            7 - 8 {
                set via [expr {($opcode & 0x1F) == 7 ? [odb::dbVia_getVia $block $data]
                    : [odb::dbTechVia_getTechVia $tech $data]}]
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            14 {
                set box [list [expr {$x + $data}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$i + 2}]]}] \
                    [expr {$y + [$wire getData [expr {$i + 3}]]}]]
                lassign $box x0 y0 x1 y1
                lappend patches [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
        }
        lappend states [list $x $y $layer]
    }
    return $patches
}

proc hold_routed_nets {} {
    global held_guides held_wires
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    set boxes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        dict set held_guides [$net getName] [net_guides $net]
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y COREWIRE
                } else {
                    # A shape type other than NONE keeps the router from extending the ends.
                    set direction [expr {[$shape getDX] >= [$shape getDY]
                        ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] COREWIRE $direction
                }
                incr boxes
            }
        }
        foreach patch [wire_patches [$net getWire]] {
            lassign $patch layer x0 y0 x1 y1
            set direction [expr {$x1 - $x0 >= $y1 - $y0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
            incr boxes
        }
        set wire [$net getWire]
        $wire detach
        dict set held_wires [$net getName] $wire
        $net setSpecial
    }
    puts "Held [dict size $held_guides] routed nets as $boxes special shapes"
    return [dict size $held_guides]
}

proc release_held_nets {} {
    global held_guides held_wires
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    dict for {name guides} $held_guides {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        [dict get $held_wires $name] attach $net
        foreach entry $guides {
            lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
                [$tech findLayer $via_layer] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $to_term
            $guide setIsJumper $jumper
        }
    }
    puts "Released [dict size $held_guides] held nets"
    set held_guides [dict create]
    set held_wires [dict create]
}

# Release the held nets before any database is written, the one for a new route process
# after a pin without access point included.
rename write_db eco_write_db
proc write_db {args} {
    release_held_nets
    eco_write_db {*}$args
}

# Check the routed layout in a process of its own (ECO_ROUTE_STEP=check), since the router
# keeps its own copy of the design in the process that routed it, the held nets included.
# Make the access points of every pin again, count the antenna nets, and check the whole
# layout for design-rule violations that the routed database before the ECO did not have
# (reports/eco_drc_before.rpt, by the same check, and eco_drc_moved.rpt, its markers inside
# the cells that the ECO placed anew, moved with them). The router judged each held net by
# its special wiring, and this check judges every net by its own wire.
proc drc_markers {report_file} {
    set markers [dict create]
    set channel [open $report_file]
    set type ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            continue
        }
        if {[regexp {bbox = (.*)$} $line -> box]} {
            dict set markers "$type $box" 1
        }
    }
    close $channel
    return $markers
}

if {[info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "check"} {
    set ::clock_tree_built 1
    open_stage $out/6_3_eco_routed.odb
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    pin_access
    save_stage $out/6_3_eco_routed.odb
    set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
    drt::check_drc -output_file $reports/eco_drc_after.rpt
    set drc_before [dict merge [drc_markers $reports/eco_drc_before.rpt] \
        [drc_markers $reports/eco_drc_moved.rpt]]
    set new_drc 0
    dict for {marker _} [drc_markers $reports/eco_drc_after.rpt] {
        if {![dict exists $drc_before $marker]} {
            incr new_drc
            if {$new_drc <= 20} {
                puts "New design-rule violation: $marker"
            }
        }
    }
    set count [open $reports/eco_violations.txt a]
    puts $count "antenna_nets $antenna_nets"
    puts $count "new_drc_violations $new_drc"
    close $count
    puts "The routed layout has $antenna_nets antenna nets and $new_drc design-rule violations\
        that the routed database before the ECO did not have"

    # Time the routed layout on its own parasitics, extracted as the flow's extraction stage
    # does (maximum RC for the slow corner, minimum for the fast; both in one session give
    # the same SPEF as a session each), and add the figures and the design-rule violators to
    # the ECO's reports.
    foreach {corner rules} {slow max fast min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(RCX_RULE_DIR)/rules.openrcx.sky130A.$rules.calibre
        write_spef $out/6_3_eco_routed_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out/6_3_eco_routed_$corner.spef
    }
    set summary [open $reports/eco_timing.txt a]
    summarize_timing $summary "After the ECO, parasitics extracted from the routed layout"
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/eco_design_rules_after.txt
    exit
}

open_stage $out/6_3_eco_edits.odb 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Route the changed nets and repair their antennas. A pin without access point ends this
# process with code 3 and the edits database stripped of that cell's nets.
set ::access_restart_db $out/6_3_eco_edits.odb

# Note the wire of every routed net. The router also rewires nets that it was not given,
# clock trunks among them, and in the run of commit 29abfd9 it left ten trunk nets open
# while it reported no violation.
set wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wires [$net getName] [list [[$net getWire] length] [llength [$net getITerms]]]
    }
}

# Give the router a bounded number of iterations and the flow's new starts where a release asks
# for them (ECO_ROUTE_PASSES), because a route that has not converged by then is rejected.
set held [hold_routed_nets]
set ::nets_held 1
route_and_repair eco [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)] \
    [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 0}]
release_held_nets
set ::nets_held 0
check_placement -verbose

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

set channel [open $reports/eco_violations.txt]
set rounds [lindex [regexp -inline -line {^antenna_rounds (\d+)$} [read $channel]] 1]
close $channel
set count [open $reports/eco_violations.txt w]
puts $count "router_violations [count_violations $reports/eco_drc.rpt]"
puts $count "antenna_rounds $rounds"
puts $count "held_nets $held"
puts $count "rewired_nets $rewired"
close $count
puts "The route rewired $rewired nets that the ECO did not change"
save_stage $out/6_3_eco_routed.odb
