# Detailed route and antenna check

set previous_stage 10_grt
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file

detailed_route -output_drc $report_dir/11_route_drc.rpt \
    -bottom_routing_layer $lowest_routed_layer -top_routing_layer $highest_signal_layer -verbose 1

# The kit has no antenna rules, so this must find nothing.
set antenna_violations [check_antennas -report_file $report_dir/11_route_antennas.rpt]
puts "route: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/11_route_drc.rpt \
        -bottom_routing_layer $lowest_routed_layer -top_routing_layer $highest_signal_layer -verbose 1
}

write_db $pnr_dir/11_route.odb
