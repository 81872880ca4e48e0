# Hand-off views of the routed block: LEF abstract, netlist with supplies, SPEF

source [file join [file dirname [info script]] settings.tcl]
# The release's views, or another layout's with HANDOFF_DIR and HANDOFF_ODB
set handoff_dir $build_dir/handoff
set handoff_odb $pnr_dir/12_final.odb
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
}
if {[info exists ::env(HANDOFF_ODB)]} {
    set handoff_odb $::env(HANDOFF_ODB)
}
file mkdir $handoff_dir/raw

# The extraction needs the cell libraries: without them it found 966,013
# pieces of metal where the flow finds 687,112. Any corner serves, since the
# kit has one set of RC rules.
foreach lib $::env(TT_LIBS) {
    read_liberty $lib
}
read_db $handoff_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
    puts "handoff: FAIL: $message"
    exit 1
}

# Netlist with supply pins for the SoC's LVS, the cells as in final.v
write_verilog -include_pwr_gnd -remove_cells [concat $filler_masters $tap_master] \
    $handoff_dir/${top}_pg.v

# LEF abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/raw/$top.lef
set channel [open $handoff_dir/raw/$top.lef r]
set lef [read $channel]
close $channel

# The writer's first line names the tool, so it gives way to our own.
if {![regsub {^#[^\n]*\n} $lef "# Written by make handoff from $handoff_odb (flow/handoff_layout.tcl)\n" lef]} {
    fail "no header line in the written abstract"
}

if {![regsub {(\n  SIZE [^\n]*;\n)} $lef "\n  ORIGIN 0 0 ;\\1  SITE $site ;\n" lef]} {
    fail "no SIZE in the written abstract"
}

foreach port $clock_ports {
    if {![regsub "(\n  PIN $port\n    DIRECTION INPUT ;\n    USE )SIGNAL" $lef {\1CLOCK} lef]} {
        fail "no input pin $port in the written abstract"
    }
}

# Supply pins: the writer keeps only the M9 pins, so the M8 straps of each
# net are added to its port, and the SoC grid can land on either layer.
foreach net_name {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
                lappend rects "        RECT  [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]] ;"
            }
        }
    }
    if {[llength $rects] == 0} {
        fail "no M8 straps on $net_name"
    }
    set m8_shapes "      LAYER M8 ;\n[join $rects \n]\n"
    if {![regsub "(\n  PIN $net_name\n(?:    \[^\n\]*\n)*?      LAYER M9 ;\n(?:        RECT\[^\n\]*\n)+)(    END\n)" \
            $lef "\\1$m8_shapes\\2" lef]} {
        fail "no M9 port on $net_name in the written abstract"
    }
}

# Obstructions: M1 to M7 over the whole block, where signals route, with a
# window at each signal pin on its own layer. The writer also blocks M8, M9
# and the implant layers, which would keep the SoC grid off the supply straps.
#
# A window is the pin grown by its layer's minimum spacing and cut at the die
# edge, so it opens to the SoC on the pin's track. It holds no metal of
# another net. The pins and the signal wires of M4 and M7, via enclosures
# included, run on tracks at the layer's width, so metal on the next track
# starts one spacing from the pin's side, and metal on the pin's own track
# keeps the end-of-line spacing (0.04 um) from its inner end. Supply shapes
# keep to the core, 2.16 um inside. The check below looks for such metal in
# the database as well.
#
# The tech LEF has USEMINSPACING OBS OFF, so without DESIGNRULEWIDTH a router
# takes a whole-block obstruction for wide metal and keeps 0.072 um from it,
# which no wire in a window has.
set tech [[ord::get_db] getTech]
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

# One window for each pin {layer x0 y0 x1 y1}, in the same form and order.
# The windows of one layer and edge all reach as deep as the longest pin's
# end and one spacing more. A step between the ends of two neighbouring
# windows is a convex corner of the obstruction, and OpenROAD's router found
# no access point on core_clk (0.072 um long, beside pins of 0.069 um) with
# such a corner in its end-of-line keepout on M7.
proc pin_windows {pins} {
    global die tech
    set windows {}
    set depth [dict create]
    foreach pin $pins {
        lassign $pin layer_name x0 y0 x1 y1
        set spacing [[$tech findLayer $layer_name] getSpacing]
        set window [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        if {$x0 == [$die xMin]} {
            set edge west
            set inner 2
        } elseif {$x1 == [$die xMax]} {
            set edge east
            set inner 0
        } elseif {$y1 == [$die yMax]} {
            set edge north
            set inner 1
        } elseif {$y0 == [$die yMin]} {
            set edge south
            set inner 3
        } else {
            fail "pin on $layer_name at [lmap value [lrange $pin 1 end] {microns $value}] is on no die edge"
        }
        set end [lindex $window $inner]
        set key "$layer_name $edge"
        if {![dict exists $depth $key]} {
            dict set depth $key $end
        } elseif {$inner >= 2} {
            dict set depth $key [expr {max([dict get $depth $key], $end)}]
        } else {
            dict set depth $key [expr {min([dict get $depth $key], $end)}]
        }
        lappend windows [list $key $inner $window]
    }
    return [lmap entry $windows {
        lassign $entry key inner window
        lset window $inner [dict get $depth $key]
        lassign $window x0 y0 x1 y1
        list [lindex $key 0] [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
            [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
    }]
}

# Intervals of {low high} left of span once the intervals taken are removed
proc free_intervals {low high taken} {
    set free {}
    set start $low
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval from to
        if {$from > $start} {
            lappend free [list $start [expr {min($from, $high)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
        lappend free [list $start $high]
    }
    return $free
}

# Die minus the windows as disjoint rectangles: columns cut at every window
# edge in x, each column's free spans merged with the same span of the
# next column. With swap the roles of x and y change.
proc die_minus_windows {windows swap} {
    global die
    set frame [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$swap} {
        set frame [lmap index {1 0 3 2} {lindex $frame $index}]
        set windows [lmap window $windows {lmap index {1 0 3 2} {lindex $window $index}}]
    }
    lassign $frame frame_x0 frame_y0 frame_x1 frame_y1
    set cuts [list $frame_x0 $frame_x1]
    foreach window $windows {
        lappend cuts [lindex $window 0] [lindex $window 2]
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    set open [dict create]
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set taken {}
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {$x0 < $right && $x1 > $left} {
                lappend taken [list $y0 $y1]
            }
        }
        set spans [free_intervals $frame_y0 $frame_y1 $taken]
        dict for {span start} $open {
            if {$span ni $spans} {
                lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
                dict unset open $span
            }
        }
        foreach span $spans {
            if {![dict exists $open $span]} {
                dict set open $span $left
            }
        }
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $frame_x1 [lindex $span 1]]
    }
    if {$swap} {
        set rects [lmap rect $rects {lmap index {1 0 3 2} {lindex $rect $index}}]
    }
    return $rects
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set windows [dict create]
foreach window [pin_windows $pins] {
    dict lappend windows [lindex $window 0] [lrange $window 1 end]
}
set obstruction "  OBS\n"
foreach layer_name $obstruction_layers {
    if {![dict exists $windows $layer_name]} {
        append obstruction "    LAYER $layer_name ;\n     RECT  0 0 $die_width $die_height ;\n"
        continue
    }
    set columns [die_minus_windows [dict get $windows $layer_name] 0]
    set rows [die_minus_windows [dict get $windows $layer_name] 1]
    set rects [expr {[llength $columns] <= [llength $rows] ? $columns : $rows}]
    set width [microns [[$tech findLayer $layer_name] getWidth]]
    append obstruction "    LAYER $layer_name DESIGNRULEWIDTH $width ;\n"
    foreach rect $rects {
        append obstruction "     RECT  [join [lmap value $rect {microns $value}]] ;\n"
    }
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef]} {
    fail "no obstructions in the written abstract"
}
set channel [open $handoff_dir/$top.lef w]
puts -nonewline $channel $lef
close $channel

# Check the abstract against the database
set pin_layers {}
set pin_rects {}
set pin_nets {}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set layer $pin_vertical_layer
    set edge north
    foreach pattern $west_port_patterns {
        if {[string match $pattern $name]} {
            set layer $pin_horizontal_layer
            set edge west
        }
    }
    if {[dict exists $clock_pin_layers $name]} {
        set layer [dict get $clock_pin_layers $name]
    }
    set pattern "\n  PIN [string map {[ \\[ ] \\]} $name]\n    DIRECTION \[A-Z\]+ ;\n    USE \[A-Z\]+ ;\n    PORT\n      LAYER (\[A-Z0-9\]+) ;\n        RECT  (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) ;\n    END\n"
    if {![regexp $pattern $lef -> found_layer x0 y0 x1 y1]} {
        lappend misplaced "$name (not one shape)"
        continue
    }
    set on_edge [expr {$edge eq "west" ? $x0 == 0 : $y1 == $die_height}]
    if {$found_layer ne $layer || !$on_edge} {
        lappend misplaced "$name ($found_layer $x0 $y0 $x1 $y1)"
    }
    lappend pin_rects [list $found_layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    lappend pin_nets [$bterm getNet]
    dict incr pin_layers "$edge $found_layer"
}
if {[llength $misplaced] > 0} {
    fail "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 9]"
}

# Every pin's window is open and the rest of M1 to M7 covered: the
# rectangles of a layer lie in the die, apart from each other and from every
# window, and with the windows they fill the die.
proc union_area {rects} {
    set cuts [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
    set area 0
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 < $right && $x1 > $left} {
                lappend spans [list $y0 $y1]
            }
        }
        set top -1e18
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            set y0 [expr {max($y0, $top)}]
            if {$y1 > $y0} {
                set area [expr {$area + ($right - $left) * ($y1 - $y0)}]
                set top $y1
            }
        }
    }
    return $area
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

set lef_windows [dict create]
set block_windows {}
foreach window [pin_windows $pin_rects] pin $pin_rects net $pin_nets {
    lassign $pin layer_name x0 y0 x1 y1
    lassign [lrange $window 1 end] wx0 wy0 wx1 wy1
    set spacing [[$tech findLayer $layer_name] getSpacing]
    if {$wx0 > max($x0 - $spacing, [$die xMin]) || $wy0 > max($y0 - $spacing, [$die yMin])
            || $wx1 < min($x1 + $spacing, [$die xMax]) || $wy1 < min($y1 + $spacing, [$die yMax])} {
        fail "the window [lmap value [lrange $window 1 end] {microns $value}] leaves less than a spacing around [$net getName]"
    }
    dict lappend lef_windows $layer_name [lrange $window 1 end]
    lappend block_windows [list $layer_name [lrange $window 1 end] $net]
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstruction_text]} {
    fail "no obstructions in the abstract"
}
set obstruction_rects [dict create]
set rule_widths [dict create]
set layer_name ""
foreach line [split $obstruction_text "\n"] {
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer_name]} {
        dict set obstruction_rects $layer_name {}
    } elseif {[regexp {^    LAYER (\S+) DESIGNRULEWIDTH ([0-9.]+) ;$} $line -> layer_name rule_width]} {
        dict set obstruction_rects $layer_name {}
        dict set rule_widths $layer_name [expr {round($rule_width * $dbu)}]
    } elseif {$layer_name ne "" && [regexp {^     RECT  ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;$} $line -> x0 y0 x1 y1]} {
        dict lappend obstruction_rects $layer_name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } else {
        fail "obstruction line not understood: $line"
    }
}
if {[dict keys $obstruction_rects] ne $obstruction_layers} {
    fail "obstructions on [dict keys $obstruction_rects], not $obstruction_layers"
}
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set window_counts {}
dict for {layer_name rects} $obstruction_rects {
    if {![dict exists $lef_windows $layer_name]} {
        if {$rects ne [list $die_rect] || [dict exists $rule_widths $layer_name]} {
            fail "$layer_name has no pin but is not blocked whole"
        }
        continue
    }
    set layer_windows [dict get $lef_windows $layer_name]
    if {![dict exists $rule_widths $layer_name]
            || [dict get $rule_widths $layer_name] != [[$tech findLayer $layer_name] getWidth]} {
        fail "$layer_name obstructions lack DESIGNRULEWIDTH at the layer's width"
    }
    set area 0
    set count [llength $rects]
    for {set i 0} {$i < $count} {incr i} {
        set rect [lindex $rects $i]
        lassign $rect x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1 || $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            fail "$layer_name obstruction [lmap value $rect {microns $value}] is empty or leaves the die"
        }
        foreach window $layer_windows {
            if {[overlap $rect $window]} {
                fail "$layer_name obstruction [lmap value $rect {microns $value}] closes the window [lmap value $window {microns $value}]"
            }
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[overlap $rect [lindex $rects $j]]} {
                fail "$layer_name obstructions [lmap value $rect {microns $value}] and [lmap value [lindex $rects $j] {microns $value}] overlap"
            }
        }
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set die_area [expr {([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin])}]
    set open_area [union_area $layer_windows]
    if {$area + $open_area != $die_area} {
        fail "$layer_name obstructions and windows cover [expr {$area + $open_area}] of $die_area dbu2 of the die"
    }
    lappend window_counts "[llength $layer_windows] on $layer_name"
}

# No metal of another net in a window, from the routed database
set window_layers [lsort -unique [lmap window $block_windows {lindex $window 0}]]
proc window_intruder {layer_name box net} {
    foreach window $::block_windows {
        lassign $window window_layer rect window_net
        if {$window_layer eq $layer_name && $window_net ne $net && [overlap $box $rect]} {
            lappend ::intruders "[$net getName] on $layer_name at [lmap value $box {microns $value}]"
            return
        }
    }
}
set intruders {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    set layer_name [[$box getTechLayer] getName]
                    if {$layer_name in $window_layers} {
                        set rect [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                        window_intruder $layer_name $rect $net
                    }
                }
            } elseif {[[$shape getTechLayer] getName] in $window_layers} {
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                window_intruder [[$shape getTechLayer] getName] $rect $net
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            foreach layer_name $window_layers {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] eq $layer_name} {
                    window_intruder $layer_name $rect $net
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach window $block_windows {
        if {[overlap $rect [lindex $window 1]]} {
            lappend intruders "[$inst getName] at [lmap value $rect {microns $value}]"
        }
    }
}
if {[llength $intruders] > 0} {
    fail "[llength $intruders] shapes of other nets in pin windows: [lrange $intruders 0 4]"
}
puts "handoff: LEF pin windows [join $window_counts {, }], each open and free of other nets"

set lef_pins [regexp -all {\n  PIN } $lef]
if {$lef_pins != $signal_pins + 2} {
    fail "$lef_pins pins in the abstract for $signal_pins signal pins and two supplies"
}
foreach net_name {VDD VSS} {
    regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $lef -> body
    foreach layer {M8 M9} {
        if {![string match "*LAYER $layer ;*" $body]} {
            fail "$net_name has no $layer shape in the abstract"
        }
    }
    puts "handoff: LEF $net_name on M8 and M9, [regexp -all {RECT} $body] straps"
}
puts "handoff: LEF $die_width x $die_height um, site $site, $signal_pins signal pins ([join [lmap {key count} $pin_layers {string cat "$count $key"}] {, }]), obstructions M1 to M7 but the pin windows"

# Parasitics, one SPEF for every corner
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$top.spef
puts "handoff: SPEF of [llength [$block getNets]] nets from $platform_dir/rcx_patterns.rules"
