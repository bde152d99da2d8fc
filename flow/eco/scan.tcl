# Scan chains with the patch's flops

# Sourced after the patch. Each new flop joins the chain segment of its clock domain next to
# the nearest flop of that domain, and the chains are cut again to equal lengths within one
# flop, which moves each chain's two ends along the order. Lockup latches keep their places.
set chains $::env(SCAN_CHAINS)
set scan_block [ord::get_db_block]

proc scan_fail {message} {
    error "scan: $message"
}

proc has_reset {inst} {
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

proc first_stage {name} {
    foreach pattern $::env(SYNC_FIRST_STAGE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scd_net {inst} {
    return [[$inst findITerm SCD] getNet]
}

proc q_net {inst} {
    return [[$inst findITerm Q] getNet]
}

# The net that a scan link starts from, back through the buffers and delay cells that the
# start's hold repair put on it.
proc link_origin {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm Q] ne "NULL"} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Read the start's chains: an element is {flop inst domain} or {lockup inst}.
set channel [open $::env(ECO_START_CHAINS)]
set order {}
set chain_inputs {}
set chain -1
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+):} $line -> chain]} {
        continue
    }
    if {[regexp {^\s+lockup (\S+) (\S+) -> (\S+)$} $line -> name from to]} {
        set inst [$scan_block findInst $name]
        if {$inst eq "NULL"} {
            scan_fail "no lockup latch $name"
        }
        lappend order [list lockup $inst $to $chain]
    } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)$} $line -> index domain name]} {
        set inst [$scan_block findInst $name]
        if {$inst eq "NULL"} {
            scan_fail "no flop $name"
        }
        if {$index == 0} {
            lappend chain_inputs [scd_net $inst]
        }
        lappend order [list flop $inst $domain $chain]
    } elseif {[string trim $line] ne ""} {
        scan_fail "unread line in $::env(ECO_START_CHAINS): $line"
    }
}
close $channel
if {[llength $chain_inputs] != $chains} {
    scan_fail "read [llength $chain_inputs] chains, expected $chains"
}

# Check the start's stitching against the list, and find each chain's output buffer.
set chain_outputs {}
set previous ""
set previous_chain -1
foreach element $order {
    lassign $element kind inst domain chain
    if {$kind eq "lockup"} {
        if {[link_origin [[$inst findITerm D] getNet]] ne [q_net $previous]} {
            scan_fail "[$inst getName] does not follow [$previous getName]"
        }
    } elseif {$chain == $previous_chain && [link_origin [scd_net $inst]] ne [q_net $previous]} {
        scan_fail "[$inst getName] does not follow [$previous getName]"
    }
    set previous $inst
    set previous_chain $chain
}
# Find each chain's output tap: the input pin that the last flop's output reaches on the
# way to scan_out, past its own buffers.
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
    set tap ""
    for {set depth 0} {$depth < 16 && $tap eq ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            scan_fail "scan_out\[$chain\] is driven by no buffer path"
        }
        set input [[$driver findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                set tap [$driver findITerm A]
            }
        }
        set net $input
    }
    if {$tap eq ""} {
        scan_fail "no flop found behind scan_out\[$chain\]"
    }
    lappend chain_outputs $tap
}
puts "scan: read $chains chains of [llength $order] elements from the start"

# Insert the new flops of one domain after the nearest flop of that domain whose successor is
# a flop of the same domain, in nearest-neighbour order from there.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clock_domain_of {inst} {
    global order
    set net [[$inst findITerm CLK] getNet]
    foreach element $order {
        if {[lindex $element 0] eq "flop" && [[[lindex $element 1] findITerm CLK] getNet] eq $net} {
            return [lindex $element 2]
        }
    }
    return ""
}

set groups [dict create]
foreach inst $new_flops {
    set domain [clock_domain_of $inst]
    if {$domain eq ""} {
        scan_fail "no chained flop shares the clock net of [$inst getName]"
    }
    dict lappend groups $domain $inst
}
dict for {domain group} $groups {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        lassign [lindex $order $index] kind inst element_domain
        lassign [lindex $order [expr {$index + 1}]] next_kind next_inst next_domain
        if {$kind ne "flop" || $element_domain ne $domain || $next_kind ne "flop" || $next_domain ne $domain} {
            continue
        }
        set d [distance $inst [lindex $group 0]]
        if {$best < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
    }
    if {$best < 0} {
        scan_fail "no place in the chains for the flops of $domain"
    }
    set tour {}
    set here [lindex [lindex $order $best] 1]
    while {[llength $group] > 0} {
        set pick 0
        for {set k 1} {$k < [llength $group]} {incr k} {
            if {[distance $here [lindex $group $k]] < [distance $here [lindex $group $pick]]} {
                set pick $k
            }
        }
        set here [lindex $group $pick]
        set group [lreplace $group $pick $pick]
        lappend tour [list flop $here $domain -1]
    }
    set order [linsert $order [expr {$best + 1}] {*}$tour]
    puts "scan: [llength $tour] flops of $domain follow [[lindex [lindex $order $best] 1] getName]"
}

# Cut the order again: the first chains take one flop more where the count does not divide.
set flops [llength [lsearch -all -index 0 $order flop]]
set length [expr {$flops / $chains}]
set longer [expr {$flops % $chains}]
set chain_lists {}
set current {}
set chain 0
foreach element $order {
    lappend current $element
    set count [llength [lsearch -all -index 0 $current flop]]
    if {$count == $length + ($chain < $longer ? 1 : 0)} {
        lappend chain_lists $current
        set current {}
        incr chain
    }
}
if {[llength $chain_lists] != $chains || [llength $current] > 0} {
    scan_fail "cutting $flops flops into $chains chains left [llength $current] elements over"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [lindex $chain_lists $chain]
    if {[lindex $elements 0 0] eq "lockup"} {
        scan_fail "chain $chain would start on a lockup latch"
    }

    # End on a flop with a reset, never on a first stage, as the start does.
    set last [lindex $elements end 1]
    if {![has_reset $last] || [first_stage [$last getName]]} {
        set pick -1
        for {set index [expr {[llength $elements] - 2}]} {$index >= 0} {incr index -1} {
            lassign [lindex $elements $index] kind inst domain
            if {$kind eq "flop" && $domain eq [lindex $elements end 2] && [has_reset $inst]
                    && ![first_stage [$inst getName]] && [lindex $elements [expr {$index + 1}] 0] eq "flop"} {
                set pick $index
                break
            }
        }
        if {$pick < 0} {
            scan_fail "chain $chain has no flop with a reset to end on"
        }
        set element [lindex $elements $pick]
        set elements [concat [lreplace $elements $pick $pick] [list $element]]
        lset chain_lists $chain $elements
        puts "scan: chain $chain ends on [[lindex $element 1] getName]"
    }
}

# Stitch. A link that the start had stays as it is. A new link reuses a start link from the
# same flop that nothing else takes any more, with the delay cells on it, so that no such
# cell is left without a load, and otherwise starts at the flop's output.
set rewired 0
proc connect_scan {iterm net} {
    global rewired
    if {[$iterm getNet] eq $net} {
        return
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    connect_held $iterm $net
    incr rewired
}

proc scan_input {element} {
    lassign $element kind inst
    return [$inst findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
}

set start_links [dict create]
set previous ""
foreach element $order {
    lassign $element kind inst domain chain
    if {$chain >= 0 && $previous ne "" && [lindex $previous 3] == $chain} {
        dict set start_links [[lindex $previous 1] getName] [[scan_input $element] getNet]
    }
    set previous $element
}

set kept [dict create]
set wanted {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous ""
    foreach element [lindex $chain_lists $chain] {
        set inst [lindex $element 1]
        if {$previous eq ""} {
            lappend wanted [list [scan_input $element] [lindex $chain_inputs $chain]]
        } else {
            set name [$previous getName]
            set link [expr {[dict exists $start_links $name] ? [dict get $start_links $name] : ""}]
            if {$link ne "" && [[scan_input $element] getNet] eq $link} {
                dict set kept $name 1
            }
            lappend wanted [list [scan_input $element] $previous]
        }
        set previous $inst
    }
    lappend wanted [list [lindex $chain_outputs $chain] $previous]
}
foreach entry $wanted {
    lassign $entry iterm source
    if {[string match *dbNet* $source]} {
        connect_scan $iterm $source
        continue
    }
    set name [$source getName]
    if {[dict exists $kept $name] && [[$iterm getInst] getName] ne ""
            && [$iterm getNet] eq [dict get $start_links $name]} {
        continue
    }
    if {[dict exists $start_links $name] && ![dict exists $kept $name]} {
        connect_scan $iterm [dict get $start_links $name]
        dict set kept $name 1
    } else {
        connect_scan $iterm [q_net $source]
    }
}

# No start link may be left without a load.
dict for {name link} $start_links {
    set loads 0
    foreach iterm [$link getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        scan_fail "the scan link [$link getName] from $name has no load left"
    }
}
puts "scan: $flops flops in $chains chains, $rewired scan pins rewired"

# Write the chain list in the start's format, with the places that the cells have now.
proc write_scan_chains {path} {
    global chain_lists chains
    set record [open $path w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set elements [lindex $chain_lists $chain]
        set lockups [llength [lsearch -all -index 0 $elements lockup]]
        puts $record "chain $chain: [expr {[llength $elements] - $lockups}] flops, $lockups lockup latches,\
            scan_in\[$chain\] to scan_out\[$chain\]"
        set index 0
        set previous_domain ""
        foreach element $elements {
            lassign $element kind inst domain
            if {$kind eq "lockup"} {
                puts $record [format "  lockup %s %s -> %s" [$inst getName] $previous_domain $domain]
                continue
            }
            lassign [$inst getLocation] x y
            puts $record [format "  %4d %-13s %9.2f %9.2f %s" $index $domain [um $x] [um $y] [$inst getName]]
            set previous_domain $domain
            incr index
        }
    }
    close $record
}
