# Clock tap trim on the extracted parasitics of the routed database
#
# The rebalance stage balances the designed trunk's taps on a global route that the next
# stage routes again, with estimated wires, and the estimates can see a long trunk branch
# faster than its extraction, so that the taps which it padded on that branch come out late.
#
# Run as a script of its own (scripts/eco_stage.sh), this reads the routed database and its
# extracted parasitics, measures every sink of each fast clock below each tap at the slow
# corner, and while a clock's skew is over CLOCK_TRIM_SKEW it makes the move that lessens
# most the lateness of the taps over the earliest sink plus that target: take the delay cells
# of the balance stages out of the latest tap (the cells nearest the tap driver, or those
# nearest the trunk), or pad the earliest tap with one of the balance delays. A move changes the loads and slews of the nets around it, which the
# extraction of the unchanged layout does not show, so each move is judged on placement
# estimates: a tap's new range is its extracted range plus the change of its estimated range.
# The moves are written to reports/clock_trim_edits.txt, which flow/eco.tcl applies before
# its repair, so that the ECO's placement, route and check treat them like its own changes.
# The clock report on the final layout measures the result.

# Arrival at the slow corner of every register and macro clock pin below a tap net,
# through buffers, inverters and clock gates, as the clock report traces them.
proc trim_tap_sinks {net} {
    set times {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_pin $iterm]} {
                lappend times [get_property [sta_pin $iterm] arrival_max_rise]
                continue
            }
            foreach output {GCLK X Y} {
                set out [$inst findITerm $output]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                    break
                }
            }
        }
    }
    return $times
}

# the clock port whose trunk drives a tap net
proc trim_tap_clock {net} {
    regexp {^(clk_samp|aclk|clk_sub)_trunk_inverter_} [[net_driver $net] getName] -> port
    return $port
}

# earliest and latest sink of each tap net
proc trim_measure {nets} {
    set ranges [dict create]
    foreach net $nets {
        set times [trim_tap_sinks $net]
        if {[llength $times] == 0} {
            error "clock trim: tap [$net getName] has no sink"
        }
        dict set ranges $net [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $ranges
}

# extracted ranges moved by the change of the estimated ranges
proc trim_predict {extracted base estimated} {
    set predicted [dict create]
    dict for {net range} $extracted {
        lassign $range low high
        lassign [dict get $base $net] base_low base_high
        lassign [dict get $estimated $net] new_low new_high
        dict set predicted $net [list [expr {$low + $new_low - $base_low}] [expr {$high + $new_high - $base_high}]]
    }
    return $predicted
}

# earliest sink, latest sink, and the taps that hold them
proc trim_spread {ranges} {
    set earliest Inf
    set latest -Inf
    dict for {net range} $ranges {
        lassign $range low high
        if {$low < $earliest} {
            set earliest $low
            set earliest_net $net
        }
        if {$high > $latest} {
            set latest $high
            set latest_net $net
        }
    }
    return [list $earliest $latest $earliest_net $latest_net]
}

# The cells to take out of a tap's delay chain from one end: an inverter pair or one cell.
proc trim_chain_end {chain end} {
    set index [expr {$end eq "driver" ? [llength $chain] - 1 : 0}]
    set count [expr {[string match *clkinv* [[[lindex $chain $index] getMaster] getName]] ? 2 : 1}]
    if {$end eq "driver"} {
        return [lrange $chain end-[expr {$count - 1}] end]
    }
    return [lrange $chain 0 [expr {$count - 1}]]
}

# total lateness of the tap ranges over the earliest sink plus the target
proc trim_excess {ranges target} {
    lassign [trim_spread $ranges] earliest
    set excess 0.0
    dict for {net range} $ranges {
        set excess [expr {$excess + max(0.0, [lindex $range 1] - $earliest - $target)}]
    }
    return $excess
}

# Take consecutive cells out of a chain and return what puts them back.
proc trim_take_out {cells} {
    set first [lindex $cells 0]
    set last [lindex $cells end]
    set input [[$first findITerm A] getNet]
    set output [[output_of $last] getNet]
    set saved {}
    foreach inst $cells {
        set out [[output_of $inst] getNet]
        lappend saved [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$out getName]]
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach load $loads {
        $load disconnect
    }
    foreach inst $cells {
        set out [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    foreach load $loads {
        $load connect $input
    }
    return [list $input $loads $saved]
}

proc trim_put_back {undo} {
    global db block
    lassign $undo net loads saved
    foreach load $loads {
        $load disconnect
    }
    foreach entry $saved {
        lassign $entry name master location orient status out_name
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block $out_name]
        $net setSigType CLOCK
        [output_of $inst] connect $net
    }
    foreach load $loads {
        $load connect $net
    }
}

# Trim the taps of each clock to the target skew and write the moves, one a line:
# "remove CELL..." or "pad DRIVER MASTER...".
proc trim_clock_taps {clocks target report_file edits_file} {
    global delays
    set report [open $report_file w]
    set edits [open $edits_file w]
    # every clock's taps and extracted ranges, before any estimate replaces the parasitics
    set taps [find_clock_taps]
    set clock_nets [dict create]
    set clock_extracted [dict create]
    foreach clock $clocks {
        set nets {}
        foreach {group net} $taps {
            if {[trim_tap_clock $net] eq $clock} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            error "clock trim: no tap of $clock"
        }
        dict set clock_nets $clock $nets
        dict set clock_extracted $clock [trim_measure $nets]
    }
    estimate_parasitics -placement
    foreach clock $clocks {
        set nets [dict get $clock_nets $clock]
        set extracted [dict get $clock_extracted $clock]
        lassign [trim_spread $extracted] earliest latest
        puts $report [format "%s extracted: skew %.3f ns (%.3f to %.3f)" $clock [expr {$latest - $earliest}] \
            $earliest $latest]
        if {$latest - $earliest <= $target} {
            continue
        }
        set base [trim_measure $nets]
        set predicted $extracted
        for {set round 1} {$round <= 30} {incr round} {
            lassign [trim_spread $predicted] earliest latest earliest_net latest_net
            set skew [expr {$latest - $earliest}]
            puts $report [format "%s round %d: skew %.3f ns (%.3f to %.3f), earliest tap %s, latest tap %s" \
                $clock $round $skew $earliest $latest [$earliest_net getName] [$latest_net getName]]
            if {$skew <= $target} {
                break
            }

            # Each move, by cell names, judged and undone. A move is judged by the total
            # lateness of the taps over the earliest sink plus the target, because taking
            # the cells out of one tap loads its trunk net more and makes its neighbours
            # later, so that the skew alone may not narrow until several taps have moved.
            set block [ord::get_db_block]
            set moves {}
            set chain [delay_chain [net_driver $latest_net]]
            if {[llength $chain]} {
                foreach end {driver trunk} {
                    set move [list remove [lmap cell [trim_chain_end $chain $end] {$cell getName}]]
                    if {$move ni $moves} {
                        lappend moves $move
                    }
                }
            }
            foreach masters $delays {
                lappend moves [list pad [[net_driver $earliest_net] getName] $masters]
            }
            set best ""
            set best_excess [trim_excess $predicted $target]
            foreach move $moves {
                lassign $move kind names masters
                if {$kind eq "remove"} {
                    set undo [trim_take_out [lmap name $names {$block findInst $name}]]
                } else {
                    set driver [$block findInst $names]
                    set cells [insert_delay $driver $masters]
                }
                estimate_parasitics -placement
                set trial [trim_predict $extracted $base [trim_measure $nets]]
                if {$kind eq "remove"} {
                    trim_put_back $undo
                } else {
                    remove_delay $driver $cells
                }
                lassign [trim_spread $trial] low high
                set excess [trim_excess $trial $target]
                puts $report [format "    trial %s: skew %.3f ns (%.3f to %.3f), lateness %.3f ns" $move \
                    [expr {$high - $low}] $low $high $excess]
                if {$excess < $best_excess - 0.005} {
                    set best $move
                    set best_excess $excess
                    set best_skew [expr {$high - $low}]
                }
            }
            if {$best eq ""} {
                puts $report "  no move lessens the lateness"
                break
            }

            # make the best move
            lassign $best kind names masters
            if {$kind eq "remove"} {
                trim_take_out [lmap name $names {$block findInst $name}]
                puts $edits "remove $names"
                puts $report [format "  take %s out: skew %.3f ns" [join $names " and "] $best_skew]
            } else {
                insert_delay [$block findInst $names] $masters
                puts $edits "pad $names $masters"
                puts $report [format "  pad %s with %s: skew %.3f ns" $names [join $masters " and "] $best_skew]
            }
            estimate_parasitics -placement
            set predicted [trim_predict $extracted $base [trim_measure $nets]]
        }
    }
    close $edits
    close $report
}

# Apply the moves of a trim to the database of the ECO.
proc apply_clock_trim {edits_file} {
    set block [ord::get_db_block]
    set channel [open $edits_file]
    set count 0
    while {[gets $channel line] >= 0} {
        set words [split $line]
        switch [lindex $words 0] {
            remove {
                set cells {}
                foreach name [lrange $words 1 end] {
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        error "clock trim: no cell $name to take out"
                    }
                    lappend cells $inst
                }
                trim_take_out $cells
            }
            pad {
                set driver [$block findInst [lindex $words 1]]
                if {$driver eq "NULL"} {
                    error "clock trim: no tap driver [lindex $words 1] to pad"
                }
                insert_delay $driver [lrange $words 2 end]
            }
            default {
                error "clock trim: cannot read the move '$line'"
            }
        }
        incr count
    }
    close $channel
    return $count
}

# as a script: find the moves
if {[info exists ::env(CLOCK_TRIM_RUN)]} {
    source [file dirname [info script]]/common.tcl
    source [file dirname [info script]]/clock_balance.tcl
    set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$out/6_2_detail_route"}]
    set ::clock_tree_built 1
    open_stage $input.odb
    set block [ord::get_db_block]
    set db [ord::get_db]
    set balance_prefix clock_trim
    read_spef -corner slow ${input}_slow.spef
    read_spef -corner fast ${input}_fast.spef
    load_clock_pins
    trim_clock_taps {clk_samp clk_sub} $::env(CLOCK_TRIM_SKEW) $reports/clock_trim.txt \
        $reports/clock_trim_edits.txt
    puts [exec cat $reports/clock_trim.txt]
}
