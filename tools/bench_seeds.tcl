#!/usr/bin/env tclsh
# One test of the testbench in poppy over a range of seeds
# Usage: tclsh tools/bench_seeds.tcl OUT_DIR TEST FIRST LAST [+PLUSARG ...]
lassign $argv out_dir test first last
if {$last eq "" || ![string is integer -strict $first] || ![string is integer -strict $last]} {
    puts stderr "usage: tclsh tools/bench_seeds.tcl OUT_DIR TEST FIRST LAST \[+PLUSARG ...\]"
    exit 2
}
set extra [lrange $argv 4 end]

source [file join [file dirname [info script]] sim_design.tcl]

# Sources: the RTL, the simulation models of the SRAMs and the clock gate, the bench
file mkdir $out_dir
set list_file [file join $out_dir files.f]
set handle [open $list_file w]
foreach source [concat [dict get $design files] [lsort [glob sim/models/*.sv]] [dict get $bench files]] {
    puts $handle $source
}
close $handle

set failures 0
set count 0
for {set seed $first} {$seed <= $last} {incr seed} {
    set name "test=$test,seed=$seed"
    set log [file join $out_dir $name.log]
    set command [list poppy sim -f $list_file --top [dict get $bench top] \
        --timescale [dict get $bench timescale] {*}$define_args \
        --two-state=0 --two-state-module [dict get $design top] \
        +test=$test +seed=$seed {*}$extra +period_ns=$period_ns]
    set handle [open $log.cmd w]
    puts $handle [join $command]
    close $handle
    set status [catch {exec {*}$command > $log 2> $log.err}]

    # A run passes on a last line of BENCH PASS with no BENCH FAIL before it.
    set handle [open $log]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set last_line [lindex $lines end]
    set verdict pass
    if {$status != 0 || $last_line ne "BENCH PASS" || [lsearch -glob $lines "BENCH FAIL*"] >= 0} {
        set verdict FAIL
        incr failures
    }
    incr count

    # The subpel run reports what it reached; other tests print nothing here.
    set reached ""
    foreach pattern {{subpel: [0-9]+ of [0-9]+ classes reached} {[0-9]+ of [0-9]+ lane roundings covered}} {
        set line [lsearch -inline -regexp $lines $pattern]
        if {$line ne "" && [regexp $pattern $line match]} {
            lappend reached $match
        }
    }
    puts [format "%-4s  %-24s  %s" $verdict $name [join $reached ", "]]
    if {$verdict eq "FAIL"} {
        puts "      last line: $last_line (log $log)"
    }
}

puts "bench_seeds: $count runs of $test, $failures failed"
exit [expr {$failures > 0 || $count == 0}]
