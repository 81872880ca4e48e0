# Routed layout gate for CI: router markers, unrouted nets, unconnected
# supplies and negative slack, each allowed only where tb/pending lists
# its key (route_drc, route_unrouted, route_supply, route_setup, route_hold)
#
#   ROUTE_DEF=build/pnr/final.def ROUTE_LOG=build/pnr/logs/12_final.log openroad -exit checks/route_gate.tcl

source flow/settings.tcl

set failures {}
proc check {key condition message} {
    global failures pending
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } elseif {[dict exists $pending $key]} {
        puts "open  $message \[$key: [dict get $pending $key]\]"
    } else {
        puts "FAIL  $message"
        lappend failures $message
    }
}

# Open items
set pending [dict create]
set pending_file [open tb/pending r]
foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(route_[a-z]+)\s+(.+)$} $line -> key reason]} {
        dict set pending $key $reason
    }
}
close $pending_file

foreach name {ROUTE_DEF ROUTE_LOG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  no readable file in $name"
        exit 1
    }
}

# Router markers and slack, as the final stage printed them
set log [open $::env(ROUTE_LOG) r]
set text [read $log]
close $log
if {![regexp -line {^final: ([0-9]+) router markers$} $text -> markers]} {
    puts "FAIL  no router marker count in $::env(ROUTE_LOG)"
    exit 1
}
if {![regexp -line {^final: setup (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$} $text -> setup tns hold]} {
    puts "FAIL  no slack line in $::env(ROUTE_LOG)"
    exit 1
}
check route_drc {$markers == 0} "router markers: $markers"
check route_setup {$setup >= 0} "setup slack $setup ps at $flow_corner"
check route_hold {$hold >= 0} "hold slack $hold ps"

# Layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

# Every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
check route_unrouted {[llength $unrouted] == 0} "unrouted nets: [llength $unrouted] [lrange $unrouted 0 4]"

# Every supply pin of every instance is on a supply net
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check route_supply {[llength $unconnected] == 0} "unconnected supply pins: [llength $unconnected] [lrange $unconnected 0 4]"

if {[llength $failures] > 0} {
    puts "route_gate: FAIL, [llength $failures] items"
    exit 1
}
puts "route_gate: PASS"
