# One arc's late and early delay at one corner, for aged_view_check.tcl
#
# Environment: ARC_LIBS (Liberty files, the arc's first), ARC_NETLIST,
# ARC_CELL, SIGNOFF_CORNER. Prints lines "ARC edge late early" in ps.

foreach lib $::env(ARC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design arc

set ::SIGNOFF_CORNER $::env(SIGNOFF_CORNER)
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports a]
set_output_delay 0 -clock virtual [get_ports y]
set_input_transition 20 [get_ports a]
set_load 2 [get_ports y]
source [file join [file dirname [info script]] .. constraints ocv_derates.sdc]

proc arc_delay {side edge} {
    set ends [find_timing_paths -path_delay $side -from [get_ports a] -${edge}_to [get_ports y]]
    if {[llength $ends] != 1} {
        error "no $side path for a $edge at y"
    }
    set input_arrival ""
    set output_arrival ""
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "u_arc/A"} {
            set input_arrival [get_property $point arrival]
        } elseif {$pin eq "u_arc/Y"} {
            set output_arrival [get_property $point arrival]
        }
    }
    if {$input_arrival eq "" || $output_arrival eq ""} {
        error "path for a $edge at y does not pass u_arc"
    }
    return [expr {$output_arrival - $input_arrival}]
}

foreach edge {rise fall} {
    puts [format "ARC %s %.4f %.4f" $edge [arc_delay max $edge] [arc_delay min $edge]]
}
