# Hold insertions in a routed DEF, by the pins they pad
# An insertion is a delay cell, which only hold repair may use, or a cell
# that hold repair named hold*.

source flow/settings.tcl
source checks/clock_network.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  no readable DEF in CHECK_DEF"
    exit 1
}
set bank_lib $platform_dir/lib/NLDM/$bank_master.lib
if {![file readable $bank_lib]} {
    puts "FAIL  no readable Liberty view $bank_lib"
    exit 1
}

# Bank input pins by the clock of their setup and hold checks
read_liberty $bank_lib
set lib_cell [sta::find_liberty_cell $bank_master]
if {$lib_cell eq "NULL" || $lib_cell eq ""} {
    puts "FAIL  no cell $bank_master in $bank_lib"
    exit 1
}
set bank_side {}
foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] in {setup hold}} {
        set clock [[$arc_set from] name]
        set pin [[$arc_set to] name]
        if {$clock eq "wclk"} {
            dict set bank_side $pin write
        } elseif {$clock eq "rclk"} {
            dict set bank_side $pin read
        }
    }
}

set block [read_layout $::env(CHECK_DEF)]

# Every input of the bank's LEF, its clocks aside, needs a side
set unsided {}
set bank_lef [[ord::get_db] findMaster $bank_master]
foreach mterm [$bank_lef getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" \
            && $pin ni $macro_clock_pins && ![dict exists $bank_side $pin]} {
        lappend unsided $pin
    }
}
set write_pins [llength [lsearch -all [dict values $bank_side] write]]
set read_pins [llength [lsearch -all [dict values $bank_side] read]]
if {[llength $unsided] > 0 || $write_pins == 0 || $read_pins == 0} {
    puts "FAIL  $bank_master: $write_pins write and $read_pins read pins in $bank_lib, inputs of neither side: [lrange $unsided 0 9]"
    exit 1
}
puts "$bank_master inputs: $write_pins on wclk, $read_pins on rclk (from [file tail $bank_lib])"

# Insertions: delay-cell masters in any flavour, or hold* names
set delay_bases [lmap cell $hold_delay_cells {regsub {_ASAP7_75t_[A-Z]+$} $cell ""}]
set insertions {}
set by_master 0
set by_name 0
set by_both 0
foreach inst [$block getInsts] {
    set base [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    set delay [expr {$base in $delay_bases}]
    set named [string match hold* [$inst getName]]
    if {$delay || $named} {
        dict set insertions [$inst getName] $inst
        incr by_master [expr {$delay && !$named}]
        incr by_name [expr {$named && !$delay}]
        incr by_both [expr {$delay && $named}]
    }
}

# Class of a pin that an insertion reaches; "" when it fits no class
proc pin_class {iterm} {
    global bank_master queue_master bank_side scan_flop_pattern
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $bank_master} {
        if {![dict exists $bank_side $pin]} {
            return ""
        }
        return [expr {[dict get $bank_side $pin] eq "write" ? "bank write" : "bank read"}]
    }
    if {[$master getName] eq $queue_master} {
        return "block queue"
    }
    if {[string match $scan_flop_pattern [$master getName]] && $pin eq "SI"} {
        return "scan link"
    }
    return "elsewhere"
}

# End pins of an insertion {name class}, through the insertions it drives
set reached {}
set problems {}
proc end_pins {name {path {}}} {
    global reached insertions problems
    if {[dict exists $reached $name]} {
        return [dict get $reached $name]
    }
    if {$name in $path} {
        lappend problems "$name: loop of insertions"
        return {}
    }
    set inst [dict get $insertions $name]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        lappend problems "$name: no single connected output"
        dict set reached $name {}
        return {}
    }
    set net [[lindex $outputs 0] getNet]
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set load [[$iterm getInst] getName]
        if {[dict exists $insertions $load]} {
            lappend ends {*}[end_pins $load [concat $path $name]]
            continue
        }
        set class [pin_class $iterm]
        if {$class eq ""} {
            lappend problems "$name: reaches $load/[[$iterm getMTerm] getName], a bank pin of no side"
        }
        lappend ends [list "$load/[[$iterm getMTerm] getName]" $class]
    }
    foreach bterm [$net getBTerms] {
        lappend ends [list "port [$bterm getName]" elsewhere]
    }
    if {[llength $ends] == 0} {
        lappend problems "$name: reaches no pin"
    }
    set ends [lsort -unique $ends]
    dict set reached $name $ends
    return $ends
}

# Class of each insertion: the first class its end pins fall in
set classes {"bank write" "bank read" "block queue" "scan link" "elsewhere"}
set counts [dict create]
set pins [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set pins $class {}
}
set mixed 0
dict for {name inst} $insertions {
    set ends [end_pins $name]
    set found [lsort -unique [lmap end $ends {lindex $end 1}]]
    if {[llength $ends] == 0 || "" in $found} {
        continue
    }
    foreach end $ends {
        dict set pins [lindex $end 1] [lindex $end 0] 1
    }
    set first [lindex [lmap class $classes {expr {$class in $found ? $class : [continue]}}] 0]
    dict incr counts $first
    incr mixed [expr {[llength $found] > 1}]
}

# Table
set total [dict size $insertions]
puts [format "hold insertions: %d, %d by delay-cell master alone, %d by hold name alone, %d both" \
    $total $by_master $by_name $by_both]
puts [format "%-14s %12s %10s" class insertions "end pins"]
foreach class $classes {
    puts [format "%-14s %12d %10d" $class [dict get $counts $class] [dict size [dict get $pins $class]]]
}
puts [format "%-14s %12d" total $total]
puts "mixed: $mixed insertions reach pins of more than one class; each is listed under its first"
puts "(end pins: distinct pins of each class reached by any insertion)"

set failures 0
if {[llength $problems] > 0} {
    puts "FAIL  insertions not classified, [llength $problems] problems: [lrange $problems 0 4]"
    incr failures
}
if {$total > $hold_insertion_limit} {
    puts "FAIL  $total hold insertions over the limit of $hold_insertion_limit"
    incr failures
} else {
    puts "ok    $total hold insertions at most $hold_insertion_limit"
}
if {$failures > 0} {
    puts "hold_insertions: FAIL"
    exit 1
}
puts "hold_insertions: PASS"
