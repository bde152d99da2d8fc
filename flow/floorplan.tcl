# Floorplan
source [file dirname [info script]]/common.tcl

read_abstracts
read_timing_views
read_verilog $out/1_synth.v
link_design $::env(DESIGN)
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite unithd]] ne "NULL"} {
        set site $found
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Size the core so that cells and macros fill the target share of it, width twice the height.
# The outline fixed at the RTL freeze overrides it, because a later netlist may not move the
# die edges.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_target * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
if {$::env(CORE_SIZE) ne ""} {
    puts [format "Core held at %s um, where %s%% utilization gives %.2f x %.2f um" \
        $::env(CORE_SIZE) $::env(CORE_UTILIZATION) $core_width $core_height]
    lassign $::env(CORE_SIZE) core_width core_height
}
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# find the macros by master and hierarchy
set ram256 sky130_sram_1kbyte_1rw1r_32x256_8
set ram512 sky130_sram_2kbyte_1rw1r_32x512_8

proc macros_under {master_name prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
                && [string match "$prefix.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc pick_one {names pattern what} {
    set matches [lsearch -all -inline -regexp $names $pattern]
    if {[llength $matches] != 1} {
        error "expected one $what matching $pattern among {$names}, found [llength $matches]"
    }
    return [lindex $matches 0]
}

set banks [macros_under $ram256 u_sample_path]
set histograms [macros_under $ram256 u_subband_path]
set buffers [macros_under $ram512 u_subband_path]
if {[llength $banks] != 2 || [llength $histograms] != 4 || [llength $buffers] != 2} {
    error "expected 2 coefficient banks, 4 histograms and 2 output buffers,\
        found {$banks} {$histograms} {$buffers}"
}

# macro plan: row, column, instance
proc plan_instance {role} {
    global banks histograms buffers
    switch -regexp -matchvar match -- $role {
        {^bank([01])$} {
            return [lindex $banks [lindex $match 1]]
        }
        {^histogram_(\w+)$} {
            return [pick_one $histograms "[lindex $match 1]\\M" "[lindex $match 1] histogram"]
        }
        {^buffer_(\w+)$} {
            return [pick_one $buffers [lindex $match 1] "[lindex $match 1] output buffer"]
        }
    }
    error "unknown macro role $role in MACRO_PLAN"
}
set plan {}
foreach {row column role} $::env(MACRO_PLAN) {
    lappend plan $row $column [plan_instance $role]
}
if {$macro_count != [llength $plan] / 3} {
    error "the design has $macro_count macros, the plan places [expr {[llength $plan] / 3}]"
}

# Take each column as wide as its widest macro and share the spare width evenly between the
# six gaps, so that no channel is narrower than the planned one.
set channel $::env(MACRO_CHANNEL)
set column_width [dict create]
foreach {row column name} $plan {
    set width [um [[[$block findInst $name] getMaster] getWidth]]
    if {![dict exists $column_width $column] || [dict get $column_width $column] < $width} {
        dict set column_width $column $width
    }
}
foreach {column width} $::env(MACRO_SPARE_COLUMNS) {
    dict set column_width $column $width
}
set used_width 0.0
foreach column [dict keys $column_width] {
    set used_width [expr {$used_width + [dict get $column_width $column]}]
}
set columns [dict size $column_width]
set gap [expr {($core_width - $used_width) / ($columns + 1)}]
if {$gap < $channel} {
    error [format "column gaps of %.1f um are under the %.0f um channel" $gap $channel]
}
set column_offset [dict create]
set x $gap
foreach column [lsort -integer [dict keys $column_width]] {
    dict set column_offset $column [expr {floor($x / $site_width) * $site_width}]
    set x [expr {$x + [dict get $column_width $column] + $gap}]
}

# Put each macro row's top edges on one line within the tolerance of 0.8 um above a multiple
# of 6.9 um, with every macro's bottom edge on the row grid. The north row hangs one channel
# below the core top and the middle row one channel below the north row, so a taller or
# shorter core changes only the south strip under the macros. Of the aligned pairs of rows,
# take the one that leaves the least height above the two channels.
proc row_heights {row} {
    global plan
    set heights {}
    foreach {plan_row column name} $plan {
        if {$plan_row eq $row} {
            lappend heights [um [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]
        }
    }
    return [lsort -real $heights]
}

# Each row lines up the macros' top edges, or their bottom edges in a row mirrored about the
# x axis, where the macros' own top edges come to lie. That line is held just inside a
# 6.9 um gcell of the global router, 0.8 um above a gcell line for an upright row and 0.8 um
# below one for a mirrored row, so that the gcell holding the pins there lies mostly
# outside the macro. Every macro's bottom edge is on the row grid. The candidates are the
# lines whose row tops stay under the limit, highest first.
proc aligned_lines {core_y0 limit heights orient} {
    global row_height
    set pitch $::env(MACRO_TOP_PITCH)
    set offset $::env(MACRO_TOP_OFFSET)
    set tallest [lindex $heights end]
    set reference [expr {$orient eq "MX" ? 0.0 : [lindex $heights 0]}]
    if {$orient eq "MX"} {
        set offset [expr {$pitch - $offset}]
    }
    set lines {}
    set row [expr {int(floor(($limit - $tallest - $core_y0) / $row_height + 1e-9))}]
    if {$orient ne "MX"} {
        set row [expr {int(floor(($limit - $reference - $core_y0) / $row_height + 1e-9))}]
    }
    for {set step 0} {$step < $::env(MACRO_TOP_SEARCH_ROWS)} {incr step; incr row -1} {
        set line [expr {$core_y0 + $row * $row_height + $reference}]
        set residue [expr {$line - $offset - $pitch * round(($line - $offset) / $pitch)}]
        if {abs($residue) > $::env(MACRO_TOP_TOLERANCE)} {
            continue
        }
        set on_grid 1
        if {$orient ne "MX"} {
            foreach height $heights {
                set rows [expr {($line - $height - $core_y0) / $row_height}]
                if {abs($rows - round($rows)) > 1e-6} {
                    set on_grid 0
                }
            }
        }
        if {$on_grid} {
            lappend lines $line
        }
    }
    return $lines
}

# top and bottom of a row placed on a line
proc row_span {line heights orient} {
    if {$orient eq "MX"} {
        return [list [expr {$line + [lindex $heights end]}] $line]
    }
    return [list $line [expr {$line - [lindex $heights end]}]]
}

set north_heights [row_heights north]
set middle_heights [row_heights middle]
set orient [dict create north R0 middle $::env(MIDDLE_ROW_ORIENT)]
set row_channel $::env(MACRO_ROW_CHANNEL)
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set core_y1 [expr {$margin_y + $core_height}]
set best_loss ""
foreach north [aligned_lines $margin_y [expr {$core_y1 - $channel}] $north_heights R0] {
    lassign [row_span $north $north_heights R0] north_top north_bottom
    set middle_limit [expr {$north_bottom - $row_channel}]
    set middle [lindex [aligned_lines $margin_y $middle_limit $middle_heights \
        [dict get $orient middle]] 0]
    if {$middle eq ""} {
        continue
    }
    lassign [row_span $middle $middle_heights [dict get $orient middle]] middle_top middle_bottom
    set loss [expr {($core_y1 - $channel - $north_top) + ($middle_limit - $middle_top)}]
    if {$best_loss eq "" || $loss < $best_loss - 1e-6} {
        set best_loss $loss
        set best [list $north $middle]
    }
}
if {$best_loss eq ""} {
    error "no aligned macro rows fit the core"
}
lassign $best north_line middle_line
lassign [row_span $north_line $north_heights R0] north_top north_bottom
lassign [row_span $middle_line $middle_heights [dict get $orient middle]] middle_top middle_bottom

# Keep the core origin on the site and row grid, so that cell pins stay on the tracks.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
set south_strip [expr {$middle_bottom - $channel - $core_y0}]
puts [format "Core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
    $core_width $core_height $core_x0 $core_y0 $die_width $die_height]
puts [format "North row top %.2f um, middle row top %.2f um, %.1f um above the channels,\
    south strip %.1f um" $north_top $middle_top $best_loss $south_strip]
if {$south_strip < $::env(SOUTH_STRIP_MIN)} {
    error [format "south strip of %.1f um is under %.0f um" $south_strip $::env(SOUTH_STRIP_MIN)]
}

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# place the macros fixed, the middle row mirrored if so set
set row_line [dict create north $north_line middle $middle_line]
set macro_lines {}
foreach {row column name} $plan {
    set inst [$block findInst $name]
    set height [um [[$inst getMaster] getHeight]]
    set x [expr {$core_x0 + [dict get $column_offset $column]}]
    set y [expr {[dict get $orient $row] eq "MX" ? [dict get $row_line $row] \
        : [dict get $row_line $row] - $height}]
    $inst setOrient [dict get $orient $row]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend macro_lines [format "%-6s %d %9.2f %9.2f %-2s %s" $row $column $x $y \
        [dict get $orient $row] $name]
}

# Cover the channel on each side of every macro with a soft blockage, to keep the placer
# from packing the channel mouths, which global routing then cannot pass. Along the north and
# south edges, where the pins are, the blockage is only as deep as PIN_EDGE_BLOCKAGE, so the
# logic that drives the pins can sit beside them.
set blockages 0
set edge_depth $::env(PIN_EDGE_BLOCKAGE)
foreach {row column name} $plan {
    set box [[$block findInst $name] getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set sides [list \
        [list [expr {$x0 - $channel}] [expr {$y0 - $edge_depth}] $x0 [expr {$y1 + $edge_depth}]] \
        [list $x1 [expr {$y0 - $edge_depth}] [expr {$x1 + $channel}] [expr {$y1 + $edge_depth}]]]
    if {$edge_depth > 0} {
        lappend sides [list $x0 [expr {$y0 - $edge_depth}] $x1 $y0] \
            [list $x0 $y1 $x1 [expr {$y1 + $edge_depth}]]
    }
    foreach side $sides {
        lassign $side bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, $core_x0)}]
        set by0 [expr {max($by0, $core_y0)}]
        set bx1 [expr {min($bx1, $core_x1)}]
        set by1 [expr {min($by1, $core_y1)}]
        set blockage [odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]]
        $blockage setSoft
        incr blockages
    }
}
puts "Placed [expr {[llength $plan] / 3}] macros with $blockages soft channel blockages"

# pins
suppress_message PPL 70
source [file dirname [info script]]/pins.tcl
unsuppress_message PPL 70

# Cut the rows under the macros and place taps, close enough that every cell, also in the
# short rows beside a macro, lies within 15 um of a tap on both wells.
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(ROW_HALO) -halo_width_y $::env(ROW_HALO)

# Keep the hand-built clock gates and selects as they are.
set untouched 0
foreach inst [$block getInsts] {
    foreach pattern $::env(DONT_TOUCH_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr untouched
        }
    }
}
puts "Marked $untouched clock cells dont_touch"

# record the outline
set record [open $reports/floorplan.txt w]
puts $record [format "synth_cell_count %d" $cell_count]
puts $record [format "synth_cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $record [format "core_size_um %.2f %.2f" $core_width $core_height]
puts $record [format "die_size_um %.2f %.2f" $die_width $die_height]
puts $record [format "starting_utilization_pct %.2f" $start_utilization]
puts $record [format "column_gap_um %.2f" $gap]
puts $record [format "north_top_um %.2f" $north_top]
puts $record [format "middle_top_um %.2f" $middle_top]
puts $record [format "row_channel_um %.2f" [expr {$north_bottom - $middle_top}]]
puts $record [format "middle_row_orient %s" [dict get $orient middle]]
puts $record [format "south_strip_um %.1f" $south_strip]
puts $record "macros"
foreach line $macro_lines {
    puts $record "  $line"
}
close $record
puts [join $macro_lines \n]

save_stage $out/2_1_floorplan.odb
