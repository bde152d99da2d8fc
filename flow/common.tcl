# Shared flow procedures

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# read the kit and macro abstracts
proc read_abstracts {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_RUN_LEFS) {
        read_lef $lef
    }
}

# Read the corners. The SRAMs have a typical view only, which serves both, and the second
# reading of it only warns that the library exists.
proc read_timing_views {{corners {slow fast}}} {
    define_corners {*}$corners
    suppress_message STA 1140
    foreach corner $corners {
        read_liberty -corner $corner [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
        foreach lib $::env(SRAM_RUN_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    unsuppress_message STA 1140
}

# open a saved stage with its constraints
proc open_stage {odb {with_sdc 1} {corners {slow fast}}} {
    read_timing_views $corners
    read_db $odb
    set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
    if {$with_sdc} {
        read_sdc $::env(SDC_FILE)
        source $::env(WIRE_RC_TCL)
    }
}

# Connect every supply pin. The odb skips dont_touch cells in global connections, so their
# flag is lifted for the moment.
proc connect_supplies {} {
    set untouched {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend untouched $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
}

# Check that every macro is fixed, inside the core, on the site and row grid, and clear of
# the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set errors 0
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "Macro $name is not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Macro $name lies outside the core"
            incr errors
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
                || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
            puts "Macro $name is off the site and row grid"
            incr errors
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "Macro $name overlaps [$other getName]"
                incr errors
            }
        }
        lappend macros $inst
    }
    if {$errors > 0} {
        error "$errors macro placement errors"
    }
    puts "Checked [llength $macros] macros: fixed, inside the core, on the grid, no overlaps"
}

proc save_stage {odb} {
    puts "Writing $odb"
    write_db $odb
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Print the worst and total hold slack at each corner.
proc summarize_hold {title} {
    puts $title
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        set worst [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        puts [format "  %-5s worst slack %8.3f ns  total negative %9.3f ns" $name $worst $total]
    }
}

# a clock gate beside a macro clock pin, which the trunk treats as the pin
proc is_macro_gate {inst} {
    if {![string match *__dlclkp_* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# a clock gate with test enable in front of a group of registers
proc is_register_gate {inst} {
    return [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]]
        && [[$inst findITerm GCLK] getNet] ne "NULL"}]
}

# a clock gate that tap balancing measures through
proc is_tap_gate {inst} {
    return [expr {[is_macro_gate $inst] || [is_register_gate $inst]}]
}
