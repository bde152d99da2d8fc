# Clock insertion delay and skew

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/5_cts.odb"}]
# Parasitics of each corner: CLOCK_SPEF for the slow corner and CLOCK_SPEF_FAST for the fast
# one. Without them both corners are measured on placement parasitics.
set spef [dict create slow "" fast ""]
foreach {corner name} {slow CLOCK_SPEF fast CLOCK_SPEF_FAST} {
    if {[info exists ::env($name)]} {
        dict set spef $corner $::env($name)
    }
}
if {([dict get $spef slow] eq "") != ([dict get $spef fast] eq "")} {
    puts "FAIL parasitics given for one corner only: CLOCK_SPEF and CLOCK_SPEF_FAST go together"
    exit 1
}
set corners {slow fast}
set modes {func shift capture}
set fast_clocks {clk_samp clk_sub}

# Read the limits, which may be tightened or loosened from the environment to check the
# report itself.
proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set max_insertion [limit CLOCK_MAX_INSERTION 3.5]
set max_skew [limit CLOCK_MAX_SKEW 0.6]
set max_capture_offset [limit CLOCK_MAX_CAPTURE_OFFSET 0.2]

proc fail_now {message} {
    puts "FAIL $message"
    exit 1
}

# Measure one mode in a session of its own, so that no constraint of another mode remains.
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
    set mode $::env(CLOCK_REPORT_MODE)
    set corner $::env(CLOCK_REPORT_CORNER)
    set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
    set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$corner_lib.lib
    set sram_libs [glob -nocomplain \
        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
    set wire_rc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

    # read the corner and the database; the SRAMs have a typical view only
    read_liberty $cell_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    if {[llength [sta::all_clocks]] == 0} {
        fail_now "$mode: the constraints define no clock"
    }

    # parasitics
    source $wire_rc
    set corner_spef [dict get $spef $corner]
    if {$corner_spef ne ""} {
        read_spef $corner_spef
    } else {
        estimate_parasitics -placement
    }
    sta::find_timing

    set block [ord::get_db_block]

    # Find the tree sinks, the register and macro clock pins behind each root select.
    # Buffers, inverters and clock gates are followed, any other cell ends the trace.
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [string map {\\ ""} [get_full_name $pin]] $pin
    }
    if {[dict size $clock_pins] == 0} {
        fail_now "$mode: no register clock pin found"
    }

    proc is_repeater {inst} {
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
    }

    proc trace_sinks {net} {
        set sinks {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[string match *dlclkp_* [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                } elseif {[dict exists $::clock_pins $name]} {
                    lappend sinks $name
                } elseif {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        return $sinks
    }

    set selects {}
    foreach inst [$block getInsts] {
        if {[string match *.u_select.u_nand_out [$inst getName]]} {
            lappend selects $inst
        }
    }
    if {[llength $selects] == 0} {
        fail_now "$mode: no root select found"
    }
    set tree_sinks {}
    foreach select [lsort $selects] {
        set root [lindex [split [$select getName] .] 0]
        set sinks [trace_sinks [[$select findITerm Y] getNet]]
        puts "$mode: $root drives [llength $sinks] sinks"
        if {[llength $sinks] == 0} {
            fail_now "$mode: $root drives no sink"
        }
        foreach sink $sinks {
            dict set tree_sinks $sink $root
        }
    }

    # The other register clock pins are the roots' own flops on the incoming clocks.
    set root_sinks {}
    foreach name [dict keys $clock_pins] {
        if {![dict exists $tree_sinks $name]} {
            dict set root_sinks $name root
        }
    }
    puts "$mode: [dict size $root_sinks] root register clock pins"

    # Return {clock ns} for each clock whose rising source edge reaches the pin, with the late
    # (derated) arrival.
    proc late_latencies {name} {
        set pin [dict get $::clock_pins $name]
        set found {}
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)} [$path tag] -> clock kind]} {
                        continue
                    }
                    if {$kind ne "prop"} {
                        fail_now "clock $clock is ideal at $name"
                    }
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
                    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                        dict set found $clock $time
                    }
                }
                $paths finish
            }
        }
        return $found
    }

    # Write one line for each sink and clock: kind, root, clock, pin, latency.
    set output [open $::env(CLOCK_REPORT_OUT) w]
    set unclocked 0
    foreach {sinks kind} [list $tree_sinks tree $root_sinks root] {
        dict for {name root} $sinks {
            set latencies [late_latencies $name]
            if {[dict size $latencies] == 0} {
                if {[incr unclocked] <= 5} {
                    puts "$mode: no clock reaches $name"
                }
                continue
            }
            dict for {clock time} $latencies {
                puts $output [format "%s %s %s %s %.4f" $kind $root $clock $name $time]
            }
        }
    }
    close $output
    if {$unclocked > 0} {
        fail_now "$mode: $unclocked register clock pins have no clock"
    }
    exit 0
}

# Run each mode, then gather the figures.
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    clock_report.[pid]]
file mkdir $scratch
if {![file exists $database]} {
    fail_now "database $database not found"
}
dict for {corner file} $spef {
    if {$file ne "" && ![file exists $file]} {
        fail_now "parasitics $file of the $corner corner not found"
    }
    puts "Clock report on $database, $corner corner, [expr {$file eq "" ? "placement parasitics" : $file}]"
}

set failures 0
set latency [dict create]
set measured {}
foreach corner $corners {
    foreach mode $modes {
        if {![file exists constraints/$mode.sdc]} {
            puts "FAIL $mode: constraints/$mode.sdc not found"
            incr failures
            continue
        }
        puts "Measuring $mode at the $corner corner"
        set result [catch {exec env CLOCK_REPORT_MODE=$mode CLOCK_REPORT_CORNER=$corner \
            CLOCK_REPORT_OUT=$scratch/$corner.$mode.txt \
            openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} log]
        foreach line [split $log \n] {
            if {[regexp {^(FAIL|\S+: )} $line]} {
                puts "$corner $line"
            }
        }
        if {$result != 0 || ![file exists $scratch/$corner.$mode.txt]} {
            puts "FAIL $corner $mode: the measurement stopped"
            incr failures
            continue
        }
        lappend measured $corner.$mode
        set channel [open $scratch/$corner.$mode.txt]
        while {[gets $channel line] >= 0} {
            lassign $line kind root clock pin time
            dict set latency $corner.$mode $kind $clock $pin $time
        }
        close $channel
    }
}
file delete -force $scratch

proc check {name value limit} {
    global failures
    if {$value <= $limit} {
        puts [format "PASS %s %.3f <= %.3f" $name $value $limit]
    } else {
        puts [format "FAIL %s %.3f > %.3f" $name $value $limit]
        incr failures
    }
}

proc stats {times} {
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    set sorted [lsort -real $times]
    return [list [lindex $sorted end] [lindex $sorted 0] [expr {$sum / [llength $times]}]]
}

proc latest {pins} {
    return [lindex [lsort -real -stride 2 -index 1 $pins] end-1]
}

# insertion delay and skew per corner, mode and clock
set skew_checked [dict create]
foreach key $measured {
    lassign [split $key .] corner mode
    if {![dict exists $latency $key tree]} {
        continue
    }
    foreach kind {tree root} {
        if {![dict exists $latency $key $kind]} {
            continue
        }
        dict for {clock pins} [dict get $latency $key $kind] {
            set prefix [expr {$kind eq "tree" ? "" : "root_"}]
            set name ${corner}_${mode}_${prefix}${clock}
            lassign [stats [dict values $pins]] maximum minimum mean
            puts [format "FIGURE %s_sinks %d" $name [dict size $pins]]
            puts [format "FIGURE %s_insertion_max_ns %.3f" $name $maximum]
            puts "  latest sink [latest $pins]"
            puts [format "FIGURE %s_insertion_min_ns %.3f" $name $minimum]
            puts [format "FIGURE %s_insertion_mean_ns %.3f" $name $mean]
            check "${name}_insertion_max_ns" $maximum $max_insertion
            if {$kind eq "tree"} {
                puts [format "FIGURE %s_skew_ns %.3f" $name [expr {$maximum - $minimum}]]
                if {$clock in $fast_clocks && $mode ne "shift"} {
                    check "${name}_skew_ns" [expr {$maximum - $minimum}] $max_skew
                    dict set skew_checked $corner.$mode.$clock 1
                }
            }
        }
    }
}

# The skew of each fast clock must have been checked in func and capture at both corners.
foreach corner $corners {
    foreach mode {func capture} {
        foreach clock $fast_clocks {
            if {![dict exists $skew_checked $corner.$mode.$clock]} {
                puts "FAIL $corner $mode: no skew of $clock was measured"
                incr failures
            }
        }
    }
}

# Each mode must clock the trees with the clocks of its plan.
set expected {func {clk_samp aclk clk_sub} shift {scan_clk} capture {clk_samp clk_sub scan_clk}}
foreach key $measured {
    lassign [split $key .] corner mode
    foreach clock [dict get $expected $mode] {
        if {![dict exists $latency $key tree $clock]} {
            puts "FAIL $corner $mode: $clock reaches no tree sink"
            incr failures
        }
    }
}

# capture against functional insertion, sink by sink, at each corner
foreach corner $corners {
    foreach clock $fast_clocks {
        if {![dict exists $latency $corner.func tree $clock]
                || ![dict exists $latency $corner.capture tree $clock]} {
            continue
        }
        set functional [dict get $latency $corner.func tree $clock]
        set capture [dict get $latency $corner.capture tree $clock]
        set offsets {}
        dict for {pin time} $functional {
            if {![dict exists $capture $pin]} {
                puts "FAIL $corner capture: $clock does not reach $pin"
                incr failures
                continue
            }
            lappend offsets [expr {abs([dict get $capture $pin] - $time)}]
        }
        if {[dict size $capture] != [dict size $functional]} {
            puts "FAIL $corner capture: $clock reaches [dict size $capture] sinks, [dict size $functional] in func"
            incr failures
        }
        if {[llength $offsets]} {
            lassign [stats $offsets] largest
            puts [format "FIGURE %s_capture_%s_offset_max_ns %.3f" $corner $clock $largest]
            check "${corner}_capture_${clock}_offset_max_ns" $largest $max_capture_offset
        }
    }
}

if {$failures > 0} {
    puts "Clock report: $failures failures"
    exit 1
}
puts "Clock report: every limit met"
exit 0
