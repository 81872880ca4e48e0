# Pin placement: job, result and scan pins on the west edge, the fill port
# and both clock pins on the north edge, where release 1.2 has them or, for a
# design without a frozen footprint, by query

set previous_stage 3_macros
source [file join [file dirname [info script]] common.tcl]

set west_ports {}
set north_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach pattern $west_port_patterns {
        if {[string match $pattern $name]} {
            set side west
        }
    }
    foreach pattern $north_port_patterns {
        if {[string match $pattern $name]} {
            set side north
        }
    }
    if {$side eq ""} {
        error "pins: port $name has no side"
    }
    lappend ${side}_ports $name
}
puts "pins: [llength $west_ports] on the west edge, [llength $north_ports] on the north edge"
set ports [concat $west_ports $north_ports]

if {$frozen_pin_file ne ""} {
    # Every pin where release 1.2 has it
    # The footprint is frozen, so the pins take the places, layers and sizes of
    # release 1.2's abstract (flow/frozen_pins.txt, written from it by
    # scripts/frozen_pins.tcl) rather than those that the pin placer would give
    # the present netlist. The west edge holds the result port beside the cost
    # stage and the job port above it; both clock pins enter near the middle of
    # the north edge on M7, a tree layer.
    set tech [[ord::get_db] getTech]
    set frozen [dict create]
    set table [open $frozen_pin_file r]
    foreach line [split [read $table] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x1 y1 x2 y2
        dict set frozen $name [list $layer $x1 $y1 $x2 $y2]
    }
    close $table
    foreach name $ports {
        if {![dict exists $frozen $name]} {
            error "pins: $name has no place in $frozen_pin_file"
        }
        # The pin placer centres a pin on the grid, which took the odd 69 nm of
        # the north pins to 70, so the shape is drawn as the table gives it.
        lassign [dict get $frozen $name] layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
        $bpin setPlacementStatus LOCKED
    }
    if {[dict size $frozen] != [llength $ports]} {
        error "pins: $frozen_pin_file lists [dict size $frozen] pins, the netlist has [llength $ports]"
    }
} else {
    # Pins by query: each group spread evenly over its stretch of edge, one
    # pin a track at most, in name order, and each clock pin on the track
    # nearest its place
    set die [$block getDieArea]
    set die_top [expr {[$die yMax] / 1000.0}]
    set tech [[ord::get_db] getTech]
    proc edge_tracks {layer side} {
        global block tech
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {$side eq "west"} {
            return [lmap track [$grid getGridY] {expr {$track / 1000.0}}]
        }
        return [lmap track [$grid getGridX] {expr {$track / 1000.0}}]
    }
    proc place_edge_pin {name side place} {
        global pin_horizontal_layer pin_vertical_layer west_pin_size north_pin_size die_top
        if {$side eq "west"} {
            place_pin -pin_name $name -layer $pin_horizontal_layer -location [list 0 $place] \
                -pin_size $west_pin_size -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $pin_vertical_layer -location [list $place $die_top] \
                -pin_size $north_pin_size -force_to_die_boundary
        }
    }
    set placed {}
    set clock_tracks {}
    foreach {port place} $clock_pin_places {
        set best ""
        foreach track [edge_tracks $pin_vertical_layer north] {
            if {$best eq "" || abs($track - $place) < abs($best - $place)} {
                set best $track
            }
        }
        place_edge_pin $port north $best
        lappend placed $port
        lappend clock_tracks $best
    }
    foreach {patterns side from to} $pin_stretches {
        set names {}
        foreach name $ports {
            foreach pattern $patterns {
                if {[string match $pattern $name] && $name ni $names && $name ni $placed} {
                    lappend names $name
                }
            }
        }
        set names [lsort -dictionary $names]
        set layer [expr {$side eq "west" ? $pin_horizontal_layer : $pin_vertical_layer}]
        set tracks {}
        foreach track [edge_tracks $layer $side] {
            set clear 1
            foreach clock_track $clock_tracks {
                if {$side eq "north" && abs($track - $clock_track) < $clock_pin_clearance} {
                    set clear 0
                }
            }
            if {$clear && $track >= $from && $track <= $to} {
                lappend tracks $track
            }
        }
        set step [expr {[llength $tracks] / [llength $names]}]
        if {$step < 1} {
            error "pins: [llength $names] pins of $patterns do not fit $from to $to um on the $side edge"
        }
        set index 0
        foreach name $names {
            place_edge_pin $name $side [lindex $tracks [expr {$index * $step + $step / 2}]]
            incr index
        }
        set placed [concat $placed $names]
        puts "pins: [llength $names] of $patterns on the $side edge from [format %.3f [lindex $tracks [expr {$step / 2}]]] um, every $step tracks"
    }
    if {[llength $placed] != [llength $ports]} {
        error "pins: [expr {[llength $ports] - [llength $placed]}] ports have no stretch of edge"
    }
}
foreach port {core_clk fill_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    puts [format "pins: %s at (%.3f, %.3f)" $port [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

write_db $pnr_dir/4_pins.odb
