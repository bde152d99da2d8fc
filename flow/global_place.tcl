# Global placement
source [file dirname [info script]]/common.tcl

open_stage $out/3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

# the register that drives a net, through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        if {![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# the registers whose data input a net reaches, through buffers and inverters and through
# one gate next to the pin, such as the multiplexer between the two banks
proc loading_registers {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {![$master isBlock] && ![$master isSequential]
                        && ([is_repeater $inst] || $depth == 0)} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Put the registers that drive a macro input or take a macro output straight from the pin
# beside that pin, fixed while the placer runs, so that the SRAM pins see short wires and the
# read data is registered next to the macro. A register on pins of two macros sits between
# them. Without this the placer leaves such a register wherever its other nets pull it, which
# costs it nothing in wire length, and the global-route stage buffers the pin.
proc beside_pin {box iterm offset} {
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $offset}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset}] }
        3 { set y [expr {[$box yMax] + $offset}] }
    }
    return [list $x $y]
}

set anchors [dict create]
set offset [dbu [expr {$::env(PIN_EDGE_BLOCKAGE) + $::env(PIN_REGISTER_OFFSET)}]]
if {$::env(PIN_REGISTERS) ne "none"} {
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]

        # Leave out a port whose chip select is tied off, as port 1 of the banks at TAPS = 2.
        set unused {}
        foreach port {0 1} {
            set select [[$macro findITerm csb$port] getNet]
            if {$select eq "NULL"} {
                lappend unused $port
                continue
            }
            foreach iterm [$select getITerms] {
                if {[$iterm isOutputSignal] && [string match "*__conb_*" [[[$iterm getInst] getMaster] getName]]} {
                    lappend unused $port
                }
            }
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[regexp {^[a-z]+([01])} [[$iterm getMTerm] getName] -> port] && $port in $unused} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set registers [driving_register $net]
            } elseif {$::env(PIN_REGISTERS) eq "all"} {
                set registers [loading_registers $net]
            } else {
                continue
            }
            if {[llength $registers] == 0} {
                continue
            }

            # Step out of the nearest macro edge. On a west or east edge that puts the
            # register inside the soft blockage of the column gap, which keeps other cells
            # out, since no place outside the gap is within reach of the address pins there.
            set point [beside_pin $box $iterm $offset]
            foreach register $registers {
                dict lappend anchors $register $point
            }
        }
    }
}

# Put each macro clock gate beside the clock pin that it drives.
set clock_gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pin_name {clk0 clk1} {
        set iterm [$macro findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach source [$net getITerms] {
            set gate [$source getInst]
            if {[$source isOutputSignal] && [string match *__dlclkp_* [[$gate getMaster] getName]]} {
                $net setSigType CLOCK
                dict lappend anchors $gate [beside_pin [$macro getBBox] $iterm $offset]
                incr clock_gates
            }
        }
    }
}
puts "Placed $clock_gates macro clock gates beside their pins"
set core [$block getCoreArea]
dict for {register points} $anchors {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$register getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
}
puts "Placed [dict size $anchors] macro pin registers beside their pins"

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven \
        -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOWS) \
        -timing_driven_nets_percentage $::env(GPL_TIMING_NETS_PERCENT) \
        -keep_resize_below_overflow 0
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

# Free the pin registers for legalization.
foreach register [dict keys $anchors] {
    $register setPlacementStatus PLACED
}

report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 3

save_stage $out/4_1_global_place.odb
