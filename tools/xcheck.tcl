#!/usr/bin/env tclsh
# Four-state reset check in poppy: tb/xcheck_tb.sv on the RTL or a netlist, with the simulation models
# Usage: tclsh tools/xcheck.tcl OUT_DIR [+PLUSARG ...]
set out_dir [lindex $argv 0]
set plusargs [lrange $argv 1 end]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh tools/xcheck.tcl OUT_DIR \[+PLUSARG ...\]"
    exit 2
}

source [file join [file dirname [info script]] sim_design.tcl]

file mkdir $out_dir
set list_file [file join $out_dir files.f]
set handle [open $list_file w]
# The design: the RTL of the design file, or with XCHECK_NETLIST
# a netlist and the cell models listed in XCHECK_CELLS
set design_sources [dict get $design files]
set netlist_args {}
if {[info exists ::env(XCHECK_NETLIST)]} {
    foreach name {XCHECK_NETLIST XCHECK_CELLS} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            puts "xcheck: FAIL ($name is not set or not readable)"
            exit 1
        }
    }
    set cells [open $::env(XCHECK_CELLS)]
    set design_sources [concat [split [string trim [read $cells]] "\n"] $::env(XCHECK_NETLIST)]
    close $cells
    set netlist_args -nospecify
}
foreach source [concat $design_sources [lsort [glob sim/models/*.sv]] tb/xcheck_tb.sv] {
    puts $handle $source
}
close $handle

# Four states throughout: no two-state part and no initial register values
set log [file join $out_dir xcheck.log]
set command [list poppy sim -f $list_file --top xcheck_tb --timescale 1ns/1ps \
    {*}$define_args {*}$netlist_args +period_ns=$period_ns {*}$plusargs]
set handle [open $log.cmd w]
puts $handle [join $command]
close $handle
set status [catch {exec {*}$command > $log 2> $log.err}]

set handle [open $log]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set unknowns 0
set assertions 0
foreach line $lines {
    if {[string match "ERROR:*xcheck:*" $line]} {
        incr unknowns
        if {$unknowns <= 6} {
            puts $line
        }
    } elseif {[string match "ERROR:*" $line]} {
        incr assertions
    } elseif {[string match "xcheck*" $line]} {
        puts $line
    }
}
if {$assertions > 0} {
    puts "xcheck: $assertions failed assertions in the design (log $log)"
}
set last [lindex $lines end]
if {$status != 0 || $last ne "XCHECK PASS"} {
    puts "xcheck: FAIL (exit status $status, last line '$last', log $log)"
    exit 1
}
puts "xcheck: pass"
