# Scan swap: each flop takes its scan twin, with SE on scan_en and SI on its
# own D until the chains are stitched after global placement

set previous_stage 1_floorplan
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan: no net $scan_enable_port"
}

array set twin_of $scan_twins
set flops {}
set skipped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists twin_of([[$inst getMaster] getName])]} {
        continue
    }
    set skip 0
    foreach pattern $scan_skip_patterns {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend skipped $name
    } else {
        lappend flops $inst
    }
}

# odb has no master swap across different pins, so each flop is rebuilt under
# its own name.
array set swapped {}
foreach inst $flops {
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    set master [$db findMaster $twin_of($old_master)]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} {
        [$twin findITerm $pin] connect [dict get $nets $pin]
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [dict get $nets D]
    incr swapped($old_master)
}

foreach master [lsort [array names swapped]] {
    puts "scan: $swapped($master) $master -> $twin_of($master)"
}
puts "scan: [llength $flops] flops swapped, [llength $skipped] left as they are: [lrange $skipped 0 9]"

write_db $pnr_dir/2_scan.odb
