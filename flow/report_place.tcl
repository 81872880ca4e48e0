# Placed-stage timing at SS_aged: scan flops, clock gates, OCV and uncertainty in

set previous_stage 7_place
source [file join [file dirname [info script]] common.tcl]

estimate_parasitics -placement
set report $report_dir/7_place_timing.rpt

# Cell mix
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {kind pattern} {scan_flops SDF* clock_gates ICG* taps TAPCELL* macros fake* other_flops DFF* buffers BUF*} {
        if {[string match $pattern $master]} {
            dict incr counts $kind
            break
        }
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        dict incr counts vt_$flavour
    }
}
set logic_cells [expr {[dict get $counts vt_L] + [dict get $counts vt_SL] + ([dict exists $counts vt_R] ? [dict get $counts vt_R] : 0)}]
set slvt_share [expr {100.0 * [dict get $counts vt_SL] / $logic_cells}]

set channel [open $report w]
puts $channel "Placed stage, mode $::SIGNOFF_MODE, corner $::SIGNOFF_CORNER, parasitics from placement"
puts $channel ""
dict for {kind count} $counts {
    puts $channel [format "%-12s %8d" $kind $count]
}
puts $channel [format "SLVT share   %7.1f%% of %d cells" $slvt_share $logic_cells]
puts $channel "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $channel "total negative slack [format %.1f [total_negative_slack -max]] ps"
close $channel

report_design_area >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -to [get_pins -hierarchical */ENA] -digits 1 >> $report
puts "report: $report"
