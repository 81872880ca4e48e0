# Clock wire pieces and descents, shared by the clock-layer check and the
# descent count (scripts/clock_descents.tcl). near_pin reads the global
# reach, in database units.

proc near_pin {x y boxes} {
    global reach
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set dx [expr {max($x1 - $x, 0, $x - $x2)}]
        set dy [expr {max($y1 - $y, 0, $y - $y2)}]
        if {$dx <= $reach && $dy <= $reach} {
            return 1
        }
    }
    return 0
}

proc pin_boxes {net} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Planar segments {level x0 y0 x1 y1} and vias {bottom top x y} of a net
proc wire_pieces {net} {
    set segments {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set level [[$decoder getLayer] getRoutingLevel]
            if {$last ne ""} {
                lassign $last x0 y0
                if {$x0 != $x || $y0 != $y} {
                    lappend segments [list $level $x0 $y0 $x $y]
                }
            }
            set last [list $x $y]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            if {$last eq ""} {
                error "via without a point in [$net getName]"
            }
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            lappend vias [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] {*}$last]
        } elseif {$opcode ni [list $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM \
                $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
            error "opcode $opcode not read in [$net getName]"
        }
    }
    return [list $segments $vias]
}

proc on_segment {x y segment} {
    lassign $segment level x0 y0 x1 y1
    return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

# Items below the tree layers that touch, joined into descents
proc touch {a b} {
    lassign $a kind_a level_a
    lassign $b kind_b level_b
    if {$kind_a eq "via" && $kind_b eq "via"} {
        lassign $a - bottom_a top_a x_a y_a
        lassign $b - bottom_b top_b x_b y_b
        return [expr {$x_a == $x_b && $y_a == $y_b && ($bottom_a == $top_b || $top_a == $bottom_b)}]
    }
    if {$kind_a eq "via"} {
        lassign [list $a $b] b a
    }
    set segment [lrange $a 1 end]
    if {[lindex $b 0] eq "via"} {
        lassign $b - bottom top x y
        return [expr {([lindex $segment 0] in [list $bottom $top]) && [on_segment $x $y $segment]}]
    }
    lassign $b - level x0 y0 x1 y1
    if {$level != [lindex $segment 0]} {
        return 0
    }
    lassign $segment - sx0 sy0 sx1 sy1
    return [expr {[on_segment $x0 $y0 $segment] || [on_segment $x1 $y1 $segment] \
        || [on_segment $sx0 $sy0 [lrange $b 1 end]] || [on_segment $sx1 $sy1 [lrange $b 1 end]]}]
}

proc descents {items} {
    set count [llength $items]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    set root {{parent i} {
        while {[lindex $parent $i] != $i} {
            set i [lindex $parent $i]
        }
        return $i
    }}
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touch [lindex $items $i] [lindex $items $j]]} {
                set root_i [apply $root $parent $i]
                set root_j [apply $root $parent $j]
                if {$root_i != $root_j} {
                    lset parent $root_i $root_j
                }
            }
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        dict lappend groups [apply $root $parent $i] [lindex $items $i]
    }
    return [dict values $groups]
}
