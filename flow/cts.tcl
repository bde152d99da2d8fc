# Clock tree
source [file dirname [info script]]/common.tcl

open_stage $out/4_3_detail_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc centre_of {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre_of [[$iterm getInst] getBBox]]
    }
    return [list [um $x] [um $y]]
}

# Return the cells that drive only members, so that a controller moves with the gates that
# flat synthesis left without its name.
proc feeders_of {members} {
    set inside [dict create]
    foreach inst $members {
        dict set inside [$inst getName] 1
    }
    set found {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach source [$net getITerms] {
                set driver [$source getInst]
                if {![$source isOutputSignal] || [dict exists $inside [$driver getName]]
                        || [[$driver getMaster] isBlock] || [$driver isFixed]} {
                    continue
                }
                set private 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                            set private 0
                        }
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set private 0
                    }
                }
                if {$private} {
                    dict set inside [$driver getName] 1
                    lappend found $driver
                }
            }
        }
    }
    return $found
}

# Place each root controller beside its clock pin, keeping its own layout. Placement by
# wirelength pulls a controller towards its sinks, up to 1 mm from the pin, which the
# insertion delay cannot afford.
set controllers {occ_samp clk_samp occ_sub clk_sub aclk_select aclk}
foreach {controller port} $controllers {
    lassign [centre_of [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] port_x port_y
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $controller.* [$inst getName]]} {
            lappend members $inst
        }
    }
    for {set depth 0} {$depth < 3} {incr depth} {
        lappend members {*}[feeders_of $members]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre_of [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dx [expr {$port_x - $sum_x / [llength $members]}]
    set dy [expr {$port_y + 20.0 - $sum_y / [llength $members]}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [dbu $dx]}] [expr {max([$core yMin], $y + [dbu $dy])}]
    }
    puts [format "Moved %s (%d cells) by %.1f %.1f um to its pin %s" $controller \
        [llength $members] $dx $dy $port]
}

# Clock each controller's own registers through a clock buffer, so that no port drives a
# register without a tree between. The clock gate stays on the pin itself.
foreach {controller port} $controllers {
    set pin_net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$pin_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
            lappend loads $iterm
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] \
        ${controller}_register_clock_buffer]
    set net [odb::dbNet_create $block ${controller}_register_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [dbu [expr {$sum_x / [llength $loads]}]] [dbu [expr {$sum_y / [llength $loads]}]]
    $buffer setPlacementStatus PLACED
    puts "Clocked [llength $loads] registers of $controller through [$buffer getName]"
}

# Buffer each functional clock pin, which meets the clock gate and the select of its
# controller as well as the register buffer.
foreach {controller port} $controllers {
    set bterm [$block findBTerm $port]
    set pin_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] ${port}_port_buffer]
    set net [odb::dbNet_create $block ${port}_buffered]
    $net setSigType CLOCK
    foreach iterm [$pin_net getITerms] {
        set inst [$iterm getInst]
        set untouched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $untouched
    }
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    lassign [centre_of [[lindex [$bterm getBPins] 0] getBBox]] port_x port_y
    $buffer setLocation [dbu $port_x] [expr {[$core yMin] + [dbu 5]}]
    $buffer setPlacementStatus PLACED
}

# keep trunk cells out of the macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[um [$box xMin]] - 4}] [expr {[um [$box yMin]] - 4}] \
            [expr {[um [$box xMax]] + 4}] [expr {[um [$box yMax]] + 4}]]
    }
}

proc free_point {x y} {
    global macro_boxes core
    set x [expr {min(max($x, [um [$core xMin]] + 5), [um [$core xMax]] - 5)}]
    set y [expr {min(max($y, [um [$core yMin]] + 3), [um [$core yMax]] - 3)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# trunk cells and nets
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_cells {}
set trunk_nets {}
set serial 0

proc new_net {name} {
    global block trunk_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend trunk_nets $net
    return $net
}

proc add_inverter {name input output x y} {
    global block trunk_master trunk_cells
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [dbu [expr {$x - [um [$trunk_master getWidth]] / 2}]] \
        [dbu [expr {$y - [um [$trunk_master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    return $inst
}

# A repeater is a pair of inverters side by side, the second driving the wire.
proc add_repeater {prefix input x y} {
    global serial
    set middle [new_net ${prefix}_[incr serial]]
    set output [new_net ${prefix}_[incr serial]]
    add_inverter ${prefix}_inverter_[incr serial] $input $middle [expr {$x - 3}] $y
    add_inverter ${prefix}_inverter_[incr serial] $middle $output [expr {$x + 3}] $y
    return $output
}

# Run a wire from one point to another, vertical leg first, with a repeater wherever the run
# would exceed the segment length. A clkinv_16 drives 1.7 mm of met3 with an edge of about
# 0.45 ns at the slow corner, the slowest edge that the trunk allows itself.
set segment_length 1700.0

proc run_wire {prefix net from to} {
    global segment_length
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {int(ceil($length / $segment_length)) - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
        set run [expr {$length * $step / ($repeaters + 1)}]
        if {$run <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $run : -$run)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($run - abs($y1 - $y0))}]
            set y $y1
        }
        set net [add_repeater $prefix $net $x $y]
    }
    return $net
}

# Split the registers into taps of about tap_size each by k-means on their locations, and
# halve any tap of more than half as many again. Such a tap gets a leaf tree of two levels,
# and a larger one a third level for part of its registers.
set tap_size 100

proc cluster {points count} {
    set sorted [lsort -real -index 1 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set seed [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $seed 0 1]
    }
    for {set round 0} {$round < 30} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e18
            set index 0
            foreach centre $centres {
                lassign $centre centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved 0
        set index 0
        foreach group $groups {
            if {[llength $group]} {
                set centre [centroid $group]
                if {$centre ne [lindex $centres $index]} {
                    set moved 1
                }
                lset centres $index $centre
            }
            incr index
        }
        if {!$moved} {
            break
        }
    }
    set clusters {}
    foreach centre $centres group $groups {
        if {[llength $group]} {
            lappend clusters [list {*}$centre $group]
        }
    }
    return $clusters
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Group the taps under hubs with at most node_fanout children to a node and the fewest
# levels, splitting each set across its longer side.
set node_fanout 6

proc split_taps {taps count} {
    if {$count <= 1} {
        return [list $taps]
    }
    set xs [lmap tap $taps {lindex $tap 0}]
    set ys [lmap tap $taps {lindex $tap 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $taps]
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
    return [concat [split_taps [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_taps [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc group_taps {taps} {
    global node_fanout
    set count [llength $taps]
    if {$count <= $node_fanout} {
        return [lmap tap $taps {list tap $tap}]
    }
    set levels [expr {int(ceil(log($count) / log($node_fanout) - 1e-9))}]
    set groups [expr {int(ceil($count / pow($node_fanout, $levels - 1)))}]
    set children {}
    foreach part [split_taps $taps $groups] {
        if {[llength $part] == 1} {
            lappend children [list tap [lindex $part 0]]
        } elseif {[llength $part] > 1} {
            lappend children [list hub [centroid $part] $part]
        }
    }
    return $children
}

# Build a node: an inverter for every three children takes the input, and one inverter for
# each child drives the wire to it. The wire to a tap is the tap net. Three loads keep the
# input inverter fast behind a long wire with a slow edge.
set tap_nets {}
set balance_taps {}
set gate_hubs [dict create]

proc build_node {prefix input location children} {
    global serial tap_nets last_hubs balance_taps balance_group
    lassign $location x y
    if {[lsearch -exact -index 0 $children hub] < 0} {
        lappend last_hubs [list $x $y $input]
    }
    set offset 6
    set index 0
    foreach child $children {
        if {$index % 3 == 0} {
            set middle [new_net ${prefix}_[incr serial]]
            add_inverter ${prefix}_inverter_[incr serial] $input $middle [expr {$x + $offset}] $y
            set offset [expr {$offset + 6}]
        }
        incr index
        set output [new_net ${prefix}_[incr serial]]
        add_inverter ${prefix}_inverter_[incr serial] $middle $output [expr {$x + $offset}] $y
        set offset [expr {$offset + 6}]
        lassign $child kind data members
        if {$kind eq "tap"} {
            lassign $data tap_x tap_y sinks
            set tap_net [run_wire $prefix $output $location [list $tap_x $tap_y]]
            foreach sink $sinks {
                [lindex $sink 2] connect $tap_net
            }
            lappend tap_nets $tap_net
            lappend balance_taps $balance_group $tap_net
        } elseif {$kind eq "gates"} {
            lassign $data gate_x gate_y sinks
            set gate_net [run_wire $prefix $output $location [list $gate_x $gate_y]]
            foreach sink $sinks {
                [lindex $sink 2] connect $gate_net
                lappend tap_nets [[[[lindex $sink 2] getInst] findITerm GCLK] getNet]
            }
            lappend balance_taps $balance_group $gate_net
        } else {
            set net [run_wire $prefix $output $location $data]
            build_node $prefix $net $data [group_taps $members]
        }
    }
}

# trunk of each domain, from the select of its controller to its taps
foreach {controller port} $controllers {
    set balance_group [expr {$port eq "aclk" ? "clk_samp" : $port}]
    set select [$block findInst $controller.u_select.u_nand_out]
    set root_net [[$select findITerm Y] getNet]
    set registers {}
    set macro_taps {}
    set gate_groups [dict create]
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [list {*}[pin_location $iterm] $iterm]
        set inst [$iterm getInst]
        if {[is_register_gate $inst]} {
            dict lappend gate_groups [[[$inst findITerm GATE] getNet] getName] $sink
        } elseif {[[$inst getMaster] isBlock] || [is_macro_gate $inst]} {
            lappend macro_taps [list {*}[lrange $sink 0 1] [list $sink]]
        } else {
            lappend registers $sink
        }
    }

    set tap_sinks [concat $registers {*}[dict values $gate_groups]]
    foreach tap $macro_taps {
        lappend tap_sinks {*}[lindex $tap 2]
    }
    foreach sink $tap_sinks {
        set inst [[lindex $sink 2] getInst]
        set untouched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [lindex $sink 2] disconnect
        $inst setDoNotTouch $untouched
    }
    set count [expr {max(1, round([llength $registers] / double($tap_size)))}]
    set taps {}
    set pending [cluster $registers $count]
    while {[llength $pending]} {
        set pending [lassign $pending tap]
        if {[llength [lindex $tap 2]] > 1.5 * $tap_size} {
            lappend pending {*}[cluster [lindex $tap 2] 2]
        } else {
            lappend taps $tap
        }
    }
    puts [format "%s: %d registers in %d taps, %d macro clock pins" $port \
        [llength $registers] [llength $taps] [llength $macro_taps]]

    # Give the register clock gates that have an enable of their own a branch from the root,
    # one for the gates of each generate loop. The branch comes out early and is padded to
    # the other taps like a register tap. On a hub input such gates came out 0.4 ns earlier
    # than the hub's own taps, which the hub input cannot be padded for, and their load and
    # wire slowed that hub's taps by 0.4 ns, to which every other tap was then padded.
    set shared_gates [dict create]
    set branches [dict create]
    dict for {enable sinks} $gate_groups {
        if {[llength $sinks] > 1} {
            dict set shared_gates $enable $sinks
            continue
        }
        set gate_name [[[lindex $sinks 0 2] getInst] getName]
        dict lappend branches [regsub -all {\\?\[[0-9]+\\?\]} $gate_name ""] [lindex $sinks 0]
    }
    set children [group_taps $taps]
    dict for {loop sinks} $branches {
        lappend children [list gates [list {*}[centroid $sinks] $sinks]]
    }

    set root [centre_of [$select getBBox]]
    set last_hubs {}
    build_node ${port}_trunk $root_net [list [expr {[lindex $root 0] + 8}] [lindex $root 1]] \
        $children
    dict for {loop sinks} $branches {
        lassign [centroid $sinks] branch_x branch_y
        puts [format "Hung %d register clock gates of %s on a branch of their own, %.0f um from the root" \
            [llength $sinks] $loop [expr {abs($branch_x - [lindex $root 0]) + abs($branch_y - [lindex $root 1])}]]
    }

    # Hang each macro clock pin on the nearest hub of the last level, through an inverter of
    # its own beside the hub's, so that the macros add one load to the hub's input. A
    # repeater at the pin keeps the edge there sharp, and a clock gate beside the pin takes
    # the repeater's place.
    set macro_hubs [dict create]
    foreach tap $macro_taps {
        lassign $tap pin_x pin_y members
        set nearest [lindex [lsort -real -index 0 [lmap hub $last_hubs {
            list [expr {abs([lindex $hub 0] - $pin_x) + abs([lindex $hub 1] - $pin_y)}] {*}$hub
        }]] 0]
        lassign $nearest distance hub_x hub_y hub_net
        if {![dict exists $macro_hubs $hub_net]} {
            set middle [new_net ${port}_trunk_[incr serial]]
            add_inverter ${port}_trunk_inverter_[incr serial] $hub_net $middle \
                $hub_x [expr {$hub_y + 3}]
            dict set macro_hubs $hub_net $middle
        }
        set output [new_net ${port}_trunk_[incr serial]]
        add_inverter ${port}_trunk_inverter_[incr serial] [dict get $macro_hubs $hub_net] $output \
            [expr {$hub_x + 6}] [expr {$hub_y + 3}]
        set net [run_wire ${port}_trunk $output [list $hub_x $hub_y] [list $pin_x $pin_y]]
        set sink_pin [lindex $members 0 2]
        set inst [$sink_pin getInst]
        if {[is_macro_gate $inst]} {
            set tap_net $net
        } else {
            set tap_net [add_repeater ${port}_trunk $net $pin_x $pin_y]
        }
        set untouched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $sink_pin connect $tap_net
        $inst setDoNotTouch $untouched
        lappend balance_taps $balance_group $tap_net
    }

    # Hang the register clock gates of each enable on the input of the nearest hub of the
    # last level, in place of the hub's inverter pair. A gate and the leaf tree under it then
    # take about as long as the pair and a leaf tree. Behind a pair of their own, the gated
    # registers came out 0.58 ns later than the rest of clk_samp, and every other tap was
    # padded to them.
    dict for {enable sinks} $shared_gates {
        lassign [centroid $sinks] group_x group_y
        set nearest [lindex [lsort -real -index 0 [lmap hub $last_hubs {
            list [expr {abs([lindex $hub 0] - $group_x) + abs([lindex $hub 1] - $group_y)}] {*}$hub
        }]] 0]
        set hub_net [lindex $nearest 3]
        foreach sink $sinks {
            set gate [[lindex $sink 2] getInst]
            [lindex $sink 2] connect $hub_net
            lappend tap_nets [[$gate findITerm GCLK] getNet]
        }
        if {![dict exists $gate_hubs $hub_net]} {
            dict set gate_hubs $hub_net 1
            lappend balance_taps $balance_group $hub_net
        }
        puts [format "Hung %d register clock gates on hub net %s, %.0f um from their centre" \
            [llength $sinks] [$hub_net getName] [lindex $nearest 0]]
    }
}

# Run scan_clk east along the south edge past the three selects: one inverter at the pin and
# one just west of the first select, so that every select sees the clock upright. The
# selects are dont_touch, so the flag is lifted while their scan_clk pins move.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
$scan_net setSigType CLOCK
set loads {}
foreach iterm [$scan_net getITerms] {
    lappend loads [list {*}[pin_location $iterm] $iterm]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
}
set loads [lsort -real -index 0 $loads]
lassign [centre_of [[lindex [$scan_port getBPins] 0] getBBox]] port_x port_y
set last [list [expr {$port_x + 12}] $port_y]
set net [new_net scan_clk_trunk_[incr serial]]
add_inverter scan_clk_trunk_inverter_[incr serial] $scan_net $net {*}$last
lassign [lindex $loads 0] first_x first_y
while {$first_x - 20 - [lindex $last 0] > $segment_length} {
    set last [list [expr {[lindex $last 0] + $segment_length}] $first_y]
    set net [add_repeater scan_clk_trunk $net {*}$last]
}
set output [new_net scan_clk_trunk_[incr serial]]
set last [list [expr {$first_x - 20}] $first_y]
add_inverter scan_clk_trunk_inverter_[incr serial] $net $output {*}$last
set net $output
foreach load $loads {
    lassign $load x y iterm
    while {$x - [lindex $last 0] > $segment_length} {
        set last [list [expr {[lindex $last 0] + $segment_length}] $y]
        set net [add_repeater scan_clk_trunk $net {*}$last]
    }
    $iterm connect $net
    [$iterm getInst] setDoNotTouch 1
}
puts "Built [llength $trunk_cells] trunk inverters on [llength $trunk_nets] nets"

# Legalize the trunk, then fix it and the root cells, because the tree builder moves the
# drivers of the nets that it is given.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
foreach {controller port} $controllers {
    foreach inst [$block getInsts] {
        if {[string match $controller.u_select.* [$inst getName]]
                || [$inst getName] eq "$controller.u_gate.u_cell"} {
            $inst setPlacementStatus FIRM
        }
    }
}

# double width and spacing on the trunk, clock nets on met3 and met4
create_ndr -name clock_trunk \
    -width {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6} \
    -spacing {li1 0.17 met1 0.14 met2 0.14 met3 0.6 met4 0.6 met5 1.6}
foreach net $trunk_nets {
    if {$net ni $tap_nets} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)

# Build the leaf trees under the taps. The taps are balanced below, so the tree builder's
# dummy loads would only add capacitance.
# Pass the names as plain text, since a list would brace those with escaped brackets.
clock_tree_synthesis -clk_nets [join [lmap net $tap_nets {$net getName}] " "] -sink_clustering_enable \
    -apply_ndr none -dont_use_dummy_load -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_buffer [lindex $::env(CTS_BUFFERS) 0]

# Time the built tree. The port budgets now count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source [file dirname [info script]]/clock_balance.tcl
load_clock_pins

# The tree builder puts a clkbuf_16 at the root of each leaf tree, and a level below it in
# a large or wide tap, each about 0.45 ns. A trunk inverter can drive the level below
# itself, so take out every buffer that drives no register. A tap whose driver would then
# have an edge slower than driver_slew gets its buffers back.

proc upper_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set leaf 0
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [is_clock_pin $load]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend found $inst
        }
    }
    return $found
}

set held {}
set removed 0
for {set round 1} {$round <= 3} {incr round} {
    set taken [dict create]
    foreach net $tap_nets {
        if {$net in $held} {
            continue
        }
        foreach buffer [upper_buffers $net] {
            set output [[$buffer findITerm X] getNet]
            set loads [lmap iterm [$output getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            dict lappend taken $net [list [$buffer getName] [$buffer getMaster] \
                [$buffer getLocation] [$output getName] $loads]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
    if {[dict size $taken] == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {net records} $taken {
        if {[edge_of $net] <= $driver_slew} {
            incr removed [llength $records]
            continue
        }
        lappend held $net
        foreach record $records {
            lassign $record name master location output_name loads
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $output_name]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
        }
    }
}
puts "Removed $removed upper leaf tree buffers, kept them in [llength $held] taps"

# Split each leaf buffer whose registers see an edge slower than leaf_slew at the slow
# corner into two, one for each half of its registers. With 0.2 ns here, 20 clock pins of
# the routed design saw up to 0.19 ns at the typical corner, over the 0.15 ns allowed.
set leaf_slew 0.15
set split 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set slow_leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set sinks {}
        set slew 0.0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
                set pin [sta_pin $iterm]
                set slew [expr {max($slew, [get_property $pin slew_max_rise], \
                    [get_property $pin slew_max_fall])}]
                lappend sinks [list {*}[pin_location $iterm] $iterm]
            }
        }
        if {$slew > $leaf_slew && [llength $sinks] > 1} {
            lappend slow_leaves [list $inst $sinks]
        }
    }
    foreach leaf $slow_leaves {
        lassign $leaf inst sinks
        lassign [cluster $sinks 2] first second
        set twin [odb::dbInst_create $block [$inst getMaster] clock_leaf_[incr serial]]
        set output [odb::dbNet_create $block clock_leaf_[incr serial]]
        $output setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $output
        foreach {part buffer} [list $first $inst $second $twin] {
            lassign $part x y members
            $buffer setLocation [dbu $x] [dbu $y]
            $buffer setPlacementStatus PLACED
        }
        foreach sink [lindex $second 2] {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $output
        }
        incr split
    }
    if {[llength $slow_leaves] == 0} {
        break
    }
}
puts "Split $split slow leaf buffers"

balance_clock_taps $balance_taps placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
connect_supplies
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt

# Hold the trunk while the repairs run. scan_clk is constant in the functional constraints,
# so its trunk would otherwise count as data.
foreach net $trunk_nets {
    $net setDoNotTouch 1
}

# Repair the nets that the moved controllers stretched. The test pins are freed as for the
# placement repair, because the repair skips nets that case analysis holds constant.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
foreach net $trunk_nets {
    $net setDoNotTouch 0
}

# legalize the repairs
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies

# Tabulate the worst slack of each path group at both corners.
estimate_parasitics -placement
set report [open $reports/cts_timing.txt w]
puts $report "Clock tree timing, parasitics estimated from placement"
foreach min_max {max min} {
    foreach scene {slow fast} {
        foreach group [lsort [sta::path_group_names]] {
            set paths [find_timing_paths -path_delay $min_max -scenes $scene \
                -path_group [list $group]]
            if {[llength $paths] == 0} {
                continue
            }
            set line [format "%-12s %-4s %-5s worst slack %8.3f ns" $group $min_max $scene \
                [expr {[[lindex $paths 0] slack] * 1e9}]]
            puts $report $line
            puts $line
        }
    }
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_design_rules.txt
report_design_area

save_stage $out/5_1_cts.odb
