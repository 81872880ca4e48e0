# Proof that seed 4 mutant 93 of the review draws, the cost pass's SAD
# register loaded in every cycle (tb/proof/sad_enable_check.sv), changes no
# port outside the core reset, with SymbiYosys (smtbmc and Yices)
#
#   RTL_FILES="rtl/cme_pkg.sv ..." tclsh checks/sad_enable_proof.tcl OUT_DIR TASK...
#
# Tasks and what each must end in:
#   proof        a proof by k-induction of the claim and its lemmas
#   cover        a result at the port after the two SAD registers differed
#   bad_reset    without the reset rule: a counterexample to the claim
#   bad_restart  a second register that never restarts its sum: an induction
#                step that fails, so no proof
# A task that ends otherwise, errs or runs out of time fails the check.

if {[llength $argv] < 2 || ![info exists ::env(RTL_FILES)]} {
    puts "usage: RTL_FILES=\"...\" tclsh checks/sad_enable_proof.tcl OUT_DIR TASK..."
    exit 2
}
set out_dir [file normalize [lindex $argv 0]]
set tasks [lrange $argv 1 end]
set rtl_files $::env(RTL_FILES)
set timeout_s 900

set harness [file normalize tb/proof/sad_enable_check.sv]
set properties [file normalize tb/proof/sad_enable_formal.sv]
set clock_gate [file normalize sim/models/ICGx1_ASAP7_75t_R.sv]
set macros [list [file normalize sim/models/fakeregfile_128x64.sv] [file normalize sim/models/fakeram7_64x256.sv]]

# Data that the claim does not depend on is cut into free inputs: the cost
# lanes, the offsets and the rate term, the macros' read data, and the fill
# side's window levels, so that no fill clock reaches the core's logic.
set cut_nets {
    u_engine.u_cost.half_q u_engine.u_cost.odd_q done_dx done_dy done_sx done_sy
    meta_rate_term fill_loaded fill_bad
}

dict set task_setup proof    {mode prove depth 12 slang {} chparam {}}
dict set task_setup cover    {mode cover depth 400 slang {} chparam {}}
dict set task_setup bad_reset {mode bmc depth 40 slang {} chparam {chparam -set RESET_RULE 0 cme_sad_enable_formal}}
dict set task_setup bad_restart {mode prove depth 12 slang {-G RESTART=0} chparam {}}

proc sby_text {setup} {
    global rtl_files harness properties clock_gate macros cut_nets
    set files {}
    set sources {}
    foreach path [concat $rtl_files [list $clock_gate $harness]] {
        set name [file tail $path]
        lappend files "$name [file normalize $path]"
        lappend sources $name
    }
    set libs {}
    foreach path $macros {
        lappend files "[file tail $path] $path"
        lappend libs [file tail $path]
    }
    lappend files "[file tail $properties] $properties"
    set text "\[options\]\nmode [dict get $setup mode]\ndepth [dict get $setup depth]\nmulticlock on\n\n"
    append text "\[engines\]\nsmtbmc yices\n\n\[script\]\n"
    # the macros as black boxes, then the RTL as the sign-off command reads it
    append text "read_verilog -sv -lib $libs\n"
    append text "read_slang $sources --top cme_sad_enable_check --ignore-assertions [dict get $setup slang]\n"
    append text "read_verilog -formal [file tail $properties]\n"
    if {[dict get $setup chparam] ne ""} {
        append text "[dict get $setup chparam]\n"
    }
    append text "hierarchy -top cme_sad_enable_formal\nproc\nflatten\ncutpoint -blackbox\n"
    foreach net $cut_nets {
        append text "cutpoint w:check.dut.$net %ci1 c:* %i\n"
    }
    append text "opt_clean\n\n\[files\]\n[join $files \n]\n"
    return $text
}

# what each task must print
dict set expected proof {{DONE (PASS, rc=0)} {successful proof by k-induction}}
dict set expected cover {{DONE (PASS, rc=0)} {reached cover statement cme_sad_enable_formal.result_after_reset}}
dict set expected bad_reset {{DONE (FAIL, rc=2)} {failed assertion cme_sad_enable_formal.claim_holds}}
dict set expected bad_restart {{DONE (UNKNOWN, rc=4)} {returned pass for basecase} {returned FAIL for induction}}

file mkdir $out_dir
set failed 0
foreach task $tasks {
    if {![dict exists $task_setup $task]} {
        puts "sad-enable-proof: FAIL  no task $task"
        set failed 1
        continue
    }
    set setup [dict get $task_setup $task]
    set sby_file $out_dir/$task.sby
    set channel [open $sby_file w]
    puts -nonewline $channel [sby_text $setup]
    close $channel
    set start [clock seconds]
    catch {exec timeout $timeout_s sby -f -d $out_dir/$task $sby_file > $out_dir/$task.log 2>@1}
    set seconds [expr {[clock seconds] - $start}]
    set channel [open $out_dir/$task.log r]
    set log [read $channel]
    close $channel
    set missing {}
    foreach line [dict get $expected $task] {
        if {[string first $line $log] < 0} {
            lappend missing $line
        }
    }
    set done "no end line"
    regexp {DONE \(([A-Z]+), rc=[0-9]+\)} $log -> done
    if {[llength $missing] == 0} {
        puts "sad-enable-proof: ok    $task ([dict get $setup mode], depth [dict get $setup depth]): $done as required, $seconds s"
    } else {
        puts "sad-enable-proof: FAIL  $task ([dict get $setup mode], depth [dict get $setup depth]): $done, $seconds s, missing '[join $missing {', '}]' (see $out_dir/$task.log)"
        set failed 1
    }
}
exit $failed
