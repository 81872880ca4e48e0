# Damaged abstract and DEF for the footprint check

proc fail {message} {
    puts stderr "footprint_bad: $message"
    exit 1
}

if {[llength $argv] != 7} {
    fail "usage: tclsh checks/footprint_bad.tcl ABSTRACT.lef PLACED.def OUT_DIR PIN SWAP_PIN SWAP_PIN BANK"
}
lassign $argv lef_in def_in out_dir pin_name swap_first swap_second bank_name
foreach file [list $lef_in $def_in] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $out_dir

set channel [open $lef_in r]
set lef [read $channel]
close $channel

proc pin_range {lef name} {
    set quoted [string map {[ \\[ ] \\]} $name]
    if {![regexp -indices "\n  PIN $quoted\n.*?\n  END $quoted\n" $lef range]} {
        fail "no pin $name in the abstract"
    }
    return [list [expr {[lindex $range 0] + 1}] [lindex $range 1]]
}

# One pin a track along its edge: a west pin on M4 moves north, a north pin
# on M7 east
set track_pitch {M4 0.048 M7 0.064}
lassign [pin_range $lef $pin_name] first last
set body [string range $lef $first $last]
if {![regexp {\n      LAYER (\S+) ;\n        RECT  ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;\n} $body match layer x0 y0 x1 y1]
        || ![dict exists $track_pitch $layer]} {
    fail "pin $pin_name is not one rectangle on M4 or M7"
}
set pitch [dict get $track_pitch $layer]
if {$layer eq "M4"} {
    set rect [format "%.3f %.3f %.3f %.3f" $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]]
} else {
    set rect [format "%.3f %.3f %.3f %.3f" [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1]
}
set moved_body [string map [list "RECT  $x0 $y0 $x1 $y1 ;" "RECT  $rect ;"] $body]
set lef [string replace $lef $first $last $moved_body]
puts "footprint_bad: $pin_name from $x0 $y0 $x1 $y1 to $rect"

# Two pins swapped in the order of the file
lassign [pin_range $lef $swap_first] first_start first_end
lassign [pin_range $lef $swap_second] second_start second_end
if {$first_start > $second_start} {
    fail "$swap_first must come before $swap_second in the abstract"
}
set first_body [string range $lef $first_start $first_end]
set second_body [string range $lef $second_start $second_end]
set lef [string replace $lef $second_start $second_end $first_body]
set lef [string replace $lef $first_start $first_end $second_body]
set channel [open $out_dir/moved_pin.lef w]
puts -nonewline $channel $lef
close $channel
puts "footprint_bad: wrote $out_dir/moved_pin.lef, $swap_first and $swap_second swapped"

# One bank a site east, the site's width from the first row's step
set input [open $def_in r]
set output [open $out_dir/moved_bank.def w]
set step ""
set found 0
while {[gets $input line] >= 0} {
    if {$step eq ""} {
        regexp {^\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) } $line -> step
    }
    if {[regexp {^(\s*- )(\S+)( \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) .*)$} $line -> head name middle x tail]
            && [string map {\\ {}} $name] eq $bank_name} {
        if {$step eq ""} {
            fail "no row before the components in $def_in"
        }
        set line "$head$name$middle[expr {$x + $step}]$tail"
        incr found
    }
    puts $output $line
}
close $input
close $output
if {$found != 1} {
    fail "$bank_name placed $found times in $def_in"
}
puts "footprint_bad: wrote $out_dir/moved_bank.def, $bank_name $step DEF units east"
