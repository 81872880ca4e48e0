# Top-level route trial of the block's LEF abstract

source flow/settings.tcl

set started [clock milliseconds]
set failures {}
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        lappend failures $message
    }
}

proc stop {message} {
    puts "FAIL  $message"
    puts "top_route: FAIL"
    exit 1
}

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# Inputs
set block_lef $build_dir/handoff/$top.lef
if {[info exists ::env(TOP_ROUTE_LEF)]} {
    set block_lef $::env(TOP_ROUTE_LEF)
}
set out_dir $build_dir/top_route
if {[info exists ::env(TOP_ROUTE_DIR)]} {
    set out_dir $::env(TOP_ROUTE_DIR)
}
if {![info exists ::env(TOP_ROUTE_ORIGIN)] || [llength $::env(TOP_ROUTE_ORIGIN)] != 2
        || ![string is double -strict [lindex $::env(TOP_ROUTE_ORIGIN) 0]]
        || ![string is double -strict [lindex $::env(TOP_ROUTE_ORIGIN) 1]]} {
    stop "TOP_ROUTE_ORIGIN must give the block's origin as {x y} in microns"
}
lassign $::env(TOP_ROUTE_ORIGIN) origin_x origin_y
if {![file readable $block_lef]} {
    stop "cannot read $block_lef"
}
file mkdir $out_dir
set margin 40.0

# Libraries and the block
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    stop "no macro $top in $block_lef"
}
set dbu [$tech getDbUnitsPerMicron]
set block_width [$master getWidth]
set block_height [$master getHeight]

# Top netlist: every signal pin of the block on a port of its own name
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {$direction ni {input output inout}} {
        stop "pin $name has direction [$mterm getIoType]"
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        set base $name
        dict set buses $base {}
    }
    dict set directions $base $direction
}
set ports {}
set connections {}
dict for {base indices} $buses {
    set range ""
    if {[llength $indices] > 0} {
        set indices [lsort -integer $indices]
        set low [lindex $indices 0]
        set high [lindex $indices end]
        if {$high - $low + 1 != [llength $indices]} {
            stop "bus $base has gaps ($low to $high, [llength $indices] bits)"
        }
        set range "\[$high:$low\] "
    }
    lappend ports "    [dict get $directions $base] $range$base"
    lappend connections "        .$base\($base\)"
}
set verilog_file $out_dir/top.v
set channel [open $verilog_file w]
puts $channel "module top (\n[join [dict keys $buses] {, }]\n);\n[join $ports ";\n"];\n"
puts $channel "    $top u_block (\n[join $connections ",\n"]\n    );\nendmodule"
close $channel
read_verilog $verilog_file
link_design top
set block [ord::get_db_block]

# Die, rows and the kit's tracks: the block and a margin on every side
set die_width [expr {double($block_width) / $dbu + 2 * $margin}]
set die_height [expr {double($block_height) / $dbu + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]

# Pins of the block
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        stop "pin [$mterm getName] has [llength $boxes] shapes"
    }
    lappend pins [$mterm getName] [lindex $boxes 0]
}

# Origin step
# The top's rows and tracks start at its die corner, so an origin keeps the
# block's sites and pins on them only in steps of the lcm of the site and of
# the pitch of each pin layer across its direction.
set row_site [[lindex [$block getRows] 0] getSite]
set step_x [$row_site getWidth]
set step_y [$row_site getHeight]
set step_terms [list "site [format %.3f [expr {double($step_x) / $dbu}]] x [format %.3f [expr {double($step_y) / $dbu}]]"]
set pin_layers [lsort -unique [lmap {name box} $pins {[$box getTechLayer] getName}]]
foreach layer_name $pin_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        stop "no tracks on $layer_name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pitch [lindex [$grid getGridPatternY 0] 2]
        set step_y [expr {$step_y * $pitch / [gcd $step_y $pitch]}]
    } else {
        set pitch [lindex [$grid getGridPatternX 0] 2]
        set step_x [expr {$step_x * $pitch / [gcd $step_x $pitch]}]
    }
    lappend step_terms "$layer_name pitch [format %.3f [expr {double($pitch) / $dbu}]]"
}
puts [format "top_route: placement step %.3f x %.3f um, from %s" \
    [expr {double($step_x) / $dbu}] [expr {double($step_y) / $dbu}] [join $step_terms {, }]]
set block_x [expr {round($origin_x * $dbu)}]
set block_y [expr {round($origin_y * $dbu)}]
if {abs($origin_x * $dbu - $block_x) > 1e-6 || abs($origin_y * $dbu - $block_y) > 1e-6
        || $block_x % $step_x != 0 || $block_y % $step_y != 0} {
    stop "origin ($origin_x, $origin_y) um is off the step"
}
if {$block_x + $block_width > $die_x || $block_y + $block_height > $die_y || $block_x < 0 || $block_y < 0} {
    stop "block at ($origin_x, $origin_y) um leaves the $die_width x $die_height um die"
}

# Block
set inst [$block findInst u_block]
$inst setOrient R0
$inst setOrigin $block_x $block_y
$inst setPlacementStatus FIRM

# Ports on the die edge facing each block pin, on its layer and its track
set edges [dict create]
set pin_shapes [dict create]
set off_track {}
foreach {name box} $pins {
    set layer [$box getTechLayer]
    set x0 [expr {[$box xMin] + $block_x}]
    set y0 [expr {[$box yMin] + $block_y}]
    set x1 [expr {[$box xMax] + $block_x}]
    set y1 [expr {[$box yMax] + $block_y}]
    dict set pin_shapes $name [list [$layer getName] $x0 $y0 $x1 $y1]
    set grid [$block findTrackGrid $layer]
    if {[$box xMin] == 0 && [$layer getDirection] eq "HORIZONTAL"} {
        set edge west
        set port_box [list 0 $y0 [expr {$x1 - $x0}] $y1]
        set tracks [lsort -integer -unique [$grid getGridY]]
        set centre [expr {($y0 + $y1) / 2.0}]
    } elseif {[$box yMax] == $block_height && [$layer getDirection] eq "VERTICAL"} {
        set edge north
        set port_box [list $x0 [expr {$die_y - ($y1 - $y0)}] $x1 $die_y]
        set tracks [lsort -integer -unique [$grid getGridX]]
        set centre [expr {($x0 + $x1) / 2.0}]
    } else {
        stop "pin $name on [$layer getName] is on neither the west nor the north edge"
    }
    if {$centre != round($centre) || [lsearch -sorted -integer -exact $tracks [expr {round($centre)}]] < 0} {
        lappend off_track $name
    }
    dict incr edges "$edge [$layer getName]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "no top port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$port_box
    $bpin setPlacementStatus FIRM
    dict set pin_shapes "PIN $name" [list [$layer getName] {*}$port_box]
}
puts [format "top_route: block at (%.3f, %.3f) um, R0, on a %.3f x %.3f um die" \
    $origin_x $origin_y $die_width $die_height]
puts "top_route: ports [join [lmap {key count} $edges {string cat "$count $key"}] {, }]"

# Supplies: the block's POWER and GROUND pins on top nets of their own names
set supply_nets [dict create]
set supply_shapes {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    if {[dict exists $supply_nets $type]} {
        stop "the block has two $type pins, [dict get $supply_nets $type] and $name"
    }
    dict set supply_nets $type $name
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                stop "supply pin $name has a shape that is not a rectangle of metal"
            }
            lappend supply_shapes [list $name [list [$layer getName] [expr {[$box xMin] + $block_x}] \
                [expr {[$box yMin] + $block_y}] [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]]
        }
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supply_nets $type]} {
        stop "the block has no $type pin"
    }
}
set power_net [dict get $supply_nets POWER]
set ground_net [dict get $supply_nets GROUND]
add_global_connection -net $power_net -inst_pattern u_block -pin_pattern "^$power_net\$" -power
add_global_connection -net $ground_net -inst_pattern u_block -pin_pattern "^$ground_net\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Supply straps across the die, as the SoC grid continues the block's mesh:
# each strap on one of the block's own, at its width and pitch. pdngen put
# the block's first strap (VSS) centred at the offset from the core's corner
# and VDD one width and spacing above or east of it. The abstract is not
# read here, so straps that miss its pins show up below.
set swires [dict create]
foreach net_name [list $ground_net $power_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "no top net $net_name after the global connection"
    }
    $net setSpecial
    dict set swires $net_name [odb::dbSWire_create $net ROUTED]
}
set strap_counts {}
foreach {layer_name strap} [list M8 $m8_strap M9 $m9_strap] {
    set layer [$tech findLayer $layer_name]
    set width [expr {round([dict get $strap width] * $dbu)}]
    set pitch [expr {round([dict get $strap pitch] * $dbu)}]
    set first [expr {round(($core_margin + [dict get $strap offset]) * $dbu)}]
    set second [expr {$first + $width + round([dict get $strap spacing] * $dbu)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set start $block_y
        set span $die_y
    } else {
        set start $block_x
        set span $die_x
    }
    set count 0
    foreach net_name [list $ground_net $power_net] centre [list $first $second] {
        for {set low [expr {($start + $centre - $width / 2) % $pitch}]} {$low + $width <= $span} {incr low $pitch} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbSBox_create [dict get $swires $net_name] $layer 0 $low $die_x [expr {$low + $width}] STRIPE
            } else {
                odb::dbSBox_create [dict get $swires $net_name] $layer $low 0 [expr {$low + $width}] $die_y STRIPE
            }
            incr count
        }
    }
    lappend strap_counts "$count on $layer_name"
}
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
pdngen

# Overlaps with positive area
proc overlap {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    return [expr {$layer_a eq $layer_b && min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Shapes of each via, on its metal layers
proc via_metal {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] x y
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

# Where a via of the top falls on a crossing of the block's own M8 and M9
# pins of its net, it is taken out: the block holds its own cuts there, and
# a second array over them would break the cut spacing.
set vias_kept 0
set vias_removed 0
foreach net_name [list $ground_net $power_net] {
    foreach sbox [concat {*}[lmap swire [[$block findNet $net_name] getSWires] {$swire getWires}]] {
        if {![$sbox isVia]} {
            continue
        }
        set landed {}
        foreach shape [via_metal $sbox] {
            foreach entry $supply_shapes {
                lassign $entry pin pin_shape
                if {$pin eq $net_name && [overlap $shape $pin_shape]} {
                    lappend landed [lindex $shape 0]
                }
            }
        }
        if {[llength [lsort -unique $landed]] == 2} {
            odb::dbSBox_destroy $sbox
            incr vias_removed
        } else {
            incr vias_kept
        }
    }
}
puts "top_route: supply straps [join $strap_counts {, }], $vias_kept V8 arrays, $vias_removed taken out over the block's own crossings"

# Route
set_routing_layers -signal $signal_layers
set drc_report $out_dir/route_drc.rpt
file delete -force $drc_report
set route_log ""
set stopped {}
foreach command [list pin_access global_route [list detailed_route -output_drc $drc_report]] {
    set step_log ""
    if {[catch {tee -variable step_log $command} message]} {
        lappend stopped "[lindex $command 0] ($message)"
    }
    append route_log $step_log
}
set def_file $out_dir/top.def
write_def $def_file

# Access failures, as the router reported them
set access_failed {}
foreach line [split $route_log "\n"] {
    if {[regexp {DRT-007[34]\]} $line]} {
        foreach {match pin} [regexp -all -inline "(?:u_block|$top)/(\[^ ,()\]+)" $line] {
            lappend access_failed $pin
        }
    }
}
set access_failed [lsort -unique $access_failed]

# Router markers, once the route has finished
set markers -1
if {[lsearch -glob $stopped "detailed_route *"] < 0 && [file readable $drc_report]} {
    set channel [open $drc_report r]
    set text [read $channel]
    close $channel
    set markers [regexp -all {violation type} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
        set markers -1
    }
}

# The block's obstructions in the top, with the spacing that a wire keeps
# from each. The routers let a wire into an obstruction where it covers a
# pin of the wire's net, so the wires are checked against them here.
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set width [$box getDesignRuleWidth]
    if {$width <= 0} {
        set width [expr {min([$box getDX], [$box getDY])}]
    }
    dict lappend obstructions [$layer getName] [list [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
        [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}] [$layer getSpacing $width]]
}

proc obstruction_clash {shape} {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $::obstructions $layer]} {
        return 0
    }
    foreach obstruction [dict get $::obstructions $layer] {
        lassign $obstruction ox0 oy0 ox1 oy1 spacing
        set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
        set dy [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
            return 1
        }
    }
    return 0
}

# Routed nets from the DEF, each net's shapes joined by metal
set layer_widths [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_widths [$layer getName] [$layer getWidth]
    }
}
set orientations {N S E W FN FS FE FW}

proc via_shapes {name x y} {
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
        set via [$::block findVia $name]
    }
    if {$via eq "NULL"} {
        return {}
    }
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

# Shapes on one layer that overlap or share an edge
proc touching {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    if {$layer_a ne $layer_b} {
        return 0
    }
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)}]
}

# One net's ROUTED statement: a list of pieces, each a list of shapes
# joined within it (a via's cuts and enclosures), and the centre line length
proc parse_routing {tokens} {
    set pieces {}
    set length 0
    set count [llength $tokens]
    set i 0
    while {$i < $count} {
        set layer [lindex $tokens $i]
        if {![dict exists $::layer_widths $layer]} {
            error "no routing layer at \"[lrange $tokens $i [expr {$i + 3}]]\""
        }
        incr i
        set half [expr {[dict get $::layer_widths $layer] / 2}]
        set last {}
        while {$i < $count && [lindex $tokens $i] ne "NEW"} {
            set token [lindex $tokens $i]
            if {$token eq "("} {
                set close [lsearch -start $i -exact $tokens ")"]
                set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
                if {$close < 0 || [llength $values] ni {2 3}} {
                    error "bad point at \"[lrange $tokens $i [expr {$i + 4}]]\""
                }
                lassign $values x y extension
                if {$x eq "*"} { set x [lindex $last 0] }
                if {$y eq "*"} { set y [lindex $last 1] }
                if {![string is integer -strict $x] || ![string is integer -strict $y]} {
                    error "bad point at \"[lrange $tokens $i $close]\""
                }
                set reach [expr {$extension eq "" ? $half : $extension}]
                if {[llength $last] == 2} {
                    lassign $last last_x last_y
                    if {$last_x != $x && $last_y != $y} {
                        error "diagonal segment at \"[lrange $tokens $i $close]\""
                    }
                    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
                    lappend pieces [list [list $layer \
                        [expr {min($x, $last_x) - ($x == $last_x ? $half : $reach)}] \
                        [expr {min($y, $last_y) - ($y == $last_y ? $half : $reach)}] \
                        [expr {max($x, $last_x) + ($x == $last_x ? $half : $reach)}] \
                        [expr {max($y, $last_y) + ($y == $last_y ? $half : $reach)}]]]
                }
                set last [list $x $y]
                set i [expr {$close + 1}]
            } elseif {$token eq "RECT"} {
                set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
                set numbers [llength [lmap value $values {
                    if {![string is integer -strict $value]} continue
                    set value
                }]]
                if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"
                        || [llength $last] != 2 || $numbers != 4} {
                    error "bad patch at \"[lrange $tokens $i [expr {$i + 6}]]\""
                }
                lassign $last x y
                lassign $values dx0 dy0 dx1 dy1
                lappend pieces [list [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
                incr i 7
            } elseif {$token eq "MASK"} {
                if {![string is integer -strict [lindex $tokens [expr {$i + 1}]]]} {
                    error "bad mask at \"[lrange $tokens $i [expr {$i + 1}]]\""
                }
                incr i 2
            } else {
                if {[llength $last] != 2} {
                    error "via $token without a point"
                }
                set shapes [via_shapes $token {*}$last]
                if {[llength $shapes] == 0} {
                    error "unknown via $token"
                }
                lappend pieces $shapes
                set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
                set other [lsearch -all -inline -not -exact $layers $layer]
                if {[llength $layers] != 2 || [llength $other] != 1} {
                    error "via $token does not leave $layer"
                }
                set layer [lindex $other 0]
                set half [expr {[dict get $::layer_widths $layer] / 2}]
                incr i
                if {[lindex $tokens $i] in $::orientations} {
                    incr i
                }
            }
        }
        incr i
    }
    return [list $pieces $length]
}

# Pieces joined through shared metal, as groups of piece indices
proc join_pieces {pieces} {
    set count [llength $pieces]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set joined 0
            foreach a [lindex $pieces $i] {
                foreach b [lindex $pieces $j] {
                    if {[touching $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                set root_i $i
                while {$parent($root_i) != $root_i} { set root_i $parent($root_i) }
                set root_j $j
                while {$parent($root_j) != $root_j} { set root_j $parent($root_j) }
                set parent($root_j) $root_i
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {$parent($root) != $root} { set root $parent($root) }
        dict lappend groups $root $i
    }
    return [dict values $groups]
}

# Supply shapes of the top against the block's supply pins: each pin shape
# must touch a strap or via of its own net, and none may touch or come
# within a spacing of a pin of the other net or an obstruction.
proc separation {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

set top_supply {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [via_metal $sbox] {
                    lappend top_supply [list $net_name $shape]
                }
            } else {
                lappend top_supply [list $net_name [list [[$sbox getTechLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
        }
    }
}
set unjoined {}
set supply_shorts {}
set supply_close {}
set joins [dict create]
foreach entry $supply_shapes {
    lassign $entry pin pin_shape
    lassign $pin_shape layer_name x0 y0
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set count 0
    foreach top_entry $top_supply {
        lassign $top_entry net_name shape
        if {[lindex $shape 0] ne $layer_name} {
            continue
        }
        if {$net_name eq $pin} {
            incr count [touching $shape $pin_shape]
            continue
        }
        set gap [separation $shape $pin_shape]
        set where [format "%s on %s %s at (%.3f, %.3f)" $net_name $pin $layer_name \
            [expr {double([lindex $shape 1]) / $dbu}] [expr {double([lindex $shape 2]) / $dbu}]]
        if {$gap == 0} {
            lappend supply_shorts $where
        } elseif {$gap < $spacing} {
            lappend supply_close $where
        }
    }
    if {$count == 0} {
        lappend unjoined [format "%s %s (%.3f, %.3f)" $pin $layer_name \
            [expr {double($x0 - $block_x) / $dbu}] [expr {double($y0 - $block_y) / $dbu}]]
    } else {
        dict incr joins "$pin $layer_name"
        dict incr joins "$pin connections" $count
    }
}
foreach top_entry $top_supply {
    lassign $top_entry net_name shape
    if {[obstruction_clash $shape]} {
        lappend supply_close [format "%s at %s (%.3f, %.3f) by an obstruction" $net_name [lindex $shape 0] \
            [expr {double([lindex $shape 1]) / $dbu}] [expr {double([lindex $shape 2]) / $dbu}]]
    }
}
set supply_pin_nets {}
set supply_misjoined 0
foreach net_name [list $power_net $ground_net] {
    set iterm [$inst findITerm $net_name]
    set found none
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set found [[$iterm getNet] getName]
    }
    lappend supply_pin_nets "$net_name on $found"
    if {$found ne $net_name} {
        incr supply_misjoined
    }
}
set join_terms {}
foreach net_name [list $power_net $ground_net] {
    set shape_count [llength [lsearch -all -index 0 $supply_shapes $net_name]]
    set layer_terms {}
    set joined 0
    foreach layer_name {M8 M9} {
        if {[dict exists $joins "$net_name $layer_name"]} {
            set layer_count [dict get $joins "$net_name $layer_name"]
            incr joined $layer_count
            lappend layer_terms "$layer_count $layer_name"
        }
    }
    set connections [expr {[dict exists $joins "$net_name connections"] ? [dict get $joins "$net_name connections"] : 0}]
    lappend join_terms "$net_name $joined of $shape_count ([join $layer_terms {, }]) by $connections connections"
}

set channel [open $def_file r]
set def_text [read $channel]
close $channel
if {![regexp {\nNETS ([0-9]+) ;\n(.*?)\nEND NETS\n} $def_text -> def_net_count nets_text]} {
    stop "no NETS section in $def_file"
}
set statements [lmap statement [split $nets_text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set statement
}]
if {[llength $statements] != $def_net_count} {
    stop "$def_file lists $def_net_count nets but holds [llength $statements]"
}

set signal_nets 0
set routed 0
set straight 0
set clashes {}
set opens {}
set unparsed {}
set wire_length 0
foreach statement $statements {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-"} {
        lappend unparsed "[lrange $tokens 0 3]"
        continue
    }
    set name [string map {\\ {}} [lindex $tokens 1]]
    set routing {}
    set i 2
    set bad ""
    while {$i < [llength $tokens] && [lindex $tokens $i] eq "("} {
        incr i 4
    }
    while {$i < [llength $tokens]} {
        if {[lindex $tokens $i] ne "+"} {
            set bad [lrange $tokens $i [expr {$i + 3}]]
            break
        }
        set keyword [lindex $tokens [expr {$i + 1}]]
        if {$keyword in {USE SOURCE WEIGHT}} {
            incr i 3
        } elseif {$keyword in {ROUTED FIXED COVER}} {
            set end [lsearch -start [expr {$i + 2}] -exact $tokens "+"]
            if {$end < 0} {
                set end [llength $tokens]
            }
            lappend routing {*}[lrange $tokens [expr {$i + 2}] [expr {$end - 1}]] NEW
            set i $end
        } else {
            set bad [lrange $tokens $i [expr {$i + 3}]]
            break
        }
    }
    if {$bad ne ""} {
        lappend unparsed "$name: $bad"
        continue
    }
    if {![dict exists $pin_shapes $name]} {
        continue
    }
    incr signal_nets
    if {[llength $routing] == 0} {
        lappend opens "$name (no wire)"
        continue
    }
    if {[catch {parse_routing [lrange $routing 0 end-1]} result]} {
        lappend unparsed "$name: $result"
        continue
    }
    lassign $result pieces length
    set wire_length [expr {$wire_length + $length}]
    set clash 0
    foreach piece $pieces {
        foreach shape $piece {
            set clash [expr {$clash || [obstruction_clash $shape]}]
        }
    }
    if {$clash} {
        lappend clashes $name
    }
    if {[llength $pieces] == 1 && [llength [lindex $pieces 0]] == 1} {
        incr straight
    }
    set wire_pieces [llength $pieces]
    lappend pieces [list [dict get $pin_shapes "PIN $name"]] [list [dict get $pin_shapes $name]]
    set groups [join_pieces $pieces]
    set port_piece $wire_pieces
    set block_piece [expr {$wire_pieces + 1}]
    set joined 0
    foreach group $groups {
        if {$port_piece in $group && $block_piece in $group} {
            set joined 1
        }
    }
    if {!$joined} {
        lappend opens "$name (pins not joined)"
    } elseif {[llength $groups] > 1} {
        lappend opens "$name ([expr {[llength $groups] - 1}] loose pieces)"
    } else {
        incr routed
    }
}
set wire_length [expr {double($wire_length) / $dbu}]

# Summary
set pin_count [expr {[dict size $pin_shapes] / 2}]
check {[llength $off_track] == 0} "pins off the top's tracks: [llength $off_track] [lrange $off_track 0 4]"
check {[llength $stopped] == 0} "route steps stopped: [llength $stopped] $stopped"
check {[llength $unparsed] == 0} "DEF nets not understood: [llength $unparsed] [lrange $unparsed 0 2]"
check {$signal_nets == $pin_count} "signal nets in the DEF: $signal_nets of $pin_count"
check {$routed == $pin_count && [llength $opens] == 0} "nets routed and joined to both pins: $routed, open [llength $opens] [lrange $opens 0 4]"
check {[llength $clashes] == 0} "nets with wire in or within a spacing of the block's obstructions: [llength $clashes] [lrange $clashes 0 4]"
check {[llength $access_failed] == 0} "pins without access: [llength $access_failed] [lrange $access_failed 0 4]"
check {$markers == 0} "router markers: [expr {$markers < 0 ? {not counted, no finished route or report} : $markers}]"
check {$supply_misjoined == 0} "block supply pins on the top's nets: [join $supply_pin_nets {, }]"
check {[llength $unjoined] == 0} "supply pin shapes off the top's straps of their net: [llength $unjoined] [lrange $unjoined 0 4]"
check {[llength $supply_shorts] == 0} "supply straps and vias on a block pin of the other net: [llength $supply_shorts] [lrange $supply_shorts 0 4]"
check {[llength $supply_close] == 0} "supply straps and vias within a spacing of a block pin of the other net or an obstruction: [llength $supply_close] [lrange $supply_close 0 4]"
puts "top_route: supply pin shapes joined [join $join_terms {, }]"
puts "top_route: $straight nets are one straight wire on their pins' track"
puts [format "top_route: origin (%.3f, %.3f) um, nets %d, routed %d, wire %.3f um, access failures %d, markers %s, %.1f s" \
    $origin_x $origin_y $pin_count $routed $wire_length [llength $access_failed] \
    [expr {$markers < 0 ? "-" : $markers}] [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures] > 0} {
    puts "top_route: FAIL"
    exit 1
}
puts "top_route: PASS"
