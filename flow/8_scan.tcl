# Scan stitching by location on the placed design

set previous_stage 7_place
source [file join [file dirname [info script]] common.tcl]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Scan flops by clock
# A synchronizer's first stage goes into its chain just ahead of its second
# stage, so no chain ends on it and its output reaches only that stage.
set units(core_clk) {}
set units(fill_clk) {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $scan_flop_pattern $master]} {
        continue
    }
    set name [$inst getName]
    incr flop_count
    if {[string match $sync_second_stage_pattern $name]} {
        continue
    }
    set members [list $name]
    if {[string match $sync_first_stage_pattern $name]} {
        regsub {stage_q} $name sync_q second
        if {[$block findInst $second] eq "NULL"} {
            error "scan: no second stage $second for $name"
        }
        lappend members $second
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    foreach member $members {
        set member_clock [clock_port [[[$block findInst $member] findITerm CLK] getNet]]
        if {$member_clock ne $clock} {
            error "scan: $member is on '$member_clock', not '$clock'"
        }
    }
    if {![info exists units($clock)]} {
        error "scan: $name is clocked from '$clock', neither core_clk nor fill_clk"
    }
    lappend units($clock) [concat [location $inst] [list $members [[[$inst findITerm CLK] getNet] getName]]]
}

# Chains by location
# The core flops are cut into one band of rows per chain. Each chain runs
# east along the lower half of its band and back west along the upper half,
# so both its ends lie near the scan ports on the west edge. Along each half
# the flops go clock gate by clock gate, because neighbours behind different
# gates took one hold buffer a link in shift mode.
proc lane_order {units direction} {
    set groups {}
    foreach unit $units {
        dict lappend groups [lindex $unit 3] $unit
    }
    set keyed {}
    dict for {net members} $groups {
        set sum 0.0
        foreach unit $members {
            set sum [expr {$sum + [lindex $unit 0]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -real $direction -index 0 $keyed] {
        foreach unit [lsort -real $direction -index 0 [lindex $entry 1]] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

proc band_order {units} {
    set units [lsort -real -index 1 $units]
    set half [expr {[llength $units] / 2}]
    return [concat [lane_order [lrange $units 0 [expr {$half - 1}]] -increasing] \
        [lane_order [lrange $units $half end] -decreasing]]
}

proc unit_size {unit} {
    return [llength [lindex $unit 2]]
}

set chains {}
set core_units [lsort -real -index 1 $units(core_clk)]
set core_flops 0
foreach unit $core_units {
    incr core_flops [unit_size $unit]
}
set taken 0
set band {}
set chain 0
foreach unit $core_units {
    lappend band $unit
    incr taken [unit_size $unit]
    if {$taken >= ($chain + 1) * $core_flops / double($core_chain_count)} {
        lappend chains [list $chain core_clk [band_order $band]]
        set band {}
        incr chain
    }
}
if {[llength $band] > 0} {
    lappend chains [list $chain core_clk [band_order $band]]
}
if {[llength $chains] != $core_chain_count} {
    error "scan: [llength $chains] core chains, not $core_chain_count"
}
lappend chains [list $core_chain_count fill_clk [band_order $units(fill_clk)]]

# Stitching
# SI leaves its own D and takes the QN of the flop before it. scan_out was
# tied low through a port buffer, which now takes the last QN.
set new_nets 0
foreach entry $chains {
    lassign $entry chain clock flops
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$in_port getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_q$new_nets"]
            $output connect $previous
            incr new_nets
        }
    }

    set out_driver NULL
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [$iterm getInst]
        }
    }
    if {$out_driver eq "NULL" || ![string match BUF* [[$out_driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$out_driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    set tie_loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr tie_loads
        }
    }
    if {$tie_loads == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

# Chain list: a line for each chain, then its flops from scan_in to scan_out.
# Every SDFH stage inverts, so an odd chain shifts its data out inverted.
set chain_file [open $scan_chain_file w]
set lengths {}
foreach entry $chains {
    lassign $entry chain clock flops
    set length [llength $flops]
    set parity [expr {$length % 2 ? "inverting" : "true"}]
    lappend lengths $length
    puts $chain_file "chain $chain $clock $length $parity"
    foreach name $flops {
        puts $chain_file "  $name"
    }
    puts "scan: chain $chain on $clock, $length flops, $parity"
}
close $chain_file
set stitched [tcl::mathop::+ {*}$lengths]
puts "scan: $stitched of $flop_count scan flops in [llength $chains] chains, $new_nets new nets, list in $scan_chain_file"
if {$stitched != $flop_count} {
    error "scan: $stitched flops stitched of $flop_count"
}

# scan_en buffer tree: every SE pin behind scan_en through buffers and inverters
set frontier [list [$block findNet $scan_enable_port]]
set levels 0
set enables 0
set gate_enables 0
set widest 0
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                if {[string match $scan_flop_pattern $master]} {
                    incr enables
                } else {
                    incr gate_enables
                }
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set frontier $next
    incr levels
}
puts "scan: scan_en reaches $enables flop and $gate_enables clock gate SE pins over $levels levels, widest net $widest pins"
if {$enables != $flop_count} {
    error "scan: scan_en reaches $enables SE pins of $flop_count"
}

# scan_en is held constant in both modes, and repair leaves a constant
# net's slew alone, so its tree is repaired with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_file
detailed_placement
check_placement
puts "scan: worst setup slack [format %.1f [worst_slack -max]] ps"

write_db $pnr_dir/8_scan.odb
