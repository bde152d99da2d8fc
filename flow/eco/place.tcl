# Placement of new cells on fill

# Sourced by the release 1.2 edits. The free places of each row are worked out once: its
# fill, less the met1 spans of every kept wire (wire_spans of flow/eco.tcl), where a net
# whose pins the edits changed keeps no wire. Each new cell then takes the free place
# nearest to where it was put, rows nearest first, and only new cells move.
proc merge_intervals {spans} {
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

proc subtract_intervals {spans cuts} {
    set result {}
    set cuts [merge_intervals $cuts]
    foreach span $spans {
        lassign $span s0 s1
        foreach cut $cuts {
            lassign $cut c0 c1
            if {$c1 <= $s0} {
                continue
            }
            if {$c0 >= $s1} {
                break
            }
            if {$c0 > $s0} {
                lappend result [list $s0 $c0]
            }
            set s0 [expr {max($s0, $c1)}]
        }
        if {$s1 > $s0} {
            lappend result [list $s0 $s1]
        }
    }
    return $result
}

proc changed_nets {} {
    global pins_before
    set changed [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && (![dict exists $pins_before [$net getName]]
                || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
            dict set changed [$net getName] 1
        }
    }
    return $changed
}

proc free_places {} {
    global wire_spans
    set changed [changed_nets]
    set fill [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend fill [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set free [dict create]
    dict for {y spans} $fill {
        set cuts {}
        if {[dict exists $wire_spans $y]} {
            foreach span [dict get $wire_spans $y] {
                lassign $span x0 x1 net
                if {![dict exists $changed $net]} {
                    lappend cuts [list $x0 $x1]
                }
            }
        }
        dict set free $y [subtract_intervals [merge_intervals $spans] $cuts]
    }
    return $free
}

# Place the cells of a list on fill, clear of the kept wires and with a site to spare on each
# side, and legalize with every other
# cell locked. Returns the largest distance moved, in um.
proc place_on_fill {cells pass} {
    global rows site_width row_height locked placements max_move
    set block [ord::get_db_block]
    set reach [dbu $::env(ECO_PLACE_REACH)]
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
    set free [free_places]
    set row_ys [lsort -integer [dict keys $free]]
    set claims [dict create]
    set farthest 0
    foreach inst $cells {
        set master [$inst getMaster]
        # Keep a free site on each side, for the router's access to the pins.
        set pad $site_width
        set width [expr {[$master getWidth] + 2 * $pad}]
        lassign [$inst getLocation] want_x want_y
        set best {}
        foreach y $row_ys {
            set dy [expr {abs($y - $want_y)}]
            if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
                continue
            }
            lassign [lindex [dict get $rows $y] 0] row_x0 row_x1 orient origin
            set index 0
            foreach span [dict get $free $y] {
                lassign $span x0 x1
                set first [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {$origin + (($x1 - $width - $origin) / $site_width) * $site_width}]
                if {$last >= $first} {
                    set want [expr {$origin + round(double($want_x - $pad - $origin) / $site_width) * $site_width}]
                    set at [expr {min(max($want, $first), $last)}]
                    set distance [expr {abs($at + $pad - $want_x) + $dy}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $y $index $at $orient]
                    }
                }
                incr index
            }
        }
        if {$best eq "" || [lindex $best 0] > $reach} {
            error "no free place within $::env(ECO_PLACE_REACH) um of ([um $want_x], [um $want_y])\
                fits [$inst getName] ([$master getName]) clear of the kept wires"
        }
        lassign $best distance y index at orient
        set spans [dict get $free $y]
        lassign [lindex $spans $index] x0 x1
        set rest {}
        if {$at > $x0} {
            lappend rest [list $x0 $at]
        }
        if {$at + $width < $x1} {
            lappend rest [list [expr {$at + $width}] $x1]
        }
        dict set free $y [lreplace $spans $index $index {*}$rest]
        dict lappend claims $y [list $at [expr {$at + $width}]]
        $inst setOrient $orient
        $inst setLocation [expr {$at + $pad}] $y
        $inst setPlacementStatus PLACED
        lappend placements [format "%s in pass %d from (%.2f, %.2f) to (%.2f, %.2f), %.2f um" \
            [$inst getName] $pass [um $want_x] [um $want_y] [um [expr {$at + $pad}]] [um $y] [um $distance]]
        set farthest [expr {max($farthest, $distance)}]
    }
    set max_move [expr {max($max_move, $farthest)}]

    # Take the fill out from under the claims, and legalize with every other cell locked.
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
    set moving [dict create]
    foreach inst $cells {
        dict set moving [$inst getName] [$inst getLocation]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            dict set locked [$inst getName] 1
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    eco_step detailed_placement {
        detailed_placement
        foreach inst $cells {
            if {[$inst getLocation] ne [dict get $moving [$inst getName]]} {
                error "legalization moved [$inst getName] from its free place"
            }
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    puts [format "Pass %d placed %d cells in place of %d fill cells, at most %.2f um from where they were put" \
        $pass [llength $cells] $cleared [um $farthest]]
    return [um $farthest]
}

# the cells that are new or resized since a snapshot of cell places
proc new_cells {snapshot} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match FILLER_* $name] && (![dict exists $snapshot $name]
                || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName])} {
            lappend cells $inst
        }
    }
    return $cells
}
