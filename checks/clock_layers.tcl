# Clock wire above the leaf buffers: nets of the clock trees that drive no
# register or macro clock pin may have planar wire on the tree layers alone
#
#   CHECK_DEF=build/pnr/final.def openroad -exit checks/clock_layers.tcl
#
# Each way down from the tree layers to a pin is a via stack or has planar
# wire below them. Planar wire within reach of a pin passes only while
# tb/pending lists the design's key (clock_wire_pending_key in the
# settings), and planar wire away from the pins always fails.

source flow/settings.tcl
source checks/clock_network.tcl

set pending_key $clock_wire_pending_key
set pending_reason ""
set pending_file [open tb/pending r]
foreach line [split [read $pending_file] "\n"] {
    if {[regexp "^$pending_key\\s+(.+)\$" $line -> reason]} {
        set pending_reason $reason
    }
}
close $pending_file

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

set tech [[ord::get_db] getTech]
set tree_bottom [[$tech findLayer [lindex $clock_tree_layers 0]] getRoutingLevel]
set reach [expr {round($clock_pin_access_reach * 1000)}]

source checks/clock_wire.tcl

set leaves [dict get $network leaves]
set trunk_nets 0
set unrouted {}
set tree_wire 0
set leaf_wire 0
set via_stacks 0
set jogged 0
set access_wire 0
set away_wire 0
set away_nets {}
set planar_nets {}
set layer_wire {}
dict for {name net} [dict get $network nets] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    lassign [wire_pieces $net] segments vias
    if {$name in $leaves} {
        foreach segment $segments {
            lassign $segment level x0 y0 x1 y1
            incr leaf_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        continue
    }
    incr trunk_nets
    set boxes [pin_boxes $net]
    set items {}
    foreach segment $segments {
        lassign $segment level x0 y0 x1 y1
        if {$level >= $tree_bottom} {
            incr tree_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        } else {
            lappend items [list wire {*}$segment]
        }
    }
    foreach via $vias {
        if {[lindex $via 0] < $tree_bottom} {
            lappend items [list via {*}$via]
        }
    }
    set net_planar 0
    set net_away 0
    foreach descent [descents $items] {
        set planar 0
        foreach item $descent {
            if {[lindex $item 0] ne "wire"} {
                continue
            }
            lassign $item - level x0 y0 x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr planar $length
            dict incr layer_wire [[$tech findRoutingLayer $level] getName] $length
            if {[near_pin $x0 $y0 $boxes] && [near_pin $x1 $y1 $boxes]} {
                incr access_wire $length
            } else {
                incr net_away $length
            }
        }
        if {$planar == 0} {
            incr via_stacks
        } else {
            incr jogged
            incr net_planar $planar
        }
    }
    if {$net_planar > 0} {
        lappend planar_nets $name
    }
    if {$net_away > 0} {
        incr away_wire $net_away
        lappend away_nets [format "%s %.3f" $name [expr {$net_away / 1000.0}]]
    }
}

set tree_name [join $clock_tree_layers /]
set planar_wire [expr {$access_wire + $away_wire}]
puts [format "clock nets: %d above the leaves, %d leaf nets; wire %.1f um on %s above the leaves, %.1f um in leaf nets" \
    $trunk_nets [llength $leaves] [expr {$tree_wire / 1000.0}] $tree_name [expr {$leaf_wire / 1000.0}]]
puts [format "descents below %s above the leaves: %d, of them %d via stacks and %d with planar wire" \
    [lindex $clock_tree_layers 0] [expr {$via_stacks + $jogged}] $via_stacks $jogged]
set by_layer [lmap layer [lsort [dict keys $layer_wire]] {format "%s %.2f" $layer [expr {[dict get $layer_wire $layer] / 1000.0}]}]
puts [format "planar clock wire below %s above the leaves: %.2f um in %d nets (%s), %.2f um of it within %.1f um of a pin" \
    [lindex $clock_tree_layers 0] [expr {$planar_wire / 1000.0}] [llength $planar_nets] [join $by_layer ", "] \
    [expr {$access_wire / 1000.0}] $clock_pin_access_reach]
if {$trunk_nets == 0} {
    puts "FAIL  no clock nets above the leaves"
    incr failures
}
if {[llength $unrouted] > 0} {
    puts "FAIL  [llength $unrouted] clock nets without wire: [lrange $unrouted 0 9]"
    incr failures
}
if {$away_wire > 0} {
    puts [format "FAIL  %.2f um of planar clock wire below %s away from pins, in %d nets: %s" \
        [expr {$away_wire / 1000.0}] [lindex $clock_tree_layers 0] [llength $away_nets] [lrange $away_nets 0 9]]
    incr failures
}
if {$planar_wire == 0 && $pending_reason ne ""} {
    puts "FAIL  tb/pending lists $pending_key, but no planar clock wire is left below [lindex $clock_tree_layers 0]"
    incr failures
} elseif {$access_wire > 0 && $pending_reason eq ""} {
    puts [format "FAIL  %.2f um of planar clock wire below %s at pins" [expr {$access_wire / 1000.0}] [lindex $clock_tree_layers 0]]
    incr failures
} elseif {$access_wire > 0} {
    puts [format "open  %.2f um of planar clock wire below %s at pins is an open item, listed in tb/pending as %s" \
        [expr {$access_wire / 1000.0}] [lindex $clock_tree_layers 0] $pending_key]
} elseif {$away_wire == 0} {
    puts "ok    clock wire below [lindex $clock_tree_layers 0] above the leaves is via stacks alone"
}
if {$failures > 0} {
    puts "clock_layers: FAIL"
    exit 1
}
puts "clock_layers: PASS"
