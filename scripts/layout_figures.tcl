# Layout figures of the final database

# usage: FIGURES_DB=... FIGURES_OUT=... openroad -exit scripts/layout_figures.tcl
# Fails when a figure is over its limit in flow/settings.mk, when the database holds no
# macro or no routed net, or when a macro read data pin with a load reaches no register.
read_liberty $::env(SLOW_LIB)
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# macro inputs driven by a buffer that the global-route stage put beside the pin
set macros 0
set macro_inputs 0
set pin_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr macro_inputs
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match "macro_input_*" [[$other getInst] getName]]} {
                incr pin_buffers
            }
        }
    }
}
if {$macros == 0} {
    error "no macro in $::env(FIGURES_DB)"
}
puts "layout_figures: $pin_buffers of $macro_inputs macro inputs buffered beside the pin"

# diodes on each net
set diodes [dict create]
set diode_cells 0
foreach inst [$block getInsts] {
    if {![string match "*__diode_*" [[$inst getMaster] getName]]} {
        continue
    }
    incr diode_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            dict incr diodes [[$iterm getNet] getName]
        }
    }
}

# Span of a net: the Manhattan distance between the farthest pins, in x plus y.
set long_nets 0
set diode_nets {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    if {$span <= 600.0} {
        continue
    }
    incr long_nets
    set count [expr {[dict exists $diodes [$net getName]] ? [dict get $diodes [$net getName]] : 0}]
    if {$count >= 10} {
        lappend diode_nets [list [$net getName] $count $span]
    }
}
if {$routed == 0} {
    error "no routed signal net in $::env(FIGURES_DB)"
}
puts "layout_figures: $diode_cells diodes, [llength $diode_nets] of $long_nets signal nets over 600 um carry ten or more"

# Registers that take the macro read data. A read reaches its register through buffers,
# inverters and at most one gate (the bank multiplexer of the coefficients, or the enable of
# the formatter words). Only the D pin of a register counts, so a scan input never does.
set register_inputs [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict set register_inputs [string map {\\ ""} [get_full_name $pin]] 1
    }
}
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [string map {\\ ""} [get_full_name $inst]] 1
}
if {[dict size $register_inputs] == 0} {
    error "no register D pin in $::env(FIGURES_DB)"
}

proc read_registers {net} {
    set found {}
    set visited [dict create]
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net gates]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set inst_name [string map {\\ ""} [$inst getName]]
            if {[dict exists $::register_inputs $inst_name/[[$iterm getMTerm] getName]]} {
                lappend found $iterm
                continue
            }
            set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
            if {$cell eq "NULL" || [dict exists $::registers $inst_name]} {
                continue
            }
            set next [expr {[$cell is_buffer] || [$cell is_inverter] ? $gates : $gates + 1}]
            if {$next > 1} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] $next
                }
            }
        }
    }
    return $found
}

# A read data pin is used when its net reaches anything else. Port 1 of the coefficient
# banks and the unused bits of the other read words have nets with the macro pin alone. A
# net with antenna diodes alone still counts as used, because only a routed load gets them.
proc has_load {net} {
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}

# Manhattan distance from each used read data pin to each register that it reaches
set read_limit $::env(MAX_READ_REGISTER_DISTANCE)
set read_pins 0
set unloaded_pins 0
set lost_pins {}
set far_pins {}
set worst_read [list 0.0 - -]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin_name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![has_load $net]} {
            incr unloaded_pins
            continue
        }
        incr read_pins
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "read data pin $pin_name has no shape"
        }
        set targets [read_registers $net]
        if {[llength $targets] == 0} {
            lappend lost_pins $pin_name
            continue
        }
        set farthest 0.0
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                error "register pin [[$target getInst] getName]/D has no shape"
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($unit)}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > [lindex $worst_read 0]} {
                set worst_read [list $distance $pin_name [string map {\\ ""} [[$target getInst] getName]]]
            }
        }
        if {$farthest > $read_limit} {
            lappend far_pins [list $pin_name $farthest]
        }
    }
}
if {$read_pins == 0} {
    error "no macro read data pin with a load in $::env(FIGURES_DB)"
}
puts [format "layout_figures: %d read data pins measured, %d unloaded, %d over %s um, farthest register %.1f um (%s to %s)" \
    $read_pins $unloaded_pins [llength $far_pins] $read_limit {*}$worst_read]

# report and limits
file mkdir [file dirname $::env(FIGURES_OUT)]
set report [open $::env(FIGURES_OUT) w]
puts $report "macro_inputs $macro_inputs"
puts $report "macro_input_buffers $pin_buffers"
puts $report "diodes $diode_cells"
puts $report "nets_over_600um $long_nets"
puts $report "nets_over_600um_with_10_diodes [llength $diode_nets]"
foreach entry [lsort -integer -decreasing -index 1 $diode_nets] {
    puts $report [format "  %-40s %3d diodes %6.0f um" {*}$entry]
}
puts $report "read_data_pins $read_pins"
puts $report "read_data_pins_unloaded $unloaded_pins"
puts $report "read_data_pins_without_register [llength $lost_pins]"
puts $report "read_registers_over_${read_limit}um [llength $far_pins]"
puts $report [format "read_register_worst_um %.1f %s %s" {*}$worst_read]
foreach entry [lsort -real -decreasing -index 1 $far_pins] {
    puts $report [format "  %-60s %6.1f um" {*}$entry]
}
close $report

set failures 0
if {$pin_buffers > $::env(MAX_MACRO_INPUT_BUFFERS)} {
    puts "layout_figures: FAIL $pin_buffers macro input buffers, limit $::env(MAX_MACRO_INPUT_BUFFERS)"
    incr failures
}
if {[llength $diode_nets] > $::env(MAX_DIODE_NETS)} {
    puts "layout_figures: FAIL [llength $diode_nets] long nets with ten diodes or more, limit $::env(MAX_DIODE_NETS)"
    incr failures
}
if {[llength $lost_pins] > 0} {
    puts "layout_figures: FAIL [llength $lost_pins] read data pins reach no register, first [lindex $lost_pins 0]"
    incr failures
}
if {[llength $far_pins] > 0} {
    puts [format "layout_figures: FAIL %d read data pins with a register over %s um, worst %.1f um (%s to %s)" \
        [llength $far_pins] $read_limit {*}$worst_read]
    incr failures
}
if {$failures > 0} {
    exit 1
}
puts "layout_figures: pass"
