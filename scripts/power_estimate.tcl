# Power estimate of a layout database at TT, with the workload activity of
# an earlier sign-off run, for judging trial layouts between sign-off runs.
# It is no sign-off figure: sign-off simulates the workload on the layout's
# own netlist, where this takes the activity by pin name from the run named.
#   POWER_ODB         database of any stage (laypnr)
#   POWER_PARASITICS  extract (routed), global_route or placement
#   POWER_RUN         sign-off run folder with activity/activity.tcl and
#                     power/ports.sdc
#   POWER_LIMITS      the sign-off limits, for the fixed macro power
# Clock gates that the run did not see (copies of another number or place)
# take the activity of the gate that they copy. Pins with neither keep the
# tool's propagated activity, and their count is printed.

source [file join [file dirname [info script]] .. flow settings.tcl]
foreach name {POWER_ODB POWER_PARASITICS POWER_RUN POWER_LIMITS TT_LIBS} {
    if {![info exists ::env($name)]} {
        error "power_estimate.tcl: $name is not set"
    }
}
set run $::env(POWER_RUN)
foreach file [list $run/activity/activity.tcl $run/power/ports.sdc $::env(POWER_LIMITS)] {
    if {![file exists $file]} {
        error "power_estimate.tcl: $file is missing"
    }
}

foreach lib $::env(TT_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
switch $::env(POWER_PARASITICS) {
    extract {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    }
    global_route {
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        error "power_estimate.tcl: no parasitics called $::env(POWER_PARASITICS)"
    }
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The run's activity file sets an array and applies it through two
# commands, which take toggles per second; the tool takes them per ns.
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $run/activity/activity.tcl

set copied 0
set missing {}
foreach inst [get_cells *] {
    if {![string match ICG* [get_property $inst ref_name]]} {
        continue
    }
    set name [string map {\\ {} / .} [get_full_name $inst]]
    if {[info exists ::so::activity($name.GCLK)]} {
        continue
    }
    set base [regsub {_copy_[0-9]+$} $name {}]
    set base [regsub -all {_([0-9]+)_\.} $base {[\1].}]
    if {![info exists ::so::activity($base.GCLK)]} {
        lappend missing $name
        continue
    }
    sta::set_power_pin_activity [get_pins $inst/GCLK] {*}$::so::activity($base.GCLK)
    incr copied
}
if {[llength $missing] > 0} {
    error "power_estimate.tcl: [llength $missing] clock gates with no activity of their own or of a gate they copy: [lrange $missing 0 4]"
}
set unannotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
        incr unannotated
    }
}

# Macros: the limits' fixed power for each, on top of their views
set limits [open $::env(POWER_LIMITS) r]
set macro_mw 0.0
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                set macro_mw [expr {$macro_mw + $value}]
            }
        }
    }
}
close $limits

report_power -digits 4
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power-estimate: %s, %s parasitics, activity of %s: cells %.3f mW, macros by the limits %.1f mW, total %.3f mW; %d gate copies took their gate's activity, %d of %d pins without activity of their own" \
    $::env(POWER_ODB) $::env(POWER_PARASITICS) $run [expr {$total * 1e3}] $macro_mw [expr {$total * 1e3 + $macro_mw}] $copied $unannotated $pins]
