#!/usr/bin/env tclsh
# Damaged DEF for the level check: one register moved a stage up

lassign $argv input_def output_def
proc refuse {message} {
    puts stderr "clock_levels_bad: $message"
    exit 1
}
if {![file readable $input_def]} {
    refuse "cannot read $input_def"
}
set channel [open $input_def r]
set lines [split [read $channel] \n]
close $channel

# Masters of the components
set masters {}
set section ""
foreach line $lines {
    if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^    - (\S+) (\S+)} $line -> name master]} {
        dict set masters $name $master
    }
}

# Nets: first line of each, the net on each buffer's input, and the first
# register CLK on a net driven by a buffer
set first_line {}
set input_net {}
set driver {}
set register {}
set section ""
set net ""
set index -1
foreach line $lines {
    incr index
    if {[regexp {^(NETS|END NETS)} $line -> section]} {
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    if {[regexp {^    - (\S+)} $line -> net]} {
        dict set first_line $net $index
    } elseif {![regexp {^      \(} $line]} {
        continue
    }
    foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
        if {![dict exists $masters $inst]} {
            continue
        }
        set master [dict get $masters $inst]
        if {[regexp {^(BUF|INV)} $master]} {
            if {$pin eq "A"} {
                dict set input_net $inst $net
            } elseif {$pin eq "Y"} {
                dict set driver $net $inst
            }
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK" && ![dict exists $register $net]} {
            dict set register $net [list $inst $index]
        }
    }
}
set moved ""
dict for {net entry} $register {
    if {[dict exists $driver $net] && [dict exists $input_net [dict get $driver $net]]} {
        lassign $entry inst index
        set upper [dict get $input_net [dict get $driver $net]]
        set moved [list $inst $net $upper $index]
        break
    }
}
if {$moved eq ""} {
    refuse "no register on a buffer-driven net whose buffer has an input net in $input_def"
}

# Move the connection
lassign $moved inst net upper index
set connection "( $inst CLK )"
set line [lindex $lines $index]
set at [string first $connection $line]
lset lines $index [string replace $line $at [expr {$at + [string length $connection]}] ""]
set upper_index [dict get $first_line $upper]
set line [lindex $lines $upper_index]
set head "    - $upper "
if {![string match "$head*" $line]} {
    refuse "net $upper not found where expected"
}
lset lines $upper_index "$head$connection [string range $line [string length $head] end]"
set output [open $output_def w]
puts -nonewline $output [join $lines \n]
close $output
puts "clock_levels_bad: $inst/CLK moved from $net to $upper, in $output_def"
