# Core utilization of a layout read from DEF: cells, taps and macros over the
# core, fill left out, within the band of flow/settings.tcl
#
#   CHECK_DEF=build/pnr/final.def openroad -exit checks/utilization.tcl

source flow/settings.tcl
source checks/clock_network.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  no readable DEF in CHECK_DEF"
    exit 1
}
set block [read_layout $::env(CHECK_DEF)]

set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area <= 0} {
    puts "FAIL  no core area"
    exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
puts [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
set message [format "utilization %.1f%% within %.0f%% to %.0f%% (target %.0f%%)" [expr {100 * $utilization}] \
    [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target_utilization}]]
if {$utilization < $low || $utilization > $high} {
    puts "FAIL  $message"
    puts "utilization: FAIL"
    exit 1
}
puts "ok    $message"
puts "utilization: PASS"
