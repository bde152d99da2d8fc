# Pin table
source [file dirname [info script]]/../flow/common.tcl

set design $::env(DESIGN)
set database $out/6_final.odb
set modes $::env(VIEW_MODES)
set constraints_dir [file dirname $::env(SDC_FILE)]

# Record the clock of every port in one mode, in a session of its own so that no constraint
# of another mode remains: the clock of its external delay, the clock defined on it, or the
# constant that case analysis holds it at. The relation needs no clock tree, so the clocks
# stay ideal and the session needs no parasitics.
if {[info exists ::env(PIN_TABLE_MODE)]} {
    set mode $::env(PIN_TABLE_MODE)
    read_timing_views slow
    read_db $database
    set ::clock_tree_built 0
    read_sdc $constraints_dir/$mode.sdc

    set written $::env(PIN_TABLE_OUT).sdc
    write_sdc -no_timestamp $written
    set relation [dict create]
    set channel [open $written]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
                $line -> clock port]} {
            dict set relation $port $clock
        } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
            if {![dict exists $relation $port]} {
                dict set relation $port "constant $value"
            }
        }
    }
    close $channel
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set relation [get_full_name $source] [get_name $clock]
        }
    }

    set channel [open $::env(PIN_TABLE_OUT) w]
    dict for {port clock} $relation {
        puts $channel [list $port $clock]
    }
    close $channel
    puts "$mode: [dict size $relation] ports related"
    exit 0
}

# gather the clocks of each mode
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    pin_table.[pid]]
file mkdir $scratch
set clocks [dict create]
foreach mode $modes {
    set result [catch {exec env PIN_TABLE_MODE=$mode PIN_TABLE_OUT=$scratch/$mode.txt \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] 2>@1} log]
    puts $log
    if {$result != 0 || ![file exists $scratch/$mode.txt]} {
        error "the session of mode $mode stopped"
    }
    set channel [open $scratch/$mode.txt]
    while {[gets $channel line] >= 0} {
        lassign $line port clock
        dict set clocks $mode $port $clock
    }
    close $channel
}
file delete -force $scratch

# Find each pin shape on the die edge. A supply strap has a shape at each end and one along
# its whole length, which touches two edges and is left out.
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edges {}
            if {[$box xMin] == [$die xMin]} {lappend edges west}
            if {[$box xMax] == [$die xMax]} {lappend edges east}
            if {[$box yMin] == [$die yMin]} {lappend edges south}
            if {[$box yMax] == [$die yMax]} {lappend edges north}
            if {[llength $edges] != 1} {
                if {$supply} {
                    continue
                }
                error "pin $name is not on exactly one die edge: {$edges}"
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            set along [expr {[lindex $edges 0] in {south north} ? $x : $y}]
            lappend rows [list $name [string tolower [$bterm getIoType]] [lindex $edges 0] \
                $along [[$box getTechLayer] getName] $x $y $supply]
        }
    }
}

# Number the signal pins along each edge, west to east and south to north, and the supply
# pin shapes apart from them.
set table {}
foreach edge {south west north east} {
    set order {0 0}
    foreach row [lsort -real -index 3 [lsearch -all -inline -index 2 -exact $rows $edge]] {
        lassign $row name direction - - layer x y supply
        lset order $supply [expr {[lindex $order $supply] + 1}]
        set related {}
        foreach mode $modes {
            if {$supply} {
                lappend related supply
            } elseif {[dict exists $clocks $mode $name]} {
                lappend related [dict get $clocks $mode $name]
            } else {
                lappend related none
            }
        }
        lappend table [list $name $direction $edge [lindex $order $supply] $layer \
            [format %.3f $x] [format %.3f $y] {*}$related]
    }
}
if {[llength $table] != [llength $rows]} {
    error "placed [llength $table] of [llength $rows] pin shapes in the table"
}

# write the table
set path $out/views/${design}_pins.csv
set channel [open $path w]
puts $channel [join [list name direction edge order layer x_um y_um \
    {*}[lmap mode $modes {string cat clock_ $mode}]] ,]
foreach row $table {
    puts $channel [join $row ,]
}
close $channel
puts "Wrote $path: [llength $table] pin shapes"
foreach edge {south west north east} {
    set on_edge [lsearch -all -inline -index 2 -exact $table $edge]
    set supply [llength [lsearch -all -index 7 -exact $on_edge supply]]
    puts "$edge edge: [expr {[llength $on_edge] - $supply}] signal pins, $supply supply pin shapes"
}
