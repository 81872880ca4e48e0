# Cervera-ME constraints, in ps and fF

# Mode and corner
# Sign-off sets SIGNOFF_MODE (func, shift) and SIGNOFF_CORNER (SS_aged, TT,
# FF) as Tcl and environment variables, and the flow sets them the same way.
foreach name {SIGNOFF_MODE SIGNOFF_CORNER} {
    if {![info exists ::$name]} {
        if {![info exists ::env($name)]} {
            error "cervera_me.sdc: $name is not set"
        }
        set ::$name $::env($name)
    }
}
set mode $::SIGNOFF_MODE
set corner $::SIGNOFF_CORNER
if {$mode ni {func shift}} {
    error "cervera_me.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "func"} {
    set core_period 740
} else {
    set core_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fill_clk
if {$mode eq "func"} {
    set fill_period 1250
} else {
    set fill_period 5000
}
create_clock -name fill_clk -period $fill_period [get_ports fill_clk]
set_clock_uncertainty -setup 40 [get_clocks fill_clk]
set_clock_uncertainty -hold 40 [get_clocks fill_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# scan_en selects the scan path of every flop and holds the memories' enables
# off, so each mode fixes it: 0 in func, 1 in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list job_valid job_last job_data[*] res_ready scan_en {*}$core_scan_in]]
set core_outputs [get_ports [list job_ready res_valid res_data[*] {*}$core_scan_out]]
set fill_stream_inputs [get_ports {fill_tvalid fill_tlast fill_tdest fill_tdata[*]}]
set fill_stream_outputs [get_ports fill_tready]
set fill_scan_in [get_ports {scan_in[15]}]
set fill_scan_out [get_ports {scan_out[15]}]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fill_reference [at_mean_arrival fill_clk]

# Job, result and scan ports on core_clk
set_input_delay {*}$core_reference -max 300 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 330 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Fill stream and scan chain 15 on fill_clk
set_input_delay {*}$fill_reference -max 680 $fill_stream_inputs
set_input_delay {*}$fill_reference -min 0 $fill_stream_inputs
set_output_delay {*}$fill_reference -max 680 $fill_stream_outputs
set_output_delay {*}$fill_reference -min 0 $fill_stream_outputs
set_input_delay {*}$fill_reference -max 300 $fill_scan_in
set_input_delay {*}$fill_reference -min 0 $fill_scan_in
set_output_delay {*}$fill_reference -max 330 $fill_scan_out
set_output_delay {*}$fill_reference -min 0 $fill_scan_out

# Crossings between core_clk and fill_clk
# The clocks are asynchronous. Window ownership crosses through two-flop
# synchronizers, so each crossing keeps a data-path bound of one core period
# and has no hold relation.
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fill_clk]
# Same reason, the other direction.
set_max_delay 740 -ignore_clock_latency -from [get_clocks fill_clk] -to [get_clocks core_clk]
# No hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fill_clk]
# No hold relation between asynchronous clocks, other direction.
set_false_path -hold -from [get_clocks fill_clk] -to [get_clocks core_clk]

# Resets
# Each reset pin is asynchronous to both clocks and enters a two-flop
# synchronizer on each clock it acts on, so the pin is bounded like a crossing
# and has no hold relation. Everything after the synchronizers is timed as an
# ordinary synchronous path.
set_max_delay 740 -ignore_clock_latency -from [get_ports {core_rst_n fill_rst_n}]
# Asynchronous pin, no hold relation.
set_false_path -hold -from [get_ports {core_rst_n fill_rst_n}]

# Transition limits
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation and the macros' typical-only views
source [file join [file dirname [info script]] ocv_derates.sdc]
