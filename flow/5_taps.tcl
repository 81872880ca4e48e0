# Tap cells; row pieces too short for a tap, as in the channels, are dropped

set previous_stage 4_pins
source [file join [file dirname [info script]] common.tcl]

set rows_before [llength [$block getRows]]
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $tap_row_min_width

# Every row that is left must hold a tap
set taps_in_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend taps_in_row $y $x
}
set rows [$block getRows]
set untapped 0
foreach row $rows {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_in_row [$box yMin]]} {
        foreach x [dict get $taps_in_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr untapped
    }
}
set tap_count [llength [concat {*}[dict values $taps_in_row]]]
puts "taps: [llength $rows] rows from $rows_before, $tap_count taps and end caps, $tap_distance um apart"
if {$untapped > 0} {
    error "taps: $untapped rows hold no tap"
}

write_db $pnr_dir/5_taps.odb
