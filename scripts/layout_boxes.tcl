# Instance boxes of a stage database, by unit

# usage: DB=... BOXES=... openroad -exit scripts/layout_boxes.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# die and core
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

set unit_pattern {^(u_subband_path\.u_histogram|u_subband_path\.u_buffer|u_sample_path\.u_coef_bank|u_sample_path\.u_resampler|u_sample_path|u_subband_path|u_sample_fifo|u_axi_regs|occ_samp|occ_sub|aclk_select)}

# Give each gate the unit of the registers and macros that it feeds, where that is one unit,
# by walking back from their inputs to the registers, macros and ports that launch.
set unit_of [dict create]
set pending [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    if {![regexp $unit_pattern [$inst getName] unit]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend pending $unit $iterm
        }
    }
}
set labels [dict create]
dict for {unit seeds} $pending {
    set queue $seeds
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach source [$net getITerms] {
            if {![$source isOutputSignal]} {
                continue
            }
            set inst [$source getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $labels [$inst getName] $unit]} {
                continue
            }
            dict set labels [$inst getName] $unit 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
}

# one line per placed cell, named by the unit it belongs to
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match "*tapvpwrvgnd*" [$master getName]] || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp $unit_pattern $name unit]} {
    } elseif {[dict exists $labels $name] && [dict size [dict get $labels $name]] == 1} {
        set unit [dict keys [dict get $labels $name]]
    } else {
        set unit other
    }
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "layout_boxes: wrote $::env(BOXES)"
