# Placement: port buffers, timing-driven global placement, repair and
# legalization

set previous_stage 6_pdn
source [file join [file dirname [info script]] common.tcl]

buffer_ports

# Input ports behind a buffer alone, to find them again after repair
proc buffered_inputs {} {
    global block
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set buffered 1
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
        if {$buffered} {
            dict set ports [$bterm getName] [[[lindex [$net getITerms] 0] getInst] getMaster]
        }
    }
    return $ports
}
set port_buffers [buffered_inputs]

# Fences
foreach {name box patterns exceptions} $placement_fences {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set member 1
            }
        }
        foreach pattern $exceptions {
            if {[string match $pattern [$inst getName]]} {
                set member 0
            }
        }
        if {$member} {
            $group addInst $inst
            incr members
        }
    }
    puts "place: fence $name holds $members cells"
}

global_placement -timing_driven -virtual_cts -density $placement_density

estimate_parasitics -placement
repair_design
# Repair keeps each cell's threshold flavour: swaps to SLVT took its share to
# 28% in one run for no gain in slack, so upsizing and buffering do the work.
repair_timing -setup -skip_vt_swap

# Repair may fold a port buffer into the gate behind it, as it did with
# fill_tvalid's (run record, Eight-lane closure). Such an input gets its
# buffer back, since every switching port needs one.
set restored {}
set still_buffered [buffered_inputs]
dict for {port master} $port_buffers {
    if {[dict exists $still_buffered $port]} {
        continue
    }
    set loads {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend loads [get_full_name [sta::db_to_sta_pin $iterm]]
    }
    insert_buffer -buffer_cell [$master getName] -load_pins $loads -buffer_name port_buffer -net_name port_buffer_net
    lappend restored $port
}
puts "place: [llength $restored] input ports buffered again: $restored"

detailed_placement
improve_placement
check_placement

write_db $pnr_dir/7_place.odb
write_def $pnr_dir/7_place.def
