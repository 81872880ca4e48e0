#!/usr/bin/env tclsh
# Liberty models of the block against flat timing of the routed block
#
#   tclsh checks/model_check.tcl WORK_DIR NETLIST SPEF CORNER MODEL [CORNER MODEL ...]

# Each port group's worst setup and hold slack, from inputs and to outputs,
# must agree on the model, as one instance in a wrapper, and on the routed
# netlist with its SPEF, timed as the top, under the same constraints. The
# routed netlist is not put in the wrapper, because the SPEF's port nets then
# lose their wire (3.3 fF on res_valid), which made flat timing read up to
# 9 ps fast on outputs. The model's tables over slew and load read within
# 1 ps of flat timing, so 2 ps is left, under a tenth of core_clk's 25 ps
# setup uncertainty.
set tolerance 2.0
set figures {
    job input_setup job input_hold job output_setup job output_hold
    res input_setup res input_hold res output_setup res output_hold
    fill_stream input_setup fill_stream input_hold
    fill_tready output_setup fill_tready output_hold
    scan_core input_setup scan_core input_hold scan_core output_setup scan_core output_hold
    scan_fill input_setup scan_fill input_hold scan_fill output_setup scan_fill output_hold
}

proc fail {message} {
    puts "model_check: FAIL: $message"
    exit 1
}

if {[llength $argv] < 5 || [llength $argv] % 2 == 0} {
    fail "usage: model_check.tcl WORK_DIR NETLIST SPEF CORNER MODEL \[CORNER MODEL ...\]"
}
lassign $argv work routed_netlist spef
set models [lrange $argv 3 end]
foreach file [list $routed_netlist $spef {*}[dict values $models]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
set timer [expr {[info exists env(STA)] ? $env(STA) : "sta -no_init -no_splash -exit"}]
set script [file join [file dirname [info script]] model_timing.tcl]
file mkdir $work

# Wrapper with the block's ports, from the netlist's port declarations
set channel [open $routed_netlist r]
set text [read $channel]
close $channel
if {![regexp "(?:^|\n)module $top \\((\[^;\]*)\\);\n" $text -> port_list]} {
    fail "no module $top in $routed_netlist"
}
set ports [lmap port [split $port_list ,] {string trim $port}]
set wrapper [file join $work ${top}_wrap.v]
set channel [open $wrapper w]
puts $channel "module ${top}_wrap ([join $ports {, }]);"
set declared 0
foreach line [split $text \n] {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*);$} $line -> direction range name]} {
        puts $channel "  $direction $range$name;"
        incr declared
    }
}
puts $channel "  $top u_block ([join [lmap port $ports {string cat ".$port" "($port)"}] {, }]);"
puts $channel "endmodule"
close $channel
if {$declared != [llength $ports] || $declared == 0} {
    fail "$declared port declarations for [llength $ports] ports of $top in $routed_netlist"
}

# Timer runs, all four at once
proc start_timer {corner view block} {
    global timer script wrapper spef work corner_libraries top
    set ::env(MODEL_CHECK_VIEW) $view
    set ::env(MODEL_CHECK_TOP) $top
    set ::env(MODEL_CHECK_LIBS) $::env([dict get $corner_libraries $corner])
    set ::env(MODEL_CHECK_WRAPPER) $wrapper
    set ::env(MODEL_CHECK_BLOCK) $block
    set ::env(MODEL_CHECK_SPEF) $spef
    set log [file join $work ${view}_$corner.log]
    return [list $log [open "|$timer $script > $log 2>@1" w]]
}

proc timed_figures {corner view run} {
    lassign $run log pipe
    set status [catch {close $pipe}]
    set channel [open $log r]
    set output [read $channel]
    close $channel
    if {$status || ![regexp -line "^TIMED $view\$" $output]} {
        fail "timer failed on the $view view at $corner (see $log)"
    }
    set found {}
    foreach line [split $output \n] {
        if {![string match FIGURE* $line]} {
            continue
        }
        if {![regexp {^FIGURE (\S+) (\S+) (\S+)$} $line -> group figure value]
                || !([string is double -strict $value] || $value eq "none")} {
            fail "unparsed line on the $view view at $corner: $line"
        }
        dict set found "$group $figure" $value
    }
    return $found
}

set runs {}
dict for {corner model} $models {
    if {![dict exists $corner_libraries $corner]} {
        fail "unknown corner $corner"
    }
    dict set runs $corner model [start_timer $corner model $model]
    dict set runs $corner flat [start_timer $corner flat $routed_netlist]
}

puts "model_check: worst slack by port group in ps, model against flat, tolerance $tolerance ps on every figure"
puts "model_check: budgets count from the clock edge at the block's ports, so the figures carry the clock insertion delay"
puts [format "%-8s %-12s %-13s %10s %10s %8s" corner group figure model flat difference]
set failures 0
dict for {corner model} $models {
    set model_figures [timed_figures $corner model [dict get $runs $corner model]]
    set flat_figures [timed_figures $corner flat [dict get $runs $corner flat]]
    foreach {group figure} $figures {
        set key "$group $figure"
        set values {}
        foreach side {model_figures flat_figures} {
            lappend values [expr {[dict exists [set $side] $key] ? [dict get [set $side] $key] : "none"}]
        }
        lassign $values model_slack flat_slack
        if {$model_slack eq "none" || $flat_slack eq "none"} {
            set shown [lmap value $values {expr {$value eq "none" ? $value : [format %.1f $value]}}]
            puts [format "%-8s %-12s %-13s %10s %10s %8s FAIL" $corner $group $figure {*}$shown -]
            incr failures
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set verdict ok
        if {abs($difference) > $tolerance} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-8s %-12s %-13s %10.1f %10.1f %8.1f %s" $corner $group $figure $model_slack $flat_slack $difference $verdict]
    }
}
if {$failures > 0} {
    fail "$failures figures outside their tolerance or missing"
}
puts "model_check: PASS"
