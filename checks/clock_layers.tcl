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

# Wire length by layer from each net's path points; vias add none.
proc wire_lengths {net} {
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
                dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set last [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # Router patches count as metal on their layer, with no length.
            dict incr lengths [[$decoder getLayer] getName] 0
            dict incr ::patches [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

set patches {}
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
if {$trunk_nets == 0} {
    puts "FAIL  no clock nets above the leaves"
    incr failures
}
if {[llength $unrouted] > 0} {
    puts "FAIL  [llength $unrouted] clock nets without wire: [lrange $unrouted 0 9]"
    incr failures
}
if {$low_wire > 0} {
    puts [format "FAIL  %.2f um of clock wire off %s above the leaves, in %d nets: %s" \
        [expr {$low_wire / 1000.0}] [join $clock_tree_layers /] [llength $low_nets] [lrange $low_nets 0 9]]
    incr failures
} else {
    puts "ok    no clock wire off [join $clock_tree_layers /] above the leaves"
}
if {$failures > 0} {
    puts "clock_layers: FAIL"
    exit 1
}
puts "clock_layers: PASS"
