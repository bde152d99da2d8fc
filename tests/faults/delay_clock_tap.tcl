# deliberate test bug: three delay buffers in front of the driver of one clk_sub tap, about
# 1.5 ns at the slow corner, so that the clk_sub skew of the clock report is far over its
# limit at both corners. A script rather than a patch, because the clock tree is in the
# routed database. The new nets have no parasitics in the SPEF, which the clock report
# then times as ideal wires.

set input [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/6_final.odb"}]
set output [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $input}]
set tap clk_sub_trunk_141

read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
set net [$block findNet $tap]
if {$net eq "NULL"} {
    error "delay_clock_tap: no net $tap in $input"
}
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq ""} {
    error "delay_clock_tap: no driver of $tap in $input"
}

# chain the buffers between the driver's input net and its input pin
set input_pin [$driver findITerm A]
set feed [$input_pin getNet]
$input_pin disconnect
foreach index {1 2 3} {
    set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] fault_delay_$index]
    $cell setLocation {*}[$driver getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block fault_delay_net_$index]
    $feed setSigType CLOCK
    [$cell findITerm X] connect $feed
}
$input_pin connect $feed

# Replace the file rather than write through it, because a build folder may link the
# database of another build.
file delete $output
write_db $output
puts "delay_clock_tap: three clkdlybuf4s50_2 in front of [$driver getName], the driver of $tap, in $output"
