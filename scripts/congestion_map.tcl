# Routing demand per gcell from the global route guides

# usage: CONGESTION_DB=... CONGESTION_OUT=... openroad -exit scripts/congestion_map.tcl
# Writes one line per gcell with guides: column, row and the guide count on met1 to met4.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "no gcell grid in $::env(CONGESTION_DB)"
}
set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set layers {met1 met2 met3 met4}

# count the guides that cover each gcell, layer by layer
set counts [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set index [lsearch $layers $layer]
        if {$index < 0} {
            continue
        }
        incr guides
        set box [$guide getBox]
        set column0 [expr {([$box xMin] - [lindex $xs 0]) / $pitch_x}]
        set column1 [expr {([$box xMax] - 1 - [lindex $xs 0]) / $pitch_x}]
        set row0 [expr {([$box yMin] - [lindex $ys 0]) / $pitch_y}]
        set row1 [expr {([$box yMax] - 1 - [lindex $ys 0]) / $pitch_y}]
        for {set column $column0} {$column <= $column1} {incr column} {
            for {set row $row0} {$row <= $row1} {incr row} {
                dict incr counts "$column $row $index"
            }
        }
    }
}
if {$guides == 0} {
    error "no route guides in $::env(CONGESTION_DB)"
}

set out [open $::env(CONGESTION_OUT) w]
puts $out "grid [llength $xs] [llength $ys] [expr {$pitch_x / 1000.0}] [expr {$pitch_y / 1000.0}]"
set cells [dict create]
dict for {key count} $counts {
    lassign $key column row index
    dict set cells "$column $row" $index $count
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %.1f %.1f %.1f %.1f" \
            [expr {([$box xMin] - [lindex $xs 0]) / double($pitch_x)}] \
            [expr {([$box yMin] - [lindex $ys 0]) / double($pitch_y)}] \
            [expr {([$box xMax] - [lindex $xs 0]) / double($pitch_x)}] \
            [expr {([$box yMax] - [lindex $ys 0]) / double($pitch_y)}]]
    }
}
dict for {cell per_layer} $cells {
    set line $cell
    for {set index 0} {$index < 4} {incr index} {
        lappend line [expr {[dict exists $per_layer $index] ? [dict get $per_layer $index] : 0}]
    }
    puts $out $line
}
close $out
puts "congestion_map: $guides guides in [dict size $cells] gcells written to $::env(CONGESTION_OUT)"
