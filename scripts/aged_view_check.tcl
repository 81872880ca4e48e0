#!/usr/bin/env tclsh
# Design review R7 on one arc: the aged view against stock SS with OCV
#
#   tclsh scripts/aged_view_check.tcl AGED_CELL_LIB STOCK_CELL_LIB MACRO_LIBS...

# Late delays must be 1.04 times stock with OCV and early ones equal to it.
# Both timer sessions read constraints/ocv_derates.sdc, so the derates are the
# SDC's own.
set aging 1.04
set tolerance 0.002

proc fail {message} {
    puts stderr "aged_view_check: FAIL: $message"
    exit 1
}

if {[llength $argv] < 2} {
    fail "usage: aged_view_check.tcl AGED_CELL_LIB STOCK_CELL_LIB MACRO_LIBS..."
}
set aged_lib [lindex $argv 0]
set stock_lib [lindex $argv 1]
set macro_libs [lrange $argv 2 end]
foreach file [list $aged_lib $stock_lib {*}$macro_libs] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
set timer [expr {[info exists env(STA)] ? $env(STA) : "sta -no_init -no_splash -exit"}]
set here [file dirname [info script]]
set work [file join [file dirname $aged_lib] .. check]
file mkdir $work
set netlist [file join $work arc.v]
set channel [open $netlist w]
puts $channel "module arc (input a, output y);"
puts $channel "  BUFx2_ASAP7_75t_L u_arc (.A(a), .Y(y));"
puts $channel "endmodule"
close $channel

proc measure {timer script libs netlist corner} {
    set ::env(ARC_LIBS) $libs
    set ::env(ARC_NETLIST) $netlist
    set ::env(SIGNOFF_CORNER) $corner
    if {[catch {exec {*}$timer $script 2>@1} output]} {
        fail "timer failed at $corner:\n$output"
    }
    set delays {}
    foreach line [split $output \n] {
        if {[regexp {^ARC (rise|fall) ([-0-9.eE+]+) ([-0-9.eE+]+)$} $line -> edge late early]} {
            dict set delays $edge [list $late $early]
        }
    }
    if {[dict size $delays] != 2} {
        fail "no arc delays in the output at $corner:\n$output"
    }
    return $delays
}

set script [file join $here aged_view_arc.tcl]
set aged [measure $timer $script [list $aged_lib {*}$macro_libs] $netlist SS_aged]
set stock [measure $timer $script [list $stock_lib {*}$macro_libs] $netlist SS]

set failed 0
puts [format "%-5s %-6s %10s %10s %8s %8s" edge side SS_aged SS ratio wanted]
foreach edge {rise fall} {
    lassign [dict get $aged $edge] aged_late aged_early
    lassign [dict get $stock $edge] stock_late stock_early
    foreach side {late early} wanted [list $aging 1.0] {
        set ratio [expr {[set aged_$side] / [set stock_$side]}]
        set verdict ok
        if {abs($ratio - $wanted) > $tolerance} {
            set verdict FAIL
            set failed 1
        }
        puts [format "%-5s %-6s %10.4f %10.4f %8.5f %8.5f %s" $edge $side [set aged_$side] [set stock_$side] $ratio $wanted $verdict]
    }
}
if {$failed} {
    fail "BUFx2_ASAP7_75t_L A to Y at SS_aged is not 1.04 late and 1.00 early against stock SS with OCV"
}
puts "aged_view_check: PASS"
