# Scan chain stitching
source [file dirname [info script]]/common.tcl

open_stage $out/4_1_global_place.odb 0

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [dbu $::env(SCAN_BAND)]
set core_x0 [[$block getCoreArea] xMin]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Name the domain of a clock net after the controller that drives it, through any buffers,
# inverters and register clock gates on the way.
proc clock_domain {net} {
    global domain_of_net
    set start $net
    if {[info exists domain_of_net($start)]} {
        return $domain_of_net($start)
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set domain "port:[[lindex [$net getBTerms] 0] getName]"
            break
        }
        set inst [$driver getInst]
        set domain ""
        foreach controller $::env(SCAN_DOMAINS) {
            if {[string match "$controller.*" [$inst getName]]} {
                set domain $controller
            }
        }
        if {$domain ne ""} {
            break
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] != 1} {
            error "clock net [$start getName] passes [$inst getName], which is no buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
    set domain_of_net($start) $domain
    return $domain
}

proc first_stage {name} {
    foreach pattern $::env(SYNC_FIRST_STAGE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# collect the scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [pin_net $inst CLK]]
    set rank [lsearch -exact $::env(SCAN_DOMAINS) $domain]
    if {$rank < 0} {
        error "[$inst getName] is clocked from $domain, not by a clock controller"
    }
    lassign [$inst getLocation] x y
    set column [expr {($x - $core_x0) / $band}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $rank $column $height $x $inst $domain]
}
set count [llength $flops]
puts "Found $count scan flops"

# Order the flops domain by domain, each in a serpentine over columns of the band width, so
# that a chain changes domain only where one domain ends.
set order [lsort -integer -index 0 [lsort -integer -index 1 \
    [lsort -integer -index 2 [lsort -integer -index 3 $flops]]]]

# Keep each synchronizer's first stage straight ahead of its second in the chain, so that
# the first stage feeds one flop of its own clock and nothing else in shift mode too.
set scan_flops [dict create]
foreach element $order {
    dict set scan_flops [[lindex $element 4] getName] $element
}
set second_of [dict create]
foreach element $order {
    set inst [lindex $element 4]
    if {![first_stage [$inst getName]]} {
        continue
    }
    set second ""
    foreach iterm [[pin_net $inst Q] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $scan_flops [$load getName]]} {
            set second [$load getName]
        }
    }
    if {$second eq ""} {
        error "synchronizer first stage [$inst getName] drives no scan flop's D"
    }
    dict set second_of [$inst getName] $second
}
set seconds [dict values $second_of]
set units {}
foreach element $order {
    set name [[lindex $element 4] getName]
    if {$name in $seconds} {
        continue
    }
    if {[dict exists $second_of $name]} {
        lappend units [list $element [dict get $scan_flops [dict get $second_of $name]]]
    } else {
        lappend units [list $element]
    }
}
puts "Ordered [llength $units] units, [dict size $second_of] of them synchronizer pairs"

# Take the shortest path found through each domain's units in place of the serpentine, from
# the first scan input on the west edge, each domain starting where the last one ended.
if {$::env(SCAN_ORDER) eq "tour"} {
    set unit_file $reports/scan_units.txt
    set order_file $reports/scan_order.txt
    set stream [open $unit_file w]
    set index 0
    foreach unit $units {
        set head [lindex $unit 0]
        lassign [[lindex $head 4] getLocation] x y
        puts $stream [format "%d %d %.3f %.3f" $index [lindex $head 0] [um $x] [um $y]]
        incr index
    }
    close $stream
    set first_input [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
    puts [exec python3 [file dirname [info script]]/../scripts/scan_order.py $unit_file $order_file \
        --start-x [um [$first_input xMin]] --start-y [um [$first_input yMin]] --cell $::env(SCAN_BAND)]
    set stream [open $order_file]
    set picked [split [string trim [read $stream]] \n]
    close $stream
    if {[lsort -integer $picked] ne [lsort -integer [lsearch -all $units *]]} {
        error "scan order from $order_file does not list every unit once"
    }
    set units [lmap index $picked {lindex $units $index}]
}

# Cut the order into chains whose lengths differ by one flop at most. Where a pair would
# straddle the cut, the next single flop of the same domain takes its place.
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set elements {}
    while {[llength $elements] < $length} {
        set unit [lindex $units 0]
        if {[llength $elements] + [llength $unit] > $length} {
            set domain [lindex $unit 0 5]
            set pick -1
            for {set index 1} {$index < [llength $units]} {incr index} {
                set other [lindex $units $index]
                if {[llength $other] == 1 && [lindex $other 0 5] eq $domain} {
                    set pick $index
                    break
                }
            }
            if {$pick < 0} {
                error "chain $chain: no single flop of $domain to finish the chain"
            }
            set unit [lindex $units $pick]
            set units [lreplace $units $pick $pick]
        } else {
            set units [lrange $units 1 end]
        }
        lappend elements {*}$unit
    }
    lappend chain_lists $elements
}
if {[llength $units] > 0} {
    error "[llength $units] units left after cutting the chains"
}

# End every chain on a flop whose value a reset defines, so that no scan output is unknown
# after reset in functional mode. The nearest such flop of the last domain moves to the end. A
# reset pin is not enough, because a register with one can load unknown data (fmt_data of the
# output buffers loads SRAM words not yet written). A flop counts as unknown if it has no reset
# pin or if a macro output or an unknown flop reaches its D input through logic. The aclk
# domain resets synchronously and has no reset pins, so its flops count as unknown too.
proc has_reset {inst} {
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

proc is_register {master} {
    return [expr {[$master findMTerm GCLK] eq "NULL" && ([$master findMTerm CLK] ne "NULL"
        || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# seed with macro outputs and flops without reset
set unknown [dict create]
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend pending {*}[output_nets $inst]
    } elseif {[is_register $master] && ![has_reset $inst]} {
        dict set unknown [$inst getName] 1
        lappend pending {*}[output_nets $inst]
    }
}

# spread through logic and into D inputs
set visited [dict create]
for {set next 0} {$next < [llength $pending]} {incr next} {
    set net [lindex $pending $next]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
            continue
        }
        if {[is_register $master]} {
            if {[[$iterm getMTerm] getName] ne "D" || [dict exists $unknown [$inst getName]]} {
                continue
            }
            dict set unknown [$inst getName] 1
        }
        lappend pending {*}[output_nets $inst]
    }
}
set known 0
foreach element [concat {*}$chain_lists] {
    if {![dict exists $unknown [[lindex $element 4] getName]]} {
        incr known
    }
}
puts "$known of $count scan flops have a value that reset defines"

set ends_moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [lindex $chain_lists $chain]
    set last [lindex $elements end]
    if {![dict exists $unknown [[lindex $last 4] getName]]} {
        continue
    }
    set pick -1
    for {set index [expr {[llength $elements] - 2}]} {$index >= 0} {incr index -1} {
        set element [lindex $elements $index]
        set name [[lindex $element 4] getName]
        if {[lindex $element 5] eq [lindex $last 5] && ![dict exists $unknown $name]
                && ![first_stage $name] && $name ni $seconds} {
            set pick $index
            break
        }
    }
    if {$pick < 0} {
        puts "Chain $chain ends in [lindex $last 5], which has no flop that reset defines"
        continue
    }
    set element [lindex $elements $pick]
    lset chain_lists $chain [concat [lreplace $elements $pick $pick] [list $element]]
    puts [format "Chain %d ends on %s, moved from position %d of %d" $chain \
        [[lindex $element 4] getName] $pick [llength $elements]]
    incr ends_moved
}
puts "Moved $ends_moved flops that reset defines to the ends of their chains"

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out, with a lockup latch on the launching clock
# wherever the domain changes.
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set lockups 0
set record [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [lindex $chain_lists $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }

    set chain_lockups 0
    set lines {}
    set previous ""
    set previous_domain ""
    set index 0
    foreach element $elements {
        lassign $element rank column height x inst domain
        if {$previous eq ""} {
            set source $in_net
        } else {
            set source [output_net $previous Q]
            if {$domain ne $previous_domain} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [pin_net $previous CLK]
                set source [output_net $latch Q]
                place_beside $latch $previous
                lappend lines [format "  lockup %s %s -> %s" [$latch getName] \
                    $previous_domain $domain]
                incr chain_lockups
            }
        }
        [$inst findITerm SCD] connect $source
        lassign [$inst getLocation] fx fy
        lappend lines [format "  %4d %-13s %9.2f %9.2f %s" $index $domain [um $fx] [um $fy] \
            [$inst getName]]
        set previous $inst
        set previous_domain $domain
        incr index
    }

    # Drive scan_out through a buffer from the last flop, in place of the tie cell.
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net $previous Q]
    [$buffer findITerm X] connect $out_net
    place_beside $buffer $previous

    puts $record [format "chain %d: %d flops, %d lockup latches, scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $elements] $chain_lockups $chain $chain]
    puts $record [join $lines \n]
    puts [format "Chain %d: %d flops, %d lockup latches, ends on %s" \
        $chain [llength $elements] $chain_lockups [$previous getName]]
    incr lockups $chain_lockups
}
close $record
puts "Stitched $count flops into $chains chains with $lockups lockup latches"

connect_supplies
save_stage $out/4_2_scan_stitch.odb
