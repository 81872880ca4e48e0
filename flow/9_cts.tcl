# Clock trees by plan, then setup repair at SS_aged

set previous_stage 8_scan
set stage_corners {SS_aged FF}
source [file join [file dirname [info script]] common.tcl]

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc add_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cts: cannot create $name ($master)"
    }
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# A buffer from input_net to a new net, which it returns
proc add_stage {master name x y input_net} {
    set inst [add_cell $master $name $x $y]
    [$inst findITerm A] connect $input_net
    set net [add_net ${name}_clk]
    [$inst findITerm Y] connect $net
    return $net
}

proc is_register_clock {iterm} {
    expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc is_gate_clock {iterm} {
    expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# First entry of a {count cell ...} list that covers the count
proc cell_for {table count} {
    foreach {limit master} $table {
        if {$count <= $limit} {
            return $master
        }
    }
    return [lindex $table end]
}

# Sinks sorted by x and cut into equal clusters of at most the cluster size
proc clusters {sinks size} {
    set sorted [lsort -real -index 1 $sinks]
    set count [llength $sorted]
    set pieces [expr {int(ceil($count / double($size)))}]
    set result {}
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set first [expr {$piece * $count / $pieces}]
        set last [expr {($piece + 1) * $count / $pieces - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc centroid {cluster} {
    set x 0.0
    set y 0.0
    foreach sink $cluster {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $cluster]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Registers behind a gate: every load of its GCLK net must be one
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![is_register_clock $iterm]} {
            error "cts: [$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
        }
        lappend sinks [concat [list $iterm] [location $iterm]]
    }
    return $sinks
}

# Leaf cells for one group of sinks on one driving net. Ungated sinks get a
# leaf buffer each cluster; a gate's sinks get the gate itself for the first
# cluster and a copy, sharing its enables, for each further one.
set leaf_count 0
array unset gate_copies
set leaf_cells {}
proc add_leaves {group sinks input_net prefix} {
    global block db clock_leaf_buffers clock_leaf_gates leaf_count gate_copies leaf_cells
    global clock_cluster_size clock_gate_cluster_size
    set size [expr {$group eq "" ? $clock_cluster_size : $clock_gate_cluster_size}]
    foreach cluster [clusters $sinks $size] {
        lassign [centroid $cluster] x y
        set count [llength $cluster]
        if {$group eq ""} {
            set name ${prefix}_leaf_$leaf_count
            set net [add_stage [cell_for $clock_leaf_buffers $count] $name $x $y $input_net]
            lappend leaf_cells [$block findInst $name]
        } else {
            set gate [$block findInst $group]
            set master [$db findMaster [cell_for $clock_leaf_gates $count]]
            if {![info exists gate_copies($group)]} {
                set gate_copies($group) 0
                $gate swapMaster $master
                $gate setLocation [dbu $x] [dbu $y]
                set leaf $gate
                set net [[$gate findITerm GCLK] getNet]
            } else {
                set copy [incr gate_copies($group)]
                set leaf [add_cell [$master getName] [string map {\\\[ _ \\\] _} $group]_copy_$copy $x $y]
                foreach pin {ENA SE} {
                    [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [add_net ${prefix}_gated_$leaf_count]
                [$leaf findITerm GCLK] connect $net
            }
            [$leaf findITerm CLK] connect $input_net
            lappend leaf_cells $leaf
        }
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        incr leaf_count
    }
}

# A bank's gate beside its clock pin, with a buffer for the pin's 25 fF, on
# the strip side of the bank: north of a bank in a north row, south of a
# flipped one. Behind a repeater the gate stands where the buffer would and
# drives the pin itself, so that the pin keeps its stage count.
proc add_macro_gate {gate input_net {direct 0}} {
    global db clock_macro_gate clock_macro_buffer clock_bank_pin_gate
    set net [[$gate findITerm GCLK] getNet]
    $net setSigType CLOCK
    set pin NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin $iterm
        }
    }
    lassign [location $pin] x y
    if {[[$pin getInst] getOrient] in {R180 MX}} {
        set strip [expr {$y - 2.2}]
        set gate_y [expr {$strip - 0.6}]
    } else {
        set strip [expr {$y + 2.2}]
        set gate_y [expr {$strip + 0.6}]
    }
    if {$direct} {
        $gate swapMaster [$db findMaster $clock_bank_pin_gate]
        $gate setLocation [dbu [expr {$x - 0.6}]] [dbu $strip]
        [$gate findITerm CLK] connect $input_net
        return
    }
    $gate swapMaster [$db findMaster $clock_macro_gate]
    $gate setLocation [dbu [expr {$x - 0.6}]] [dbu $gate_y]
    [$gate findITerm CLK] connect $input_net
    set buffer_net [add_stage $clock_macro_buffer [$gate getName]_pin_buffer [expr {$x - 0.6}] $strip $net]
    $pin disconnect
    $pin connect $buffer_net
}

# Sinks of a clock port, by kind
proc port_sinks {port} {
    global block macro_clock_pins
    set net [[$block findBTerm $port] getNet]
    set registers {}
    set gates {}
    set macro_gates {}
    set macros {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
            lappend registers [concat [list $iterm] [location $iterm]]
        } elseif {[is_gate_clock $iterm]} {
            set loads {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getMaster]
                }
            }
            if {[llength $loads] == 1 && [[lindex $loads 0] isBlock]} {
                lappend macro_gates $inst
            } else {
                lappend gates $inst
            }
        } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend macros $iterm
        } else {
            error "cts: $port reaches [$inst getName]/[[$iterm getMTerm] getName], which the plan has no place for"
        }
        $iterm disconnect
    }
    return [list $net $registers $gates $macro_gates $macros]
}

# core_clk
lassign [port_sinks core_clk] port_net registers gates macro_gates macros
set root_net [add_stage $clock_root_buffer core_clk_root $clock_spine_x $clock_root_y $port_net]

# Upper levels: a trunk driver at the middle of the register field, a side
# driver for each half of the field and one below the bank row for the
# north strip, then the spine drivers. The signed-off extraction read 160 ps
# of slew on a root net that reached 75 um to the west and along the north
# strip, so no net of the tree spans more than about 50 um from its driver.
# The side and spine drivers are placed once the segments are known.
set trunk_net [add_stage $clock_spine_buffer core_clk_trunk $clock_spine_x $clock_spine_centre_y $root_net]
set upper_cells {}
foreach side {west east north} {
    set side_net($side) [add_stage $clock_spine_buffer core_clk_side_$side $clock_spine_x $clock_spine_centre_y $trunk_net]
    lappend upper_cells [$block findInst core_clk_side_$side]
}
set spine_cells {}
foreach side {west east} {
    foreach part {inner outer} {
        foreach half {upper lower} {
            set spine_net($side,$part,$half) [add_stage $clock_spine_buffer core_clk_spine_${side}_${part}_$half \
                $clock_spine_x $clock_spine_centre_y $side_net($side)]
            lappend spine_cells [$block findInst core_clk_spine_${side}_${part}_$half]
        }
    }
}
set spine_net(north) [add_stage $clock_spine_buffer core_clk_spine_north $clock_spine_x $clock_north_rib_y $side_net(north)]
lappend spine_cells [$block findInst core_clk_spine_north]

# Rib segments: each half rib of the register field in an inner and an
# outer segment, the north strip's halves whole
# A half rib driven from the spine end put its far leaves 50 ps behind its
# near ones, and one driven from its middle still 15 ps at the west end,
# where the job port, block queue and result registers crowd.
set rib_rows [concat $clock_rib_rows [list $clock_north_rib_y]]
set core_box [$block getCoreArea]
set segment_split [expr {($clock_spine_x - [$core_box xMin] / double($dbu)) / 2}]
proc rib_segment {x y} {
    global rib_rows clock_spine_x clock_north_rib_y segment_split
    set best 0
    for {set rib 1} {$rib < [llength $rib_rows]} {incr rib} {
        if {abs($y - [lindex $rib_rows $rib]) < abs($y - [lindex $rib_rows $best])} {
            set best $rib
        }
    }
    set side [expr {$x < $clock_spine_x ? "west" : "east"}]
    set part [expr {abs($x - $clock_spine_x) < $segment_split || [lindex $rib_rows $best] == $clock_north_rib_y ? "inner" : "outer"}]
    return "$best,$side,$part"
}

array unset segment_sinks
foreach sink $registers {
    lappend segment_sinks([rib_segment [lindex $sink 1] [lindex $sink 2]]) [list "" $sink]
}

# A gate's few registers in one segment join its group in the nearest
# segment of the same side, so that no gate copy drives a handful of
# registers much faster than its neighbours.
proc segment_distance {first second} {
    global rib_rows
    lassign [split $first ,] first_rib first_side first_part
    lassign [split $second ,] second_rib second_side second_part
    if {$first_side ne $second_side} {
        return 1e9
    }
    expr {abs([lindex $rib_rows $first_rib] - [lindex $rib_rows $second_rib]) + ($first_part eq $second_part ? 0 : 20)}
}
foreach gate $gates {
    array unset by_segment
    foreach sink [gate_sinks $gate] {
        lappend by_segment([rib_segment [lindex $sink 1] [lindex $sink 2]]) $sink
    }
    foreach segment [array names by_segment] {
        if {[llength $by_segment($segment)] >= $clock_cluster_minimum} {
            continue
        }
        set best ""
        foreach other [array names by_segment] {
            if {$other eq $segment || [llength $by_segment($other)] < $clock_cluster_minimum} {
                continue
            }
            if {$best eq "" || [segment_distance $segment $other] < [segment_distance $segment $best]} {
                set best $other
            }
        }
        if {$best ne "" && [segment_distance $segment $best] < 1e9} {
            set by_segment($best) [concat $by_segment($best) $by_segment($segment)]
            unset by_segment($segment)
        }
    }
    foreach segment [array names by_segment] {
        foreach sink $by_segment($segment) {
            lappend segment_sinks($segment) [list [$gate getName] $sink]
        }
    }
}

# A segment with fewer registers than clock_segment_minimum, or fewer leaf
# cells than clock_segment_leaf_minimum, joins the nearest segment of its
# side. Alone it had a rib driver for one or two leaf cells, and its
# registers came 10 ps before any other (run record, Eight-lane closure).
proc small_segment {entries} {
    global clock_segment_minimum clock_segment_leaf_minimum clock_cluster_size clock_gate_cluster_size
    if {[llength $entries] < $clock_segment_minimum} {
        return 1
    }
    array set group_counts {}
    foreach entry $entries {
        incr group_counts([lindex $entry 0])
    }
    set leaves 0
    foreach {group count} [array get group_counts] {
        set size [expr {$group eq "" ? $clock_cluster_size : $clock_gate_cluster_size}]
        incr leaves [expr {int(ceil($count / double($size)))}]
    }
    expr {$leaves < $clock_segment_leaf_minimum}
}
foreach segment [lsort [array names segment_sinks]] {
    if {![small_segment $segment_sinks($segment)]} {
        continue
    }
    set best ""
    foreach other [lsort [array names segment_sinks]] {
        if {$other eq $segment || [small_segment $segment_sinks($other)]} {
            continue
        }
        if {$best eq "" || [segment_distance $segment $other] < [segment_distance $segment $best]} {
            set best $other
        }
    }
    if {$best ne "" && [segment_distance $segment $best] < 1e9} {
        set segment_sinks($best) [concat $segment_sinks($best) $segment_sinks($segment)]
        unset segment_sinks($segment)
    }
}

# A segment with more registers than clock_segment_limit is cut by x, each
# part with a rib driver of its own: the west end's crowded outer segments
# carried 40 leaf cells and 80 to 90 ps of slew. It is cut in two, or with a
# clock_segment_part_size in parts of at most that many registers.
foreach segment [array names segment_sinks] {
    set entries $segment_sinks($segment)
    unset segment_sinks($segment)
    set count [llength $entries]
    if {$count <= $clock_segment_limit} {
        set segment_sinks($segment,0) $entries
        continue
    }
    set parts 2
    if {$clock_segment_part_size > 0} {
        set parts [expr {max(2, int(ceil($count / double($clock_segment_part_size))))}]
    }
    set sorted [lsort -real -index {1 1} $entries]
    for {set piece 0} {$piece < $parts} {incr piece} {
        set first [expr {$piece * $count / $parts}]
        set last [expr {($piece + 1) * $count / $parts - 1}]
        set segment_sinks($segment,$piece) [lrange $sorted $first $last]
    }
}

# Spine bands
# A spine driver takes the ribs of its half from the south. With a
# clock_spine_rib_limit, a rib whose drivers would take it over that many
# starts a band on a further spine driver, since seven rib drivers on one
# spine driver added 5 ps to its stage (run record, Eight-lane closure).
array unset spine_band
array unset band_ribs
foreach segment [array names segment_sinks] {
    lassign [split $segment ,] rib side part piece
    if {[lindex $rib_rows $rib] == $clock_north_rib_y} {
        continue
    }
    set half [expr {[lindex $rib_rows $rib] >= $clock_spine_centre_y ? "upper" : "lower"}]
    dict incr band_ribs($side,$part,$half) $rib
}
foreach key [lsort [array names band_ribs]] {
    set band 0
    set drivers 0
    foreach rib [lsort -integer [dict keys $band_ribs($key)]] {
        set count [dict get $band_ribs($key) $rib]
        if {$clock_spine_rib_limit > 0 && $drivers > 0 && $drivers + $count > $clock_spine_rib_limit} {
            incr band
            set drivers 0
        }
        incr drivers $count
        set spine_band($key,$rib) $band
        if {$band > 0 && ![info exists spine_net($key,$band)]} {
            lassign [split $key ,] side part half
            set name core_clk_spine_${side}_${part}_${half}_$band
            set spine_net($key,$band) [add_stage $clock_spine_buffer $name $clock_spine_x $clock_spine_centre_y $side_net($side)]
            lappend spine_cells [$block findInst $name]
        }
    }
}

# A register gate's segment gate: the gate itself in its first segment and
# a copy, sharing its enables, in each further one. It takes the place of
# the rib driver for the gate's registers in the segment and drives leaf
# buffers, which toggle only while the gate is enabled.
set segment_gate_cells {}
proc add_segment_gate {group sinks input_net x y prefix} {
    global block db gate_copies clock_segment_gate segment_gate_cells
    set gate [$block findInst $group]
    if {![info exists gate_copies($group)]} {
        set gate_copies($group) 0
        $gate swapMaster [$db findMaster $clock_segment_gate]
        $gate setLocation [dbu $x] [dbu $y]
        set cell $gate
        set net [[$gate findITerm GCLK] getNet]
        $net setSigType CLOCK
    } else {
        set copy [incr gate_copies($group)]
        set cell [add_cell $clock_segment_gate [string map {\\\[ _ \\\] _} $group]_copy_$copy $x $y]
        foreach pin {ENA SE} {
            [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [add_net ${prefix}_gate_[llength $segment_gate_cells]]
        [$cell findITerm GCLK] connect $net
    }
    [$cell findITerm CLK] connect $input_net
    lappend segment_gate_cells $cell
    add_leaves "" $sinks $net ${prefix}_gated
}

# Rib drivers where the registers of their segment are centred. With the
# gates at the ribs (clock_gate_level rib), a segment's rib driver drives
# its ungated leaf buffers alone, and each gate's registers in the segment
# hang on a segment gate beside it on the spine.
array unset rib_net
array unset spine_place
set rib_cells {}
foreach segment [lsort [array names segment_sinks]] {
    lassign [split $segment ,] rib side part piece
    set y [lindex $rib_rows $rib]
    set half [expr {$y >= $clock_spine_centre_y ? "upper" : "lower"}]
    set x [lindex [centroid [lmap entry $segment_sinks($segment) {lindex $entry 1}]] 0]
    if {$y == $clock_north_rib_y} {
        set spine $spine_net(north)
    } else {
        set spine_key $side,$part,$half
        if {$spine_band($spine_key,$rib) > 0} {
            append spine_key ,$spine_band($spine_key,$rib)
        }
        set spine $spine_net($spine_key)
        lappend spine_place($spine_key) [list $x $y]
    }
    set prefix core_clk_${rib}_${side}_${part}_$piece

    array unset groups
    foreach entry $segment_sinks($segment) {
        lappend groups([lindex $entry 0]) [lindex $entry 1]
    }
    if {$clock_gate_level eq "leaf" || [info exists groups()]} {
        if {$clock_gate_level eq "rib"} {
            set x [lindex [centroid $groups()] 0]
        }
        set name core_clk_rib_${rib}_${side}_${part}_$piece
        set rib_net($segment) [add_stage $clock_rib_buffer $name $x $y $spine]
        lappend rib_cells [$block findInst $name]
    }
    foreach group [lsort [array names groups]] {
        if {$clock_gate_level eq "leaf" || $group eq ""} {
            add_leaves $group $groups($group) $rib_net($segment) $prefix
        } else {
            add_segment_gate $group $groups($group) $spine [lindex [centroid $groups($group)] 0] $y $prefix
        }
    }
}

# Each spine driver where its rib drivers are centred, or where
# clock_spine_places puts it, each side driver where its spine drivers are,
# and the north strip's side driver halfway up to its spine driver, below
# the bank row
foreach side {west east} {
    set side_places {}
    foreach part {inner outer} {
        foreach half {upper lower} {
            foreach key [lsort [array names spine_place $side,$part,$half*]] {
                lassign [centroid [lmap place $spine_place($key) {concat [list ""] $place}]] x y
                if {[dict exists $clock_spine_places $key]} {
                    lassign [dict get $clock_spine_places $key] x y
                }
                set name core_clk_spine_[string map {, _} $key]
                [$block findInst $name] setLocation [dbu $x] [dbu $y]
                lappend side_places [list "" $x $y]
            }
        }
    }
    lassign [centroid $side_places] x y
    [$block findInst core_clk_side_$side] setLocation [dbu $x] [dbu $y]
}
[$block findInst core_clk_side_north] setLocation [dbu $clock_spine_x] [dbu [expr {($clock_spine_centre_y + $clock_north_rib_y) / 2}]]

# Early read clocks: each bank's read gate beside its pin, on one of two
# early drivers by the root, each along half of the north strip, or with
# the windows in rows of their own, one early driver for each window at the
# place that the settings give
proc add_early_gates {clock root_net gates} {
    global block clock_spine_x clock_root_y clock_early_buffer clock_early_places clock_early_repeaters
    array unset side_gates
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [location $iterm] x y
                set bank [[$iterm getInst] getName]
            }
        }
        if {[llength $clock_early_places] > 0} {
            set side [expr {[string match *win0* $bank] ? "win0" : "win1"}]
        } else {
            set side [expr {$x < $clock_spine_x ? "west" : "east"}]
        }
        lappend side_gates($side) [list $gate $x]
    }
    if {[llength $clock_early_places] > 0} {
        set places $clock_early_places
    } else {
        set places [list west [list [expr {$clock_spine_x - 42.0}] [expr {$clock_root_y - 1.0}]] \
            east [list [expr {$clock_spine_x + 42.0}] [expr {$clock_root_y - 1.0}]]]
    }
    foreach {side place} $places {
        set input_net $root_net
        set repeated [dict exists $clock_early_repeaters $side]
        if {$repeated} {
            set input_net [add_stage $clock_early_buffer ${clock}_repeater_$side \
                {*}[dict get $clock_early_repeaters $side] $root_net]
        }
        # A place may also be a list of places along the row, each driver
        # taking the gates nearest to it.
        set points [expr {[llength [lindex $place 0]] > 1 ? $place : [list $place]}]
        set nets {}
        foreach point $points {
            set name ${clock}_early_$side[expr {[llength $points] > 1 ? "_[llength $nets]" : ""}]
            lappend nets [add_stage $clock_early_buffer $name {*}$point $input_net]
        }
        foreach entry $side_gates($side) {
            lassign $entry gate x
            set nearest 0
            for {set index 1} {$index < [llength $points]} {incr index} {
                if {abs($x - [lindex $points $index 0]) < abs($x - [lindex $points $nearest 0])} {
                    set nearest $index
                }
            }
            add_macro_gate $gate [lindex $nets $nearest] $repeated
        }
    }
}
proc macro_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

set bank_gates {}
set queue_gates {}
foreach gate $macro_gates {
    if {[[[[macro_pin $gate] getInst] getMaster] getName] eq $queue_master} {
        lappend queue_gates $gate
    } else {
        lappend bank_gates $gate
    }
}
add_early_gates core_clk $root_net $bank_gates

# The block queue on the west side driver, two stages ahead of the registers.
# Its gate stands at the pin and drives it directly, as the pin buffer did,
# so that the pin keeps its stage and about its arrival.
foreach gate $queue_gates {
    set pin [macro_pin $gate]
    lassign [location $pin] x y
    $gate swapMaster [$db findMaster $clock_queue_gate]
    $gate setLocation [dbu $x] [dbu [expr {$y + 0.6}]]
    [$gate findITerm CLK] connect $side_net(west)
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
foreach pin $macros {
    lassign [location $pin] x y
    set net [add_stage $clock_macro_buffer core_clk_queue_buffer $x [expr {$y + 0.6}] $side_net(west)]
    $pin connect $net
}
puts "cts: core_clk [llength $registers] ungated registers, [llength $gates] register gates, [llength $bank_gates] bank gates, [llength $queue_gates] queue gate, [llength $macros] ungated queue pin"

# fill_clk: the write gates early, every register late
lassign [port_sinks fill_clk] port_net registers gates macro_gates macros
if {[llength $macros] > 0} {
    error "cts: fill_clk reaches a macro clock pin without a gate"
}
set fill_x [expr {[[[$block findBTerm fill_clk] getBBox] xMin] / double($dbu)}]
set fill_root [add_stage $clock_root_buffer fill_clk_root $fill_x $clock_root_y $port_net]
add_early_gates fill_clk $fill_root $macro_gates

# Late branch: a chain of small buffers beside the root, and a last one at
# the middle of the fill registers, which it drives through their leaves
set fill_sinks $registers
foreach gate $gates {
    set fill_sinks [concat $fill_sinks [gate_sinks $gate]]
}
lassign [centroid $fill_sinks] late_x late_y
set late_net $fill_root
set late_stage 0
foreach master $fill_late_buffers {
    incr late_stage
    if {$late_stage == [llength $fill_late_buffers]} {
        set x $late_x
    } else {
        set x [expr {$fill_x + 1.0 + 0.6 * $late_stage}]
    }
    set late_net [add_stage $master fill_clk_late_$late_stage $x [expr {$clock_root_y - 1.0}] $late_net]
}
add_leaves "" $registers $late_net fill_clk
foreach gate $gates {
    add_leaves [$gate getName] [gate_sinks $gate] $late_net fill_clk
}
puts "cts: fill_clk [llength $registers] ungated registers, [llength $gates] register gates, [llength $macro_gates] bank gates, $late_stage late stages"
set copy_count 0
foreach {gate copies} [array get gate_copies] {
    incr copy_count $copies
}
puts "cts: $leaf_count leaf cells, [array size gate_copies] register gates with $copy_count copies"

# Stages from a clock port to each of its sinks
proc sink_stages {port} {
    global block macro_clock_pins
    set stages [dict create]
    set frontier [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry net depth
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_register_clock $iterm] || ([[$inst getMaster] isBlock] && $pin in $macro_clock_pins)} {
                    dict set stages "[$inst getName]/$pin" $depth
                } elseif {[is_gate_clock $iterm]} {
                    lappend next [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
                } elseif {$pin eq "A"} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                } else {
                    error "cts: $port reaches [$inst getName]/$pin"
                }
            }
        }
        set frontier $next
    }
    return $stages
}

# Tree cells of a clock: gates, leaf buffers and buffers above the leaves
proc tree_cells {port} {
    global block
    set counts [dict create above 0 leaves 0 gates 0]
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [is_register_clock $iterm] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[is_gate_clock $iterm]} {
                    dict incr counts gates
                    lappend next [[$inst findITerm GCLK] getNet]
                    continue
                }
                set out_net [[$inst findITerm Y] getNet]
                set kind above
                foreach load [$out_net getITerms] {
                    if {[$load isInputSignal] && ([is_register_clock $load] || [[[$load getInst] getMaster] isBlock])} {
                        set kind leaves
                    }
                }
                dict incr counts $kind
                lappend next $out_net
            }
        }
        set frontier $next
    }
    return $counts
}

# Stage counts against the plan; returns the number of misses
proc report_levels {} {
    global clock_register_stages
    set misses 0
    set above 0
    foreach port {core_clk fill_clk} {
        array unset registers
        array unset macros
        dict for {sink depth} [sink_stages $port] {
            if {[string match */CLK $sink]} {
                incr registers($depth)
            } else {
                incr macros([lindex [split $sink /] end],$depth)
            }
        }
        set cells [tree_cells $port]
        incr above [dict get $cells above]
        puts "cts: $port registers by stages {[array get registers]}, macro pins by stages {[array get macros]}, [dict get $cells above] buffers above the leaves, [dict get $cells leaves] leaf buffers, [dict get $cells gates] gates"
        set planned [dict get $clock_register_stages $port]
        if {[array names registers] ne [list $planned]} {
            puts "cts: $port registers are not all $planned stages from the port"
            incr misses
        }
    }
    puts "cts: $above buffers above the leaves in both trees"
    return $misses
}

# Clock arrival at SS_aged at every register, by clock and by leaf cell
proc register_arrivals {} {
    set by_clock [dict create]
    set by_leaf [dict create]
    set leaf_clock [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        set clock [get_full_name [get_property $pin clocks]]
        dict lappend by_clock $clock $arrival
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set leaf [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        dict lappend by_leaf $leaf $arrival
        dict set leaf_clock $leaf $clock
    }
    return [list $by_clock $by_leaf $leaf_clock]
}

# Mean arrival at SS_aged (latest) and at FF (earliest) by clock and by
# macro clock pin
proc report_arrivals {} {
    global block macro_clock_pins
    array unset late
    array unset early
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            set group [get_full_name [get_property $pin clocks]]
            lappend late($group) [get_property $pin arrival_max_rise]
            lappend early($group) [get_property $pin arrival_min_rise]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name $macro_clock_pins {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                set pin [sta::db_to_sta_pin $iterm]
                lappend late(macro_$name) [get_property $pin arrival_max_rise]
                lappend early(macro_$name) [get_property $pin arrival_min_rise]
            }
        }
    }
    foreach group [lsort [array names late]] {
        set sorted [lsort -real $late($group)]
        puts [format "cts: %s %d pins, arrival at SS_aged %.1f to %.1f ps, mean %.1f; at FF mean %.1f" \
            $group [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [mean $sorted] [mean $early($group)]]
    }
}

# Sizing for balance
# Every leaf cell takes, of its family's sizes, the one whose own delay, from
# its input to its registers, comes closest to the median leaf delay; then
# the spine and rib drivers take the sizes that bring the mean arrival at
# their registers closest to the median of their stage. Aiming a leaf at a
# delay, not at an arrival, keeps it from chasing the load that the other
# leaves put on its rib. Each figure is a pair, at SS_aged and at FF, and a
# size is judged on both, with the FF figure counted twice since its delays
# are about half: a weak cell that matches at SS_aged alone left its
# registers 30 ps apart at FF.
proc output_pin {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc input_pin {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Arrival at SS_aged (latest) and at FF (earliest)
proc arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc mean_pair {pairs} {
    list [mean [lmap pair $pairs {lindex $pair 0}]] [mean [lmap pair $pairs {lindex $pair 1}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc median_pair {pairs} {
    list [median [lmap pair $pairs {lindex $pair 0}]] [median [lmap pair $pairs {lindex $pair 1}]]
}

proc leaf_delay {inst} {
    set pairs {}
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
        if {[is_register_clock $iterm]} {
            lappend pairs [arrivals [sta::db_to_sta_pin $iterm]]
        }
    }
    lassign [mean_pair $pairs] late early
    lassign [arrivals [sta::db_to_sta_pin [input_pin $inst]]] input_late input_early
    list [expr {$late - $input_late}] [expr {$early - $input_early}]
}

proc pair_error {pair goal} {
    expr {abs([lindex $pair 0] - [lindex $goal 0]) + 2.0 * abs([lindex $pair 1] - [lindex $goal 1])}
}

# Worst slew at SS_aged on the pins that a tree cell drives
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

# The size of a family that brings a figure closest to a goal, among those
# that keep the slew they drive within clock_balance_slew. With a
# clock_balance_tolerance above 0, the smallest size whose error comes
# within that many ps of the least one, since a larger cell costs power on
# every edge.
proc best_size {inst sizes measure goal} {
    global db clock_balance_slew clock_balance_tolerance
    if {$clock_balance_tolerance > 0} {
        set current [[$inst getMaster] getName]
        set errors {}
        foreach size $sizes {
            $inst swapMaster [$db findMaster $size]
            if {[output_slew $inst] <= $clock_balance_slew} {
                lappend errors $size [pair_error [$measure $inst] $goal]
            }
        }
        if {[llength $errors] == 0} {
            return [least_slew_size $inst $sizes]
        }
        set least [tcl::mathfunc::min {*}[dict values $errors]]
        foreach {size error} $errors {
            if {$error <= $least + $clock_balance_tolerance} {
                $inst swapMaster [$db findMaster $size]
                return $size
            }
        }
    }
    set best [[$inst getMaster] getName]
    set best_error [expr {[output_slew $inst] <= $clock_balance_slew ? [pair_error [$measure $inst] $goal] : 1e9}]
    foreach size $sizes {
        $inst swapMaster [$db findMaster $size]
        if {[output_slew $inst] > $clock_balance_slew} {
            continue
        }
        set error [pair_error [$measure $inst] $goal]
        if {$error < $best_error} {
            set best $size
            set best_error $error
        }
    }
    if {$best_error == 1e9} {
        return [least_slew_size $inst $sizes]
    }
    $inst swapMaster [$db findMaster $best]
    return $best
}

# Where no size keeps the slew within clock_balance_slew, the size that
# drives the least slew
proc least_slew_size {inst sizes} {
    global db
    set best ""
    foreach size $sizes {
        $inst swapMaster [$db findMaster $size]
        set slew [output_slew $inst]
        if {$best eq "" || $slew < $best_slew} {
            set best $size
            set best_slew $slew
        }
    }
    $inst swapMaster [$db findMaster $best]
    return $best
}

proc size_leaves {cells} {
    global clock_buffer_sizes clock_gate_sizes
    set goal [median_pair [lmap inst $cells {leaf_delay $inst}]]
    set resized 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set sizes [expr {[string match ICG* $master] ? $clock_gate_sizes : $clock_buffer_sizes}]
        if {[best_size $inst $sizes leaf_delay $goal] ne $master} {
            incr resized
        }
    }
    puts [format "cts: %d of %d leaf cells resized toward a leaf delay of %.1f ps at SS_aged, %.1f ps at FF" \
        $resized [llength $cells] {*}$goal]
}

# Register clock pins below a tree cell
proc registers_below {inst} {
    set pins {}
    set frontier [list [[output_pin $inst] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[is_register_clock $iterm]} {
                    lappend pins [sta::db_to_sta_pin $iterm]
                } elseif {![[[$iterm getInst] getMaster] isBlock]} {
                    lappend next [[output_pin [$iterm getInst]] getNet]
                }
            }
        }
        set frontier $next
    }
    return $pins
}

proc subtree_arrival {inst} {
    global subtree_pins
    mean_pair [lmap pin $subtree_pins([$inst getName]) {arrivals $pin}]
}

proc size_drivers {cells sizes label} {
    global subtree_pins
    foreach inst $cells {
        set subtree_pins([$inst getName]) [registers_below $inst]
    }
    set goal [median_pair [lmap inst $cells {subtree_arrival $inst}]]
    set resized 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set family [expr {[string match ICG* $master] ? $::clock_segment_gate_sizes : $sizes}]
        if {[best_size $inst $family subtree_arrival $goal] ne $master} {
            incr resized
        }
    }
    puts [format "cts: %d of %d %s resized toward a register arrival of %.1f ps at SS_aged, %.1f ps at FF" \
        $resized [llength $cells] $label {*}$goal]
}

# Legal places for the new cells, then the tree's timing
# Above the leaves the tree routes on M6 and M7, so clock wires are priced
# on those layers rather than by the platform's average clock wire.
detailed_placement
set_wire_rc -clock -layer $clock_estimate_layer
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_arrivals
set core_clk_leaves {}
set fill_clk_leaves {}
foreach inst $leaf_cells {
    set clock [get_full_name [get_property [sta::db_to_sta_pin [input_pin $inst]] clocks]]
    lappend ${clock}_leaves $inst
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    size_leaves $core_clk_leaves
    size_leaves $fill_clk_leaves
    size_drivers $upper_cells $clock_rib_sizes "side drivers"
    size_drivers $spine_cells $clock_rib_sizes "spine drivers"
    size_drivers [concat $rib_cells $segment_gate_cells] $clock_rib_sizes "rib drivers and segment gates"
}

# Scan chains in clock order
# Two flops that share no clock path below the root see the full OCV of
# their branches in a hold check, about 12 ps at FF, so a scan link between
# rib segments needs its capturing flop clocked no later than its launching
# one, where one within a segment does not. Each chain therefore takes its
# flops segment by segment, from the segment with the latest mean clock to
# the one with the earliest, and keeps its own course through its band
# inside each segment.
# The next flop of a chain: the SI pin that a net reaches, also through
# buffers that repair put on the link
proc scan_successor {net} {
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return NULL
}

proc chain_order {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set next [scan_successor $net]] ne "NULL"} {
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# The buffer on a chain's last link that drives the scan_out port
proc scan_out_buffer {chain} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return NULL
}

# Scan hold binds at FF, so the chains follow the earliest arrivals.
proc flop_arrival {inst} {
    get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise
}

# The tree cell two stages above a flop: its rib driver, or the fill tree's
# last late buffer
proc flop_segment {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set stage 0} {$stage < 2} {incr stage} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set net [[input_pin $driver] getNet]
    }
    return [$driver getName]
}

set late_links 0
set chain_file [open $scan_chain_file w]
for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
    set flops [chain_order $chain]
    set clock [expr {$chain < $core_chain_count ? "core_clk" : "fill_clk"}]

    # A synchronizer's two stages stay together, first stage ahead.
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        if {[string match $sync_first_stage_pattern [$inst getName]]} {
            lappend units [list [flop_arrival $inst] [list $inst [lindex $flops [incr index]]]]
        } else {
            lappend units [list [flop_arrival $inst] [list $inst]]
        }
    }
    array unset segment_flops
    array unset segment_arrivals
    foreach unit $units {
        set segment [flop_segment [lindex $unit 1 0]]
        lappend segment_flops($segment) {*}[lindex $unit 1]
        lappend segment_arrivals($segment) [lindex $unit 0]
    }
    set keyed {}
    foreach segment [array names segment_flops] {
        lappend keyed [list [mean $segment_arrivals($segment)] $segment]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
        lappend order {*}$segment_flops([lindex $entry 1])
    }

    # Stitching again: each SI takes the QN before it, scan_out's port
    # buffer the last QN.
    if {[llength $flops] == 0} {
        error "cts: no flops found on chain $chain"
    }
    set out_buffer [scan_out_buffer $chain]
    if {$out_buffer eq "NULL"} {
        error "cts: chain $chain ends on no scan_out port buffer"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_arrival ""
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set arrival [flop_arrival $inst]
        if {$previous_arrival ne "" && $arrival > $previous_arrival} {
            incr late_links
        }
        set previous_arrival $arrival
        set previous [[$inst findITerm QN] getNet]
    }
    $out_buffer disconnect
    $out_buffer connect $previous

    set length [llength $order]
    puts $chain_file "chain $chain $clock $length [expr {$length % 2 ? "inverting" : "true"}]"
    foreach inst $order {
        puts $chain_file "  [$inst getName]"
    }
}
close $chain_file

# Buffers that only fed the old links drive nothing now.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
}
puts "cts: scan chains stitched again in clock order, $late_links links to a later clock, $removed link buffers removed"

report_arrivals
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {[report_levels] > 0} {
    error "cts: the built tree is not the planned one"
}
set ::SIGNOFF_MODE shift
read_sdc $sdc_file
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap}
set ::SIGNOFF_MODE $flow_mode
read_sdc $sdc_file
puts "cts: after the tree, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# scan_en is held constant in both modes, and repair leaves a constant
# net's slew alone, so its tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_sdc $sdc_file
repair_timing -setup -skip_vt_swap

# Hold is repaired once, on the global routes, where the tree's wires are
# known: repaired here on placement estimates as well, it took as many
# cells again at global route.

# Tree cells onto columns where M1, M3 and M5 tracks meet
# A tree cell whose clock input strip lies on such a column reaches M6 with
# no jog in x. Each cell keeps its row and orientation, moves by the fewest
# sites that get it there clear of fixed cells, blockages, M5 straps and
# other tree cells, and is fixed, so that detailed placement moves the others
# instead.
set tech [$db getTech]
array unset column
foreach x [[$block findTrackGrid [$tech findLayer M1]] getGridX] {
    set column($x) 1
}
foreach layer {M3 M5} {
    array unset meets
    foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
        if {[info exists column($x)]} {
            set meets($x) 1
        }
    }
    array unset column
    array set column [array get meets]
}

# An M5 strap blocks the columns within its spacing, and a stack there
# would have to jog on M4 to the next free one.
set strap_clearance [expr {[[$tech findLayer M5] getSpacing] + [[$tech findLayer M5] getWidth] / 2 + 16}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {[$wire xMin] - $strap_clearance}] [expr {[$wire xMax] + $strap_clearance}] [$wire yMin] [$wire yMax]]
            }
        }
    }
}
proc under_strap {x y1 y2} {
    global straps
    foreach strap $straps {
        lassign $strap x1 x2 strap_y1 strap_y2
        if {$x >= $x1 && $x <= $x2 && $y1 < $strap_y2 && $y2 > $strap_y1} {
            return 1
        }
    }
    return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset row_spans
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend row_spans([$row_box yMin]) [list [$row_box xMin] [$row_box xMax]]
}
proc in_row {x1 x2 y} {
    global row_spans
    foreach span $row_spans($y) {
        if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}
array unset taken
proc take {box} {
    global taken row_height
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
        lappend taken($row) [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        take [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    take [$blockage getBBox]
}

set tree_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]] || [$inst isFixed]} {
        continue
    }
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set pin [$iterm getMTerm]
        }
    }
    if {$pin eq ""} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    set trunk 1
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
            set trunk 0
        }
    }
    # A clock gate can reach its CLK pin anywhere along an M2 bar, so it
    # lines up its GCLK strip instead where GCLK drives more of the tree.
    if {$trunk && [string match ICG* [$master getName]]} {
        set pin [$output getMTerm]
    }
    # A buffer whose output climbs back to the tree layers keeps that
    # output's strip clear of the M5 straps too: under a strap the router
    # reached M5 by 250 nm of M4 (runs SO13 and TP15).
    set output_pin [expr {$trunk && [$output getMTerm] ne $pin ? [$output getMTerm] : ""}]
    lappend tree_cells [list $inst $pin $output_pin]
}

# Centre of the tallest M1 strip of a pin, from the cell's origin
proc pin_strip {inst mterm} {
    set strip ""
    set height 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M1" && [$box getDY] > $height} {
                set height [$box getDY]
                set strip [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {[$inst getOrient] in {MY R180}} {
        set strip [expr {[[$inst getMaster] getWidth] - $strip}]
    }
    return $strip
}
set aligned 0
set moved 0
set stuck {}
set shift_total 0
foreach entry $tree_cells {
    lassign $entry inst mterm output_mterm
    set strip [pin_strip $inst $mterm]
    set output_strip [expr {$output_mterm ne "" ? [pin_strip $inst $output_mterm] : ""}]
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set row [expr {$y / $row_height}]
    set found ""
    for {set step 0} {$step <= 12 && $found eq ""} {incr step} {
        foreach shift [lsort -unique [list $step [expr {-$step}]]] {
            set new_x [expr {$x + $shift * $site_width}]
            if {![in_row $new_x [expr {$new_x + $width}] $y] || ![info exists column([expr {$new_x + $strip}])] \
                    || [under_strap [expr {$new_x + $strip}] $y [expr {$y + $row_height}]]} {
                continue
            }
            if {$output_strip ne "" && [under_strap [expr {$new_x + $output_strip}] $y [expr {$y + $row_height}]]} {
                continue
            }
            set clear 1
            if {[info exists taken($row)]} {
                foreach span $taken($row) {
                    lassign $span x1 x2
                    if {$new_x < $x2 && $new_x + $width > $x1} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                set found $shift
                break
            }
        }
    }
    if {$found eq ""} {
        lappend stuck [$inst getName]
        continue
    }
    $inst setLocation [expr {$x + $found * $site_width}] $y
    $inst setPlacementStatus FIRM
    take [$inst getBBox]
    incr aligned
    if {$found != 0} {
        incr moved
        incr shift_total [expr {abs($found)}]
    }
}
puts [format "cts: %d of %d tree cells on aligned columns, %d moved by %.1f sites on average, %d left: %s" \
    $aligned [llength $tree_cells] $moved [expr {$moved ? double($shift_total) / $moved : 0}] [llength $stuck] [lrange $stuck 0 4]]

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_arrivals
report_clock_skew
if {[report_levels] > 0} {
    error "cts: repair or placement changed the planned tree"
}
report_tns
report_worst_slack -max
report_worst_slack -min
puts "cts: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

write_db $pnr_dir/9_cts.odb
