# Trial global route of the placed design, for its congestion before the
# clock tree; nothing is saved

set previous_stage 7_place
source [file join [file dirname [info script]] common.tcl]

# Write paths from the fill port to each window's banks
estimate_parasitics -placement
set report $report_dir/7_place_fill_writes.rpt
report_checks -path_delay max -to [get_pins -of_objects [get_cells -hierarchical *u_win0*u_ram]] -group_path_count 1 \
    -path_group fill_clk -format end > $report
report_checks -path_delay max -to [get_pins -of_objects [get_cells -hierarchical *u_win1*u_ram]] -group_path_count 1 \
    -path_group fill_clk -format end >> $report
report_checks -path_delay max -to [get_pins -of_objects [get_cells -hierarchical *u_win1*u_ram] -filter "name =~ waddr_in*"] \
    -path_group fill_clk -fields {slew capacitance fanout} -digits 1 >> $report
puts "report: $report"

global_route -allow_congestion -congestion_report_file $report_dir/7_place_congestion.rpt -verbose
