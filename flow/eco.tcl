# Timing ECO edits on the routed database
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routing.tcl

# The routed database to start from, the flow's own unless another is named
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$out/6_2_detail_route"}]

set ::clock_tree_built 1
open_stage $eco_input.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# time on the extracted parasitics
read_spef -corner slow ${eco_input}_slow.spef
read_spef -corner fast ${eco_input}_fast.spef

# Check the routed database for design-rule violations, so that the check of the routed ECO
# can tell the new ones (flow/eco_route.tcl). The same check of the ECO on the layout of 895d6f5 without a
# hold on the unchanged nets found 15 minimum-area shapes on clock trunk nets that the
# router had written again, which the router itself did not count.
drt::check_drc -output_file $reports/eco_drc_before.rpt

# Record what the ECO does, and when a step stops, say which and why before the stage fails.
set edits_file $reports/eco_edits.txt
proc eco_step {step script} {
    global edits_file
    if {[catch {uplevel 1 $script} message options]} {
        set edits [open $edits_file w]
        puts $edits "failed $step: [string map {\n { }} $message]"
        close $edits
        puts "ECO failed in $step: $message"
        return -options $options $message
    }
}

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
set before_orient [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set before_orient [$inst getName] [$inst getOrient]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Keep a copy of every routed net's wire. The repair can leave a net whose pins it did not
# change without its wire: on the layout of 4d36e20, u_fifo_write_reset.stage2, beside the reset net that
# the hold repair buffered, lost its wire, and the router joined it afresh. Such a net gets
# its own wire back once the repair and the global route are done.
set wire_copies [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set wire_copies [$net getName] $copy
    }
}

# Hold the clock nets while the repair runs.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}

# Note each net's guides, which the incremental global route saves again for every net
# that it loaded: it wrote two copies of each via guide of 7,453 unchanged nets of the routed
# database of 4d36e20. The nets that the ECO does not change get their own guides back after it.
proc net_guides {net} {
    return [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
    }]
}
set guides_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set guides_before [$net getName] [net_guides $net]
    }
}

# Place the new and resized cells where they touch no wire that the ECO keeps. The router
# may not move a kept wire (flow/eco_route.tcl), so a cell under one shorts to it: in the
# route on the layout of 4d36e20 the resized flop u_histogram_usb_im.stored[6]_reg, legalized one row down,
# sat under the met1 wire of a neighbour's net, which the full check of the routed layout
# found as four shorts. A place fits a cell when, within its row, it lies on fill or on the
# cell's own old place (a resized cell), on no other cell placed here, clear of every met1
# shape of the kept wires by the met1 spacing, and with a site to spare on each side of a
# tie cell for its padding. Each cell takes the fitting place nearest to where the repair
# put it, which may be its own old place, within ECO_FILL_WINDOW um, and the fill under it
# comes out. The repair puts a buffer on its net's Steiner tree, which may cross a macro:
# the repair on the layout of 895d6f5 put wire2045 over the SRAM of u_histogram_usb_re, 41 um from the nearest
# row, where legalization among the locked cells found no room (DPL-0036).
set tech [[ord::get_db] getTech]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set reach [dbu $::env(ECO_FILL_WINDOW)]
set met1 [$tech findLayer met1]
set met1_spacing [$met1 getSpacing]

# the rows of sites by their lower edge: span, orientation and origin of each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]

proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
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

# spans of each row that a met1 shape of a routed net, patches included, comes within the
# met1 spacing of, with the net, noted before the repair changes any net
proc note_wire_span {name x0 y0 x1 y1} {
    global wire_spans met1_spacing row_base row_height
    set first [expr {int(floor(double($y0 - $met1_spacing - $row_base) / $row_height))}]
    set last [expr {int(floor(double($y1 + $met1_spacing - 1 - $row_base) / $row_height))}]
    for {set k $first} {$k <= $last} {incr k} {
        dict lappend wire_spans [expr {$row_base + $k * $row_height}] \
            [list [expr {$x0 - $met1_spacing}] [expr {$x1 + $met1_spacing}] $name]
    }
}
set wire_spans [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $met1} {
                continue
            }
            note_wire_span $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    foreach patch [wire_patches [$net getWire]] {
        lassign $patch layer x0 y0 x1 y1
        if {$layer eq $met1} {
            note_wire_span $name $x0 $y0 $x1 $y1
        }
    }
}

# The fitting place nearest to a point for a width in one row, as {distance x orientation},
# or nothing. Sites count from the row's origin, and only places within reach count.
proc place_in_row {y width want_x want_y} {
    global rows free wire_spans rerouted claims tie_spans site_width reach
    set lo [expr {$want_x - $reach}]
    set hi [expr {$want_x + $reach + $width}]
    set taken {}
    if {[dict exists $wire_spans $y]} {
        foreach span [dict get $wire_spans $y] {
            lassign $span x0 x1 net
            if {$x1 > $lo && $x0 < $hi && ![dict exists $rerouted $net]} {
                lappend taken [list $x0 $x1]
            }
        }
    }
    if {[dict exists $claims $y]} {
        lappend taken {*}[dict get $claims $y]
    }
    if {[dict exists $tie_spans $y]} {
        lappend taken {*}[dict get $tie_spans $y]
    }
    set taken [merge_spans $taken]
    set best {}
    if {![dict exists $free $y]} {
        return $best
    }
    foreach row [dict get $rows $y] {
        lassign $row row_x0 row_x1 orient origin
        foreach gap [dict get $free $y] {
            set x0 [expr {max([lindex $gap 0], $row_x0, $lo)}]
            set x1 [expr {min([lindex $gap 1], $row_x1, $hi)}]
            if {$x1 - $x0 < $width} {
                continue
            }
            # cut the gap at every taken span
            set pieces [list [list $x0 $x1]]
            foreach cut $taken {
                lassign $cut c0 c1
                set next {}
                foreach piece $pieces {
                    lassign $piece p0 p1
                    if {$c1 <= $p0 || $c0 >= $p1} {
                        lappend next $piece
                        continue
                    }
                    if {$c0 > $p0} {
                        lappend next [list $p0 $c0]
                    }
                    if {$c1 < $p1} {
                        lappend next [list $c1 $p1]
                    }
                }
                set pieces $next
            }
            foreach piece $pieces {
                lassign $piece p0 p1
                # first and last site that the cell can start on in this piece
                set first [expr {$origin + (($p0 - $origin + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {$origin + (($p1 - $width - $origin) / $site_width) * $site_width}]
                if {$last < $first} {
                    continue
                }
                set want [expr {$origin + round(double($want_x - $origin) / $site_width) * $site_width}]
                set at [expr {min(max($want, $first), $last)}]
                set distance [expr {abs($at - $want_x) + abs($y - $want_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $at $orient]
                }
            }
        }
    }
    return $best
}

# every cell's master and place
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Place the cells that are new or resized since a snapshot of cell places, and return their
# number. The nets to join afresh, which keep no wire, are those whose pins changed and
# those of every cell that this ECO changed.
proc place_changed {snapshot pass} {
    global block before pins_before rerouted free claims tie_spans rows reach site_width \
        locked placements max_move
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match FILLER_* $name] && (![dict exists $snapshot $name]
                || [[$inst getMaster] getName] ne [lindex [dict get $snapshot $name] 0])} {
            lappend moving $inst
        }
    }
    if {[llength $moving] == 0} {
        return 0
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
                || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
            dict set rerouted [$net getName] 1
        }
    }
    foreach inst $moving {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] 1
            }
        }
    }

    # Lock every other placed cell, fill included, so that only these cells move.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked [$inst getName] 1
        }
    }

    # free spans of each row: its fill, and the old place of each resized cell
    set free [dict create]
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    foreach inst $moving {
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            lassign [dict get $snapshot $name] old_master old_place
            lassign $old_place x y
            set width [[[ord::get_db] findMaster $old_master] getWidth]
            dict lappend free $y [list $x [expr {$x + $width}]]
        }
    }
    dict for {y spans} $free {
        dict set free $y [merge_spans $spans]
    }

    # Keep a site clear beside every tie cell that stays, since its padding would push a
    # cell that abuts it during legalization.
    set tie_spans [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && $inst ni $moving} {
            set box [$inst getBBox]
            dict lappend tie_spans [$box yMin] [list [expr {[$box xMin] - $site_width}] [$box xMin]] \
                [list [$box xMax] [expr {[$box xMax] + $site_width}]]
        }
    }

    set claims [dict create]
    foreach inst $moving {
        set name [$inst getName]
        lassign [$inst getLocation] want_x want_y
        set master [$inst getMaster]
        set width [$master getWidth]
        # a tie cell keeps a site free on each side
        set pad [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
        set best {}
        foreach y [dict keys $rows] {
            if {abs($y - $want_y) > $reach} {
                continue
            }
            set found [place_in_row $y [expr {$width + 2 * $pad}] [expr {$want_x - $pad}] $want_y]
            if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} {
                set best [concat $found $y]
            }
        }
        if {$best eq "" || [lindex $best 0] > $reach} {
            eco_step placement {
                error "no place within $::env(ECO_FILL_WINDOW) um of ([um $want_x], [um $want_y])\
                    fits $name ([$master getName]) clear of the kept wires"
            }
        }
        lassign $best distance x orient y
        dict lappend claims $y [list $x [expr {$x + $width + 2 * $pad}]]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation [expr {$x + $pad}] $y
        lappend placements [format "%s in pass %d from (%.2f, %.2f) to (%.2f, %.2f), %.2f um" \
            $name $pass [um $want_x] [um $want_y] [um [expr {$x + $pad}]] [um $y] [um $distance]]
        set max_move [expr {max($max_move, $distance)}]
    }

    # Take out the fill under the placed cells and their padding, and legalize, which must
    # leave every cell where it was put.
    set cleared 0
    foreach inst [$block getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $claims [$box yMin]]} {
            continue
        }
        foreach claim [dict get $claims [$box yMin]] {
            if {[$box xMax] > [lindex $claim 0] && [$box xMin] < [lindex $claim 1]} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    puts "Pass $pass placed [llength $moving] new and resized cells in place of $cleared fill cells"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set placed [dict create]
    foreach inst $moving {
        dict set placed [$inst getName] [$inst getLocation]
    }
    eco_step detailed_placement {
        detailed_placement
        foreach inst $moving {
            if {[$inst getLocation] ne [dict get $placed [$inst getName]]} {
                lassign [dict get $placed [$inst getName]] put_x put_y
                lassign [$inst getLocation] moved_x moved_y
                error [format "legalization moved %s (%s) from (%.2f, %.2f), where it fitted clear\
                    of the kept wires, to (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
                    [um $put_x] [um $put_y] [um $moved_x] [um $moved_y]]
            }
        }
    }
    # The fill before this ECO already abuts the tie cells.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    return [llength $moving]
}

# Load global routes that reach every pin. On a database with detailed routes,
# global_route -start_incremental sets up the grid but loads no routes, and repair_timing,
# which estimates a changed net along its global route on a routed database, found the route
# of every net empty: it stopped with RSZ-0074 ("found route to 1 pins, expected 13") on the
# first net that it tried to buffer. The guides of the routed database, loaded as they are,
# do not serve either: a repair of design rules that walks every net on them (repair_design
# after the resizer has switched to the routed estimate) stopped with RSZ-0074 on _21785_ of
# 4d36e20, whose pin _54423_/A3 the global router now places in a gcell beside the one that its
# guides cover, and on net1529 (26 of 35 loads reached) when loaded after the incremental
# start. So each routed net gets guides made from its wire: one per gcell run of each wire
# segment along its centre line, one per via, and for each pin a run on its lowest layer
# across the gcells that it reaches with a via up from there in each, since the detailed
# route joins some pins only through the pin shape (the met2 runs of _08244_, a net with
# eight antenna diodes, meet only at a pin across a gcell line) or reaches a pin on met1
# alone (_40491_/B1 of 895d6f5). Loaded after the incremental start, these ran the same repair of design rules through
# every net of the routed databases of 4d36e20 and 895d6f5 without a stop. The nets that the ECO
# does not change get their own guides back at the end.
proc guides_from_wires {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set tile [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
    set origin_x [lindex $lines_x 0]
    set origin_y [lindex $lines_y 0]
    set last_x [expr {[llength $lines_x] - 2}]
    set last_y [expr {[llength $lines_y] - 2}]
    set decoder [odb::dbWireDecoder]
    set nets 0
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set guides [dict create]
        set layer ""
        set point {}
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set via ""
            set next {}
            switch $opcode \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set layer [$decoder getLayer]
                    set point {}
                } \
                $odb::dbWireDecoder_POINT {
                    set next [$decoder getPoint]
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    set next [lrange [$decoder getPoint_ext] 0 1]
                } \
                $odb::dbWireDecoder_VIA {
                    set via [$decoder getVia]
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    set via [$decoder getTechVia]
                }
            if {$next ne ""} {
                set from [expr {$point eq "" ? $next : $point}]
                lassign [lsort -integer [list [lindex $from 0] [lindex $next 0]]] x0 x1
                lassign [lsort -integer [list [lindex $from 1] [lindex $next 1]]] y0 y1
                set key [list [$layer getName] [$layer getName] $x0 $y0 $x1 $y1]
                set point $next
            } elseif {$via ne "" && $point ne ""} {
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                lassign $point x0 y0
                set key [list [$bottom getName] [$top getName] $x0 $y0 $x0 $y0]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            } else {
                continue
            }
            lassign $key name via_name x0 y0 x1 y1
            set i0 [expr {min($last_x, max(0, ($x0 - $origin_x) / $tile))}]
            set j0 [expr {min($last_y, max(0, ($y0 - $origin_y) / $tile))}]
            set i1 [expr {min($last_x, max(0, ($x1 - $origin_x) / $tile))}]
            set j1 [expr {min($last_y, max(0, ($y1 - $origin_y) / $tile))}]
            dict set guides [list $name $via_name $i0 $j0 $i1 $j1] 1
        }
        # Each pin joins the gcells that it reaches on its lowest layer, since a wire may
        # reach a pin in two gcells and join them only through the pin.
        foreach iterm [$net getITerms] {
            set lowest ""
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING" && ($lowest eq ""
                            || [$box_layer getRoutingLevel] < [$lowest getRoutingLevel])} {
                        set lowest $box_layer
                    }
                }
            }
            if {$lowest eq ""} {
                continue
            }
            set box [$iterm getBBox]
            set i0 [expr {min($last_x, max(0, ([$box xMin] - $origin_x) / $tile))}]
            set j0 [expr {min($last_y, max(0, ([$box yMin] - $origin_y) / $tile))}]
            set i1 [expr {min($last_x, max(0, ([$box xMax] - 1 - $origin_x) / $tile))}]
            set j1 [expr {min($last_y, max(0, ([$box yMax] - 1 - $origin_y) / $tile))}]
            set upper [$tech findRoutingLayer [expr {[$lowest getRoutingLevel] + 1}]]
            for {set j $j0} {$j <= $j1} {incr j} {
                dict set guides [list [$lowest getName] [$lowest getName] $i0 $j $i1 $j] 1
                for {set i $i0} {$i <= $i1} {incr i} {
                    if {$upper ne "NULL"} {
                        dict set guides [list [$lowest getName] [$upper getName] $i $j $i $j] 1
                    }
                }
            }
            dict set guides [list [$lowest getName] [$lowest getName] $i0 $j0 $i0 $j1] 1
        }
        $net clearGuides
        dict for {key _} $guides {
            lassign $key name via_name i0 j0 i1 j1
            set box [odb::new_Rect [lindex $lines_x $i0] [lindex $lines_y $j0] \
                [lindex $lines_x [expr {$i1 + 1}]] [lindex $lines_y [expr {$j1 + 1}]]]
            odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via_name] $box 0
            incr count
        }
        incr nets
    }
    puts "Made $count guides for $nets routed nets from their wires"
}
global_route -start_incremental
guides_from_wires
eco_step guides {
    if {![grt::have_routes]} {
        error "the routed nets' guides made from their wires do not load as global routes"
    }
}

# Repair design rules, then setup and hold, and place what the repair changed; then repair
# again with the cells in their places, up to three rounds, until a round changes nothing.
# On the layout of 4d36e20 the second round took the one endpoint that the first had left under the setup
# margin (RSZ-0062, +0.218 ns estimated) to +0.266 ns; on that of 895d6f5 it found nothing to do. The
# test pins are freed for the design rules as in the earlier stages, because the repair
# skips nets that case analysis holds. A repair that stops fails the stage.
set rerouted [dict create]
set locked [dict create]
set placements {}
set max_move 0

# Make the moves of the clock tap trim (flow/clock_trim.tcl), which ran on these parasitics
# before this session, once the routed nets' guides are loaded, with the clock nets free for
# the moment. The nets that they touch are routed again like those of the repair.
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/clock_trim.tcl
set db [ord::get_db]
set balance_prefix clock_trim
set held_names [dict create]
foreach net $clock_nets {
    dict set held_names [$net getName] 1
    $net setDoNotTouch 0
}
set trim_snapshot [cell_places]
eco_step clock_trim {
    set trim_moves [apply_clock_trim $reports/clock_trim_edits.txt]
}
place_changed $trim_snapshot 0
# Hold again every clock net that the trim left, and the nets that it made; the list holds
# only nets that still exist, since the trim destroys the nets of the cells it takes out.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]
            && ([dict exists $held_names [$net getName]] || [string match clock_trim_* [$net getName]])} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
puts "Made $trim_moves moves of the clock tap trim"

# Run the edits of a named script in place of the repair, for a change that a later
# release makes on this database.
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
} else {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set snapshot [cell_places]
        unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
        eco_step repair_design {
            repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
        }
        read_sdc $::env(SDC_FILE)
        eco_step repair_timing {
            repair_timing -setup -verbose -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
            repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)
        }
        if {[place_changed $snapshot $pass] == 0} {
            break
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Move the check's design-rule markers inside each cell that this ECO placed anew along with
# it, for the check of the routed ECO (flow/eco_route.tcl), since they belong to the cell
# and its pins. The check marks same-net li1 spacing 2.475 um from the left edge of sdfxtp
# flops, 41 of its 45 markers on the routed database of 895d6f5 (the sign-off of release 1.1
# passed a layout with such markers), and the resized flop
# u_histogram_usb_im.stored[7]_reg carried its marker to its new place.
proc cell_point {x y orient x0 y0 width height} {
    switch $orient {
        MX {return [list [expr {$x - $x0}] [expr {$y0 + $height - $y}]]}
        MY {return [list [expr {$x0 + $width - $x}] [expr {$y - $y0}]]}
        R180 {return [list [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}]]}
        default {return [list [expr {$x - $x0}] [expr {$y - $y0}]]}
    }
}
proc place_point {x y orient x0 y0 width height} {
    switch $orient {
        MX {return [list [expr {$x0 + $x}] [expr {$y0 + $height - $y}]]}
        MY {return [list [expr {$x0 + $width - $x}] [expr {$y0 + $y}]]}
        R180 {return [list [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}]]}
        default {return [list [expr {$x0 + $x}] [expr {$y0 + $y}]]}
    }
}
set channel [open $reports/eco_drc_before.rpt]
set markers {}
foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        set srcs ""
    } elseif {[regexp {srcs: (.*)$} $line -> srcs]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $line -> x0 y0 x1 y1 layer]} {
        lappend markers [list $type $srcs [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $layer]
    }
}
close $channel

# Note the markers that lie inside a cell, by master and in the cell's own coordinates, so
# that a cell that takes such a master brings them along: the resized flop
# u_histogram_usb_im.stored[7]_reg became an sdfxtp_2 and drew the marker of that master in
# the route on the layout of 596360a, which the earlier sdfxtp_1 did not have.
set master_markers [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach marker $markers {
        lassign $marker type srcs x0 y0 x1 y1 layer
        if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} {
            continue
        }
        set master [$inst getMaster]
        set corners {}
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            lappend corners {*}[cell_point $x $y [$inst getOrient] [$box xMin] [$box yMin] \
                [$master getWidth] [$master getHeight]]
        }
        dict set master_markers [$master getName] [list $type $layer {*}$corners] 1
    }
}

set moved_markers [open $reports/eco_drc_moved.rpt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name] || ![dict exists $before $name]
            || [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lassign [dict get $before $name] old_master old_place
    set old_master [[ord::get_db] findMaster $old_master]
    lassign $old_place old_x old_y
    set old_orient [dict get $before_orient $name]
    lassign [$inst getLocation] new_x new_y
    set master [$inst getMaster]
    foreach marker $markers {
        lassign $marker type srcs x0 y0 x1 y1 layer
        if {$x0 < $old_x || $x1 > $old_x + [$old_master getWidth]
                || $y0 < $old_y || $y1 > $old_y + [$old_master getHeight]} {
            continue
        }
        set corners {}
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            lassign [cell_point $x $y $old_orient $old_x $old_y [$old_master getWidth] \
                [$old_master getHeight]] cell_x cell_y
            lappend corners {*}[place_point $cell_x $cell_y [$inst getOrient] $new_x $new_y \
                [$master getWidth] [$master getHeight]]
        }
        lassign $corners ax ay bx by
        puts $moved_markers "violation type: $type"
        puts $moved_markers "\tsrcs: $srcs"
        puts $moved_markers [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
            [um [expr {min($ax, $bx)}]] [um [expr {min($ay, $by)}]] [um [expr {max($ax, $bx)}]] \
            [um [expr {max($ay, $by)}]] $layer]
    }
    if {[dict exists $master_markers [$master getName]]} {
        set srcs "cell:[$inst getName]"
        dict for {pattern _} [dict get $master_markers [$master getName]] {
            lassign $pattern type layer cx0 cy0 cx1 cy1
            lassign [place_point $cx0 $cy0 [$inst getOrient] $new_x $new_y [$master getWidth] \
                [$master getHeight]] ax ay
            lassign [place_point $cx1 $cy1 [$inst getOrient] $new_x $new_y [$master getWidth] \
                [$master getHeight]] bx by
            puts $moved_markers "violation type: $type"
            puts $moved_markers "\tsrcs: $srcs"
            puts $moved_markers [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
                [um [expr {min($ax, $bx)}]] [um [expr {min($ay, $by)}]] [um [expr {max($ax, $bx)}]] \
                [um [expr {max($ay, $by)}]] $layer]
        }
    }
}
close $moved_markers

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
set rerouted [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set strip [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
        || ([info exists ::eco_free_nets] && $name in $::eco_free_nets)}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set strip 1
        }
    }
    if {!$strip} {
        continue
    }
    dict set rerouted $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "ECO changed [dict size $changed] cells and stripped the wires of $stripped nets"

# Say what the repair changed. The stage leaves the routed database as it is when the
# repair changed nothing.
set new_cells 0
set resized_cells 0
dict for {name _} $changed {
    if {![dict exists $before $name]} {
        incr new_cells
    } elseif {[[[$block findInst $name] getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        incr resized_cells
    }
}
set removed_cells 0
dict for {name _} $before {
    if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
        incr removed_cells
    }
}
set edits [open $edits_file w]
puts $edits "changed_cells [expr {[dict size $changed] + $removed_cells}]"
puts $edits "new_cells $new_cells"
puts $edits "resized_cells $resized_cells"
puts $edits "removed_cells $removed_cells"
puts $edits "moved_cells [expr {[dict size $changed] - $new_cells - $resized_cells}]"
puts $edits "rerouted_nets [dict size $rerouted]"
foreach line $placements {
    puts $edits "placed $line"
}
puts $edits [format "max_placement_move_um %.2f" [um $max_move]]
close $edits
if {[dict size $changed] == 0 && $removed_cells == 0} {
    close $summary
    puts "ECO made no edits"
    exit
}

# list each changed cell with its old and new master and place
set changes [open $reports/eco_changes.txt w]
dict for {name _} $changed {
    set inst [$block findInst $name]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
    puts $changes "$name was {$was} now {$now}"
}
close $changes
puts $summary "Changed [dict size $changed] cells and stripped the wires of $stripped nets"

# Let the incremental route end with congestion. On the routed database it reports
# congestion (GRT-0232) that the detailed route then clears.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Give the nets that the ECO did not change their own guides back.
set tech [[ord::get_db] getTech]
set restored 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $rerouted $name] || ![dict exists $guides_before $name]} {
        continue
    }
    set guides [dict get $guides_before $name]
    if {[lsort [net_guides $net]] eq [lsort $guides]} {
        continue
    }
    $net clearGuides
    foreach entry $guides {
        lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
            [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
    if {[lsort [net_guides $net]] ne [lsort $guides]} {
        error "could not give net $name its guides back"
    }
    incr restored
}
puts "Gave $restored unchanged nets their guides back"

# Give the nets that the ECO did not change their own wires back where the repair or the
# global route took them off, and drop the copies.
set restored_wires 0
dict for {name copy} $wire_copies {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $rerouted $name] && ([$net getWire] eq "NULL"
            || [[$net getWire] length] != [$copy length])} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
        dict unset wire_copies $name
        puts "Gave $name its wire back"
        incr restored_wires
    }
}
suppress_message ODB 62
dict for {name copy} $wire_copies {
    odb::dbWire_destroy $copy
}
unsuppress_message ODB 62
set edits [open $edits_file a]
puts $edits "restored_wires $restored_wires"
close $edits

# Fill the gaps and save the edits. The route runs in processes of its own
# (flow/eco_route.tcl), because a detailed route that stops on a pin without access point
# leaves the router's state behind in this session.
fill_rows
summarize_timing $summary "After the repair, extracted parasitics, new wires not yet routed"
close $summary
save_stage $out/6_3_eco_edits.odb
