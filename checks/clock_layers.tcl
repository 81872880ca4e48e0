# Clock wire above the leaf buffers: nets of the clock trees that drive no
# register or macro clock pin may have wire on the tree layers alone
#
#   CHECK_DEF=build/pnr/final.def openroad -exit checks/clock_layers.tcl

source flow/settings.tcl
source checks/clock_network.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  no readable DEF in CHECK_DEF"
    exit 1
}
set block [read_layout $::env(CHECK_DEF)]
set network [clock_network $block $clock_ports $macro_clock_pins]
set failures 0
if {[llength [dict get $network unknown]] > 0} {
    puts "FAIL  clock reaches pins of unknown kind: [lrange [dict get $network unknown] 0 9]"
    incr failures
}

# Wire length by layer from each net's path points; vias add none. Wire off
# the tree layers whose ends both lie within reach of one of the net's pins
# is the way down to that pin and is counted apart.
proc near_pin {point boxes reach} {
    lassign $point x y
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

proc wire_lengths {net} {
    global clock_tree_layers clock_pin_access_reach
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [expr {round($clock_pin_access_reach * 1000)}]
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$last ne ""} {
                lassign $last x0 y0
                lassign $point x1 y1
                set key $layer
                if {$layer ni $clock_tree_layers && [near_pin $last $boxes $reach] && [near_pin $point $boxes $reach]} {
                    set key access
                }
                dict incr lengths $key [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set last [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # Router patches are metal on their layer with no length of
            # their own.
            dict incr lengths [[$decoder getLayer] getName] 0
        }
    }
    return $lengths
}

set access_wire 0
set leaves [dict get $network leaves]
set trunk_nets 0
set unrouted {}
set low_wire 0
set low_nets {}
set tree_wire 0
set leaf_wire 0
dict for {name net} [dict get $network nets] {
    set lengths [wire_lengths $net]
    if {$lengths eq ""} {
        lappend unrouted $name
        continue
    }
    if {$name in $leaves} {
        dict for {layer length} $lengths {
            incr leaf_wire $length
        }
        continue
    }
    incr trunk_nets
    set net_low 0
    dict for {layer length} $lengths {
        if {$layer in $clock_tree_layers} {
            incr tree_wire $length
        } elseif {$layer eq "access"} {
            incr access_wire $length
        } else {
            incr net_low $length
        }
    }
    if {$net_low > 0} {
        incr low_wire $net_low
        lappend low_nets [format "%s %.2f" $name [expr {$net_low / 1000.0}]]
    }
}
puts [format "clock nets: %d above the leaves, %d leaf nets; wire %.1f um on %s above the leaves, %.1f um in leaf nets" \
    $trunk_nets [llength $leaves] [expr {$tree_wire / 1000.0}] [join $clock_tree_layers /] [expr {$leaf_wire / 1000.0}]]
puts [format "clock wire off %s above the leaves within %.1f um of a pin (the way down to it): %.2f um" \
    [join $clock_tree_layers /] $clock_pin_access_reach [expr {$access_wire / 1000.0}]]
if {$trunk_nets == 0} {
    puts "FAIL  no clock nets above the leaves"
    incr failures
}
if {[llength $unrouted] > 0} {
    puts "FAIL  [llength $unrouted] clock nets without wire: [lrange $unrouted 0 9]"
    incr failures
}
if {$low_wire > 0} {
    puts [format "FAIL  %.2f um of clock wire off %s above the leaves and away from pins, in %d nets: %s" \
        [expr {$low_wire / 1000.0}] [join $clock_tree_layers /] [llength $low_nets] [lrange $low_nets 0 9]]
    incr failures
} else {
    puts "ok    no clock wire off [join $clock_tree_layers /] above the leaves away from pins"
}
if {$failures > 0} {
    puts "clock_layers: FAIL"
    exit 1
}
puts "clock_layers: PASS"
