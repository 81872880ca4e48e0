# ECO 1: early stop of the bilateral search, on release 1.1's routed database
#
# refine_en of the minimum and the sub-pel step becomes refine_en and
# E(0, 0) at 256 or more. E(0, 0) is held in the row store of dy = 0, so the
# patch is four gates and a repeater between those flops and the loads of
# refine_en_q.

set stage_input build/pnr/12_final.odb
set stage_corners {SS_aged FF}
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file

set eco_dir build/eco1/pnr
set eco_report_dir $eco_dir/reports
file mkdir $eco_dir $eco_report_dir

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

# The output net of a flop, which is QN on every scan twin
proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [$inst findITerm Q] ne "NULL"} {
        error "eco1: [$inst getName] has no QN output alone"
    }
    return [$iterm getNet]
}

# Loads that serve only the scan chain, through the hold buffers before it
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master] && ![string match BUF* $master]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

# Nets of the patch
# The registers keep the RTL's names. sums[2][2] is bits 30 to 44 of the
# dy = 0 row store, and E(0, 0) < 256 reads bits 38 to 44 all zero.
set refine_flop [eco_inst {u_engine.refine_en_q$_DFF_P_}]
set refine_n [flop_output $refine_flop]
set sum_width 15
set centre_bits {}
set store_insts {}
foreach bit {8 9 10 11 12 13 14} {
    set index [expr {2 * $sum_width + $bit}]
    set flop [eco_inst "u_engine.u_sad.g_store\[2\].stored\[$index\]\$_DFF_P_"]
    lappend store_insts $flop
    lappend centre_bits [flop_output $flop]
}

set moved_loads {}
foreach iterm [$refine_n getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
        lappend moved_loads $iterm
    }
}
if {[llength $moved_loads] == 0} {
    error "eco1: refine_en_q drives no functional load"
}
puts "eco1: refine_en_q QN net [$refine_n getName] has [llength $moved_loads] functional loads"

# Gates
# The flops give ~E and ~refine_en, so centre_match is the AND of the seven
# ~E bits and refine_go_n = centre_match | ~refine_en drives the old loads.
# The row store sits about 80 um east of refine_en_q and its loads, so the
# AND gates stay by the store, a repeater halves the way, and the OR stays
# by the loads.
global_route -start_incremental

set patch_cells {
    eco1_high_and  AND4x1_ASAP7_75t_L {A 3 B 4 C 5 D 6 Y eco1_high_zero} store
    eco1_low_and   AND3x1_ASAP7_75t_L {A 0 B 1 C 2 Y eco1_low_zero} store
    eco1_match_and AND2x4_ASAP7_75t_L {A eco1_high_zero B eco1_low_zero Y eco1_centre_match} store
    eco1_match_buf BUFx4_ASAP7_75t_L  {A eco1_centre_match Y eco1_centre_match_west} middle
    eco1_refine_or OR2x2_ASAP7_75t_L  {A eco1_centre_match_west B refine_n Y eco1_refine_go_n} loads
}
set new_nets {}
foreach {name master_name pins group} $patch_cells {
    foreach {pin signal} $pins {
        if {![string is integer $signal] && $signal ne "refine_n" && ![dict exists $new_nets $signal]} {
            dict set new_nets $signal [odb::dbNet_create $block $signal]
        }
    }
}
set db [ord::get_db]
set new_insts {}
set group_of {}
foreach {name master_name pins group} $patch_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    dict set group_of $name $group
    foreach {pin signal} $pins {
        if {[string is integer $signal]} {
            set net [lindex $centre_bits $signal]
        } elseif {$signal eq "refine_n"} {
            set net $refine_n
        } else {
            set net [dict get $new_nets $signal]
        }
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
}

# The old loads move to refine_go_n, found before any pin changed.
set refine_go_n [dict get $new_nets eco1_refine_go_n]
set load_insts [lmap iterm $moved_loads {$iterm getInst}]
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $refine_go_n
}

# Placement
# Each group goes to the median of its cells' old neighbours: the store's
# seven flops, and refine_en_q with its two loads. The repeater goes halfway.
proc median_point {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}
set targets [dict create \
    store [median_point $store_insts] \
    loads [median_point [concat [list $refine_flop] $load_insts]]]
lassign [dict get $targets store] store_x store_y
lassign [dict get $targets loads] loads_x loads_y
dict set targets middle [list [expr {($store_x + $loads_x) / 2}] [expr {($store_y + $loads_y) / 2}]]
dict for {group point} $targets {
    lassign $point x y
    puts "eco1: $group at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# The fillers in a small window around each target make room, and every
# other cell is locked while the placer legalizes the new ones.
set window_half_x 1500
set window_half_y 700
set removed_fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_masters} {
        continue
    }
    set box [$inst getBBox]
    dict for {group point} $targets {
        lassign $point x y
        if {[$box xMax] > $x - $window_half_x && [$box xMin] < $x + $window_half_x
                && [$box yMax] > $y - $window_half_y && [$box yMin] < $y + $window_half_y} {
            incr removed_fillers
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco1: $removed_fillers fillers removed around the targets"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} {
        continue
    }
    dict set locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $new_insts {
    lassign [dict get $targets [dict get $group_of [$inst getName]]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locked $name]} {
        $inst setPlacementStatus [dict get $locked $name]
    }
}
foreach inst $new_insts {
    set box [$inst getBBox]
    puts "eco1: [$inst getName] [[$inst getMaster] getName] at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um"
}
filler_placement $filler_masters
global_connect
check_placement

# Routing of the touched nets
set touched_nets [concat $centre_bits [list $refine_n] [dict values $new_nets]]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [llength $touched_nets] nets to route again: [lmap net $touched_nets {$net getName}]"
global_route -end_incremental -congestion_report_file $eco_report_dir/eco1_congestion.rpt
detailed_route -output_drc $eco_report_dir/eco1_route_drc.rpt \
    -bottom_routing_layer $lowest_routed_layer -top_routing_layer $highest_signal_layer -verbose 1
set antenna_violations [check_antennas -report_file $eco_report_dir/eco1_antennas.rpt]
puts "eco1: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    error "eco1: antenna violations after the ECO route"
}
global_connect

# Database, DEF and netlist
write_db $eco_dir/eco1.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $eco_dir/final.v

drt::check_drc -output_file $eco_report_dir/eco1_drc.rpt
set drc_report [open $eco_report_dir/eco1_drc.rpt r]
set drc_markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
# The route gate reads the same two lines as from the final stage.
puts "final: $drc_markers router markers"

# Timing on extracted parasitics, with the patch's own paths
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set report $eco_report_dir/eco1_timing.rpt
report_design_area > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -through [get_pins eco1_refine_or/Y] -digits 1 >> $report
report_checks -path_delay min -through [get_pins eco1_refine_or/Y] -digits 1 >> $report
set patch_setup [get_property [lindex [find_timing_paths -path_delay max -through [get_pins eco1_refine_or/Y]] 0] slack]
set patch_hold [get_property [lindex [find_timing_paths -path_delay min -through [get_pins eco1_refine_or/Y]] 0] slack]
puts "eco1: through the patch, setup [format %.1f $patch_setup] ps, hold [format %.1f $patch_hold] ps"
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "eco1: $slew_violations pins over the slew limit, $capacitance_violations over the capacitance limit"
puts "final: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
puts "report: $report"
if {$slew_violations > 0 || $capacitance_violations > 0} {
    error "eco1: slew or capacitance over its limit after the ECO"
}
