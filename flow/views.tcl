# Hand-off views
source [file dirname [info script]]/common.tcl

# Write one corner in a session of its own, because with both corners loaded the fast
# timing model takes the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
open_stage $out/6_final.odb 1 [list $corner]
read_spef $out/6_final_$corner.spef

# Drive the inputs with sharp edges, so that the model carries no driving cell of this
# block's own constraints into its arcs. The top adds its own drivers.
set_input_transition 0 [all_inputs]

# timing model of the functional mode
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $out/views/$::env(DESIGN)_$corner.lib

# abstract, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$::env(DESIGN).lef
}
