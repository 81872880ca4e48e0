#!/usr/bin/env tclsh
# Copy of a placed DEF with one west pin moved to the north edge, which
# floorplan_check.tcl must refuse
#
#   tclsh checks/floorplan_bad_pin.tcl IN.def OUT.def PIN

lassign $argv input_def output_def pin
set channel [open $input_def r]
set text [read $channel]
close $channel

if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]} {
    puts stderr "floorplan_bad_pin: no DIEAREA in $input_def"
    exit 1
}
set pattern "(\n    - [string map {[ \\[ ] \\]} $pin] \\+ NET \[^;\]*?\\+ PLACED \\( )\\d+ \\d+( \\) )\[NSEW\]"
set moved [regsub $pattern $text "\\1[expr {$die_x / 2}] $die_y\\2S" text]
if {$moved != 1} {
    puts stderr "floorplan_bad_pin: pin $pin not found in $input_def"
    exit 1
}
set channel [open $output_def w]
puts -nonewline $channel $text
close $channel
puts "floorplan_bad_pin: $pin moved to the north edge in $output_def"
