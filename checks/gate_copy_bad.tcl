#!/usr/bin/env tclsh
# Damaged netlist for the gate-copy fold: one copy takes another gate's enable

lassign $argv input output
set source [open $input r]
set text [read $source]
close $source

# The first copy's enable becomes that of a bank's write gate.
if {![regexp {\n (ICG\S+) (\\\S+_copy_[0-9]+) +\(\.ENA\(([^()]+)\)} $text -> master copy enable]} {
    puts stderr "gate_copy_bad: no gate copy in $input"
    exit 1
}

set foreign ""
foreach {all name net} [regexp -all -inline {\n ICG\S+ (\\\S+) +\(\.ENA\(([^()]+)\)} $text] {
    if {[string match *u_write_gate.u_icg $name]} {
        set foreign $net
        break
    }
}
if {$foreign eq ""} {
    puts stderr "gate_copy_bad: no other enable in $input"
    exit 1
}
set text [string map [list " $copy  (.ENA($enable)" " $copy  (.ENA($foreign)"] $text]
set target [open $output w]
puts -nonewline $target $text
close $target
puts "gate_copy_bad: $copy now takes $foreign in place of $enable"
