# Timing views of the routed block, one corner and mode a session: the SDC
# as sign-off reads it (HANDOFF_VIEW=sdc) or the Liberty model (model)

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
foreach name {HANDOFF_VIEW HANDOFF_MODE HANDOFF_CORNER} {
    if {![info exists ::env($name)]} {
        error "handoff_timing.tcl: $name is not set"
    }
}
set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$view ni {sdc model} || ($view eq "model" && $mode ne "func")} {
    error "handoff_timing.tcl: no $view view in mode $mode"
}

# With several corners loaded, a model takes the slow clock-to-output, so
# each session loads one.
foreach lib $::env([dict get $corner_libraries $corner]) {
    read_liberty $lib
}
read_db $handoff_odb
set block [ord::get_db_block]
read_spef $handoff_dir/$top.spef

# Constraints
# The model is written without the driving cell on the clock ports, which
# some model writers count into every arc (25 ps at SS_aged). The SDC file
# itself is read unchanged.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
if {$view eq "model"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set ports {}
        foreach port [lindex $args end] {
            if {[get_name $port] ni $::clock_ports} {
                lappend ports $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_sdc $sdc_file

if {$view eq "sdc"} {
    set output $handoff_dir/${top}_${mode}_$corner.sdc
    write_sdc -digits 4 $output
    set channel [open $output r]
    set text [read $channel]
    close $channel
    regsub {^# generated-by[^\n]*\n} $text "" text
    set channel [open $output w]
    puts $channel "# Written by make handoff: $sdc_file with SIGNOFF_MODE=$mode and SIGNOFF_CORNER=$corner on the routed block"
    puts -nonewline $channel $text
    close $channel
    puts "handoff: SDC $mode at $corner, [regexp -all -line {^set_(input|output)_delay} $text] port delays, [regexp -all -line {^set_(false_path|max_delay|multicycle_path)} $text] exceptions"
    exit
}

# Liberty model
# The SoC top applies its own OCV to the block, so the model holds the
# block's nominal delays at the corner, without the SDC's derates.
unset_timing_derate
file mkdir $handoff_dir/raw $handoff_dir/reports
report_clock_latency -digits 1 > $handoff_dir/reports/clock_latency_$corner.rpt
set raw $handoff_dir/raw/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw
set channel [open $raw r]
set text [read $channel]
close $channel

# The writer gives the area of the cells; the SoC needs the footprint.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {![regsub {\n    area : [0-9.]+;} $text "\n    area : $die_area;" text]} {
    error "handoff_timing.tcl: no cell area in the written model"
}
if {![regsub {^/\* generated-by[^\n]*\*/\n} $text "" text]} {
    error "handoff_timing.tcl: no header line in the written model"
}

# Every port a pin with its direction, the two clocks marked as clocks
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set quoted [regsub -all {[][()\\.*+?{}|^$]} $name {\\&}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set pattern "\n    pg_pin\\(\"$quoted\"\\) ."
    } else {
        set pattern "\n    pin\\(\"$quoted\"\\) .\n      direction : [string tolower [$bterm getIoType]];"
        if {$name in $clock_ports} {
            append pattern "\n      clock : true;"
        }
    }
    if {![regexp $pattern $text]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "handoff_timing.tcl: [llength $missing] ports missing or wrong in the model: [lrange $missing 0 9]"
}

set output $handoff_dir/${top}_$corner.lib
set channel [open $output w]
puts $channel "/* Written by make handoff: nominal timing of $top at $corner, func mode, from the routed block and $handoff_dir/$top.spef */"
puts -nonewline $channel $text
close $channel
puts "handoff: Liberty $corner, area $die_area um2, [llength [$block getBTerms]] ports, [regexp -all {timing_type : setup_rising} $text] setup, [regexp -all {timing_type : hold_rising} $text] hold, [regexp -all {timing_type : rising_edge} $text] clock-to-output groups"
