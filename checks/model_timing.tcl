# Port timing of the block, as its Liberty model in a one-instance wrapper or
# as its routed netlist with SPEF; run by checks/model_check.tcl

foreach name {MODEL_CHECK_VIEW MODEL_CHECK_TOP MODEL_CHECK_LIBS MODEL_CHECK_WRAPPER MODEL_CHECK_BLOCK} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set view $::env(MODEL_CHECK_VIEW)
set top $::env(MODEL_CHECK_TOP)

foreach lib $::env(MODEL_CHECK_LIBS) {
    read_liberty $lib
}
if {$view eq "model"} {
    read_liberty $::env(MODEL_CHECK_BLOCK)
    read_verilog $::env(MODEL_CHECK_WRAPPER)
    link_design ${top}_wrap
} elseif {$view eq "flat"} {
    read_verilog $::env(MODEL_CHECK_BLOCK)
    link_design $top
    read_spef $::env(MODEL_CHECK_SPEF)
} else {
    puts "FAIL  unknown view $view"
    exit 1
}

# Constraints, the same on both views and without derates
# Budgets count from the clock edge at the port here, not from the mean
# arrival at the registers, which the model does not see.
create_clock -name core_clk -period 740 [get_ports core_clk]
create_clock -name fill_clk -period 1250 [get_ports fill_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group fill_clk
set_case_analysis 0 [get_ports scan_en]
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set groups [dict create \
    job [list core_clk {job_valid job_last job_data[*]} job_ready] \
    res [list core_clk res_ready {res_valid res_data[*]}] \
    fill_stream [list fill_clk {fill_tvalid fill_tlast fill_tdest fill_tdata[*]} {}] \
    fill_tready [list fill_clk {} fill_tready] \
    scan_core [list core_clk $core_scan_in $core_scan_out] \
    scan_fill [list fill_clk {scan_in[15]} {scan_out[15]}]]
set budgets {
    core_clk {input 300 output 330}
    fill_clk {input 680 output 680}
}
dict for {group ports} $groups {
    lassign $ports clock inputs outputs
    set input_budget [dict get $budgets $clock input]
    set output_budget [dict get $budgets $clock output]
    if {$group eq "scan_fill"} {
        set input_budget 300
        set output_budget 330
    }
    if {[llength $inputs] > 0} {
        set_input_delay -clock $clock -max $input_budget [get_ports $inputs]
        set_input_delay -clock $clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs] > 0} {
        set_output_delay -clock $clock -max $output_budget [get_ports $outputs]
        set_output_delay -clock $clock -min 0 [get_ports $outputs]
    }
}

# Worst slack of each group, or none where no path is timed
proc worst_slack_of {direction ports side} {
    set worst none
    foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

dict for {group ports} $groups {
    lassign $ports clock inputs outputs
    foreach side {max min} check {setup hold} {
        if {[llength $inputs] > 0} {
            puts "FIGURE $group input_$check [worst_slack_of from $inputs $side]"
        }
        if {[llength $outputs] > 0} {
            puts "FIGURE $group output_$check [worst_slack_of to $outputs $side]"
        }
    }
}
puts "TIMED $view"
