# Hand-off constraints
source [file dirname [info script]]/../flow/common.tcl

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

# Load the final layout at one corner. The SPEF comes after the constraints, because
# OpenSTA times a load that is set after the SPEF wrongly until the SPEF is read again.
read_timing_views [list $corner]
read_db $out/6_final.odb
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

file delete -force $scratch
