# Design repair and detailed placement
source [file dirname [info script]]/common.tcl

# Repair at the slow corner alone, where slews are longest and capacitance limits lowest,
# which takes under half the time of both corners.
open_stage $out/4_2_scan_stitch.odb 1 slow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Free the test pins that the functional constraints hold constant, because the repair
# skips constant nets and would leave the scan enable unbuffered on thousands of flops,
# and buffer_ports would leave the scan inputs without a port buffer.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]

# buffer the ports and repair slew, capacitance and fanout
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_design -verbose
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# Repair setup in functional mode before the tree, where sizing and buffering still move
# freely. The paths from the active coefficients into the separator start on flops with
# twenty loads, which repair_design leaves alone because their slews meet the limit.
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100

# Pad tie cells by a site on each side, because conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

report_design_area
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout

save_stage $out/4_3_detail_place.odb
