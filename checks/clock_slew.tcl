# Clock slew at every pin of the clock trees, at one corner in each mode, on
# extracted parasitics of the routed DEF
#
#   CHECK_DEF=build/pnr/final.def CHECK_CORNER=TT openroad -exit checks/clock_slew.tcl

source flow/settings.tcl
source checks/clock_network.tcl

foreach name {CHECK_DEF CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libraries $corner]} {
    puts "FAIL  unknown corner $corner"
    exit 1
}
if {![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  no readable DEF $::env(CHECK_DEF)"
    exit 1
}
foreach lib $::env([dict get $corner_libraries $corner]) {
    read_liberty $lib
}
set block [read_layout $::env(CHECK_DEF)]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# OpenROAD keeps the extracted parasitics in the database, and the timer
# sees no wire until they are read back as SPEF. Without this the check
# read 16 ps on the input of list 1's early driver, where the extracted
# root net gives 78 ps (run record, Eight-lane closure).
close [file tempfile spef_file .spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

set network [clock_network $block $clock_ports $macro_clock_pins]
set pins {}
foreach iterm [concat [dict get $network passes] [dict get $network sinks]] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                && [dict exists [dict get $network nets] [[$output getNet] getName]]} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        }
    }
}
set pins [lsort -unique $pins]
set failures 0
if {[llength [dict get $network unknown]] > 0} {
    puts "FAIL  clock reaches pins of unknown kind: [lrange [dict get $network unknown] 0 9]"
    incr failures
}
if {[llength [dict get $network sinks]] == 0} {
    puts "FAIL  no clock sinks found"
    incr failures
}

set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
foreach mode $clock_check_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc_file
    set worst 0.0
    set worst_pin ""
    set over {}
    set unread {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend unread $name
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend unread $name
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $clock_slew_limit} {
            lappend over [format "%s %.1f" $name $slew]
        }
    }
    set status [expr {[llength $over] == 0 && [llength $unread] == 0 ? "ok  " : "FAIL"}]
    puts [format "%s  %s %s: %d clock pins (%d sinks), worst slew %.1f ps at %s, limit %.0f ps" $status \
        $corner $mode [llength $pins] [llength [dict get $network sinks]] $worst $worst_pin $clock_slew_limit]
    if {[llength $over] > 0} {
        puts "      over the limit: [llength $over], first [lrange $over 0 9]"
        incr failures
    }
    if {[llength $unread] > 0} {
        puts "      no slew for [llength $unread] pins: [lrange $unread 0 9]"
        incr failures
    }
}
if {$failures > 0} {
    puts "clock_slew: FAIL at $corner"
    exit 1
}
puts "clock_slew: PASS at $corner"
