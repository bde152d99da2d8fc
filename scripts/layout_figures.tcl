# Layout figures of the final database

# usage: FIGURES_DB=... FIGURES_OUT=... openroad -exit scripts/layout_figures.tcl
# Fails when a figure is over its limit in flow/settings.mk, or when the database holds no
# macro or no routed net.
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

# report and limits
set report [open $::env(FIGURES_OUT) w]
puts $report "macro_inputs $macro_inputs"
puts $report "macro_input_buffers $pin_buffers"
puts $report "diodes $diode_cells"
puts $report "nets_over_600um $long_nets"
puts $report "nets_over_600um_with_10_diodes [llength $diode_nets]"
foreach entry [lsort -integer -decreasing -index 1 $diode_nets] {
    puts $report [format "  %-40s %3d diodes %6.0f um" {*}$entry]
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
if {$failures > 0} {
    exit 1
}
puts "layout_figures: pass"
