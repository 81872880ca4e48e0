#!/usr/bin/env tclsh
# Copy of a placed DEF with one pin moved, which floorplan_check.tcl must
# refuse: to the north edge, or along its own edge by OFFSET database units
#
#   tclsh checks/floorplan_bad_pin.tcl IN.def OUT.def PIN [OFFSET]

lassign $argv input_def output_def pin offset
set channel [open $input_def r]
set text [read $channel]
close $channel

if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]} {
    puts stderr "floorplan_bad_pin: no DIEAREA in $input_def"
    exit 1
}
set pattern "(\n    - [string map {[ \\[ ] \\]} $pin] \\+ NET \[^;\]*?\\+ (?:PLACED|FIXED) \\( )(\\d+) (\\d+)( \\) )(\[NSEW\])"
if {![regexp $pattern $text -> head x y tail orient]} {
    puts stderr "floorplan_bad_pin: pin $pin not found in $input_def"
    exit 1
}
if {$offset eq ""} {
    set place "$head[expr {$die_x / 2}] $die_y${tail}S"
    set how "moved to the north edge"
} elseif {$die_y - $y < 1000} {
    set place "$head[expr {$x + $offset}] $y$tail$orient"
    set how "moved $offset units along the north edge"
} else {
    set place "$head$x [expr {$y + $offset}]$tail$orient"
    set how "moved $offset units along the west edge"
}
regsub $pattern $text [string map {\\ \\\\ & \\&} $place] text
set channel [open $output_def w]
puts -nonewline $channel $text
close $channel
puts "floorplan_bad_pin: $pin $how in $output_def"
