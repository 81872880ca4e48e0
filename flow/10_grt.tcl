# Global route, then setup and hold repair on the global routes

set stage_input build/pnr/9_cts.odb
set stage_corners {SS_aged FF}
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file

# Bank pin edges kept free of vias
# A via dropped onto a bank pin puts its M4 cover within spacing of the
# bank's own obstruction and supply rail ends. An M5 obstruction along each
# pin edge makes every wire leave its pin on M4 into the channel first.
set keepout_layer [[[ord::get_db] getTech] findLayer [dict get $bank_pin_keepout layer]]
set inside [expr {round([dict get $bank_pin_keepout inside] * 1000)}]
set outside [expr {round([dict get $bank_pin_keepout outside] * 1000)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $keepout_layer} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set keepouts 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] - $inside}]
        set x2 [expr {[$box xMax] + $outside}]
    } else {
        set x1 [expr {[$box xMin] - $outside}]
        set x2 [expr {[$box xMin] + $inside}]
    }
    foreach strap $straps {
        lassign $strap strap_x1 strap_x2
        if {$strap_x1 < $x2 && $strap_x2 > $x1} {
            error "grt: an M5 strap crosses the pin edge of [$inst getName]"
        }
    }
    odb::dbObstruction_create $block $keepout_layer $x1 [$box yMin] $x2 [$box yMax]
    incr keepouts
}
puts "grt: $keepouts bank pin edges kept free of [$keepout_layer getName]"

# Tree layers for every clock net that drives no register or macro
# The router counts a clock gate's CLK pin as a register's, so the nets
# into the gates get the tree layers by name.
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drives_sink 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && (([$master isBlock] && $pin in $macro_clock_pins) \
                || ([string match $scan_flop_pattern [$master getName]] && $pin eq "CLK") \
                || ([string match DFF* [$master getName]] && $pin eq "CLK"))} {
            set drives_sink 1
            break
        }
    }
    if {!$drives_sink} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers $clock_layers $trunk_nets
puts "grt: [llength $trunk_nets] clock nets above the leaves on $clock_layers"

# The route must end without overflow; global_route stops with an error
# otherwise.
global_route -congestion_report_file $report_dir/10_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "grt: on global routes, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

global_route -start_incremental
# scan_en is held constant in both modes, and repair leaves a constant
# net's slew alone, so its tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_file
repair_timing -setup -skip_vt_swap

# Hold repair in both modes, with the delay cells
# Shift mode pads the paths that func mode leaves for want of setup slack,
# mostly the bank inputs with their 50 ps hold time, so setup is repaired
# once more in func mode afterwards and hold checked again.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set ::SIGNOFF_MODE shift
read_sdc $sdc_file
repair_timing -hold -hold_margin $hold_margin
set ::SIGNOFF_MODE $flow_mode
read_sdc $sdc_file
repair_timing -setup -skip_vt_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/10_grt_congestion.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "grt: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $pnr_dir/10_grt.odb
