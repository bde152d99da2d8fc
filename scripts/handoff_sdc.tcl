# Hand-off constraints
set out $::env(FLOW_OUT)
set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set constraints_dir [file dirname $::env(SDC_FILE)]
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    handoff_sdc.[pid]]
file mkdir $scratch

# Write the constraints back as OpenSTA holds them, after every pattern and variable is
# expanded.
proc written_sdc {} {
    global scratch
    write_sdc -no_timestamp $scratch/written.sdc
    set channel [open $scratch/written.sdc]
    set text [string trimright [read $channel]]
    close $channel
    return $text
}

# one command a line, without comments
proc commands {text} {
    set commands {}
    foreach line [split [string map [list "\\\n" ""] $text] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend commands [regsub -all { {2,}} $line " "]
        }
    }
    return $commands
}

# Split a port delay into its direction, delay, clock, reference pin, port and remaining
# options.
proc port_delay {command} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
            $command -> direction delay clock options port]} {
        return {}
    }
    set reference -
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\] ?} $options "" options
    return [list $direction $delay $clock $reference $port [string trim $options]]
}

# Load the final layout at one corner, from the database in OpenROAD and from the netlist
# in OpenSTA, as a chip team would. The SPEF comes after the constraints, because OpenSTA
# times a load that is set after the SPEF wrongly until the SPEF is read again.
if {[info commands read_db] ne ""} {
    source [file dirname [info script]]/../flow/common.tcl
    read_timing_views [list $corner]
    read_db $out/6_final.odb
} else {
    read_liberty [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
    foreach lib $::env(SRAM_RUN_LIBS) {
        read_liberty $lib
    }
    read_verilog $out/6_final.v
    link_design $design
}
set ::clock_tree_built 1
set sdc [expr {$step eq "write" ? "$constraints_dir/$mode.sdc" : $::env(HANDOFF_SDC)}]
puts "handoff_sdc: reading $sdc"
read_sdc $sdc
puts "handoff_sdc: read $sdc"
read_spef $out/6_final_$corner.spef

# Write the mode with numbers in place of the reference pins. OpenSTA counts an input delay
# from the reference pin's clock arrival and an output delay back from it, so the input
# delays gain the mean arrival and the output delays lose it.
if {$step eq "write"} {
    set handoff $out/views/${design}_${mode}_$corner.sdc
    set lines [split [written_sdc] \n]

    # Drop the banner of write_sdc, which the header below replaces.
    if {[string match "*Created by write_sdc*" [lindex $lines 1]]} {
        set lines [lrange $lines 3 end]
    }

    set means {}
    set replaced 0
    set index 0
    foreach line $lines {
        set parts [port_delay $line]
        if {[llength $parts] && [lindex $parts 3] ne "-"} {
            lassign $parts direction delay clock reference port options
            if {[string match "*-clock_fall*" $options]} {
                error "$port has a delay from the falling edge of $clock, which has no mean arrival"
            }
            if {![dict exists $means $clock]} {
                dict set means $clock [mean_clock_arrival $clock]
                puts [format "handoff_sdc: mean arrival of %s %.4f ns" $clock [dict get $means $clock]]
            }
            set sign [expr {$direction eq "input" ? 1 : -1}]
            set delay [format %.4f [expr {$delay + $sign * [dict get $means $clock]}]]
            lset lines $index "set_${direction}_delay $delay -clock \[get_clocks \{$clock\}\] $options \[get_ports \{$port\}\]"
            incr replaced
        }
        if {[string match "*-reference_pin*" [lindex $lines $index]]} {
            error "a reference pin is left in: [lindex $lines $index]"
        }
        incr index
    }

    set channel [open $handoff w]
    puts $channel "# Sumbawa-DBE constraints, mode $mode, $corner corner"
    puts $channel "# Written by scripts/handoff_sdc.tcl from $constraints_dir/$mode.sdc, 6_final.odb and 6_final_$corner.spef."
    puts $channel "# The port budgets count from the mean clock arrival at the registers, which this file"
    puts $channel "# holds as numbers: each input delay adds it and each output delay subtracts it (ns)."
    dict for {clock mean} $means {
        puts $channel [format "#   %s %.4f" $clock $mean]
    }
    puts $channel [join $lines \n]
    close $channel
    puts "handoff_sdc: wrote $handoff with $replaced port delays from the mean arrival of [join [dict keys $means] {, }]"
}

# Record what the session holds for the check: the commands as written back, the port
# delays, the mean arrivals and reference pins, and the worst slack of each port group.
if {$step eq "measure"} {
    set result [open $::env(HANDOFF_RESULT) w]
    proc record {args} {
        puts $::result [join $args \t]
    }
    record helper [llength [info commands at_mean_arrival]]
    record signoff_reachable [file exists /opt/signoff/sdc.tcl]

    set inputs {}
    set outputs {}
    foreach command [commands [written_sdc]] {
        set parts [port_delay $command]
        if {[llength $parts]} {
            lassign $parts direction delay clock reference port options
            record delay {*}$parts
            dict lappend ${direction}s $clock $port
            if {$reference ne "-"} {
                dict set references $reference $clock
            }
        } else {
            record command $command
        }
    }

    # arrivals at each reference pin and the mean of its clock
    if {[info exists references]} {
        dict for {reference clock} $references {
            set pin [get_pins $reference]
            record reference $reference $clock [mean_clock_arrival $clock] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
    }

    # Report the worst path of each path group and keep the least slack.
    proc worst_slack {side args} {
        set worst {}
        foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return [expr {$worst eq "" ? "none" : [format %.6f $worst]}]
    }

    # ports with no delay, other than the clocks: the resets and the scan ports
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach direction {input output} {
        set delayed [concat {*}[dict values [set ${direction}s]]]
        foreach port [get_ports -filter "direction == $direction"] {
            set name [get_full_name $port]
            if {$name ni $delayed && $name ni $clock_ports} {
                dict lappend ${direction}s none $name
            }
        }
    }

    foreach side {max min} {
        dict for {clock ports} $inputs {
            record slack input $clock $side [worst_slack $side -from [get_ports [lsort -unique $ports]]]
        }
        dict for {clock ports} $outputs {
            record slack output $clock $side [worst_slack $side -to [get_ports [lsort -unique $ports]]]
        }

        # worst path between registers, by capture clock
        set registers {}
        foreach path_end [find_timing_paths -from [all_registers -clock_pins] \
                -to [all_registers -data_pins] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $path_end endpoint_clock]
            set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
            set slack [get_property $path_end slack]
            if {![dict exists $registers $name] || $slack < [dict get $registers $name]} {
                dict set registers $name $slack
            }
        }
        dict for {name slack} $registers {
            record slack register $name $side [format %.6f $slack]
        }
    }
    close $result
    puts "handoff_sdc: wrote $::env(HANDOFF_RESULT)"
}

file delete -force $scratch
