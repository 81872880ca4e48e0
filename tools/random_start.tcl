#!/usr/bin/env tclsh
# The testbench's reset runs in poppy, each from several random two-state starts of the design
# Usage: tclsh tools/random_start.tcl OUT_DIR [START ...] [TEST=START,START,... ...] [+PLUSARG ...]
# TEST=... gives one test starts of its own in place of the common ones.
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh tools/random_start.tcl OUT_DIR \[START ...\] \[TEST=START,... ...\] \[+PLUSARG ...\]"
    exit 2
}
set starts {}
set test_starts [dict create]
set extra {}
foreach word [lrange $argv 1 end] {
    if {[string index $word 0] eq "+"} {
        lappend extra $word
    } elseif {[regexp {^([a-z_0-9]+)=([0-9,]+)$} $word -> test list]} {
        dict set test_starts $test [split $list ,]
    } elseif {[string is integer -strict $word]} {
        lappend starts $word
    } else {
        puts stderr "random_start: cannot read '$word'"
        exit 2
    }
}
if {[llength $starts] == 0} {
    set starts {1 2 3 4}
}

source [file join [file dirname [info script]] sim_design.tcl]

# Sources: the RTL, the simulation models of the SRAMs and the clock gate, the bench
file mkdir $out_dir
set list_file [file join $out_dir files.f]
set handle [open $list_file w]
foreach source [concat [dict get $design files] [lsort [glob sim/models/*.sv]] [dict get $bench files]] {
    puts $handle $source
}
close $handle

set runs {}
set tests {}
foreach plusargs [dict get $bench plusargs] {
    if {[regexp {\+test=(reset_[a-z_0-9]+)} $plusargs -> test]} {
        lappend runs $plusargs
        lappend tests $test
    }
}
if {[llength $runs] == 0} {
    puts stderr "random_start: $design_file lists no reset run"
    exit 1
}
# A start list for a test that the design file does not run is a mistake.
foreach test [dict keys $test_starts] {
    if {$test ni $tests} {
        puts stderr "random_start: $design_file has no reset run of $test"
        exit 1
    }
}

set failures 0
set count 0
foreach plusargs $runs {
    regexp {\+test=([a-z_0-9]+)} $plusargs -> test
    set run_starts $starts
    if {[dict exists $test_starts $test]} {
        set run_starts [dict get $test_starts $test]
    }
    foreach start $run_starts {
        set name "[string map {"+" "" " " ","} $plusargs],start=$start"
        set log [file join $out_dir $name.log]
        set command [list poppy sim -f $list_file --top [dict get $bench top] \
            --timescale [dict get $bench timescale] {*}$define_args \
            --two-state=random:$start --two-state-module [dict get $design top] \
            {*}$plusargs {*}$extra +period_ns=$period_ns]
        set handle [open $log.cmd w]
        puts $handle [join $command]
        close $handle
        set status [catch {exec {*}$command > $log 2> $log.err}]

        # The bench passes on a last line of BENCH PASS with no BENCH FAIL before it.
        set handle [open $log]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
        set last [lindex $lines end]
        # The outputs at the first core edge show the start, and an unknown
        # among them means that the two-state start did not take.
        set state ""
        regexp {ports at the first core edge: (.*)$} [lsearch -inline -glob $lines "*ports at the first core edge*"] -> state
        set verdict pass
        if {$status != 0 || $last ne "BENCH PASS" || [lsearch -glob $lines "BENCH FAIL*"] >= 0} {
            set verdict FAIL
        }
        if {$state eq "" || [regexp {[xXzZ]} $state]} {
            set verdict FAIL
        }
        if {$verdict eq "FAIL"} {
            incr failures
        }
        incr count
        puts [format "%-4s  %-42s  %s" $verdict $name $state]
        if {$verdict eq "FAIL"} {
            puts "      last line: $last (log $log)"
        }
    }
}

puts "random_start: $count runs, $failures failed"
exit [expr {$failures > 0}]
