# Global placement
source [file dirname [info script]]/common.tcl

open_stage $out/3_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 3

save_stage $out/4_1_global_place.odb
