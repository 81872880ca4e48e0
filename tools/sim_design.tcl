# Design file of a simulator run, sourced by the run scripts
# DESIGN_JSON names it (design.json unless set). Its bench defines go to
# poppy as +define+ options, so that the testbench and the model build for
# the design's lane count.
package require json

set design_file design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_file $::env(DESIGN_JSON)
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set bench [dict get $design bench]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]

set define_args {}
if {[dict exists $bench defines]} {
    foreach define [dict get $bench defines] {
        lappend define_args +define+$define
    }
}
