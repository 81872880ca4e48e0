# Fillers, final database, DEF and netlist, timing on extracted parasitics

set previous_stage 11_route
set stage_corners {SS_aged FF}
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file

filler_placement $filler_masters
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $pnr_dir/12_final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $pnr_dir/final.v

drt::check_drc -output_file $report_dir/12_final_drc.rpt
set drc_report [open $report_dir/12_final_drc.rpt r]
set drc_markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "final: $drc_markers router markers"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report $report_dir/12_final_timing.rpt
report_design_area > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "final: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
puts "report: $report"
