# Spare cell listing

if {![info exists ::env(SPARES_DB)]} {
    puts "list_spares: set SPARES_DB to the database to list"
    exit 1
}
puts "list_spares: reading $::env(SPARES_DB)"
if {![file readable $::env(SPARES_DB)] || [catch {read_db $::env(SPARES_DB)} message]} {
    puts "list_spares: FAIL cannot read $::env(SPARES_DB)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "list_spares: FAIL $::env(SPARES_DB) holds no design"
    exit 1
}
set micron [$block getDefUnits]
set errors {}

# tie cells and their nets
set tie_nets [dict create]
foreach net [$block getNets] {
    if {[regexp {^spare_tie_(\w+)_lo$} [$net getName] -> cluster]} {
        dict set tie_nets [$net getName] $cluster
        set driver [$block findInst spare_tie_$cluster]
        if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
                || [[$driver findITerm LO] getNet] ne $net} {
            lappend errors "tie net [$net getName] is not driven by the LO pin of spare_tie_$cluster"
        }
        if {![$net isDoNotTouch]} {
            lappend errors "tie net [$net getName] is not dont_touch"
        }
    }
}
puts "list_spares: [dict size $tie_nets] tie nets"

# state of every spare
set rows {}
set tally [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![$inst isDoNotTouch]} {
        lappend errors "$name is not dont_touch"
    }
    if {[regexp {^spare_tie_(\w+)$} $name -> cluster]} {
        if {![dict exists $tie_nets spare_tie_${cluster}_lo]} {
            lappend errors "$name has no net spare_tie_${cluster}_lo"
        }
        continue
    }
    if {![regexp {^spare_(\w+?)_([a-z0-9]+)_([0-9]+)$} $name -> cluster type number]} {
        lappend errors "$name does not follow spare_<cluster>_<type>_<n>"
        continue
    }
    set own_tie spare_tie_${cluster}_lo
    set rewired {}
    set floating {}
    set driving {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend floating $pin
            } elseif {[$net getName] ne $own_tie} {
                lappend rewired "$pin=[$net getName]"
            }
        } elseif {$net ne "NULL"} {
            lappend driving "$pin=[$net getName]"
        }
    }
    if {[llength $floating] > 0} {
        lappend errors "$name has inputs on no net: $floating"
    }
    if {[llength $driving] == 0 && [llength $rewired] > 0} {
        lappend errors "$name has inputs off its tie net and no output connected: $rewired"
    }
    set state [expr {[llength $rewired] + [llength $driving] + [llength $floating] == 0 ? "free" : "used"}]
    lassign [$inst getLocation] x y
    lappend rows [format "%-24s %-26s %9.2f %9.2f %-6s %s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$inst getPlacementStatus] \
        [string trimright "$state [join [concat $rewired $driving] { }]"]]
    dict incr tally [list [[$inst getMaster] getName] $state]
}
if {[llength $rows] == 0} {
    lappend errors "no spare cell found"
}

puts [format "%-24s %-26s %9s %9s %-6s %s" instance master x_um y_um status state]
puts [join [lsort -dictionary $rows] \n]

# counts by type and state
puts ""
puts [format "%-26s %6s %6s" master free used]
set masters [lsort -unique [lmap key [dict keys $tally] {lindex $key 0}]]
set free_total 0
set used_total 0
foreach master $masters {
    set free [expr {[dict exists $tally [list $master free]] ? [dict get $tally [list $master free]] : 0}]
    set used [expr {[dict exists $tally [list $master used]] ? [dict get $tally [list $master used]] : 0}]
    puts [format "%-26s %6d %6d" $master $free $used]
    incr free_total $free
    incr used_total $used
}
puts [format "%-26s %6d %6d" total $free_total $used_total]

if {[llength $errors] > 0} {
    foreach error $errors {
        puts "list_spares: FAIL $error"
    }
    exit 1
}
puts "list_spares: PASS [llength $rows] spares, $free_total free, $used_total used"
exit 0
