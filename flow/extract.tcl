# Parasitic extraction
source [file dirname [info script]]/common.tcl

set stage $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)
read_db $out/$stage.odb

# Extract with the kit's rules, maximum RC for the slow corner and minimum for the fast.
set rules [dict get {slow max fast min} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULE_DIR)/rules.openrcx.sky130A.$rules.calibre
write_spef $out/${stage}_$corner.spef
