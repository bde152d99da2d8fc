# Threshold readback patch

# Sourced by the ECO session on the routed database of release 1.1. Every object is found
# by its name in that database, and every new register takes the name that synthesis of the
# patched RTL gives it, so that equivalence pairs them by name.
set block [ord::get_db_block]
set patch_cells {}

proc bit {base index {suffix ""}} {
    return "${base}\\\[$index\\\]$suffix"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name in the start database"
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "patch: [$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Connect a pin, also to a clock net that the ECO holds as dont_touch.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Make a cell at the place of another, with its pins on the nets given as pin net pairs.
proc new_cell {name master near connections} {
    global patch_cells
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "patch: cell $name exists already"
    }
    set lib_master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    set inst [odb::dbInst_create $block $lib_master $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: $master has no pin $pin"
        }
        connect_held $iterm $net
    }
    lappend patch_cells $inst
    return $inst
}

# Move a flop's pin from its net to a new one, and return the old net.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# existing registers and nets
set read_lookup [find_inst u_axi_regs.read_lookup_reg]
set read_word {}
set write_word {}
for {set i 0} {$i < 10} {incr i} {
    lappend read_word [pin_net [find_inst [bit u_axi_regs.read_word $i _reg]] Q]
    lappend write_word [pin_net [find_inst [bit u_axi_regs.write_word $i _reg]] Q]
}
set write_state {}
for {set i 0} {$i < 5} {incr i} {
    lappend write_state [pin_net [find_inst [bit u_axi_regs.write_state $i _reg]] Q]
}
set aw_held [pin_net [find_inst u_axi_regs.aw_held_reg] Q]
set w_held [pin_net [find_inst u_axi_regs.w_held_reg] Q]
set caught_flop [find_inst u_axi_regs.u_sub_reset_catch.q_reg]
set caught [pin_net $caught_flop Q]
set copy [find_net u_subband_path.copy]
set apply [find_net u_subband_path.apply]
# Take scan_en for the new aclk flops from the smallest scan enable net of the register
# file, through a buffer of their own, so that one short net of the start is rerouted.
set scan_enable_source ""
foreach inst [$block getInsts] {
    if {[string match u_axi_regs.* [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
        set net [pin_net $inst SCE]
        if {$scan_enable_source eq "" || [llength [$net getITerms]] < [llength [$scan_enable_source getITerms]]} {
            set scan_enable_source $net
            set scan_enable_near $inst
        }
    }
}
set scan_enable [new_net eco_readback_scan_enable]
new_cell eco_readback_scan_enable buf_4 $scan_enable_near [list A $scan_enable_source X $scan_enable]
set aclk_leaf [pin_net $read_lookup CLK]
puts "patch: read path at [$read_lookup getName], aclk leaf [$aclk_leaf getName]"

# thresholds in use, in the order of the readback words
set live {}
foreach word {usb lsb} {
    foreach part {re im} {
        for {set i 0} {$i < 16} {incr i} {
            lappend live [find_inst [bit u_subband_path.u_histogram_${word}_$part.threshold $i _reg]]
        }
    }
}
set first_threshold [lindex $live 0]

# toggle in clk_sub
set sub_leaf [pin_net $first_threshold CLK]
set sub_reset [pin_net $first_threshold RESET_B]
set toggle [new_net threshold_toggle]
set toggle_event [new_net eco_threshold_event]
set toggle_next [new_net eco_threshold_toggle_next]
set toggle_flop [new_cell u_subband_path.threshold_toggle_reg sdfrtp_1 $first_threshold \
    [list D $toggle_next Q $toggle CLK $sub_leaf RESET_B $sub_reset SCE [pin_net $first_threshold SCE]]]
new_cell eco_threshold_event or2_1 $first_threshold [list A $copy B $apply X $toggle_event]
new_cell eco_threshold_toggle_next xor2_1 $first_threshold [list A $toggle B $toggle_event X $toggle_next]

# toggle synchronizer and edge in aclk
set sync_stage1 [new_net u_axi_regs.u_threshold_readback.u_toggle_sync.stage1]
set toggle_synced [new_net u_axi_regs.u_threshold_readback.toggle_synced]
set toggle_seen [new_net u_axi_regs.u_threshold_readback.toggle_seen]
set new_flops [list $toggle_flop]
lappend new_flops [new_cell u_axi_regs.u_threshold_readback.u_toggle_sync.stage1_reg sdfxtp_1 $caught_flop \
    [list D $toggle Q $sync_stage1 CLK $aclk_leaf SCE $scan_enable]]
lappend new_flops [new_cell u_axi_regs.u_threshold_readback.u_toggle_sync.q_reg sdfxtp_1 $caught_flop \
    [list D $sync_stage1 Q $toggle_synced CLK $aclk_leaf SCE $scan_enable]]
lappend new_flops [new_cell u_axi_regs.u_threshold_readback.toggle_seen_reg sdfxtp_1 $caught_flop \
    [list D $toggle_synced Q $toggle_seen CLK $aclk_leaf SCE $scan_enable]]

# Take the copy on a seen flip, or the reset value 32 while the clk_sub reset is caught:
# load = take & caught, keep = !take, and the reset bit 5 of each field is forced by !caught.
set flip [new_net eco_readback_flip]
set take [new_net u_axi_regs.u_threshold_readback.take]
set load [new_net eco_readback_load]
set keep [new_net eco_readback_keep]
set in_reset [new_net eco_readback_in_reset]
new_cell eco_readback_flip xor2_1 $caught_flop [list A $toggle_synced B $toggle_seen X $flip]
new_cell eco_readback_take or2b_1 $caught_flop [list A $flip B_N $caught X $take]
new_cell eco_readback_load and2_1 $caught_flop [list A $take B $caught X $load]
new_cell eco_readback_keep inv_1 $caught_flop [list A $take Y $keep]
new_cell eco_readback_in_reset inv_1 $caught_flop [list A $caught Y $in_reset]

# copy registers beside the read data registers
set active {}
set index 0
foreach word {usb lsb} {
    for {set i 0} {$i < 32} {incr i} {
        set source [lindex $live $index]
        set rdata [find_inst [bit u_axi_regs.s_axi_rdata $i _reg]]
        set q [new_net [bit u_axi_regs.u_threshold_readback.active_$word $i]]
        set d [new_net [bit eco_readback_${word}_d $i]]
        lappend new_flops [new_cell [bit u_axi_regs.u_threshold_readback.active_$word $i _reg] sdfxtp_1 $rdata \
            [list D $d Q $q CLK [pin_net $rdata CLK] SCE $scan_enable]]
        set pins [list A1 $load A2 [pin_net $source Q] B1 $keep B2 $q X $d]
        if {$i % 16 == 5} {
            new_cell [bit eco_readback_${word}_d $i] a221o_1 $rdata [concat $pins [list C1 $in_reset]]
        } else {
            new_cell [bit eco_readback_${word}_d $i] a22o_1 $rdata $pins
        }
        lappend active $q
        incr index
    }
}

# read decode of words 0x1d and 0x1e: bits 9 to 5 low, 4 to 2 high, and 1 and 0 differ
proc word_decode {prefix word qualifier near} {
    set high_zero [new_net ${prefix}_high_zero]
    set mid_zero [new_net ${prefix}_mid_zero]
    set upper [new_net ${prefix}_upper]
    set matched [new_net ${prefix}_matched]
    new_cell ${prefix}_high_zero nor3_1 $near [list A [lindex $word 9] B [lindex $word 8] \
        C [lindex $word 7] Y $high_zero]
    new_cell ${prefix}_mid_zero nor2_1 $near [list A [lindex $word 6] B [lindex $word 5] Y $mid_zero]
    new_cell ${prefix}_upper and4_1 $near [list A $high_zero B $mid_zero C [lindex $word 4] \
        D [lindex $word 3] X $upper]
    new_cell ${prefix}_matched and3_1 $near [list A $upper B [lindex $word 2] C $qualifier X $matched]
    return $matched
}

set rdata0 [find_inst [bit u_axi_regs.s_axi_rdata 0 _reg]]
set read_matched [word_decode eco_read $read_word [pin_net $read_lookup Q] $rdata0]
set select_usb [new_net eco_read_select_usb]
set select_lsb [new_net eco_read_select_lsb]
set select_any [new_net eco_read_select_any]
new_cell eco_read_select_usb and3b_1 $rdata0 [list A_N [lindex $read_word 1] B [lindex $read_word 0] \
    C $read_matched X $select_usb]
new_cell eco_read_select_lsb and3b_1 $rdata0 [list A_N [lindex $read_word 0] B [lindex $read_word 1] \
    C $read_matched X $select_lsb]
new_cell eco_read_select_any or2_1 $rdata0 [list A $select_usb B $select_lsb X $select_any]

# read data: OR the copy into each bit, since the old decode gives 0 for these words
for {set i 0} {$i < 32} {incr i} {
    set rdata [find_inst [bit u_axi_regs.s_axi_rdata $i _reg]]
    set d [new_net [bit eco_read_data $i]]
    set old [move_pin $rdata D $d]
    new_cell [bit eco_read_data $i] a221o_1 $rdata [list A1 $select_usb A2 [lindex $active $i] \
        B1 $select_lsb B2 [lindex $active [expr {$i + 32}]] C1 $old X $d]
}

# read response: OKAY in place of DECERR for these words
for {set i 0} {$i < 2} {incr i} {
    set rresp [find_inst [bit u_axi_regs.s_axi_rresp $i _reg]]
    set d [new_net [bit eco_read_response $i]]
    set old [move_pin $rresp D $d]
    new_cell [bit eco_read_response $i] and2b_1 $rresp [list A_N $select_any B $old X $d]
}

# write response: SLVERR in place of DECERR, which differ in bit 0 alone. Synthesis encodes
# the write state one-hot, and its netlist takes the response in the collect state by bit 0
# with bits 2 to 4 low. The patch tests the same bits, so that the next state of the
# response equals the resynthesised one in every state, reachable or not: a test of bit 0
# alone, or of all four other bits, failed equivalence.
set bresp [find_inst [bit u_axi_regs.s_axi_bresp 0 _reg]]
set others_idle [new_net eco_write_others_idle]
set collect [new_net eco_write_collect]
new_cell eco_write_others_idle nor3_1 $bresp [list A [lindex $write_state 2] B [lindex $write_state 3] \
    C [lindex $write_state 4] Y $others_idle]
new_cell eco_write_collect and2_1 $bresp [list A [lindex $write_state 0] B $others_idle X $collect]
set write_matched [word_decode eco_write $write_word $collect $bresp]
set write_low [new_net eco_write_low_differ]
set write_hit [new_net eco_write_hit]
set bresp_d [new_net eco_write_response]
new_cell eco_write_low_differ xor2_1 $bresp [list A [lindex $write_word 1] B [lindex $write_word 0] X $write_low]
new_cell eco_write_hit and4_1 $bresp [list A $write_matched B $write_low C $aw_held D $w_held X $write_hit]
set old [move_pin $bresp D $bresp_d]
new_cell eco_write_response and2b_1 $bresp [list A_N $write_hit B $old X $bresp_d]

# count by type
set patch_types [dict create]
foreach inst $patch_cells {
    dict incr patch_types [[$inst getMaster] getName]
}
set report [open $::env(FLOW_OUT)/reports/eco_patch_cells.txt w]
puts $report "patch cells [llength $patch_cells], of them flops [llength $new_flops]"
dict for {master count} $patch_types {
    puts $report [format "%-32s %4d" $master $count]
}
close $report
puts "patch: [llength $patch_cells] cells, [llength $new_flops] flops"
