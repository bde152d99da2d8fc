# Setup slack of the SRAM reads and of the macro clock gates

# usage: READ_DB=... [READ_SPEF=...] [READ_GATES=0] openroad -exit scripts/macro_read_slack.tcl
# Times func at the slow corner, with the SPEF when one is given and placement
# parasitics otherwise. READ_GATES=0 leaves out the gates, for a layout without them.
set libs $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $libs/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_db $::env(READ_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
    read_spef $::env(READ_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

proc worst {paths} {
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    return [format "%7.3f ns  %s -> %s" [expr {[$path slack] * 1e9}] \
        [string map {\\ ""} [get_full_name [get_property $path startpoint]]] \
        [string map {\\ ""} [get_full_name [get_property $path endpoint]]]]
}

# reads from each macro, and the enables of its two gates
set failures 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set name [string map {\\ ""} [get_full_name $macro]]
    set prefix [string range $name 0 [string last . $name]]
    set line [format "%-48s read %s" $name \
        [worst [find_timing_paths -through [get_pins -of_objects $macro -filter "direction == output"] \
            -path_delay max -group_path_count 1]]]
    puts $line
    if {[info exists ::env(READ_GATES)] && !$::env(READ_GATES)} {
        continue
    }
    foreach gate {u_gate0 u_gate1} {
        set pin [get_pins -quiet "${prefix}${gate}.u_cell/GATE"]
        if {[llength $pin] == 0} {
            puts "macro_read_slack: FAIL no gate ${prefix}${gate}"
            incr failures
            continue
        }
        puts [format "%-48s %s enable %s" $name $gate \
            [worst [find_timing_paths -to $pin -path_delay max -group_path_count 1]]]
    }
}
if {$failures} {
    exit 1
}
