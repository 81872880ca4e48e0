# Damaged inputs for the routed layout gate: the first routed signal net of a
# DEF loses its wires, and a final-stage log reports router markers and
# negative setup slack
#
#   tclsh checks/route_gate_bad.tcl FINAL.def FINAL.log BAD.def BAD.log

lassign $argv def_in log_in def_out log_out
foreach file [list $def_in $log_in] {
    if {![file readable $file]} {
        puts stderr "route_gate_bad: cannot read $file"
        exit 1
    }
}

# DEF: drop the routing of the first net that has any
set input [open $def_in r]
set output [open $def_out w]
set section ""
set state before
while {[gets $input line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set section nets
    }
    if {$section eq "nets" && $state eq "before" && [regexp {^\s+\+ ROUTED } $line]} {
        set state dropping
    }
    if {$state eq "dropping"} {
        if {[string match "*;" [string trimright $line]]} {
            puts $output "      ;"
            set state done
        }
        continue
    }
    puts $output $line
}
close $input
close $output
if {$state ne "done"} {
    puts stderr "route_gate_bad: no routed net found in $def_in"
    exit 1
}

# Log: markers and a negative setup slack
set input [open $log_in r]
set text [read $input]
close $input
if {![regsub -line {^final: [0-9]+ router markers$} $text {final: 3 router markers} text]
    || ![regsub -line {^final: setup -?[0-9.]+ ps} $text {final: setup -12.5 ps} text]} {
    puts stderr "route_gate_bad: $log_in has no final-stage lines"
    exit 1
}
set output [open $log_out w]
puts -nonewline $output $text
close $output
puts "route_gate_bad: wrote $def_out and $log_out"
