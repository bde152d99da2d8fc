# Guides from routed wires

# Make each routed net's guides from its wire, or only those of the nets named.
proc guides_from_wires {{only {}}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set tile [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
    set origin_x [lindex $lines_x 0]
    set origin_y [lindex $lines_y 0]
    set last_x [expr {[llength $lines_x] - 2}]
    set last_y [expr {[llength $lines_y] - 2}]
    set decoder [odb::dbWireDecoder]
    set nets 0
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"
                || ([llength $only] > 0 && [$net getName] ni $only)} {
            continue
        }
        set guides [dict create]
        set layer ""
        set point {}
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set via ""
            set next {}
            switch $opcode \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set layer [$decoder getLayer]
                    set point {}
                } \
                $odb::dbWireDecoder_POINT {
                    set next [$decoder getPoint]
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    set next [lrange [$decoder getPoint_ext] 0 1]
                } \
                $odb::dbWireDecoder_VIA {
                    set via [$decoder getVia]
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    set via [$decoder getTechVia]
                }
            if {$next ne ""} {
                set from [expr {$point eq "" ? $next : $point}]
                lassign [lsort -integer [list [lindex $from 0] [lindex $next 0]]] x0 x1
                lassign [lsort -integer [list [lindex $from 1] [lindex $next 1]]] y0 y1
                set key [list [$layer getName] [$layer getName] $x0 $y0 $x1 $y1]
                set point $next
            } elseif {$via ne "" && $point ne ""} {
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                lassign $point x0 y0
                set key [list [$bottom getName] [$top getName] $x0 $y0 $x0 $y0]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            } else {
                continue
            }
            lassign $key name via_name x0 y0 x1 y1
            set i0 [expr {min($last_x, max(0, ($x0 - $origin_x) / $tile))}]
            set j0 [expr {min($last_y, max(0, ($y0 - $origin_y) / $tile))}]
            set i1 [expr {min($last_x, max(0, ($x1 - $origin_x) / $tile))}]
            set j1 [expr {min($last_y, max(0, ($y1 - $origin_y) / $tile))}]
            dict set guides [list $name $via_name $i0 $j0 $i1 $j1] 1
        }
        # Each pin joins the gcells that it reaches on its lowest layer, since a wire may
        # reach a pin in two gcells and join them only through the pin.
        foreach iterm [$net getITerms] {
            set lowest ""
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING" && ($lowest eq ""
                            || [$box_layer getRoutingLevel] < [$lowest getRoutingLevel])} {
                        set lowest $box_layer
                    }
                }
            }
            if {$lowest eq ""} {
                continue
            }
            set box [$iterm getBBox]
            set i0 [expr {min($last_x, max(0, ([$box xMin] - $origin_x) / $tile))}]
            set j0 [expr {min($last_y, max(0, ([$box yMin] - $origin_y) / $tile))}]
            set i1 [expr {min($last_x, max(0, ([$box xMax] - 1 - $origin_x) / $tile))}]
            set j1 [expr {min($last_y, max(0, ([$box yMax] - 1 - $origin_y) / $tile))}]
            set upper [$tech findRoutingLayer [expr {[$lowest getRoutingLevel] + 1}]]
            for {set j $j0} {$j <= $j1} {incr j} {
                dict set guides [list [$lowest getName] [$lowest getName] $i0 $j $i1 $j] 1
                for {set i $i0} {$i <= $i1} {incr i} {
                    if {$upper ne "NULL"} {
                        dict set guides [list [$lowest getName] [$upper getName] $i $j $i $j] 1
                    }
                }
            }
            dict set guides [list [$lowest getName] [$lowest getName] $i0 $j0 $i0 $j1] 1
        }
        $net clearGuides
        dict for {key _} $guides {
            lassign $key name via_name i0 j0 i1 j1
            set box [odb::new_Rect [lindex $lines_x $i0] [lindex $lines_y $j0] \
                [lindex $lines_x [expr {$i1 + 1}]] [lindex $lines_y [expr {$j1 + 1}]]]
            odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via_name] $box 0
            incr count
        }
        incr nets
    }
    puts "Made $count guides for $nets routed nets from their wires"
}
