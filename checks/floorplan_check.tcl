# Placed design and flow settings against the floorplan targets
#
#
#   FLOORPLAN_DEF=build/pnr/7_place.def openroad -exit checks/floorplan_check.tcl
#
# Utilization counts cells, taps and macros over the core, as sign-off does,
# and must lie in the band of flow/settings.tcl (63% to 69%).

source flow/settings.tcl

set failures {}
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        lappend failures $message
    }
}
proc um {value} {
    return [expr {$value / 1000.0}]
}

# Layout
if {![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)]} {
    puts "FAIL  no readable DEF in FLOORPLAN_DEF"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Utilization and shape
set used 0.0
set banks {}
set queues {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[$inst getPlacementStatus] eq "UNPLACED" || [$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
    if {[string match CORE_SPACER $class] || [string match *FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $bank_master} {
        lappend banks $inst
    } elseif {[$master getName] eq $queue_master} {
        lappend queues $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}
set utilization [expr {$used / $core_area}]
lassign $utilization_band low high
check {$unplaced == 0} "every instance placed ($unplaced unplaced)"
check {$utilization >= $low && $utilization <= $high} \
    [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
set ratio [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
check {abs($ratio - $aspect_ratio) < 0.02} [format "core %.2f x %.2f um, aspect %.3f against %.3f" \
    [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $ratio $aspect_ratio]

# Window rows: 16 banks, each window's eight in one row against its core
# edge and its strip (flow/settings.tcl, window_rows)
check {[llength $banks] == 16} "16 window banks ([llength $banks] found)"
set window_x(west) $core_x1
set window_x(east) $core_x2
foreach {window place} $window_rows {
    lassign $place edge strip
    set members {}
    foreach inst $banks {
        if {[string match *win$window* [$inst getName]]} {
            lappend members $inst
        }
    }
    check {[llength $members] == 8} "window $window holds 8 banks ([llength $members] found)"
    if {[llength $members] == 0} {
        continue
    }
    set rows {}
    set x1s {}
    set x2s {}
    set y1s {}
    set y2s {}
    foreach inst $members {
        set box [$inst getBBox]
        dict set rows [$box yMin] 1
        lappend x1s [um [$box xMin]]
        lappend x2s [um [$box xMax]]
        lappend y1s [um [$box yMin]]
        lappend y2s [um [$box yMax]]
    }
    check {[dict size $rows] == 1} "window $window banks in one row ([dict size $rows] rows)"
    if {$edge eq "west"} {
        set offset [expr {[tcl::mathfunc::min {*}$x1s] - $core_x1}]
    } else {
        set offset [expr {$core_x2 - [tcl::mathfunc::max {*}$x2s]}]
    }
    check {abs($offset) < 0.01} [format "window %s against the %s edge of the core (%.3f um off)" $window $edge $offset]
    if {$strip eq "north"} {
        set height [expr {$core_y2 - [tcl::mathfunc::max {*}$y2s]}]
        set strip_target [expr {$north_strip_rows * $row_height}]
        set orientations {MY R0}
    } else {
        set height [expr {[tcl::mathfunc::min {*}$y1s] - $core_y1}]
        set strip_target [expr {$south_strip_rows * $row_height}]
        set orientations {R180 MX}
    }
    check {$height >= $strip_target - $row_height && $height <= $strip_target + 2 * $row_height} \
        [format "window %s: %s strip %.2f um beside the banks (%.2f planned)" $window $strip $height $strip_target]
    set window_orientations($window) $orientations
}

# Pairs: sorted west to east, each a mirrored bank and a plain one (both
# flipped in a south row) whose pin edges face a channel that a placement
# blockage keeps free
set sorted [lsort -command {apply {{a b} {
    set ya [[$a getBBox] yMin]
    set yb [[$b getBBox] yMin]
    expr {$ya != $yb ? $ya - $yb : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $banks]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach {west east} $sorted {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set window [expr {[string match *win0* [$west getName]] ? 0 : 1}]
    lassign $window_orientations($window) west_orientation east_orientation
    check {[$west getOrient] eq $west_orientation && [$east getOrient] eq $east_orientation} \
        "pair [$west getName] [$west getOrient] / [$east getName] [$east getOrient] faces its channel"
    set channel_x1 [$west_box xMax]
    set channel_x2 [$east_box xMin]
    set width [um [expr {$channel_x2 - $channel_x1}]]
    check {$width >= 0.9 * $channel_width && $width <= 1.2 * $channel_width} \
        [format "channel at x %.2f is %.2f um wide" [um $channel_x1] $width]
    set covered 0
    foreach box $blockages {
        if {[$box xMin] <= $channel_x1 && [$box xMax] >= $channel_x2 \
                && [$box yMin] <= [$west_box yMin] && [$box yMax] >= [$west_box yMax]} {
            set covered 1
        }
    }
    check $covered [format "channel at x %.2f has a placement blockage" [um $channel_x1]]
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMax] > $channel_x1 && [$box xMin] < $channel_x2 \
                && [$box yMax] > [$west_box yMin] && [$box yMin] < [$west_box yMax]} {
            incr intruders
        }
    }
    check {$intruders == 0} [format "channel at x %.2f holds no cell (%d found)" [um $channel_x1] $intruders]
}

# Block queue: on the south edge, pins west, about 40 um from the west edge
# or beside a window's row
check {[llength $queues] == 1} "one block queue ([llength $queues] found)"
foreach inst $queues {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "R0"} "block queue orientation [$inst getOrient], pins facing west"
    check {abs([um [$box yMin]] - $core_y1) < 0.01} [format "block queue flush with the south edge (y %.3f)" [um [$box yMin]]]
    if {$queue_beside_window eq ""} {
        set offset [expr {[um [$box xMin]] - $core_x1}]
        check {abs($offset - $queue_west_offset) <= 2.0} [format "block queue %.2f um from the west edge" $offset]
    } else {
        set row_x1 [tcl::mathfunc::min {*}[lmap bank $banks {
            expr {[string match *win$queue_beside_window* [$bank getName]] ? [um [[$bank getBBox] xMin]] : 1e9}
        }]]
        set gap [expr {$row_x1 - [um [$box xMax]]}]
        check {abs($gap - $queue_gap) <= 0.1} [format "block queue %.2f um west of window %s's row" $gap $queue_beside_window]
    }
}

# Pin sides and layers: M4 on the west edge, M7 on the north edge, the clock
# ports on their tree layer
set wrong_side {}
set wrong_layer {}
set pin_count 0
set pin_layers {}
set port_sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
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
    dict set port_sides $name $side
    set layer ""
    if {$side eq "west"} {
        set layer $pin_horizontal_layer
    } elseif {$side eq "north"} {
        set layer $pin_vertical_layer
    }
    if {[dict exists $clock_pin_layers $name]} {
        set layer [dict get $clock_pin_layers $name]
    }
    foreach bpin [$bterm getBPins] {
        incr pin_count
        foreach box [$bpin getBoxes] {
            set box_layer [[$box getTechLayer] getName]
            dict set pin_layers $box_layer 1
            if {$box_layer ne $layer} {
                lappend wrong_layer "$name $box_layer"
            }
            set on_west [expr {[$box xMin] == [$die xMin]}]
            set on_north [expr {[$box yMax] == [$die yMax]}]
            if {($side eq "west" && !$on_west) || ($side eq "north" && !$on_north) || $side eq ""} {
                lappend wrong_side $name
            }
        }
    }
}
check {$pin_count > 0} "$pin_count signal pins placed"

# Every pin on the kit's own track grid, so that a top on that grid reaches
# it wherever the block is placed at the step of the integration notes
set track_file $platform_dir/openRoad/make_tracks.tcl
set default_tracks {}
if {[file readable $track_file]} {
    set channel [open $track_file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)\s*$} $line -> layer x_offset x_pitch y_offset y_pitch]} {
            dict lappend default_tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
        } elseif {[string match make_tracks* $line]} {
            puts "FAIL  unparsed track line in $track_file: $line"
            lappend failures "track file"
        }
    }
    close $channel
}
check {[dict size $default_tracks] > 0} "kit track grid read from $track_file ([dict size $default_tracks] layers)"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set off_grid {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set tech_layer [$box getTechLayer]
            set layer [$tech_layer getName]
            if {[$tech_layer getDirection] eq "VERTICAL"} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set index {0 1}
            } else {
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set index {2 3}
            }
            set grids {}
            if {[dict exists $default_tracks $layer]} {
                set grids [dict get $default_tracks $layer]
            }
            set on_track 0
            foreach grid $grids {
                set offset [expr {round([lindex $grid [lindex $index 0]] * $dbu)}]
                set pitch [expr {round([lindex $grid [lindex $index 1]] * $dbu)}]
                set steps [expr {($centre - $offset) / $pitch}]
                if {$steps == round($steps)} {
                    set on_track 1
                }
            }
            if {!$on_track} {
                lappend off_grid [format "%s %s %.3f" [$bterm getName] $layer [expr {$centre / $dbu}]]
            }
        }
    }
}
check {[llength $off_grid] == 0} "every pin on the kit's default track grid of its layer ([llength $off_grid] off: [lrange $off_grid 0 4])"
check {[llength $wrong_side] == 0} "every pin on its edge (wrong: [lrange [lsort -unique $wrong_side] 0 9])"
check {[llength $wrong_layer] == 0} "every pin on its layer (wrong: [lrange [lsort -unique $wrong_layer] 0 9])"
set tech [[ord::get_db] getTech]
foreach {port layer} $clock_pin_layers {
    set side ""
    if {[dict exists $port_sides $port]} {
        set side [dict get $port_sides $port]
    }
    set crossing [dict get {west HORIZONTAL north VERTICAL "" none} $side]
    check {[lsearch $clock_tree_layers $layer] >= 0 && [[$tech findLayer $layer] getDirection] eq $crossing} \
        "$port on the tree layer $layer, which crosses its edge"
}

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
lassign [split $signal_layers -] signal_low signal_high
check {[lsearch $layer_order $signal_low] >= [lsearch $layer_order $lowest_signal_layer] \
        && $signal_high eq $highest_signal_layer} "signal routing $signal_layers within $lowest_signal_layer-$highest_signal_layer"
lassign [split $clock_layers -] clock_low clock_high
check {[lsearch $layer_order $clock_high] <= [lsearch $layer_order $highest_signal_layer]} "clock routing $clock_layers at most $highest_signal_layer"
foreach layer [dict keys $pin_layers] {
    check {[lsearch $layer_order $layer] <= [lsearch $layer_order $highest_signal_layer]} "pins on $layer"
}
foreach layer $power_layers {
    set found 0
    foreach net {VDD VSS} {
        set net_object [$block findNet $net]
        if {$net_object eq "NULL"} {
            continue
        }
        foreach swire [$net_object getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $layer} {
                    set found 1
                }
            }
        }
    }
    check $found "power mesh on $layer"
}
if {[llength $failures] > 0} {
    puts "floorplan_check: FAIL, [llength $failures] items"
    exit 1
}
puts "floorplan_check: PASS"
