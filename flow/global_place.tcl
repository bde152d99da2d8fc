# Global placement
source [file dirname [info script]]/common.tcl

open_stage $out/3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# Return the controller that clocks a register, through any buffers on the way.
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set controller [lindex [split [$driver getName] .] 0]
        if {$controller in $::env(SCAN_DOMAINS)} {
            return $controller
        }
        set net [[lindex [lmap input [$driver getITerms] {
            expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}
        }] 0] getNet]
    }
    return ""
}

# Label every gate with the domains whose register or macro inputs it feeds, walking back
# from each input pin to the registers, macros and ports that launch.
proc mark_cones {seeds label} {
    global labels
    set pending $seeds
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach source [$net getITerms] {
            if {![$source isOutputSignal]} {
                continue
            }
            set inst [$source getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]
                    || [dict exists $labels [$inst getName] $label]} {
                continue
            }
            dict set labels [$inst getName] $label 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
}

# Place the subband domain in the east, between its macros and the formatter pins. Its
# registers, and every gate that feeds only them or its macros, join a fence. The fence
# serves global placement alone and is removed before the repairs, whose buffers join no
# group.
set region_members {}
set region_x0 [[$block getCoreArea] xMax]
set seeds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set domain [expr {[string match $::env(REGION_MACROS) [$inst getName]] ? "region" : "other"}]
        if {$domain eq "region"} {
            set region_x0 [expr {min($region_x0, [[$inst getBBox] xMin])}]
        }
    } elseif {[$master isSequential]} {
        set domain [expr {[clock_source $inst] eq $::env(REGION_DOMAIN) ? "region" : "other"}]
    } else {
        continue
    }
    if {$domain eq "region"} {
        lappend region_members $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} {
            dict lappend seeds $domain $iterm
        }
    }
}
set labels [dict create]
foreach domain {region other} {
    mark_cones [dict get $seeds $domain] $domain
}
set gates 0
dict for {name marks} $labels {
    if {[dict keys $marks] eq "region"} {
        lappend region_members [$block findInst $name]
        incr gates
    }
}
# Fence the south strip east of the domain's first macro column, below the middle row. The
# placer counts no macro inside a fence and would spread the members over them, so the
# fence holds no macro.
set core [$block getCoreArea]
set region_x0 [expr {$region_x0 - [dbu [expr {$::env(MACRO_CHANNEL) / 2.0}]]}]
set region_y1 [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $region_x0} {
        set region_y1 [expr {min($region_y1, [[$inst getBBox] yMin] - [dbu $::env(ROW_HALO)])}]
    }
}
set region [odb::dbRegion_create $block subband_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_x0 [$core yMin] [$core xMax] $region_y1
set group [odb::dbGroup_create $block subband_fence]
$region addGroup $group
set macros 0
foreach inst $region_members {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    } else {
        $group addInst $inst
    }
}
puts [format "Fence %s from x %.1f um, up to y %.1f um: %d cells, %d of them gates, for %d macros" \
    [$region getName] [um $region_x0] [um $region_y1] [expr {[llength $region_members] - $macros}] \
    $gates $macros]

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

# remove the fence
foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 3

save_stage $out/4_1_global_place.odb
