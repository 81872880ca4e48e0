#!/usr/bin/env tclsh
# Damaged copy of a Liberty model: the clock-to-output delays of the res_*
# pins scaled by a factor
#
#   tclsh checks/model_damage.tcl MODEL DAMAGED_MODEL FACTOR

if {[llength $argv] != 3} {
    puts stderr "usage: model_damage.tcl MODEL DAMAGED_MODEL FACTOR"
    exit 1
}
lassign $argv source target factor
set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set pin ""
set in_delay 0
set scaled 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    }
    if {[string match res_* $pin] && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_delay 1
    } elseif {$in_delay && [string match *values* $line] || ($in_delay && [regexp {^\s*"} $line])} {
        set numbers [regexp -all -inline {[-0-9.]+(?:[eE][-+]?[0-9]+)?} [regsub {^[^"]*} $line ""]]
        set scaled_line [regsub {"[^\n]*$} $line ""]
        set quoted [lmap value $numbers {format %.3f [expr {$value * $factor}]}]
        append scaled_line "\"[join $quoted ,]\"[regsub {^.*"} $line {}]"
        set line $scaled_line
        incr scaled
    } elseif {$in_delay && [string match *\}* $line]} {
        set in_delay 0
    }
    lappend output $line
}
if {$scaled == 0} {
    puts stderr "model_damage: no clock-to-output table of a res_* pin in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "model_damage: $scaled table rows of res_* clock-to-output scaled by $factor"
