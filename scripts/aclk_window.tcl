# Phase window of aclk against clk_samp

set out $::env(FLOW_OUT)
set sdc $::env(WINDOW_SDC)
set corners {slow fast}
set pairs {{aclk clk_samp} {clk_samp aclk}}

proc fail_now {message} {
    puts "aclk_window: FAIL $message"
    exit 1
}

# Both clocks are defined at their pins, so a shift of the aclk pin edge moves every aclk
# launch and capture by the same amount and leaves clk_samp alone. A later edge eats the
# setup slack from aclk to clk_samp and the hold and removal slack from clk_samp to aclk.
# An earlier edge eats the other two.
proc side {from delay} {
    return [expr {($from eq "aclk") == ($delay eq "max") ? "late" : "early"}]
}

# Measure one corner in a session of its own, because OpenSTA mixes the clock latencies of
# several loaded corners.
if {[info exists ::env(WINDOW_CORNER)]} {
    set corner $::env(WINDOW_CORNER)

    # read the corner, the final layout and the mode
    read_liberty [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
    foreach lib $::env(SRAM_LIBS) {
        read_liberty $lib
    }
    read_db $out/6_final.odb
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock {aclk clk_samp} {
        if {[llength [get_clocks -quiet $clock]] == 0} {
            fail_now "$corner: $sdc defines no clock $clock"
        }
    }

    # Read the SPEF after the constraints, as the hand-off SDCs do.
    read_spef $out/6_final_$corner.spef
    set ::sta_recovery_removal_checks_enabled 1

    # Return the ends of one transfer, worst first. The bounds set with set_max_delay
    # -ignore_clock_latency (scan lockup latches) do not move with a clock edge, so they are
    # left out.
    proc transfer_ends {from to delay} {
        set ends {}
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_path_delay] && ![$end is_unconstrained]} {
                lappend ends [list [expr {[$end slack] * 1e9}] $end]
            }
        }
        return [lsort -real -index 0 $ends]
    }

    # worst slack of each transfer and check type
    set result [open $::env(WINDOW_RESULT) w]
    set limit [dict create early 1e9 late 1e9]
    foreach pair $pairs {
        lassign $pair from to
        foreach delay {max min} {
            set ends [transfer_ends $from $to $delay]
            puts "$corner: [llength $ends] $delay paths from $from to $to"
            if {[llength $ends] == 0} {
                fail_now "$corner: no $delay path from $from to $to"
            }
            set roles [dict create]
            foreach entry $ends {
                dict lappend roles [[lindex $entry 1] check_role] $entry
            }
            dict for {role entries} $roles {
                lassign [lindex $entries 0] slack end
                set start [string map {\\ ""} [get_full_name [get_property $end startpoint]]]
                set stop [string map {\\ ""} [get_full_name [get_property $end endpoint]]]
                puts $result [format "worst %s %s %s %s %d %.4f %s %s" $from $to $delay $role \
                    [llength $entries] $slack $start $stop]
                puts [format "%s: worst %s slack %.4f ns of %d, %s to %s" $corner $role $slack \
                    [llength $entries] $start $stop]
            }
            set side [side $from $delay]
            dict set limit $side [expr {min([dict get $limit $side], [lindex $ends 0 0])}]
        }
    }

    # Move the aclk edge to each limit and time again. The worst slack of the transfers must
    # then be zero, or the reading of the window above is wrong.
    foreach side {late early} {
        set shift [expr {$side eq "late" ? [dict get $limit late] : -[dict get $limit early]}]
        set_clock_latency -source $shift [get_clocks aclk]
        set worst 1e9
        foreach pair $pairs {
            foreach delay {max min} {
                set worst [expr {min($worst, [lindex [transfer_ends {*}$pair $delay] 0 0])}]
            }
        }
        puts $result [format "shift %s %.4f %.4f" $side $shift $worst]
        puts [format "%s: aclk moved %+.4f ns, worst slack %.4f ns" $corner $shift $worst]
    }
    close $result
    exit 0
}

foreach file [list $out/6_final.odb $sdc] {
    if {![file exists $file]} {
        fail_now "$file not found"
    }
}
foreach corner $corners {
    if {![file exists $out/6_final_$corner.spef]} {
        fail_now "$out/6_final_$corner.spef not found"
    }
}
set reports $out/reports
file mkdir $reports
set threads [expr {[info exists ::env(WINDOW_THREADS)] ? $::env(WINDOW_THREADS) : 2}]
puts "aclk_window: $out/6_final.odb with $sdc"

# measure each corner
set limits [dict create]
foreach corner $corners {
    set result_file $reports/aclk_window_$corner.txt
    file delete $result_file
    puts "aclk_window: measuring the $corner corner"
    set status [catch {exec env WINDOW_CORNER=$corner WINDOW_RESULT=$result_file \
        openroad -no_init -no_splash -exit -threads $threads [info script] 2>@1} log]
    set channel [open $reports/aclk_window_$corner.log w]
    puts $channel $log
    close $channel
    foreach line [split $log \n] {
        if {[regexp {^(aclk_window: FAIL|\S+: )} $line]} {
            puts $line
        }
    }
    if {$status != 0 || ![file exists $result_file]} {
        fail_now "$corner: the measurement stopped, see $reports/aclk_window_$corner.log"
    }

    set channel [open $result_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set found {}
    foreach line $lines {
        if {[regexp {^shift (late|early) (-?[0-9.]+) (-?[0-9.]+)$} $line -> side shift worst]} {
            if {abs($worst) > 0.001} {
                fail_now "$corner: aclk moved $shift ns leaves a worst slack of $worst ns, not zero"
            }
            lappend found "shift $side"
            continue
        }
        if {![regexp {^worst (\S+) (\S+) (max|min) (\S+) (\d+) (-?[0-9.]+) (\S+) (\S+)$} $line \
                -> from to delay role count slack start stop]} {
            fail_now "$corner: cannot read \"$line\" in $result_file"
        }
        lappend found "$from $to $delay"
        lappend checks($corner) [list $from $to $role $count $slack $start $stop]
        set side [side $from $delay]
        if {![dict exists $limits $corner $side] || $slack < [lindex [dict get $limits $corner $side] 0]} {
            dict set limits $corner $side [list $slack $role $from $to $start $stop]
        }
    }
    foreach pair $pairs {
        foreach delay {max min} {
            if {"$pair $delay" ni $found} {
                fail_now "$corner: no $delay result from [join $pair { to }] in $result_file"
            }
        }
    }
    foreach side {late early} {
        if {"shift $side" ni $found} {
            fail_now "$corner: no $side shift result in $result_file"
        }
    }
}

# worst of each check, the window of each corner, and the window of both
set report [open $::env(WINDOW_OUT) w]
foreach corner $corners {
    foreach check $checks($corner) {
        lassign $check from to role count slack start stop
        puts $report [format "%s %s %s to %s, %d paths, worst %.3f ns: %s to %s" \
            $corner $role $from $to $count $slack $start $stop]
    }
}
set window [dict create]
foreach corner $corners {
    foreach side {early late} {
        lassign [dict get $limits $corner $side] slack role from to start stop
        set line [format "%s %s %.3f ns, %s from %s to %s: %s to %s" \
            $corner $side $slack $role $from $to $start $stop]
        puts "aclk_window: $line"
        puts $report $line
        if {![dict exists $window $side] || $slack < [lindex [dict get $window $side] 0]} {
            dict set window $side [list $slack $corner]
        }
    }
}
lassign [dict get $window early] early early_corner
lassign [dict get $window late] late late_corner
set line [format "window %.3f ns early (%s) to %.3f ns late (%s)" $early $early_corner $late $late_corner]
puts "aclk_window: $line"
puts $report $line
close $report

# Aligned edges must lie inside the window, and each side must reach its goal.
if {$early < 0 || $late < 0} {
    fail_now "the window does not hold aligned edges"
}
set goal [expr {[info exists ::env(WINDOW_MIN)] ? $::env(WINDOW_MIN) : 0.0}]
if {$early < $goal || $late < $goal} {
    fail_now [format "the window is below its goal of %.3f ns on a side" $goal]
}
puts "aclk_window: pass"
