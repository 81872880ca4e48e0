# Damaged abstracts for the top-level route trial: M1 to M7 blocked over the
# whole block again, and one pin moved across its track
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
