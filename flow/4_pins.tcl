# Pin placement: job, result and scan pins on the west edge, the fill port
# and both clock pins on the north edge, where release 1.2 has them

set previous_stage 3_macros
source [file join [file dirname [info script]] common.tcl]

set west_ports {}
set north_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach pattern $west_port_patterns {
        if {[string match $pattern $name]} {
            set side west
        }
    }
    foreach pattern $north_port_patterns {
        if {[string match $pattern $name]} {
            set side north
        }
    }
    if {$side eq ""} {
        error "pins: port $name has no side"
    }
    lappend ${side}_ports $name
}
puts "pins: [llength $west_ports] on the west edge, [llength $north_ports] on the north edge"

# Every pin where release 1.2 has it
# The footprint is frozen, so the pins take the places, layers and sizes of
# release 1.2's abstract (flow/frozen_pins.txt, written from it by
# scripts/frozen_pins.tcl) rather than those that the pin placer would give
# the present netlist. The west edge holds the result port beside the cost
# stage and the job port above it; both clock pins enter near the middle of
# the north edge on M7, a tree layer.
set tech [[ord::get_db] getTech]
set frozen [dict create]
set table [open $frozen_pin_file r]
foreach line [split [read $table] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x1 y1 x2 y2
    dict set frozen $name [list $layer $x1 $y1 $x2 $y2]
}
close $table
set ports [concat $west_ports $north_ports]
foreach name $ports {
    if {![dict exists $frozen $name]} {
        error "pins: $name has no place in $frozen_pin_file"
    }
    # The pin placer centres a pin on the grid, which took the odd 69 nm of
    # the north pins to 70, so the shape is drawn as the table gives it.
    lassign [dict get $frozen $name] layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
    $bpin setPlacementStatus LOCKED
}
if {[dict size $frozen] != [llength $ports]} {
    error "pins: $frozen_pin_file lists [dict size $frozen] pins, the netlist has [llength $ports]"
}
foreach port {core_clk fill_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    puts [format "pins: %s at (%.3f, %.3f)" $port [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

write_db $pnr_dir/4_pins.odb
