# Pin placement: job, result and scan pins on the west edge, the fill port
# and both clock pins on the north edge

set stage_input build/pnr/3_macros.odb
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

# The result port sits beside the cost stage, level with the block queue; the
# job port and the rest of the west pins above it, below the window row.
set queue_top 0
set bank_bottom 1e9
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $queue_master} {
        set queue_top [expr {[$box yMax] / 1000.0}]
    } elseif {$master eq $bank_master} {
        set bank_bottom [expr {min($bank_bottom, [$box yMin] / 1000.0)}]
    }
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set result_ports [lsearch -all -inline -glob $west_ports res_*]
set job_side_ports [lsearch -all -inline -not -glob $west_ports res_*]

set_io_pin_constraint -pin_names $result_ports -region left:0-$queue_top
set_io_pin_constraint -pin_names $job_side_ports -region left:$queue_top-$bank_bottom
set middle [expr {$die_width / 2}]
foreach {port centre} $clock_pin_spans {
    set low [expr {$middle + $centre - $clock_pin_span_width / 2}]
    set high [expr {$middle + $centre + $clock_pin_span_width / 2}]
    set_io_pin_constraint -pin_names $port -region top:$low-$high
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $north_ports {^(core|fill)_clk$}] -region top:0-$die_width
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer

# Clock ports up to the tree layers, where place_pins put them
set tech [[ord::get_db] getTech]
foreach {port layer} $clock_pin_layers {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set size [list $clock_pin_length $width]
    } else {
        set size [list $width $clock_pin_length]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set box [[lindex [$bterm getBPins] 0] getBBox]
    puts [format "pins: %s on %s at (%.3f, %.3f)" $port $layer \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

write_db $pnr_dir/4_pins.odb
