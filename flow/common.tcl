# Stage set-up: libraries, design, constraints and wire values

source [file join [file dirname [info script]] settings.tcl]
file mkdir $pnr_dir $report_dir

set ::SIGNOFF_MODE $flow_mode
set ::SIGNOFF_CORNER $flow_corner

# Libraries: the aged view, or one set for each corner that a stage loads
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib $::env([dict get $corner_libraries $corner]) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(AGED_LIBS) {
        read_liberty $lib
    }
}

# Design: the netlist for the first stage, else the previous stage's database
if {$previous_stage eq "synth"} {
    set stage_input $netlist
} else {
    set stage_input $pnr_dir/$previous_stage.odb
}
if {$stage_input eq $netlist} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $top
} else {
    read_db $stage_input
}
set block [ord::get_db_block]

# Constraints
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Wire values
source $platform_dir/setRC.tcl
foreach {layer resistance} $extra_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
