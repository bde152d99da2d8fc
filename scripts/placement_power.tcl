# Workload power on a placed database

foreach name {ODB ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)]} {
        puts "placement_power: $name is not set"
        exit 1
    }
}
set libs $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(WIRE_RC_TCL)
estimate_parasitics -placement

# Annotate each pin and input port that the workload simulation gives. Its densities are
# transitions per second, and the flat instance names hold dots and brackets.
namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
set missing {}
foreach name [array names ::so::activity] {
    lassign $::so::activity($name) density duty
    set density [expr {$density * 1e-9}]
    if {[regexp {^(.*)\.([^.]+)$} $name -> instance pin_name]} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $instance]/$pin_name]
        if {$pin ne "NULL" && $pin ne ""} {
            set_power_activity -pins $pin -density $density -duty $duty
            incr annotated
            continue
        }
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
    } elseif {![llength $port]} {
        lappend missing $name
    }
}
puts "placement_power: annotated $annotated pins and ports, [llength $missing] names not in the database"
foreach name [lrange $missing 0 9] {
    puts "placement_power: not found $name"
}

# Write each instance and the macro totals.
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set groups [dict create]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set figures [lmap value [sta::instance_power $inst [sta::cmd_scene]] {expr {$value * 1e3}}]
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name $cell {*}[lmap value $figures {format %.6f $value}]] \t]
    if {[string match sky130_sram_* $cell]} {
        set group macros
    } elseif {[string match *__dlclkp_* $cell]} {
        set group clock_gates
    } else {
        set group cells
    }
    if {![dict exists $groups $group]} {
        dict set groups $group 0.0
    }
    dict set groups $group [expr {[dict get $groups $group] + [lindex $figures 3]}]
}
close $table
dict for {group total} $groups {
    puts [format "placement_power: %-12s %8.3f mW" $group $total]
}
report_power
