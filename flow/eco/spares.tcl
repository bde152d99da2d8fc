# Spare cells

# Run in a scope of its own, because the ECO session that sources this file keeps its state
# in global variables.
apply {{} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDefUnits]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "the database already holds spare cells ([$inst getName])"
        }
    }

    # count logic cells per 100 um tile
    set tile_size [expr {100 * $micron}]
    set placed 0
    set axi_count 0
    set axi_x 0.0
    set axi_y 0.0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER_* [$inst getName]]
                || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            continue
        }
        incr placed
        if {[$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set key [list [expr {int(($x - [$core xMin]) / $tile_size)}] \
            [expr {int(($y - [$core yMin]) / $tile_size)}]]
        if {![info exists tile_count($key)]} {
            set tile_count($key) 0
            set tile_x($key) 0.0
            set tile_y($key) 0.0
        }
        incr tile_count($key)
        set tile_x($key) [expr {$tile_x($key) + $x}]
        set tile_y($key) [expr {$tile_y($key) + $y}]
        if {[string match u_axi_regs.* [$inst getName]]} {
            incr axi_count
            set axi_x [expr {$axi_x + $x}]
            set axi_y [expr {$axi_y + $y}]
        }
        lappend cells [list $x $y]
    }
    foreach key [array names tile_count] {
        set tile_x($key) [expr {$tile_x($key) / $tile_count($key)}]
        set tile_y($key) [expr {$tile_y($key) / $tile_count($key)}]
    }
    if {$axi_count == 0} {
        error "no cell of u_axi_regs found"
    }

    # collect the keep-outs: macros with their halo, blockages and pin edges of the die
    set row_halo [expr {round($::env(ROW_HALO) * $micron)}]
    set keepouts {}
    set macro_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo $row_halo
        if {[$inst getHalo] ne "NULL"} {
            set halo [expr {max($halo, [[$inst getHalo] xMin], [[$inst getHalo] yMin])}]
        }
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set edge_depth [expr {round($::env(PIN_EDGE_BLOCKAGE) * $micron)}]
    set formatter_west [$die xMax]
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        } elseif {[$box xMin] <= [$die xMin]} {
            set edge west
        } else {
            set edge east
        }
        set pin_edge($edge) 1
        if {[string match fmt_* [$bterm getName]]} {
            set formatter_west [expr {min($formatter_west, [$box xMin])}]
        }
    }
    foreach edge [array names pin_edge] {
        lappend keepouts [dict get [list \
            south [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_depth}]] \
            north [list [$die xMin] [expr {[$die yMax] - $edge_depth}] [$die xMax] [$die yMax]] \
            west [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge_depth}] [$die yMax]] \
            east [list [expr {[$die xMax] - $edge_depth}] [$die yMin] [$die xMax] [$die yMax]]] \
            $edge]
    }

    # Hold one cluster at the centroid of u_axi_regs and one at the formatter end of the south
    # strip. The formatter registers hold few cells, which would give them no cluster of
    # their own.
    set formatter_count 0
    set formatter_x 0.0
    set formatter_y 0.0
    foreach cell $cells {
        lassign $cell x y
        if {$x >= $formatter_west && $y < $macro_bottom - $edge_depth} {
            incr formatter_count
            set formatter_x [expr {$formatter_x + $x}]
            set formatter_y [expr {$formatter_y + $y}]
        }
    }
    if {$formatter_count == 0} {
        error "no cell found in the south strip east of the formatter pins"
    }
    set centres [list \
        [list [expr {$axi_x / $axi_count}] [expr {$axi_y / $axi_count}] u_axi_regs] \
        [list [expr {$formatter_x / $formatter_count}] [expr {$formatter_y / $formatter_count}] \
            formatter]]

    # seed the other clusters on the densest tiles, at least 250 um apart
    set target [expr {round($placed / 100.0)}]
    set cluster_count [expr {max(3, round($target / 30.0))}]
    set spacing [expr {250.0 * $micron}]
    set ranked {}
    foreach key [array names tile_count] {
        lappend ranked [list $key $tile_count($key)]
    }
    foreach pair [lsort -integer -decreasing -index 1 $ranked] {
        set key [lindex $pair 0]
        if {[llength $centres] >= $cluster_count} {
            break
        }
        set clear 1
        foreach centre $centres {
            if {hypot($tile_x($key) - [lindex $centre 0], $tile_y($key) - [lindex $centre 1])
                    < $spacing} {
                set clear 0
            }
        }
        if {$clear} {
            lappend centres [list $tile_x($key) $tile_y($key) density]
        }
    }

    # Move the free centres to the cell-weighted mean of their tiles until they settle. While
    # the heaviest cluster would take more than 40 spares, seed one more centre on its
    # densest tile away from its centre and settle again.
    set logic_count 0
    foreach key [array names tile_count] {
        incr logic_count $tile_count($key)
    }
    while 1 {
        for {set round 0} {$round < 50} {incr round} {
            array unset weight
            array unset members
            foreach key [array names tile_count] {
                set nearest 0
                set best ""
                set index 0
                foreach centre $centres {
                    set distance [expr {hypot($tile_x($key) - [lindex $centre 0], \
                        $tile_y($key) - [lindex $centre 1])}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set nearest $index
                    }
                    incr index
                }
                lappend members($nearest) $key
            }
            set moved 0
            set index 0
            foreach centre $centres {
                set sum 0
                set sum_x 0.0
                set sum_y 0.0
                if {![info exists members($index)]} {
                    set members($index) {}
                }
                foreach key $members($index) {
                    incr sum $tile_count($key)
                    set sum_x [expr {$sum_x + $tile_count($key) * $tile_x($key)}]
                    set sum_y [expr {$sum_y + $tile_count($key) * $tile_y($key)}]
                }
                set weight($index) $sum
                if {[lindex $centre 2] eq "density" && $sum > 0} {
                    set x [expr {$sum_x / $sum}]
                    set y [expr {$sum_y / $sum}]
                    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) > $micron} {
                        set moved 1
                    }
                    lset centres $index [list $x $y density]
                }
                incr index
            }
            if {!$moved} {
                break
            }
        }

        set heaviest 0
        foreach index [array names weight] {
            if {$weight($index) > $weight($heaviest)} {
                set heaviest $index
            }
        }
        if {$target * $weight($heaviest) <= 40 * $logic_count} {
            break
        }
        lassign [lindex $centres $heaviest] x y
        set seed ""
        foreach key $members($heaviest) {
            if {hypot($tile_x($key) - $x, $tile_y($key) - $y) >= 100 * $micron
                    && ($seed eq "" || $tile_count($key) > $tile_count($seed))} {
                set seed $key
            }
        }
        if {$seed eq ""} {
            break
        }
        lappend centres [list $tile_x($seed) $tile_y($seed) density]
    }

    # Take each free centre to the nearest of its tiles that holds at least a quarter as many
    # cells as its densest, since a mean between two groups of logic can fall on a macro.
    set index 0
    foreach centre $centres {
        lassign $centre x y role
        if {$role eq "density"} {
            set densest 0
            foreach key $members($index) {
                set densest [expr {max($densest, $tile_count($key))}]
            }
            set best ""
            foreach key $members($index) {
                set distance [expr {hypot($tile_x($key) - $x, $tile_y($key) - $y)}]
                if {4 * $tile_count($key) >= $densest && ($best eq "" || $distance < $best)} {
                    set best $distance
                    set nearest $key
                }
            }
            lset centres $index [list $tile_x($nearest) $tile_y($nearest) $role $weight($index)]
        } else {
            lset centres $index [list $x $y $role $weight($index)]
        }
        incr index
    }
    set centres [lsort -real -index 0 $centres]
    # Give every cluster at least 20 spares and share the rest of the 1% out by cell count.
    set budget $target
    set shared_weight 0
    foreach centre $centres {
        if {$target * [lindex $centre 3] < 20 * $logic_count} {
            incr budget -20
        } else {
            incr shared_weight [lindex $centre 3]
        }
    }

    # set the spare mix, widest first, with the weight of each type
    set mix {
        sky130_fd_sc_hd__sdfrtp_1 3
        sky130_fd_sc_hd__mux2_2 3
        sky130_fd_sc_hd__buf_4 2
        sky130_fd_sc_hd__nand2_2 5
        sky130_fd_sc_hd__nor2_2 3
        sky130_fd_sc_hd__a21oi_1 2
        sky130_fd_sc_hd__o21ai_1 2
        sky130_fd_sc_hd__inv_2 5
    }
    set mix_weight 0
    foreach {master_name share} $mix {
        incr mix_weight $share
    }

    # Take the free spans of each row from its fill, or the whole row on a database without
    # fill, and merge the abutting ones.
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            set box [$inst getBBox]
            lappend free_spans([$box yMin]) [list [$box xMin] [$box xMax]]
        }
    }
    if {[array size free_spans] == 0} {
        foreach row [$block getRows] {
            set box [$row getBBox]
            lappend free_spans([$box yMin]) [list [$box xMin] [$box xMax]]
        }
    }
    foreach y [array names free_spans] {
        set merged {}
        foreach span [lsort -integer -index 0 $free_spans($y)] {
            lassign $span x0 x1
            if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        set free_spans($y) $merged
    }

    # start the table of clusters
    set header [format "%-8s %-10s %9s %9s %6s" cluster role x_um y_um cells]
    foreach {master_name share} $mix {
        regsub {^sky130_fd_sc_hd__} $master_name {} short
        append header [format " %9s" $short]
    }
    append header [format " %6s" spares]
    set table [list $header]

    set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
    set vpwr [$block findNet VPWR]
    set vgnd [$block findNet VGND]
    set spare_total 0
    set number 0
    foreach centre $centres {
        lassign $centre centre_x centre_y role cluster_weight
        incr number
        set label [format %02d $number]
        set size 20
        if {$target * $cluster_weight >= 20 * $logic_count} {
            set size [expr {max(20, min(40, round(double($budget) * $cluster_weight / $shared_weight)))}]
        }

        # share the cluster out by the mix, largest remainders first
        set counts {}
        set remainders {}
        set given 0
        foreach {master_name share} $mix {
            set exact [expr {double($size) * $share / $mix_weight}]
            dict set counts $master_name [expr {int($exact)}]
            incr given [expr {int($exact)}]
            lappend remainders [list $master_name [expr {$exact - int($exact)}]]
        }
        foreach pair [lrange [lsort -real -decreasing -index 1 $remainders] 0 \
                [expr {$size - $given - 1}]] {
            dict incr counts [lindex $pair 0]
        }

        # collect the free spans within 150 um of the centre, less those of other clusters
        set reach [expr {150.0 * $micron}]
        set nearby {}
        foreach y [array names free_spans] {
            if {abs($y + $row_height / 2.0 - $centre_y) > $reach} {
                continue
            }
            foreach span $free_spans($y) {
                lassign $span x0 x1
                if {$x1 < $centre_x - $reach || $x0 > $centre_x + $reach} {
                    continue
                }
                set pieces [list [list $x0 $x1]]
                if {[info exists taken($y)]} {
                    foreach cut $taken($y) {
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
                }
                foreach piece $pieces {
                    lappend nearby [list $y {*}$piece]
                }
            }
        }

        set tie_net [odb::dbNet_create $block spare_tie_${label}_lo]
        set made {}
        set tie [odb::dbInst_create $block $tie_master spare_tie_$label]
        [$tie findITerm LO] connect $tie_net
        lappend made $tie
        foreach {master_name share} $mix {
            set master [$db findMaster $master_name]
            regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} $master_name {\1} type
            for {set n 1} {$n <= [dict get $counts $master_name]} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${label}_${type}_$n]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
                lappend made $inst
            }
        }

        # connect and place each cell
        foreach inst $made {
            foreach iterm [$inst getITerms] {
                switch [[$iterm getMTerm] getName] {
                    VPWR - VPB {
                        $iterm connect $vpwr
                    }
                    VGND - VNB {
                        $iterm connect $vgnd
                    }
                }
            }
            # Put each cell on the free span nearest the centre, so that it starts on fill
            # of its own, and keep a site beside the tie cell for its padding.
            set width [[$inst getMaster] getWidth]
            set pad [expr {$inst eq $tie ? $site_width : 0}]
            set found ""
            set index 0
            foreach span $nearby {
                lassign $span y x0 x1
                set low [expr {[$core xMin] + int(ceil(double($x0 + $pad - [$core xMin]) / $site_width))
                    * $site_width}]
                set high [expr {[$core xMin] + int(floor(double($x1 - $pad - $width - [$core xMin])
                    / $site_width)) * $site_width}]
                if {$high < $low} {
                    incr index
                    continue
                }
                set want [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin])
                    / $site_width) * $site_width}]
                set x [expr {min(max($want, $low), $high)}]
                set distance [expr {hypot($x + $width / 2.0 - $centre_x,
                    $y + $row_height / 2.0 - $centre_y)}]
                if {$found eq "" || $distance < [lindex $found 0]} {
                    set clear 1
                    foreach box $keepouts {
                        lassign $box k0 l0 k1 l1
                        if {$x < $k1 && $x + $width > $k0 && $y < $l1 && $y + $row_height > $l0} {
                            set clear 0
                        }
                    }
                    if {$clear} {
                        set found [list $distance $x $y $index]
                    }
                }
                incr index
            }
            if {$found eq ""} {
                error "no free span within 150 um of cluster $label at\
                    ([expr {$centre_x / $micron}], [expr {$centre_y / $micron}]) fits [$inst getName]"
            }
            lassign $found distance x y index
            lassign [lindex $nearby $index] y x0 x1
            set nearby [lreplace $nearby $index $index \
                [list $y $x0 [expr {$x - $pad}]] [list $y [expr {$x + $width + $pad}] $x1]]
            lappend taken($y) [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
            $inst setOrient R0
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1

        set line [format "%-8s %-10s %9.1f %9.1f %6d" $label $role [expr {$centre_x / $micron}] \
            [expr {$centre_y / $micron}] $cluster_weight]
        foreach {master_name share} $mix {
            append line [format " %9d" [dict get $counts $master_name]]
        }
        append line [format " %6d" $size]
        lappend table $line
        incr spare_total $size
    }

    lappend table [format "%d spare cells and %d tie cells in %d clusters for %d placed cells" \
        $spare_total $number $number $placed]
    puts [join $table \n]
    set report [open $::env(FLOW_OUT)/reports/eco_spares.txt w]
    puts $report [join $table \n]
    close $report
}}
