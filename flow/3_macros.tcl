# Macro placement: each window's banks in a row against its strip, the block
# queue on the south edge

set previous_stage 2_scan
source [file join [file dirname [info script]] common.tcl]

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / 1000.0}]
set core_y1 [expr {[$core yMin] / 1000.0}]
set core_x2 [expr {[$core xMax] / 1000.0}]
set core_y2 [expr {[$core yMax] / 1000.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]

# Macros by master, banks by window
set window_banks(0) {}
set window_banks(1) {}
set queues {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $bank_master} {
        if {[string match *win0* $name]} {
            lappend window_banks(0) $name
        } elseif {[string match *win1* $name]} {
            lappend window_banks(1) $name
        } else {
            error "macros: bank $name belongs to neither window"
        }
    } elseif {$master eq $queue_master} {
        lappend queues $name
    }
}
foreach window {0 1} {
    if {[llength $window_banks($window)] != 8} {
        error "macros: window $window has [llength $window_banks($window)] banks, not 8"
    }
    set window_banks($window) [lsort -dictionary $window_banks($window)]
}
if {[llength $queues] != 1} {
    error "macros: [llength $queues] block queues, not 1"
}

# Window rows: pairs of banks, the west one mirrored, pin edges facing a channel
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / 1000.0}]
set bank_height [expr {[$bank getHeight] / 1000.0}]
set pair_width [expr {2 * $bank_width + $channel_width}]
set window_width [expr {4 * $pair_width}]

# Bank pins on the M4 tracks
# The banks' M4 pins lie at a fixed pitch up the pin edge, between the ends
# of their own M4 supply rails. Off the track grid, every wire out of a pin
# jogs against those rail ends, and the router left over 2,000 spacing
# markers there, so the row moves down onto the grid.
set pin_layer [[[ord::get_db] getTech] findLayer $bank_pin_layer]
set track_y [[$block findTrackGrid $pin_layer] getGridY]
set track_origin [lindex $track_y 0]
set track_pitch [expr {[lindex $track_y 1] - $track_origin}]
set pin_center ""
foreach mterm [$bank getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $bank_pin_layer} {
                set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {$pin_center ne ""} {
        break
    }
}
if {$pin_center eq ""} {
    error "macros: $bank_master has no signal pin on $bank_pin_layer"
}
# A north row moves down onto the grid, below its strip. A south row is
# flipped, so its pins lie at the bank's height less their offset, and it
# moves up, above its strip.
set bank_height_dbu [$bank getHeight]
foreach window {0 1} {
    lassign [dict get $window_rows $window] edge strip
    if {$edge eq "west"} {
        set window_x($window) $core_x1
    } else {
        set window_x($window) [expr {$core_x2 - $window_width}]
    }
    if {$strip eq "north"} {
        set row_top [expr {$core_y2 - $north_strip_rows * $row_height}]
        set bank_y [expr {$core_y1 + floor(($row_top - $bank_height - $core_y1) / $row_height) * $row_height}]
        set bank_y_dbu [expr {round($bank_y * 1000)}]
        set bank_y_dbu [expr {$bank_y_dbu - ($bank_y_dbu + $pin_center - $track_origin) % $track_pitch}]
        set window_orientations($window) {MY R0}
    } else {
        set bank_y_dbu [expr {round(($core_y1 + $south_strip_rows * $row_height) * 1000)}]
        set offset [expr {($bank_y_dbu + $bank_height_dbu - $pin_center - $track_origin) % $track_pitch}]
        if {$offset > 0} {
            set bank_y_dbu [expr {$bank_y_dbu + $track_pitch - $offset}]
        }
        set window_orientations($window) {R180 MX}
    }
    set window_y($window) [expr {$bank_y_dbu / 1000.0}]
    puts "macros: window $window banks at ([format %.3f $window_x($window)], [format %.3f $window_y($window)]), [format %.2f $window_width] um, channels $channel_width um"
}

set channels {}
foreach window {0 1} {
    set bank_y $window_y($window)
    lassign $window_orientations($window) west_orientation east_orientation
    foreach {west east} $window_banks($window) pair {0 1 2 3} {
        set x [expr {$window_x($window) + $pair * $pair_width}]
        place_macro -macro_name $west -location [list $x $bank_y] -orientation $west_orientation
        place_macro -macro_name $east -location [list [expr {$x + $bank_width + $channel_width}] $bank_y] -orientation $east_orientation
        set west_box [[$block findInst $west] getBBox]
        set east_box [[$block findInst $east] getBBox]
        lappend channels [list [expr {[$west_box xMax] / 1000.0}] [expr {[$west_box yMin] / 1000.0}] \
            [expr {[$east_box xMin] / 1000.0}] [expr {[$east_box yMax] / 1000.0}]]
    }
}

# Channels stay free of cells; M5 to M7 pass over the banks
foreach channel $channels {
    create_blockage -region $channel
    puts "macros: channel [format {%.3f %.3f %.3f %.3f} {*}$channel]"
}

# Block queue, pins facing west
set queue [lindex $queues 0]
if {$queue_beside_window eq ""} {
    set queue_x [expr {$core_x1 + $queue_west_offset}]
} else {
    set queue_width [expr {[[[ord::get_db] findMaster $queue_master] getWidth] / 1000.0}]
    set queue_x [expr {$window_x($queue_beside_window) - $queue_gap - $queue_width}]
}
place_macro -macro_name $queue -location [list $queue_x $core_y1] -orientation R0

foreach name [concat $window_banks(0) $window_banks(1) $queues] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus FIRM
    puts "macros: $name [$inst getOrient] [format {%.3f %.3f %.3f %.3f} \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]"
}

write_db $pnr_dir/3_macros.odb
