#!/usr/bin/env tclsh
# Damaged DEF for the hold-insertion check: buffers renamed hold_*

lassign $argv input_def output_def count
proc refuse {message} {
    puts stderr "hold_insertions_bad: $message"
    exit 1
}
if {$count eq ""} {
    set channel [open flow/settings.tcl r]
    set found [regexp -line {^set hold_insertion_limit (\d+)} [read $channel] -> limit]
    close $channel
    if {!$found} {
        refuse "no hold_insertion_limit in flow/settings.tcl"
    }
    set count [expr {$limit + 1}]
}
if {![file readable $input_def]} {
    refuse "cannot read $input_def"
}
set channel [open $input_def r]
set lines [split [read $channel] \n]
close $channel

# Components: names in use, and the first COUNT plain buffers to rename
set names {}
set candidates {}
set section ""
foreach line $lines {
    if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^    - (\S+) (\S+)} $line -> name master]} {
        dict set names $name 1
        if {[regexp {^BUFx\d+f?_ASAP7_75t_[A-Z]+$} $master] && [regexp {^[A-Za-z0-9_]+$} $name] \
                && ![string match hold* $name] && ![string match *clkbuf* $name] && ![regexp {^(core|fill)_clk_} $name]} {
            lappend candidates $name
        }
    }
}
set renamed {}
foreach name $candidates {
    if {[dict size $renamed] == $count} {
        break
    }
    if {![dict exists $names hold_$name]} {
        dict set renamed $name hold_$name
    }
}
if {[dict size $renamed] < $count} {
    refuse "only [dict size $renamed] plain buffers to rename in $input_def, $count needed"
}

# Rename in COMPONENTS and in the nets' connections
set section ""
set changes 0
set index -1
foreach line $lines {
    incr index
    if {[regexp {^(COMPONENTS|END COMPONENTS|NETS|END NETS|GROUPS|END GROUPS)} $line -> keyword]} {
        set section $keyword
    } elseif {$section eq "COMPONENTS" && [regexp {^    - ([A-Za-z0-9_]+) } $line -> name] \
            && [dict exists $renamed $name]} {
        lset lines $index [string replace $line 0 [expr {5 + [string length $name]}] "    - hold_$name"]
        incr changes
    } elseif {$section eq "GROUPS"} {
        # A fence's group lists its members by name
        set words [regexp -all -inline {\S+} $line]
        set found 0
        foreach word $words {
            if {[dict exists $renamed $word]} {
                incr found
            }
        }
        if {$found > 0} {
            lset lines $index [join [lmap word $words {expr {[dict exists $renamed $word] ? "hold_$word" : $word}}] " "]
            incr changes $found
        }
    } elseif {$section eq "NETS" && [string first "( " $line] >= 0} {
        set map {}
        foreach {- name} [regexp -all -inline {\( ([A-Za-z0-9_]+) } $line] {
            if {[dict exists $renamed $name]} {
                lappend map "( $name " "( hold_$name "
            }
        }
        if {[llength $map] > 0} {
            lset lines $index [string map $map $line]
            incr changes [expr {[llength $map] / 2}]
        }
    }
}
set output [open $output_def w]
puts -nonewline $output [join $lines \n]
close $output
puts "hold_insertions_bad: [dict size $renamed] buffers renamed hold_*, $changes changes, in $output_def"
