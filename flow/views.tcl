# Hand-off views
source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set views $out/views
set step $::env(VIEW_STEP)

# Write one mode at one corner in a session of its own. With both corners loaded the fast
# model takes the slow corner's clock-to-output delays and hides hold.
if {$step eq "model"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    puts "Timing model of $mode at the $corner corner from $::env(SDC_FILE)"
    set ::clock_tree_built 1
    open_stage $out/6_final.odb 1 [list $corner]
    read_spef $out/6_final_$corner.spef

    # Drive the inputs with sharp edges, so that the model carries no driving cell of the
    # block's own constraints into its arcs. The chip adds its own drivers.
    set_input_transition 0 [all_inputs]

    set model $views/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model
    puts "Wrote $model"
}

# abstract with the pins, obstructions on every used layer
if {$step eq "abstract"} {
    read_abstracts
    read_db $out/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "Wrote $views/$design.lef"
}

# Read every view back in a fresh session, so that a view that no tool can parse stops the
# target here rather than at the chip.
if {$step eq "check"} {
    # Every model holds a cell of the same name, and the reader compares each later one with
    # the first, whose arcs differ by mode.
    suppress_message STA 1111
    foreach mode $::env(VIEW_MODES) {
        foreach corner $::env(VIEW_CORNERS) {
            set model $views/${design}_${mode}_$corner.lib
            if {![file exists $model]} {
                error "$model is missing"
            }
            read_liberty $model
            set cell [get_lib_cells ${design}_${mode}_$corner/$design]
            set pins [llength [get_lib_pins -of_objects $cell]]
            if {$pins == 0} {
                error "$model has no pins on $design"
            }
            puts "Read $model: $pins pins"
        }
    }

    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "$views/$design.lef defines no macro $design"
    }
    set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    puts [format "Read %s: %.2f x %.2f um, %d pins, %d obstructions" $views/$design.lef \
        [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}] \
        [llength [$master getMTerms]] [llength [$master getObstructions]]]
}
