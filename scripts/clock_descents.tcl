# Planar clock wire below the tree layers above the leaves, by the kind of
# pin that each descent reaches: a run-record count, not a check
#
#   CHECK_DEF=build/pnr/final.def openroad -exit scripts/clock_descents.tcl
#
# The descents are those of checks/clock_layers.tcl (same wire pieces and
# the same joining). Each descent is given to the pin nearest its lowest
# via, and the pin's kind is the cell's family and pin: a buffer's input
# (leaf buffer or above the leaves), a buffer's output, a gate's clock
# input or output, a macro clock pin or a port. Wire of a descent that
# touches no via is given to the pin nearest its first segment.

source flow/settings.tcl
source checks/clock_network.tcl
source checks/clock_wire.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    error "clock_descents.tcl: no readable DEF in CHECK_DEF"
}
set block [read_layout $::env(CHECK_DEF)]
set network [clock_network $block $clock_ports $macro_clock_pins]
set tech [[ord::get_db] getTech]
set tree_bottom [[$tech findLayer [lindex $clock_tree_layers 0]] getRoutingLevel]
set reach [expr {round($clock_pin_access_reach * 1000)}]
set leaves [dict get $network leaves]

# A buffer drives the leaves when its output net is a leaf net
proc pin_kind {term} {
    global leaves
    if {[string match *dbBTerm* $term]} {
        return port
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return "macro clock pin"
    }
    if {[string match ICG* $master]} {
        return [expr {$pin eq "CLK" ? "gate clock input" : "gate output"}]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        if {[$term isOutputSignal]} {
            return "buffer output"
        }
        set out_net [[lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0] getNet]
        return [expr {[$out_net getName] in $leaves ? "leaf buffer input" : "buffer input above the leaves"}]
    }
    return "other: $master/$pin"
}

proc nearest_term {net x y} {
    set best ""
    set best_distance 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$best eq "" || $dx + $dy < $best_distance} {
            set best $term
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

set kinds {}
set total_wire 0
set total_descents 0
dict for {name net} [dict get $network nets] {
    if {$name in $leaves || [$net getWire] eq "NULL"} {
        continue
    }
    lassign [wire_pieces $net] segments vias
    set items {}
    foreach segment $segments {
        if {[lindex $segment 0] < $tree_bottom} {
            lappend items [list wire {*}$segment]
        }
    }
    foreach via $vias {
        if {[lindex $via 0] < $tree_bottom} {
            lappend items [list via {*}$via]
        }
    }
    foreach descent [descents $items] {
        set planar 0
        set lowest ""
        set first ""
        foreach item $descent {
            if {[lindex $item 0] eq "wire"} {
                lassign $item - level x0 y0 x1 y1
                incr planar [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$first eq ""} {
                    set first [list $x0 $y0]
                }
            } else {
                lassign $item - bottom top x y
                if {$lowest eq "" || $bottom < [lindex $lowest 0]} {
                    set lowest [list $bottom $x $y]
                }
            }
        }
        set point [expr {$lowest ne "" ? [lrange $lowest 1 2] : $first}]
        set kind [pin_kind [nearest_term $net {*}$point]]
        dict update kinds $kind entry {
            if {![info exists entry]} {
                set entry {0 0}
            }
            lassign $entry count wire
            set entry [list [incr count] [incr wire $planar]]
        }
        incr total_wire $planar
        incr total_descents
    }
}

puts [format "clock_descents: %s, %d descents, %.2f um of planar wire below %s above the leaves" \
    $::env(CHECK_DEF) $total_descents [expr {$total_wire / 1000.0}] [lindex $clock_tree_layers 0]]
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] count wire
    puts [format "clock_descents: %-30s %4d descents %7.2f um %6.1f nm each" $kind $count [expr {$wire / 1000.0}] [expr {double($wire) / $count}]]
}
