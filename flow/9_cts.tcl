# Clock trees, then setup repair at SS_aged and hold repair at FF

set stage_input build/pnr/8_scan.odb
set stage_corners {SS_aged FF}
source [file join [file dirname [info script]] common.tcl]

# Macro clock pins off the nets
set held_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] == 0} {
            continue
        }
        lappend held_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $held_pins] macro clock pins held off the tree"

estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers

# Macro clock pins back on
# A pin whose net now has no driver of its own (the queue's, on core_clk)
# takes the leaf net nearest to it.
proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                    && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}
# The net a clock net starts from, through the tree's buffers. A clock gate
# has more than one input, so a gated leaf never leads back to the root.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return NULL
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

set leaves {}
foreach held $held_pins {
    lassign $held iterm net
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne "" \
            && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        $iterm connect $net
        puts "cts: $name back on [$net getName]"
        continue
    }
    if {[llength $leaves] == 0} {
        set leaves [leaf_nets]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest NULL
    set nearest_distance 1e12
    foreach leaf $leaves {
        # Only a leaf of the pin's own ungated clock may take it.
        set root [clock_root $leaf]
        if {$root eq "NULL" || [$root getId] != [$net getId]} {
            continue
        }
        foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} {
                lassign [$other getAvgXY] found x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance $distance
                }
            }
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: no leaf net for $name"
    }
    $iterm connect $nearest
    # The macro's clock pin alone took the leaf to 93 ps of slew at SS_aged,
    # so it gets a buffer of its own on that leaf.
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $name] \
        -buffer_name macro_clkbuf -net_name macro_clknet
    puts "cts: $name on leaf net [$nearest getName] through a $macro_clock_buffer, [format %.1f [expr {$nearest_distance / 1000.0}]] um from its driver"
}

# The tree's wide-spacing rule on the tree layers only
# Below M6 the tree nets only drop to their pins, where the doubled spacing
# pushed stacks off their column beside a neighbour's wire.
set tech [[ord::get_db] getTech]
set tree_level [[$tech findLayer [lindex $clock_tree_layers 0]] getRoutingLevel]
foreach ndr [$block getNonDefaultRules] {
    foreach rule [$ndr getLayerRules] {
        set layer [$rule getLayer]
        if {[$layer getRoutingLevel] < $tree_level} {
            $rule setSpacing [$layer getSpacing]
        }
    }
}

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
puts "cts: after the tree, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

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

# Tree cells onto columns where M1, M3 and M5 tracks meet
# A tree cell whose clock input strip lies on such a column reaches M6 with
# no jog in x. Each cell keeps its row and orientation, moves by the fewest
# sites that get it there clear of fixed cells, blockages, M5 straps and
# other tree cells, and is fixed, so that detailed placement moves the others
# instead.
array unset column
foreach x [[$block findTrackGrid [$tech findLayer M1]] getGridX] {
    set column($x) 1
}
foreach layer {M3 M5} {
    array unset meets
    foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
        if {[info exists column($x)]} {
            set meets($x) 1
        }
    }
    array unset column
    array set column [array get meets]
}

# An M5 strap blocks the columns within its spacing, and a stack there
# would have to jog on M4 to the next free one.
set strap_clearance [expr {[[$tech findLayer M5] getSpacing] + [[$tech findLayer M5] getWidth] / 2 + 16}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {[$wire xMin] - $strap_clearance}] [expr {[$wire xMax] + $strap_clearance}] [$wire yMin] [$wire yMax]]
            }
        }
    }
}
proc under_strap {x y1 y2} {
    global straps
    foreach strap $straps {
        lassign $strap x1 x2 strap_y1 strap_y2
        if {$x >= $x1 && $x <= $x2 && $y1 < $strap_y2 && $y2 > $strap_y1} {
            return 1
        }
    }
    return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset row_spans
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend row_spans([$row_box yMin]) [list [$row_box xMin] [$row_box xMax]]
}
proc in_row {x1 x2 y} {
    global row_spans
    foreach span $row_spans($y) {
        if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}
array unset taken
proc take {box} {
    global taken row_height
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
        lappend taken($row) [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        take [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    take [$blockage getBBox]
}

set tree_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]] || [$inst isFixed]} {
        continue
    }
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set pin [$iterm getMTerm]
        }
    }
    if {$pin eq ""} {
        continue
    }
    # A clock gate can reach its CLK pin anywhere along an M2 bar, so it
    # lines up its GCLK strip instead where GCLK drives more of the tree.
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set trunk 1
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
        if {$trunk} {
            set pin [$output getMTerm]
        }
    }
    lappend tree_cells [list $inst $pin]
}
set aligned 0
set moved 0
set stuck {}
set shift_total 0
foreach entry $tree_cells {
    lassign $entry inst mterm
    set strip ""
    set height 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1" && [$box getDY] > $height} {
                set height [$box getDY]
                set strip [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set width [[$inst getMaster] getWidth]
    if {[$inst getOrient] in {MY R180}} {
        set strip [expr {$width - $strip}]
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set row [expr {$y / $row_height}]
    set found ""
    for {set step 0} {$step <= 12 && $found eq ""} {incr step} {
        foreach shift [lsort -unique [list $step [expr {-$step}]]] {
            set new_x [expr {$x + $shift * $site_width}]
            if {![in_row $new_x [expr {$new_x + $width}] $y] || ![info exists column([expr {$new_x + $strip}])] \
                    || [under_strap [expr {$new_x + $strip}] $y [expr {$y + $row_height}]]} {
                continue
            }
            set clear 1
            if {[info exists taken($row)]} {
                foreach span $taken($row) {
                    lassign $span x1 x2
                    if {$new_x < $x2 && $new_x + $width > $x1} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                set found $shift
                break
            }
        }
    }
    if {$found eq ""} {
        lappend stuck [$inst getName]
        continue
    }
    $inst setLocation [expr {$x + $found * $site_width}] $y
    $inst setPlacementStatus FIRM
    take [$inst getBBox]
    incr aligned
    if {$found != 0} {
        incr moved
        incr shift_total [expr {abs($found)}]
    }
}
puts [format "cts: %d of %d tree cells on aligned columns, %d moved by %.1f sites on average, %d left: %s" \
    $aligned [llength $tree_cells] $moved [expr {$moved ? double($shift_total) / $moved : 0}] [llength $stuck] [lrange $stuck 0 4]]

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
puts "cts: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $pnr_dir/9_cts.odb
