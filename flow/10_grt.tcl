# Global route, then setup and hold repair on the global routes

set previous_stage 9_cts
set stage_corners {SS_aged FF}
source [file join [file dirname [info script]] common.tcl]

# First entry of a {limit cell ...} list that covers the figure
proc cell_for {table figure} {
    foreach {limit cell} $table {
        if {$figure <= $limit} {
            return $cell
        }
    }
    return [lindex $table end]
}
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
                lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set keepouts 0
set shortened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x1 [expr {[$box xMax] - $inside}]
        set x2 [expr {[$box xMax] + $outside}]
    } else {
        set x1 [expr {[$box xMin] - $outside}]
        set x2 [expr {[$box xMin] + $inside}]
    }
    foreach strap $straps {
        lassign $strap strap_x1 strap_x2 strap_y1 strap_y2
        if {$strap_y1 >= [$box yMax] || $strap_y2 <= [$box yMin]} {
            continue
        }
        if {$strap_x1 < $x2 && $strap_x2 > $x1} {
            error "grt: an M5 strap crosses the pin edge of [$inst getName]"
        }
        # The router and the final check hold an obstruction to the wide
        # spacing from a strap, so a strap just outside the edge cuts the
        # keep-out short instead of leaving a marker.
        set spacing [$keepout_layer getSpacing [expr {max($strap_x2 - $strap_x1, $x2 - $x1)}] [expr {[$box yMax] - [$box yMin]}]]
        if {$strap_x1 >= $x2 && $strap_x1 - $x2 < $spacing} {
            set x2 [expr {$strap_x1 - $spacing}]
            incr shortened
        } elseif {$strap_x2 <= $x1 && $x1 - $strap_x2 < $spacing} {
            set x1 [expr {$strap_x2 + $spacing}]
            incr shortened
        }
    }
    odb::dbObstruction_create $block $keepout_layer $x1 [$box yMin] $x2 [$box yMax]
    incr keepouts
}
puts "grt: $keepouts bank pin edges kept free of [$keepout_layer getName], $shortened cut short beside a strap"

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

# Hold at the capture pins
# The repair padded 36 failing ends with 794 cells, mostly on nets that they
# share with ends that met. Every register and macro input that misses the
# pad margin therefore first takes delay cells at its own pin, one at a
# time, each chosen by what is still missing, so that no other path sees
# them. Input ports need 40 to 75 ps there (minimum input delay 0 at the
# mean clock arrival) and fill scan links about 20 ps (fill_clk's 40 ps of
# hold uncertainty). Pins without the setup slack for it are left to the
# repair.
proc hold_slack {pin} {
    set slack [get_property $pin slack_min]
    expr {$slack eq "" ? 1e9 : $slack}
}

proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    expr {$slack eq "" ? 1e9 : $slack}
}

# Whether a net comes from an input port through buffers alone
proc driven_by_port {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

set capture_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"
                && [[$iterm getMTerm] getName] ni [concat $macro_clock_pins CLK SE]} {
            set margin [expr {[driven_by_port [$iterm getNet]] ? $hold_port_pad_margin : $hold_pad_margin}]
            lappend capture_pins [list $iterm $margin]
        }
    }
}
proc pad_capture_pins {label} {
    global capture_pins hold_pad_limit hold_pad_cells hold_pad_setup_reserve hold_pad_macro_buffer flow_mode sdc_file
    set left 0
    foreach mode [list $flow_mode shift] {
        set ::SIGNOFF_MODE $mode
        read_sdc $sdc_file
        estimate_parasitics -global_routing
        set padded 0
        set added 0
        foreach entry $capture_pins {
            lassign $entry iterm hold_pad_margin
            set pin [sta::db_to_sta_pin $iterm]
            set slack [hold_slack $pin]
            if {$slack >= $hold_pad_margin} {
                continue
            }
            if {[setup_slack $pin] < $hold_pad_margin - $slack + $hold_pad_setup_reserve} {
                incr left
                continue
            }
            incr padded
            # A macro input takes a buffer at the pin first, since a delay
            # cell on a bank's data pin reached 145 ps of slew at SS_aged.
            set load_pin [get_full_name $pin]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set buffer [insert_buffer -buffer_cell $hold_pad_macro_buffer -load_pins [list $load_pin] \
                    -buffer_name hold_pad -net_name hold_pad_net]
                set load_pin [get_full_name [get_pins -of_objects [sta::db_to_sta_inst $buffer] -filter "direction == input"]]
                incr added
                set slack [hold_slack $pin]
            }
            for {set count 0} {$count < $hold_pad_limit && $slack < $hold_pad_margin} {incr count} {
                insert_buffer -buffer_cell [cell_for $hold_pad_cells [expr {$hold_pad_margin - $slack}]] \
                    -load_pins [list $load_pin] -buffer_name hold_pad -net_name hold_pad_net
                incr added
                set slack [hold_slack $pin]
            }
        }
        puts "grt: $label, $mode mode: $added delay cells at $padded capture pins"
    }
    set ::SIGNOFF_MODE $flow_mode
    read_sdc $sdc_file
    return $left
}

# Pads, setup repair once more, and pads for what that undid. Only pins
# that lack the setup slack for a pad go to the repair, whose own padding
# against crosstalk, which no limit asks for, took 1,021 cells more.
set left [pad_capture_pins "hold pads"]
set_dont_use $hold_delay_cells
repair_timing -setup -skip_vt_swap -skip_buffer_removal
incr left [pad_capture_pins "hold pads after setup repair"]
if {$left > 0} {
    puts "grt: $left capture pins without the setup slack for a pad go to the repair"
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_delay_cells
}
# Threshold voltage by slack
# SLVT cells off the clock network whose output keeps at least
# vt_recovery_margin of setup slack at SS_aged as LVT take the LVT twin,
# the cells with most slack first, each kept only if its own output still
# has the margin. The twins share the footprint, so nothing moves; they
# switch with less internal power and leak less.
if {$vt_recovery_margin > 0} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [string match ICG* $master]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        set output NULL
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set output $iterm
                if {[$net getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
        }
        if {$twin eq "NULL" || $output eq "NULL" || $on_clock} {
            continue
        }
        set slack [setup_slack [sta::db_to_sta_pin $output]]
        if {$slack >= $vt_recovery_margin && $slack < 1e9} {
            lappend candidates [list $inst $output $slack $twin [$inst getMaster]]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst output slack twin master
        $inst swapMaster $twin
        if {[setup_slack [sta::db_to_sta_pin $output]] < $vt_recovery_margin} {
            $inst swapMaster $master
        } else {
            incr swapped
        }
    }
    puts "grt: $swapped of [llength $candidates] SLVT cells with $vt_recovery_margin ps of setup slack or more now LVT"
}

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/10_grt_congestion.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "grt: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $pnr_dir/10_grt.odb
