# Damaged abstracts for the top-level route trial: M1 to M7 blocked over the
# whole block again, one pin moved across its track, and the ground pin's M9
# shapes moved off the top's straps
#
#   tclsh checks/top_route_bad.tcl ABSTRACT.lef OUT_DIR PIN MICRONS

lassign $argv lef_in out_dir pin_name shift
if {[llength $argv] != 4 || ![string is double -strict $shift] || ![file readable $lef_in]} {
    puts stderr "top_route_bad: usage: tclsh checks/top_route_bad.tcl ABSTRACT.lef OUT_DIR PIN MICRONS"
    exit 1
}
set input [open $lef_in r]
set lef [read $input]
close $input
file mkdir $out_dir

proc write_lef {file text} {
    set output [open $file w]
    puts -nonewline $output $text
    close $output
    puts "top_route_bad: wrote $file"
}

# Whole-block obstructions
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;\n} $lef -> width height]} {
    puts stderr "top_route_bad: no SIZE in $lef_in"
    exit 1
}
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
append obstruction "  END\n"
set whole $lef
if {![regsub {\n  OBS\n.*?\n  END\n} $whole "\n$obstruction" whole]} {
    puts stderr "top_route_bad: no obstructions in $lef_in"
    exit 1
}
write_lef $out_dir/whole_obstruction.lef $whole

# One pin off its track: a west pin moves in y, a north pin in x
set name [string map {[ \\[ ] \\]} $pin_name]
set pattern "(\n  PIN $name\n(?:\[^\n\]*\n)*?        RECT  )(\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+)( ;\n)"
if {![regexp -indices $pattern $lef -> head x0_at y0_at x1_at y1_at]} {
    puts stderr "top_route_bad: no pin $pin_name in $lef_in"
    exit 1
}
lassign [lmap range [list $x0_at $y0_at $x1_at $y1_at] {string range $lef {*}$range}] x0 y0 x1 y1
if {$x0 == 0} {
    set rect [format "%.3f %.3f %.3f %.3f" $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
} else {
    set rect [format "%.3f %.3f %.3f %.3f" [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
}
set moved "[string range $lef 0 [lindex $head 1]]$rect[string range $lef [expr {[lindex $y1_at 1] + 1}] end]"
write_lef $out_dir/moved_pin.lef $moved
puts "top_route_bad: $pin_name from $x0 $y0 $x1 $y1 to $rect"

# Ground pin's M9 shapes 6.4 um east, clear of every strap of the top
# (straps of 1.6 um every 3.2 um in pairs, 21.6 um apart) and still inside
# the outline
set shift 6.4
if {![regexp -indices {\n  PIN (\S+)\n    DIRECTION \S+ ;\n    USE GROUND ;\n.*?\n  END \1\n} $lef ground_at ground_name_at]} {
    puts stderr "top_route_bad: no ground pin in $lef_in"
    exit 1
}
set ground_name [string range $lef {*}$ground_name_at]
set body [string range $lef {*}$ground_at]
set moved_body ""
set layer ""
set count 0
foreach line [split $body "\n"] {
    regexp {^      LAYER (\S+) ;$} $line -> layer
    if {$layer eq "M9" && [regexp {^(        RECT  )([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)( ;)$} $line -> head x0 y0 x1 y1 tail]} {
        if {$x1 + $shift > $width} {
            puts stderr "top_route_bad: $ground_name's M9 shape at x = $x0 would leave the $width um outline"
            exit 1
        }
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $tail]
        incr count
    }
    lappend moved_body $line
}
if {$count == 0} {
    puts stderr "top_route_bad: no M9 shape on $ground_name in $lef_in"
    exit 1
}
set ground_moved "[string range $lef 0 [expr {[lindex $ground_at 0] - 1}]][join $moved_body "\n"][string range $lef [expr {[lindex $ground_at 1] + 1}] end]"
write_lef $out_dir/ground_moved.lef $ground_moved
puts "top_route_bad: $count M9 shapes of $ground_name moved $shift um east"
