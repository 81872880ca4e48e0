# Clock tree stages from each port to its sinks, against the plan

source flow/settings.tcl
source checks/clock_network.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  no readable DEF in CHECK_DEF"
    exit 1
}
foreach setting {clock_register_stages clock_macro_stages clock_buffers_above_leaves_limit} {
    if {![info exists $setting]} {
        puts "FAIL  no $setting in flow/settings.tcl"
        exit 1
    }
}
set block [read_layout $::env(CHECK_DEF)]
set network [clock_network $block $clock_ports $macro_clock_pins]
set tree_nets [dict get $network nets]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}
if {[llength [dict get $network unknown]] > 0} {
    fail "clock reaches pins of unknown kind: [lrange [dict get $network unknown] 0 9]"
}

# Stages above a tree net and its port, walking up through the drivers
set net_stages {}
proc stages_above {net} {
    global net_stages tree_nets
    set name [$net getName]
    if {[dict exists $net_stages $name]} {
        return [dict get $net_stages $name]
    }
    # a loop or a walk off the tree gives {-1 ""}
    dict set net_stages $name {-1 ""}
    set result {-1 ""}
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
    if {[llength $drivers] == 0 && [llength $ports] == 1} {
        set result [list 0 [[lindex $ports 0] getName]]
    } elseif {[llength $drivers] == 1 && [llength $ports] == 0} {
        set inst [[lindex $drivers 0] getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $tree_nets [[$input getNet] getName]]} {
            lassign [stages_above [$input getNet]] stages port
            if {$stages >= 0} {
                set result [list [expr {$stages + 1}] $port]
            }
        }
    }
    dict set net_stages $name $result
    return $result
}

# Stage histograms of the sinks, per clock
set histograms {}
set unreached {}
foreach iterm [dict get $network sinks] {
    lassign [stages_above [$iterm getNet]] stages port
    if {$stages < 0} {
        lappend unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
    }
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? [[$iterm getMTerm] getName] : "registers"}]
    dict update histograms $port entry {
        dict incr entry "$kind $stages"
    }
}
if {[llength $unreached] > 0} {
    fail "[llength $unreached] sinks with no single driver chain up to a clock port: [lrange $unreached 0 4]"
}

# Tree cells by clock: leaves, buffers and inverters above them, gates
set leaf_nets [dict get $network leaves]
set cells {}
foreach iterm [dict get $network passes] {
    set inst [$iterm getInst]
    if {[dict exists $cells [$inst getName]]} {
        continue
    }
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set port [lindex [stages_above [$iterm getNet]] 1]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set leaf 0
    set feeds_gate 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set leaf [expr {[[$output getNet] getName] in $leaf_nets}]
        foreach load [[$output getNet] getITerms] {
            if {[string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                set feeds_gate 1
            }
        }
    }
    dict set cells [$inst getName] [list $port $gate $leaf $feeds_gate]
}
set counts {}
foreach port $clock_ports {
    dict set counts $port {above 0 above_to_gates 0 leaf_buffers 0 gates 0}
}
dict for {name cell} $cells {
    lassign $cell port gate leaf feeds_gate
    if {![dict exists $counts $port]} {
        fail "tree cell $name on no clock port"
        continue
    }
    dict update counts $port entry {
        if {$gate} {
            dict incr entry gates
        } elseif {$leaf} {
            dict incr entry leaf_buffers
        } else {
            dict incr entry above
            dict incr entry above_to_gates $feeds_gate
        }
    }
}

# Figures
proc histogram_text {entry kind} {
    set pairs {}
    dict for {key count} $entry {
        lassign $key entry_kind stages
        if {$entry_kind eq $kind} {
            lappend pairs [list $stages $count]
        }
    }
    if {[llength $pairs] == 0} {
        return "none"
    }
    return [join [lmap pair [lsort -integer -index 0 $pairs] {format "%d stages: %d" {*}$pair}] ", "]
}
foreach port $clock_ports {
    set entry [expr {[dict exists $histograms $port] ? [dict get $histograms $port] : {}}]
    puts "$port registers: [histogram_text $entry registers]"
    foreach pin $macro_clock_pins {
        if {[histogram_text $entry $pin] ne "none"} {
            puts "$port macro $pin pins: [histogram_text $entry $pin]"
        }
    }
    dict with counts $port {
        puts "$port tree: $above buffers/inverters above the leaves ($above_to_gates of them feed clock gates),\
            $leaf_buffers leaf buffers/inverters, $gates clock gates"
    }
}

# Checks
set above_total 0
foreach port $clock_ports {
    incr above_total [dict get $counts $port above]
    set entry [expr {[dict exists $histograms $port] ? [dict get $histograms $port] : {}}]
    if {![dict exists $clock_register_stages $port] || ![dict exists $clock_macro_stages $port]} {
        fail "$port: no planned stages"
        continue
    }
    set plans [list registers [dict get $clock_register_stages $port]]
    dict for {pin stages} [dict get $clock_macro_stages $port] {
        lappend plans $pin $stages
    }
    foreach {kind planned} $plans {
        set what [expr {$kind eq "registers" ? $kind : "macro $kind pins"}]
        set seen [lsort -unique -integer [lmap key [dict keys $entry] {
            expr {[lindex $key 0] eq $kind ? [lindex $key 1] : [continue]}
        }]]
        if {[llength $seen] == 0} {
            fail "$port: no $what reached"
        } elseif {$seen ne $planned} {
            fail "$port $what at [join $seen ", "] stages, planned $planned for all"
        } else {
            puts "ok    $port $what all at $planned stages"
        }
    }
}
if {$above_total > $clock_buffers_above_leaves_limit} {
    fail "$above_total buffers/inverters above the leaves, over $clock_buffers_above_leaves_limit"
} else {
    puts "ok    $above_total buffers/inverters above the leaves, at most $clock_buffers_above_leaves_limit"
}
if {$failures > 0} {
    puts "clock_levels: FAIL"
    exit 1
}
puts "clock_levels: PASS"
