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
clock_tree_synthesis -max_skew $clock_max_skew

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

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
puts "cts: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $pnr_dir/9_cts.odb
