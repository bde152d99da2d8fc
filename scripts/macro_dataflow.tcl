# Distance from each SRAM pin to the logic it talks to, by macro and port
#
# usage: DB=stage.odb OUT=report.txt openroad -no_init -exit scripts/macro_dataflow.tcl
# For an input pin: Manhattan distance from the pin to the pin of its driver, and whether
# the driver is a buffer that the global-route stage put beside the pin. For an output pin:
# distance to its farthest load. Port 0 is the read-write port (addr0, din0, wmask0, csb0,
# web0, dout0), port 1 the read port (addr1, csb1, dout1). Clock pins are left out.
# The script fails if the database holds no macro or a macro has no signal pin.

read_db $::env(DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            return [list $x $y]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_of {pin} {
    if {[regexp {^(addr0|din0|wmask0|csb0|web0|dout0|spare_wen0)} $pin]} {
        return 0
    }
    if {[regexp {^(addr1|csb1|dout1)} $pin]} {
        return 1
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# The logic pins at the far end of a macro pin's net, through any repair buffers: for an
# input the driver, for an output every load. Each comes with a flag that says whether the
# macro pin's own net is driven by a buffer placed beside the pin by the global-route stage.
proc far_end {iterm kind} {
    set found {}
    set net [$iterm getNet]
    if {$kind eq "in"} {
        set buffered 0
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} {
                return {}
            }
            set inst [$driver getInst]
            if {$depth == 0 && [string match "macro_input_*" [$inst getName]]} {
                set buffered 1
            }
            if {![is_buffer $inst] || [$inst isBlock]} {
                return [list $driver $buffered]
            }
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} {
                return [list $driver $buffered]
            }
        }
        error "buffer chain into [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is over 40 deep"
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach other [$net getITerms] {
                if {![$other isInputSignal] || $other eq $iterm} {
                    continue
                }
                set inst [$other getInst]
                if {[is_buffer $inst] && ![$inst isBlock]} {
                    set onward [[$inst findITerm X] getNet]
                    if {$onward ne "NULL"} {
                        lappend next $onward
                        continue
                    }
                }
                lappend found $other 0
            }
        }
        set frontier $next
    }
    return $found
}

# the unit that a cell belongs to, from its hierarchical name
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] >= 3} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set macros 0
puts $out [format "%-48s %-4s %-4s %5s %8s %8s %8s %6s %7s %s" macro pins port count median_um max_um mean_um far100 pin_buf "units at the far end"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set rows [dict create]
    set units [dict create]
    set pin_buffers [dict create]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set port [port_of $pin]
        set net [$iterm getNet]
        if {$port eq "" || $net eq "NULL"} {
            continue
        }
        lassign [centre $iterm] px py
        set kind [expr {[$iterm isInputSignal] ? "in" : "out"}]
        set loads [far_end $iterm $kind]
        if {[llength $loads] == 0} {
            continue
        }
        set far 0
        foreach {other buffered} $loads {
            lassign [centre $other] ox oy
            set distance [expr {(abs($ox - $px) + abs($oy - $py)) / double($unit)}]
            if {$distance >= $far} {
                set far $distance
                set far_unit [unit_of [[$other getInst] getName]]
            }
            if {$kind eq "in" && $buffered} {
                dict incr pin_buffers "$kind $port"
            }
        }
        dict lappend rows "$kind $port" $far
        dict incr units "$kind $port $far_unit"
    }
    if {[dict size $rows] == 0} {
        error "macro $name has no connected signal pin"
    }
    foreach key [lsort [dict keys $rows]] {
        lassign $key kind port
        set values [lsort -real [dict get $rows $key]]
        set count [llength $values]
        set median [lindex $values [expr {$count / 2}]]
        set total 0.0
        set over 0
        foreach value $values {
            set total [expr {$total + $value}]
            if {$value > 100.0} {
                incr over
            }
        }
        set unit_list {}
        foreach unit_key [dict keys $units] {
            lassign $unit_key unit_kind unit_port unit_name
            if {$unit_kind eq $kind && $unit_port eq $port} {
                lappend unit_list "$unit_name:[dict get $units $unit_key]"
            }
        }
        set buffers [expr {[dict exists $pin_buffers $key] ? [dict get $pin_buffers $key] : 0}]
        puts $out [format "%-48s %-4s %-4s %5d %8.1f %8.1f %8.1f %6d %7d %s" $name $kind $port $count \
            $median [lindex $values end] [expr {$total / $count}] $over $buffers [join $unit_list " "]]
    }
}
if {$macros == 0} {
    error "no macro in $::env(DB)"
}
close $out
puts "macro_dataflow: $macros macros written to $::env(OUT)"
