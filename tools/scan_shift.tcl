#!/usr/bin/env tclsh
# Scan shift through every chain in poppy: tb/scan_shift_tb.sv on the routed netlist and the kit's cell models
# Usage: tclsh tools/scan_shift.tcl RUN_DIR [+PLUSARG ...]

set run_dir [lindex $argv 0]
set plusargs [lrange $argv 1 end]
if {$run_dir eq ""} {
    puts stderr "usage: tclsh tools/scan_shift.tcl RUN_DIR \[+PLUSARG ...\]"
    exit 2
}
source [file join [file dirname [info script]] sim_design.tcl]
foreach input {final.v scan_chains.svh cells.f} {
    if {![file readable [file join $run_dir $input]]} {
        puts "scan_shift: FAIL (no $input in $run_dir)"
        exit 1
    }
}

set list_file [file join $run_dir files.f]
set handle [open [file join $run_dir cells.f]]
set sources [split [string trim [read $handle]] "\n"]
close $handle
lappend sources sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_64x256.sv \
    sim/models/fakeregfile_128x64.sv [file join $run_dir final.v] tb/scan_shift_tb.sv
set handle [open $list_file w]
puts $handle [join $sources "\n"]
close $handle

# Four states, no delays: the cells' specify blocks are left out.
set log [file join $run_dir scan_shift.log]
set command [list poppy sim -f $list_file --top scan_shift_tb --timescale 1ns/1ps -nospecify \
    {*}$define_args +incdir+$run_dir {*}$plusargs]
set handle [open $log.cmd w]
puts $handle [join $command]
close $handle
set start [clock milliseconds]
set status [catch {exec {*}$command > $log 2> $log.err}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $log]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set passed 0
set chains 0
foreach line $lines {
    if {[string match "chain *" $line]} {
        puts $line
        incr chains
        if {[string match "* PASS" $line]} {
            incr passed
        }
    } elseif {[string match "ERROR:*" $line] || [string match "*error:*" $line]} {
        puts $line
    }
}
puts [format "scan_shift: %d of %d chains passed in %.1f s (log %s)" $passed $chains $seconds $log]
set last [lindex $lines end]
if {$status != 0 || $last ne "scan_shift: PASS" || $chains != 16 || $passed != 16} {
    puts "scan_shift: FAIL"
    exit 1
}
puts "scan_shift: PASS"
