# Delay file of the final layout
source [file dirname [info script]]/common.tcl

# Write one corner in a session of its own, from its own library and extraction.
set corner $::env(SDF_CORNER)
set spef $out/6_final_$corner.spef
set sdf $out/6_final_$corner.sdf
if {![file exists $spef]} {
    error "no parasitics at $spef"
}

# Read no SDC. Its case analysis holds scan_clk and the selects constant in func, which
# would leave the scan paths of the root selects out of the delay calculation.
open_stage $out/6_final.odb 0 [list $corner]
read_spef $spef

# Every port is driven with a sharp edge, the same as the testbench drives it.
set_input_transition 0 [all_inputs]

# Keep the divider at "/" so that the flat names with "." stay escaped in the file.
write_sdf -corner $corner -divider / -include_typ -digits 4 -no_timestamp $sdf
puts "Wrote $sdf"

# List every cell that can reach a root select through any of its inputs. The timed
# simulation annotates these only, because Icarus searches the flat top scope for every
# name in the file and had not finished the whole block's file after 9 minutes.
set block [ord::get_db_block]
set cone {}
set queue {}
foreach controller {occ_samp occ_sub aclk_select} {
    lappend queue [$block findInst $controller.u_select.u_nand_out]
}
while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $cone [$inst getName]]} {
        continue
    }
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net isSpecial]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} {
                lappend queue [$driver getInst]
            }
        }
    }
}
set cone_file $out/6_final_${corner}_roots.txt
set channel [open $cone_file w]
puts $channel [join [lsort [dict keys $cone]] "\n"]
close $channel
puts "Wrote $cone_file with [dict size $cone] cells"
