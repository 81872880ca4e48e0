# SLVT share of the logic cells in a layout read from DEF; fill and taps are
# left out
#
#   CHECK_DEF=build/pnr/final.def openroad -exit checks/cell_share.tcl

source flow/settings.tcl
source checks/clock_network.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  no readable DEF in CHECK_DEF"
    exit 1
}
set block [read_layout $::env(CHECK_DEF)]

set counts {L 0 SL 0 R 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown $name
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] > 0 || $total == 0} {
    puts "FAIL  $total cells, [llength $unknown] of no known threshold flavour: [lrange [lsort -unique $unknown] 0 9]"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells: %d LVT, %d SLVT, %d RVT of %d" [dict get $counts L] [dict get $counts SL] [dict get $counts R] $total]
if {$share > $slvt_share_limit} {
    puts [format "FAIL  SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
    puts "cell_share: FAIL"
    exit 1
}
puts [format "ok    SLVT share %.1f%% at most %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
puts "cell_share: PASS"
