# Fill and final views
source [file dirname [info script]]/common.tcl

open_stage $out/6_3_eco.odb 0

# fill any gap that a later edit left
filler_placement -prefix FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies
report_design_area

# Rename each net that shares its name with a cell, since Verilog keeps both in one scope.
# insert_buffer gave the 269 macro input buffers and their output nets the same names.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "Renamed $renamed nets that shared a name with a cell"

save_stage $out/6_final.odb
write_def $out/6_final.def

# netlist without supplies, fill, decap or taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {sky130_fd_sc_hd__fill_*} [$master getName]]
                || [string match {sky130_fd_sc_hd__decap_*} [$master getName]]
                || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v
