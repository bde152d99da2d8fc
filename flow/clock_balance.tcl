# Clock tap balancing

# Find the clock pins of the registers and macros, by the names that the odb gives.
proc load_clock_pins {} {
    global clock_pins
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [string map {\\ ""} [get_full_name $pin]] $pin
    }
}

proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_pin {iterm} {
    global clock_pins
    return [dict exists $clock_pins [pin_name $iterm]]
}

proc sta_pin {iterm} {
    global clock_pins
    return [dict get $clock_pins [pin_name $iterm]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc edge_of {net} {
    set driver [net_driver $net]
    set output [expr {[is_register_gate $driver] ? "GCLK" : "Y"}]
    set pin [get_pins [$driver getName]/$output]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# A tap driver's edge may not exceed driver_slew at the slow corner.
set driver_slew 0.45
if {![info exists serial]} {
    set serial 0
}
set balance_prefix clock_balance

proc tap_latency {net} {
    set total 0.0
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [[$iterm getInst] findITerm X]
            if {[is_tap_gate [$iterm getInst]]} {
                lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {[is_clock_pin $iterm]} {
                set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
                incr count
            } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

proc output_of {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    return $output
}

# Put a chain of cells in front of a tap driver and return the cells.
proc insert_delay {driver masters} {
    global db block serial balance_prefix
    set net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    set cells {}
    foreach master_name $masters {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] \
            ${balance_prefix}_delay_[incr serial]]
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${balance_prefix}_[incr serial]]
        $net setSigType CLOCK
        [output_of $inst] connect $net
        lappend cells $inst
    }
    [$driver findITerm A] connect $net
    return $cells
}

proc remove_delay {driver cells} {
    set input [[[lindex $cells 0] findITerm A] getNet]
    [$driver findITerm A] disconnect
    foreach inst $cells {
        set output [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    [$driver findITerm A] connect $input
}

# Try each delay in front of the tap driver and each weaker driver, and keep the change that
# brings the tap closest to its target without passing it by more than the overshoot. The
# inverter pairs give steps under the 0.35 ns of the fastest buffer. A driver whose edge
# would exceed driver_slew is not taken.
set delays {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_16
    {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_2}
    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_4}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
}
set tap_drivers {
    sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_4
}
set balance_tolerance 0.05
set balance_overshoot 0.03

proc pad_tap {net target} {
    global db delays tap_drivers balance_overshoot driver_slew
    set driver [net_driver $net]
    set best ""
    set best_time [tap_latency $net]
    foreach masters $delays {
        set cells [insert_delay $driver $masters]
        set time [tap_latency $net]
        remove_delay $driver $cells
        if {$time <= $target + $balance_overshoot && $time > $best_time} {
            set best [list delay $masters]
            set best_time $time
        }
    }
    set master [$driver getMaster]
    set weaker [lrange $tap_drivers [expr {[lsearch -exact $tap_drivers [$master getName]] + 1}] end]
    foreach master_name $weaker {
        $driver swapMaster [$db findMaster $master_name]
        set time [tap_latency $net]
        set slew [edge_of $net]
        $driver swapMaster $master
        if {$slew <= $driver_slew && $time <= $target + $balance_overshoot && $time > $best_time} {
            set best [list driver $master_name]
            set best_time $time
        }
    }
    lassign $best kind choice
    if {$kind eq "delay"} {
        insert_delay $driver $choice
    } elseif {$kind eq "driver"} {
        $driver swapMaster [$db findMaster $choice]
    } else {
        return 0
    }
    return 1
}

# Balance a list of group and tap net pairs on their mean latency at the slow corner, each
# group to its latest tap before any change.
proc balance_clock_taps {taps parasitics} {
    global balance_tolerance
    set target [dict create]
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -$parasitics
        set latency [dict create]
        foreach {group net} $taps {
            set mean [tap_latency $net]
            dict set latency $net $mean
            if {$round == 1 && (![dict exists $target $group] || $mean > [dict get $target $group])} {
                dict set target $group $mean
            }
        }
        foreach group [dict keys $target] {
            set means {}
            foreach {tap_group net} $taps {
                if {$tap_group eq $group} {
                    lappend means [dict get $latency $net]
                }
            }
            puts [format "Balance round %d: %s taps %.3f to %.3f ns" $round $group \
                [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
        }
        set changed 0
        foreach {group net} $taps {
            set target_time [dict get $target $group]
            if {[is_gate_hub $net]} {
                continue
            }
            if {$target_time - [dict get $latency $net] >= $balance_tolerance} {
                incr changed [pad_tap $net $target_time]
            }
        }
        puts "Balance round $round: changed $changed taps"
        if {$changed == 0} {
            break
        }
    }
}

# A hub input that also clocks register clock gates counts as a tap for the target of its
# group, and is never padded, since padding it would delay the whole hub. A net that clocks
# gates alone is a branch of its own and is padded like any tap.
proc is_gate_hub {net} {
    set gates 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_register_gate [$iterm getInst]]} {
            incr gates
        } else {
            incr others
        }
    }
    return [expr {$gates > 0 && $others > 0}]
}

# Find the taps of the designed trunks again in a later stage: each net that a trunk
# inverter drives into no other trunk cell, and each hub input with register clock gates.
# aclk shares the group of clk_samp.
proc find_clock_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL"
                || ![regexp {^(clk_samp|aclk|clk_sub)_trunk_inverter_} [$driver getName] -> port]} {
            continue
        }
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]
                    && [regexp {_trunk_inverter_|^clock_(re)?balance} [[$iterm getInst] getName]]} {
                set inner 1
            }
        }
        if {!$inner || [is_gate_hub $net]} {
            lappend taps [expr {$port eq "clk_sub" ? "clk_sub" : "clk_samp"}] $net
        }
    }
    return $taps
}

# Return the delay cells in front of a tap driver, from the input side.
proc delay_chain {driver} {
    set chain {}
    set inst [net_driver [[$driver findITerm A] getNet]]
    while {$inst ne "NULL" && [regexp {^clock_(re)?balance_delay_} [$inst getName]]} {
        set chain [linsert $chain 0 $inst]
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return $chain
}

# Take delay out of the latest taps of each group, one cell or inverter pair from every tap
# within the tolerance of the latest, while the latest has any. The taps are then padded to
# the new latest.
proc lower_clock_taps {taps parasitics} {
    global balance_tolerance
    set removed 0
    for {set round 1} {$round <= 20} {incr round} {
        estimate_parasitics -$parasitics
        set latency [dict create]
        set latest [dict create]
        foreach {group net} $taps {
            set time [tap_latency $net]
            dict set latency $net $time
            if {![dict exists $latest $group] || $time > [lindex [dict get $latest $group] 0]} {
                dict set latest $group [list $time $net]
            }
        }
        set changed 0
        foreach {group net} $taps {
            lassign [dict get $latest $group] latest_time latest_net
            if {[llength [delay_chain [net_driver $latest_net]]] == 0
                    || [dict get $latency $net] < $latest_time - $balance_tolerance} {
                continue
            }
            set driver [net_driver $net]
            set chain [delay_chain $driver]
            if {[llength $chain] == 0} {
                continue
            }
            set last [lindex $chain end]
            set count [expr {[string match *clkinv* [[$last getMaster] getName]] ? 2 : 1}]
            remove_delay $driver [lrange $chain end-[expr {$count - 1}] end]
            incr removed $count
            incr changed
        }
        dict for {group entry} $latest {
            puts [format "Lowering round %d: latest %s tap %.3f ns" $round $group [lindex $entry 0]]
        }
        if {$changed == 0} {
            break
        }
    }
    puts "Removed $removed delay cells from the latest taps"
}

# Print the spread of the mean tap latencies of each group.
proc report_clock_taps {taps} {
    set spread [dict create]
    foreach {group net} $taps {
        dict lappend spread $group [tap_latency $net]
    }
    dict for {group times} $spread {
        puts [format "Clock taps of %s: %d from %.3f to %.3f ns" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
