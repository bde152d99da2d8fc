# Floorplan and scan check
source [file dirname [info script]]/../flow/common.tcl

set check_db $::env(CHECK_DB)
puts "Checking $check_db"
read_db $check_db
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc record_value {key} {
    global reports
    set record [open $reports/floorplan.txt]
    set text [read $record]
    close $record
    if {![regexp -line "^$key (.*)$" $text -> value]} {
        error "$key is missing from $reports/floorplan.txt"
    }
    return $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# starting utilization: synthesized cells and macros over the core
set target $::env(CORE_UTILIZATION)
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend macros $inst
    }
}
# The core is held at the outline of the RTL freeze, so a later netlist may fill it up to
# one point more than the setting that sized it.
set synth_area [record_value synth_cell_area_um2]
set utilization [expr {100.0 * ($synth_area + $macro_area) / ($core_width * $core_height)}]
lassign $::env(CORE_SIZE) held_width held_height
if {$target != 46} {
    fail [format "utilization setting %s%%, target 46%%" $target]
} elseif {abs($core_width - $held_width) > 0.005 || abs($core_height - $held_height) > 0.005} {
    fail [format "core %.2f x %.2f um, not the held %s um" $core_width $core_height $::env(CORE_SIZE)]
} elseif {$utilization < $target - 0.5 || $utilization > $target + 1.0} {
    fail [format "starting utilization %.2f%% outside %.1f%% to %.1f%%" $utilization [expr {$target - 0.5}] [expr {$target + 1.0}]]
} else {
    pass [format "starting utilization %.2f%% of the held core" $utilization]
}

# aspect
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 2.0) > 0.01} {
    fail [format "core aspect %.3f, target 2" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# macros: orientation, channels to the core edge and to each other
set channel 60.0
if {$::env(MACRO_CHANNEL) < $channel} {
    fail "channel setting $::env(MACRO_CHANNEL) um is under $channel um"
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}
# the plan's macro table: row, column start (um) and orientation of each macro
set planned {
    u_sample_path.u_coef_bank.u_bank0.u_macro          north   73.60 R0
    u_sample_path.u_coef_bank.u_bank1.u_macro          middle  73.60 MX
    u_subband_path.u_histogram_usb_re.u_sram.u_macro   north 1160.12 R0
    u_subband_path.u_histogram_usb_im.u_sram.u_macro   north 1703.38 R0
    u_subband_path.u_buffer_usb.u_sram.u_macro         north 2246.64 R0
    u_subband_path.u_histogram_lsb_re.u_sram.u_macro   middle 1160.12 MX
    u_subband_path.u_histogram_lsb_im.u_sram.u_macro   middle 1703.38 MX
    u_subband_path.u_buffer_lsb.u_sram.u_macro         middle 2246.64 MX
}
set planned_orient [dict create]
set plan_errors 0
foreach {name row column orient} $planned {
    dict set planned_orient $name $orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "planned macro $name is missing"
        incr plan_errors
        continue
    }
    dict set planned_row $name $row
    if {abs([um [[$inst getBBox] xMin]] - $column) > 0.01} {
        fail [format "%s starts at x = %.2f um, planned %.2f um" $name [um [[$inst getBBox] xMin]] $column]
        incr plan_errors
    }
}

# rows: the north row shares one top line, the mirrored middle row one bottom line, and
# the rows stand at least 110 um apart; column 2 holds no macro
set north_tops {}
set middle_bottoms {}
foreach {name row column orient} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {$row eq "north"} {
        lappend north_tops [[$inst getBBox] yMax]
    } else {
        lappend middle_bottoms [[$inst getBBox] yMin]
    }
}
if {[llength [lsort -unique $north_tops]] > 1 || [llength [lsort -unique $middle_bottoms]] > 1} {
    fail "the north row's tops or the middle row's bottoms are not on one line"
    incr plan_errors
}
set row_gap ""
foreach {name row column orient} $planned {
    set upper [$block findInst $name]
    if {$row ne "north" || $upper eq "NULL"} {
        continue
    }
    foreach {other other_row other_column other_orient} $planned {
        set lower [$block findInst $other]
        if {$other_row ne "middle" || $other_column != $column || $lower eq "NULL"} {
            continue
        }
        set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        set row_gap [expr {$row_gap eq "" ? $gap : min($row_gap, $gap)}]
    }
}
if {$row_gap eq "" || $row_gap < 110.0 - 1e-3} {
    fail "the rows stand $row_gap um apart, planned at least 110 um"
    incr plan_errors
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMax]] > 616.86 && [um [$box xMin]] < 616.86 + 479.78} {
        fail "[$inst getName] stands in column 2, which the plan keeps free"
        incr plan_errors
    }
    if {![dict exists $planned_orient [$inst getName]]} {
        fail "[$inst getName] is not in the plan's macro table"
        incr plan_errors
        dict set planned_orient [$inst getName] R0
    }
}
if {$plan_errors == 0} {
    pass [format "macros in the planned rows and columns, rows %.1f um apart, column 2 free" $row_gap]
}

set orientation_errors 0
set channel_errors 0
foreach inst $macros {
    set name [$inst getName]
    set expected [dict get $planned_orient $name]
    if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
        fail "$name is [$inst getOrient], [$inst getPlacementStatus], expected $expected and fixed"
        incr orientation_errors
    }
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    foreach edge $edges {
        if {[um $edge] < $channel - 1e-3} {
            fail [format "%s lies %.2f um from the core edge" $name [um $edge]]
            incr channel_errors
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {[um [expr {max($dx, $dy)}]] < $channel - 1e-3} {
            fail [format "%s and %s are %.2f um apart" $name [$other getName] [um [expr {max($dx, $dy)}]]]
            incr channel_errors
        }
    }
}
if {$orientation_errors == 0} {
    pass "[llength $macros] macros fixed, the north row R0 and the middle row MX"
}
if {$channel_errors == 0} {
    pass "$channel um channels around every macro"
}

# Check that soft blockages cover the ring around each macro, by sampling points along it.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
proc covered {x y} {
    global soft
    foreach box $soft {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
set uncovered 0
set step [dbu 10]
set reach [dbu [expr {$channel - 1}]]
set edge_reach [dbu 14]
foreach inst $macros {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        foreach y [list [expr {[$box yMin] - $edge_reach}] [expr {[$box yMax] + $edge_reach}]] {
            if {![covered $x $y]} {
                incr uncovered
            }
        }
    }
    for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
        foreach x [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]] {
            if {![covered $x $y]} {
                incr uncovered
            }
        }
    }
}
# The pin edges keep only a 15 um strip, so the logic that drives the pins can reach them.
set blocked_front 0
set front [dbu 16]
foreach inst $macros {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        foreach y [list [expr {[$box yMin] - $front}] [expr {[$box yMax] + $front}]] {
            if {[covered $x $y]} {
                incr blocked_front
            }
        }
    }
}
if {[llength $soft] == 0 || $uncovered > 0} {
    fail "[llength $soft] soft blockages leave $uncovered channel points uncovered"
} elseif {$blocked_front > 0} {
    fail "soft blockages reach $blocked_front points 16 um in front of the pin edges"
} else {
    pass "[llength $soft] soft blockages cover every side channel, and the pin edges 15 um deep"
}

# pin sides and order
proc ports_of {bases} {
    set names {}
    foreach base $bases {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] && $bus eq $base} {
                lappend bits [list $index $name]
            }
        }
        if {[llength $bits] == 0} {
            error "no port $base"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

set south [ports_of {
    in_i_valid in_i_re in_i_im in_q_valid in_q_re in_q_im in_epoch clk_samp samp_rst_n
    aclk aresetn
    s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
    s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
    s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
    clk_sub sub_rst_n
    fmt_usb_valid fmt_usb_data fmt_usb_epoch fmt_usb_credit
    fmt_lsb_valid fmt_lsb_data fmt_lsb_epoch fmt_lsb_credit fmt_ready
}]
set west [ports_of {scan_clk scan_en test_mode scan_in scan_out}]

proc check_side {names side layer} {
    global die
    set previous ""
    set errors 0
    foreach name $names {
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_layer [[$box getTechLayer] getName]
        if {$side eq "south"} {
            set on_edge [expr {[$box yMin] == [$die yMin]}]
            set position [$box xMin]
        } else {
            set on_edge [expr {[$box xMin] == [$die xMin]}]
            set position [$box yMin]
        }
        if {!$on_edge || $pin_layer ne $layer} {
            fail "$name is on $pin_layer, not on the $side edge on $layer"
            incr errors
        }
        if {$previous ne "" && $position <= $previous} {
            fail "$name is out of order on the $side edge"
            incr errors
        }
        set previous $position
    }
    return $errors
}

if {[check_side $south south $::env(SOUTH_PIN_LAYER)] == 0} {
    pass "[llength $south] ports on the south edge in order"
}
if {[check_side $west west $::env(WEST_PIN_LAYER)] == 0} {
    pass "[llength $west] ports on the west edge in order"
}
set placed_ports [expr {[llength $south] + [llength $west]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        incr signal_ports
    }
}
if {$signal_ports != $placed_ports} {
    fail "$signal_ports signal ports, $placed_ports on the planned edges"
}

# scan chains: trace each from scan_in through SCD pins and lockup latches to scan_out
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "port"
        }
        foreach controller {occ_samp occ_sub aclk_select} {
            if {[string match "$controller.*" [$driver getName]]} {
                return $controller
            }
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return "unknown"
}

proc next_element {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SCD" || ([string match *dlxtn* [$master getName]] && $pin eq "D")} {
            lappend found $iterm
        }
    }
    return $found
}

set lengths {}
set chain_errors 0
set stitched 0
set total_lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set flops 0
    set lockups 0
    set domain ""
    set last ""
    set pending_lockup 0
    while {$net ne "NULL"} {
        set next [next_element $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            fail "chain $chain forks at [$net getName]"
            incr chain_errors
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[string match *dlxtn* [[$inst getMaster] getName]]} {
            incr lockups
            set pending_lockup 1
        } else {
            set flop_domain [domain_of $inst]
            if {$domain ne "" && $flop_domain ne $domain && !$pending_lockup} {
                fail "chain $chain passes from $domain to $flop_domain at [$inst getName] without a lockup latch"
                incr chain_errors
            }
            if {$pending_lockup && $flop_domain eq $domain} {
                fail "chain $chain has a lockup latch inside $domain before [$inst getName]"
                incr chain_errors
            }
            set pending_lockup 0
            set domain $flop_domain
            set last $inst
            incr flops
        }
        set net [[$inst findITerm Q] getNet]
    }
    # the chain ends at scan_out, directly or through one buffer
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set reaches 0
    if {$last ne ""} {
        set last_net [[$last findITerm Q] getNet]
        if {$last_net eq $out_net} {
            set reaches 1
        }
        foreach iterm [$last_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] eq $out_net} {
                        set reaches 1
                    }
                }
            }
        }
    }
    if {!$reaches} {
        fail "chain $chain does not reach scan_out\[$chain\]"
        incr chain_errors
    }
    if {$last ne "" && [string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
        fail "chain $chain ends on the synchronizer first stage [$last getName]"
        incr chain_errors
    }
    lappend lengths $flops
    incr stitched $flops
    incr total_lockups $lockups
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1 || $stitched != $scan_flops || $scan_flops == 0} {
    fail "chain lengths {$lengths} hold $stitched of $scan_flops scan flops"
} elseif {$chain_errors == 0} {
    pass "8 chains of $shortest to $longest flops, all $scan_flops scan flops, $total_lockups lockup latches at domain changes"
}

# routing layers: signals up to met4, grid on met4 and met5 over met1 rails
if {$::env(MAX_ROUTING_LAYER) ne "met4" || $::env(MIN_ROUTING_LAYER) ne "met1"} {
    fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected met1 to met4"
} else {
    pass "signal layers met1 to met4 in the flow settings"
}
# Count the straps and rails of the supply nets, leaving out the via stacks and their pads.
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [lsort [dict keys $grid_layers]]
if {$grid_layers ne {met1 met4 met5}} {
    fail "grid on {$grid_layers}, expected met1 rails and met4 and met5 straps"
} else {
    pass "grid on met1 rails and met4 and met5 straps"
}
set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getName] eq "met5"} {
                incr high_wires
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                incr high_wires
            }
        }
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal shapes on met5"
} else {
    pass "no signal wire or pin above met4"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
