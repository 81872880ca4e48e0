#!/usr/bin/env tclsh
# Damaged copies for the scan shift check: one chain listed a flop short, and two flops of another chain with their scan inputs swapped
# Usage: tclsh scripts/scan_shift_damage.tcl NETLIST SCAN_CHAINS OUT_DIR SHORT_CHAIN SWAP_CHAIN

lassign $argv netlist_file chains_file out_dir short_chain swap_chain
if {$swap_chain eq ""} {
    puts stderr "usage: tclsh scripts/scan_shift_damage.tcl NETLIST SCAN_CHAINS OUT_DIR SHORT_CHAIN SWAP_CHAIN"
    exit 2
}
set swap_positions {100 300}
file mkdir $out_dir

# Chain list
# The short chain's length drops by one and its last flop leaves the list,
# so that the list stays consistent and only the simulation can tell.
set handle [open $chains_file]
set lines [split [read $handle] "\n"]
close $handle
set damaged {}
set chain -1
set position 0
set dropped ""
foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> chain clock length parity]} {
        set position 0
        if {$chain == $short_chain} {
            set line "chain $chain $clock [expr {$length - 1}] $parity"
            set short_length $length
        }
    } elseif {[string trim $line] ne ""} {
        incr position
        if {$chain == $short_chain && $position == $short_length} {
            set dropped [string trim $line]
            continue
        }
        if {$chain == $swap_chain && $position in $swap_positions} {
            lappend swap_flops [string map {\\ {}} [string trim $line]]
        }
    }
    lappend damaged $line
}
if {$dropped eq "" || ![info exists swap_flops] || [llength $swap_flops] != 2} {
    puts stderr "scan_shift_damage: chains $short_chain and $swap_chain not found in $chains_file"
    exit 1
}
set handle [open [file join $out_dir scan_chains.txt] w]
puts -nonewline $handle [join $damaged "\n"]
close $handle

# Netlist
set handle [open $netlist_file]
set text [read $handle]
close $handle
foreach flop $swap_flops {
    set start [string first "\\$flop " $text]
    if {$start < 0} {
        puts stderr "scan_shift_damage: flop $flop not found in $netlist_file"
        exit 1
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> net_range] || [lindex $net_range 1] > $end} {
        puts stderr "scan_shift_damage: flop $flop has no SI pin in $netlist_file"
        exit 1
    }
    lappend ranges $net_range
    lappend nets [string range $text {*}$net_range]
}

# Replace the later pin first, so that the earlier range still holds.
set order [lsort -integer -decreasing -indices [lmap range $ranges {lindex $range 0}]]
foreach index $order {
    set other [lindex $nets [expr {1 - $index}]]
    set text [string replace $text {*}[lindex $ranges $index] $other]
}
set handle [open [file join $out_dir final.v] w]
puts -nonewline $handle $text
close $handle

puts "scan_shift_damage: chain $short_chain listed without $dropped"
puts "scan_shift_damage: chain $swap_chain SI pins swapped between [lindex $swap_flops 0] ([lindex $nets 0]) and [lindex $swap_flops 1] ([lindex $nets 1])"
