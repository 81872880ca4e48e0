#!/usr/bin/env tclsh
# Equivalence of a netlist of the flow with the RTL, by eqcheck
#
#   tclsh tools/equiv.tcl NETLIST.v
#
# Reads RTL_FILES, AGED_LIBS, SYNTH_STAGES and, optionally, DESIGN (the top,
# cervera_me unless set), BUILD_DIR (build unless set) and EQUIV_WORK (a
# folder name under BUILD_DIR) from the environment. eqcheck refuses paths
# through a symbolic link and inputs in its working folder, so the job runs
# in the real build folder with its inputs one folder below.

proc fail {message} {
    puts stderr "equiv: error: $message"
    exit 1
}

if {[llength $argv] != 1} {
    fail "usage: equiv.tcl NETLIST.v"
}
set netlist [file normalize [lindex $argv 0]]
foreach name {RTL_FILES AGED_LIBS SYNTH_STAGES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $netlist]} {
    fail "cannot read $netlist"
}

set top cervera_me
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
    set top $::env(DESIGN)
}

# Working folder: EQUIV_WORK, else equiv, under the design's build folder
set build_dir build
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
    set build_dir $::env(BUILD_DIR)
}
set work_name equiv
if {[info exists ::env(EQUIV_WORK)] && $::env(EQUIV_WORK) ne ""} {
    set work_name $::env(EQUIV_WORK)
}
file mkdir $build_dir
set work [file join [exec realpath $build_dir] $work_name]
file delete -force $work
file mkdir [file join $work in]
set libs [lmap lib $::env(AGED_LIBS) {exec realpath $lib}]

# Ports left out of the comparison: the scan outputs, which the RTL ties low
# and the stitched netlist drives from the chains
set removed_ports {}
if {[info exists ::env(EQUIV_REMOVE_PORTS)]} {
    set removed_ports $::env(EQUIV_REMOVE_PORTS)
}

# Reference from the RTL, as word-level cells with no optimisation
set ref_args [list ref --top $top -o [file join $work in ref.v] \
    --findings [file join $work in findings.txt]]
foreach port $removed_ports {
    lappend ref_args --remove-port $port
}
foreach lib $libs {
    lappend ref_args --lib $lib
}
if {[catch {exec gatesyn {*}$ref_args {*}$::env(RTL_FILES) 2>@1} message]} {
    fail "reference not written: $message"
}

# Candidate, with the removed ports turned into wires, and the synthesis
# stages as hints
set source [open $netlist r]
set text [read $source]
close $source
foreach port $removed_ports {
    set declaration [string map [list PORT $port] {^(\s*)output((\s+\[[0-9]+:[0-9]+\])?\s+PORT;)}]
    set listed [string map [list PORT $port] {,\s*PORT\s*\)}]
    if {![regsub -line $declaration $text {\1wire\2} text] || ![regsub $listed $text ")" text]} {
        fail "output port $port not found as the last port of [file tail $netlist]"
    }
}
# Gate copies folded back into their gates
# The checker did not decide one copied clock gate in 25 minutes, where the
# netlist without it took 20 s. Each copy of a clock gate shares the gate's
# enable, test enable and clock, up to buffers and inverter pairs, so its
# registers are moved onto the gate's own output and the copy is left out.
# A copy that differs from its gate in any of them stops the run.
if {[info exists ::env(EQUIV_FOLD_GATE_COPIES)] && $::env(EQUIV_FOLD_GATE_COPIES)} {
    set statements [split [string map {";\n" "\x01"} $text] "\x01"]
    set gates {}
    array unset driver
    set index -1
    foreach statement $statements {
        incr index
        if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} {
            continue
        }
        set pins [dict create]
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set pins $pin [string trim $net]
        }
        if {[regexp {^(BUF|HB)} $master] && [dict exists $pins Y]} {
            set driver([dict get $pins Y]) [list buffer [dict get $pins A]]
        } elseif {[regexp {^INV} $master] && [dict exists $pins Y]} {
            set driver([dict get $pins Y]) [list inverter [dict get $pins A]]
        } elseif {[regexp {^ICG} $master]} {
            lappend gates [list [string trim $name] $pins $index]
        }
    }
    proc net_source {net} {
        global driver
        while {[info exists driver($net)]} {
            lassign $driver($net) kind input
            if {$kind eq "buffer"} {
                set net $input
            } elseif {[info exists driver($input)] && [lindex $driver($input) 0] eq "inverter"} {
                set net [lindex $driver($input) 1]
            } else {
                break
            }
        }
        return $net
    }
    # A copy is named after its gate, brackets turned into underscores.
    array unset original
    set copies {}
    foreach gate $gates {
        lassign $gate name pins index
        set key [lmap pin {ENA SE CLK} {net_source [dict get $pins $pin]}]
        if {[regexp {^(.*)_copy_[0-9]+$} $name -> base]} {
            lappend copies [list $name $base $key [dict get $pins GCLK] $index]
        } else {
            set original([string map {[ _ ] _} $name]) [list $name $key [dict get $pins GCLK]]
        }
    }
    set renames {}
    foreach copy $copies {
        lassign $copy name base key output index
        if {![info exists original($base)]} {
            fail "gate copy $name has no gate"
        }
        lassign $original($base) gate gate_key gate_output
        if {$key ne $gate_key} {
            fail "gate copy $name differs from $gate in enable, test enable or clock: $key against $gate_key"
        }
        lappend renames "($output)" "($gate_output)"
        lset statements $index ""
    }
    set text [string map $renames [join [lsearch -all -inline -not -exact $statements ""] ";\n"]]
    puts "equiv: [llength $copies] gate copies folded into their gates"
}

set target [open [file join $work in net.v] w]
puts -nonewline $target $text
close $target
file copy [exec realpath $::env(SYNTH_STAGES)] [file join $work in stages]

# Job
# The RTL leaves some bits x where no input reaches them (an index past the
# last FIFO place), so an x of the reference may take any value. Scan is held
# off, and both resets start the run. control_rule is off because two clocks
# are compared: glitches and crossings are left to the sign-off command.
set quoted_libs [join [lmap lib $libs {string cat ' $lib '}] ", "]
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[$quoted_libs\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'fill_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {core_rst_n: 0, fill_rst_n: 0}"
puts $job "reset_cycles: 20"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Only exit 0 is a proof; 2 is no answer and fails too
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@1} message options]
if {$status != 0} {
    set code [lindex [dict get $options -errorcode] end]
    fail "eqcheck did not prove [file tail $netlist] equal to the RTL (exit $code); see $work/eqcheck.log"
}
puts "equiv: [file tail $netlist] is equivalent to the RTL"
