#!/usr/bin/env tclsh
# Damaged copies of a routed DEF or chain list that the layout checks must
# refuse
#
#   tclsh checks/bad_layout.tcl KIND IN OUT
#
# clock-slew   every buffer of the clock trees becomes a BUFx2
# clock-layer  the wire of the core_clk root net moves from M6/M7 to M4
# slvt         every LVT buffer, inverter, NAND2 and NOR2 becomes SLVT
# utilization  the upper half of the rows is dropped, so the core shrinks
# scan-order   two neighbours in chain 3 of a chain list change places

lassign $argv kind input output
set channel [open $input r]
set text [read $channel]
close $channel

proc refuse {message} {
    puts stderr "bad_layout: $message"
    exit 1
}

switch -- $kind {
    clock-slew {
        set count [regsub -all {(\n    - (?:core|fill)_clk_\S+ )BUF\S+} $text {\1BUFx2_ASAP7_75t_L} text]
    }
    clock-layer {
        set start [string first "\n    - core_clk_root_clk " $text]
        if {$start < 0} {
            refuse "no net core_clk_root_clk in $input"
        }
        set end [string first ";\n" $text $start]
        set net [string range $text $start $end]
        set count [regsub -all {(\n +(?:\+ ROUTED|NEW) )M[67]( \( \S+ \S+ \) \( \S+ \S+ \))(?=\n| ;)} $net {\1M4\2} net]
        set text [string replace $text $start $end $net]
    }
    slvt {
        set count [regsub -all {(\n    - \S+ (BUF|INV|NAND2|NOR2)x\d+[a-z]*_ASAP7_75t_)L } $text {\1SL } text]
    }
    utilization {
        set rows [regexp -all -inline {\nROW [^;]*;} $text]
        set count 0
        foreach row [lrange $rows [expr {[llength $rows] / 2}] end] {
            incr count [regsub -- [string map {( \\( ) \\) . \\.} $row] $text "" text]
        }
    }
    scan-order {
        set lines [split $text \n]
        set header [lsearch -regexp $lines {^chain 3 }]
        if {$header < 0} {
            refuse "no chain 3 in $input"
        }
        set first [expr {$header + 2}]
        set lines [lreplace $lines $first [expr {$first + 1}] [lindex $lines [expr {$first + 1}]] [lindex $lines $first]]
        set text [join $lines \n]
        set count 1
    }
    default {
        refuse "unknown kind $kind"
    }
}
if {$count == 0} {
    refuse "$kind: nothing to change in $input"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "bad_layout: $kind, $count changes, in $output"
