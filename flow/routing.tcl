# Shared routing procedures

# Reserve part of each layer for the detailed router. The stock 0.2 everywhere crowds met1
# and met2 at the cells' pins, and these values routed a flat block with SRAMs. They are
# set for global routing only, because the placer reads them too and would inflate cells.
proc reserve_router_tracks {} {
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
}

# Fill the rows before routing, because decap cells added after routing can break spacing
# to the wires. Plain fill takes the gaps of one and two sites, which no decap cell fits.
proc fill_rows {} {
    filler_placement -prefix FILLER_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
        sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
        sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

    # Leave the check to the ECO while it holds the routed nets as special wiring, which the
    # blocked-layer check takes for straps over every cell (DPL-0033 in the run of 7ab31f4).
    if {![info exists ::nets_held] || !$::nets_held} {
        check_placement -verbose
    }
    connect_supplies
}

# Remove the fill and decap cells of fill_rows. The kit's merged LEF makes the decap cells
# plain core cells, which remove_fillers keeps.
proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Removed $removed fill and decap cells"
}

# Repair the antennas that the routed wires break. The rows are full, so the fill comes
# out to make room for the diodes and goes back in before the router joins them.
proc repair_routed_antennas {route_args} {
    set rounds 0
    while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
        incr rounds
        puts "Antenna repair round $rounds"
        remove_fill
        repair_antennas
        fill_rows
        route_with_access antenna $route_args
    }
    puts "Antenna repair took $rounds rounds"
    return $rounds
}

# Count the violations in a router's report.
proc count_violations {report_file} {
    set violations 0
    if {[file exists $report_file]} {
        set report [open $report_file]
        foreach line [split [read $report] \n] {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $report
    }
    return $violations
}

# Route. On a routed database the router can stop on a pin that has lost its access point
# (DRT-1231) on a net that no edit touched. Strip that pin's instance's nets and route again.
# With ::access_restart_db set, the stripped database is written there instead and the
# process exits with code 3 for its caller to start a new one, because a second route in
# the same session starts from the state that the stopped route left behind.
proc route_with_access {prefix route_args} {
    global reports
    set log $reports/${prefix}_route.log
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        if {![catch {tee -file $log "detailed_route $route_args"} message]} {
            return
        }
        set text [read [set channel [open $log]]]
        close $channel
        if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> name pin]} {
            error $message
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "$message: no instance $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {[info exists ::access_restart_db]} {
            puts "Stripped the nets of $name, whose pin $pin had no access point, for a new route process"
            write_db $::access_restart_db
            exit 3
        }
        puts "Stripped the nets of $name, whose pin $pin had no access point, and routing again"
    }
    error "detailed route stopped on pins without access points five times"
}

# Route, repair antennas, and record the violations and antennas left, under a report
# prefix.
proc route_and_repair {prefix {extra_args {}} {passes -1}} {
    global reports
    set route_args [list -output_drc $reports/${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
        {*}$extra_args]
    route_with_access $prefix $route_args

    # Route again from where the router stopped while violations remain. On a routed
    # database its passes can stall, and a new start took one such route from 212
    # violations to 41.
    if {$passes < 0} {
        set passes $::env(EXTRA_ROUTE_PASSES)
    }
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set violations [count_violations $reports/${prefix}_drc.rpt]
        if {$violations == 0} {
            break
        }
        puts "Routing again from $violations violations, pass $pass"
        route_with_access $prefix $route_args
    }
    set rounds [repair_routed_antennas $route_args]

    set violations [count_violations $reports/${prefix}_drc.rpt]
    set antenna_nets [check_antennas -report_file $reports/${prefix}_antennas.txt]
    set count [open $reports/${prefix}_violations.txt w]
    puts $count "router_violations $violations"
    puts $count "antenna_rounds $rounds"
    puts $count "antenna_nets $antenna_nets"
    close $count
    puts "Detailed route left $violations violations and $antenna_nets antenna nets"
}

# Print and write the worst and total slack of each corner.
proc summarize_timing {channel title} {
    puts $channel $title
    foreach scene {slow fast} {
        foreach min_max {max min} {
            set corner [sta::find_scene $scene]
            set worst [expr {[sta::worst_slack_scene $corner $min_max] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $corner $min_max] * 1e9}]
            set line [format "  %-4s %-5s worst slack %8.3f ns  total negative %9.3f ns" \
                $scene [expr {$min_max eq "max" ? "setup" : "hold"}] $worst $total]
            puts $channel $line
            puts $line
        }
    }
}

# Give each corner the wire resistance of its extraction rules. The platform's layer values
# match the minimum-RC rules, so at the slow corner the global-route estimate saw met1 and
# met2 at 0.89 ohm/um where extraction gives 1.66. A scan-enable net with two 300 um met1
# runs then read 1.09 ns of slew at global route and 1.53 ns extracted. The repair buffers
# by the wire values, which take the layers' new resistance only when set again. Capacitance
# and vias keep the platform's values.
proc set_corner_resistance {} {
    set layers {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
    foreach {corner rules} {slow max fast min} {
        set channel [open $::env(RCX_RULE_DIR)/rules.openrcx.sky130A.$rules.calibre]
        set lines [split [read $channel] \n]
        close $channel
        set found 0
        for {set index 0} {$index < [llength $lines]} {incr index} {
            if {![regexp {^Metal (\d+) RESOVER 0$} [lindex $lines $index] -> metal]} {
                continue
            }
            set values [lindex $lines [expr {$index + 2}]]
            if {[llength $values] != 4 || ![string is double [lindex $values 3]]} {
                error "unexpected resistance line in the $rules rules: $values"
            }
            set layer [dict get $layers $metal]
            set_layer_rc -corner $corner -layer $layer -resistance [lindex $values 3]
            puts [format "%-4s %-4s resistance %.3f ohm/um" $corner $layer \
                [expr {[lindex $values 3] * 1000}]]
            incr found
        }
        if {$found != [dict size $layers]} {
            error "found resistance for $found of [dict size $layers] layers in the $rules rules"
        }
        set_wire_rc -corner $corner -signal -layer met1
        set_wire_rc -corner $corner -clock -layer met3
    }
}

# Split the long runs of the nets whose slew is still over the repair's target. The repair
# buffers by a Steiner tree, which misses the detours of a net's global route, such as the
# two 300 um met1 runs of a scan-enable net along the core's north edge. Every other signal
# net is held for the moment, so that only these nets get repeaters.
proc split_slow_nets {target max_length} {
    global reports
    set block [ord::get_db_block]
    set_max_transition $target [current_design]
    report_check_types -max_slew -violators > $reports/global_route_slow_nets.txt
    set channel [open $reports/global_route_slow_nets.txt]
    set slow [dict create]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net ne ""} {
                dict set slow [get_full_name $net] 1
            }
        }
    }
    close $channel
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $slow [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "Splitting [dict size $slow] nets with slew over $target ns into runs of at most $max_length um"
    repair_design -max_wire_length $max_length
    foreach net $held {
        $net setDoNotTouch 0
    }
}
