# Proofs that survivors of the review draws change no port where the
# interface defines it, with SymbiYosys (smtbmc and Yices)
#
#   RTL_FILES="rtl/cme_pkg.sv ..." tclsh checks/survivor_proof.tcl OUT_DIR PROOF TASK...
#
# PROOF is one of
#   sad_enable   seed 4 mutant 93, the cost pass's SAD register loaded in
#                every cycle (tb/proof/sad_enable_check.sv)
#   lost_reset   seed 3 mutant 94 and seed 2 mutant 103, average_valid_q and
#                read_valid1_q without their reset (tb/proof/lost_reset_check.sv)
#   rate_reset   eight-lane seed 2 mutant 108, entry 3 of the rate table
#                without its reset (tb/proof/rate_reset_check.sv)
#   tie_break    eight-lane seed 3 mutant 10, one search key's tie-break one
#                lower in odd rows (tb/proof/tie_break_check.sv)
#   bad_wait     eight-lane seed 2 mutant 14, list 1's bad bit inverted in
#                every cycle in which its window waits for its load
#                (tb/proof/bad_wait_check.sv)
# Tasks and what each must end in:
#   proof        a proof by k-induction of the claims and their lemmas
#   cover        every cover reached, so that the claims are not empty
#   bad_reset    without the reset rule: a counterexample to a claim
#   bad_restart  (sad_enable) a second register that never restarts its
#                sum: an induction step that fails, so no proof
#   bad_hold     (lost_reset) second registers that hold their value in the
#                reset: a counterexample to the reset's lemmas
#   bad_load     (rate_reset) a second entry that the configuration never
#                loads: a counterexample to the table's lemma
#   bad_drop     (tie_break) a key that falls by 2, which ties it with
#                another: a counterexample to the claim
#   bad_owned    (bad_wait) a second register that also inverts itself while
#                its window is owned but not ready: a counterexample to the
#                owner's lemmas
# A task that ends otherwise, errs or runs out of time fails the check.

if {[llength $argv] < 3 || ![info exists ::env(RTL_FILES)]} {
    puts "usage: RTL_FILES=\"...\" tclsh checks/survivor_proof.tcl OUT_DIR PROOF TASK..."
    exit 2
}
set out_dir [file normalize [lindex $argv 0]]
set proof [lindex $argv 1]
set tasks [lrange $argv 2 end]
set rtl_files $::env(RTL_FILES)
set timeout_s 900

set clock_gate [file normalize sim/models/ICGx1_ASAP7_75t_R.sv]
set macros [list [file normalize sim/models/fakeregfile_128x64.sv] [file normalize sim/models/fakeram7_64x256.sv]]

# Each proof: its harness and properties with their top modules, the nets
# cut into free inputs, and each task's mode, depth, changes and the lines
# that it must print. Data that the claims do not depend on is cut, which
# covers every value it can take: the cost lanes, the offsets, the rate term
# and the macros' read data (all cells of the macros). The fill side's window
# levels are cut too, so that no fill clock reaches the core's logic.
set cut_data {
    u_engine.u_cost.half_q u_engine.u_cost.odd_q done_dx done_dy done_sx done_sy
    meta_rate_term fill_loaded fill_bad
}
dict set proofs sad_enable [dict create \
    harness tb/proof/sad_enable_check.sv top cme_sad_enable_check \
    properties tb/proof/sad_enable_formal.sv formal_top cme_sad_enable_formal \
    cut $cut_data \
    tasks {
        proof {mode prove depth 12 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {successful proof by k-induction}}}
        cover {mode cover depth 400 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {reached cover statement cme_sad_enable_formal.result_after_reset}}}
        bad_reset {mode bmc depth 40 slang {} chparam {chparam -set RESET_RULE 0 cme_sad_enable_formal}
                   expect {{DONE (FAIL, rc=2)} {failed assertion cme_sad_enable_formal.claim_holds}}}
        bad_restart {mode prove depth 12 slang {-G RESTART=0} chparam {}
                     expect {{DONE (UNKNOWN, rc=4)} {returned pass for basecase} {returned FAIL for induction}}}
    }]
dict set proofs lost_reset [dict create \
    harness tb/proof/lost_reset_check.sv top cme_lost_reset_check \
    properties tb/proof/lost_reset_formal.sv formal_top cme_lost_reset_formal \
    cut $cut_data \
    tasks {
        proof {mode prove depth 12 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {successful proof by k-induction}}}
        cover {mode cover depth 400 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {reached cover statement cme_lost_reset_formal.average_valid_seen}
                       {reached cover statement cme_lost_reset_formal.read_valid1_seen}}}
        bad_reset {mode bmc depth 40 slang {} chparam {chparam -set RESET_RULE 0 cme_lost_reset_formal}
                   expect {{DONE (FAIL, rc=2)} {failed assertion cme_lost_reset_formal.read_valid1_holds}}}
        bad_hold {mode bmc depth 40 slang {-G FOLLOW=0} chparam {}
                  expect {{DONE (FAIL, rc=2)} {failed assertion cme_lost_reset_formal.reset_lemmas_hold}}}
    }]
dict set proofs rate_reset [dict create \
    harness tb/proof/rate_reset_check.sv top cme_rate_reset_check \
    properties tb/proof/rate_reset_formal.sv formal_top cme_rate_reset_formal \
    cut $cut_data memories yes \
    tasks {
        proof {mode prove depth 12 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {successful proof by k-induction}}}
        cover {mode cover depth 120 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {reached cover statement cme_rate_reset_formal.taken_while_differ}
                       {reached cover statement cme_rate_reset_formal.lambda_after_differ}}}
        bad_load {mode bmc depth 100 slang {-G LOAD=0} chparam {}
                  expect {{DONE (FAIL, rc=2)} {failed assertion cme_rate_reset_formal.table_lemma_holds}}}
    }]
dict set proofs bad_wait [dict create \
    harness tb/proof/bad_wait_check.sv top cme_bad_wait_check \
    properties tb/proof/bad_wait_formal.sv formal_top cme_bad_wait_formal memories yes \
    cut {u_engine.u_cost.half_q u_engine.u_cost.odd_q done_dx done_dy done_sx done_sy meta_rate_term
         fill_loaded fill_bad} \
    tasks {
        proof {mode prove depth 12 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {successful proof by k-induction}}}
        cover {mode cover depth 340 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {reached cover statement cme_bad_wait_formal.differ_while_waiting}
                       {reached cover statement cme_bad_wait_formal.scored_after_differ}}}
        bad_owned {mode bmc depth 40 slang {-G HOLD=0} chparam {}
                   expect {{DONE (FAIL, rc=2)} {failed assertion cme_bad_wait_formal.owner_lemmas_hold}}}
    }]
dict set proofs tie_break [dict create \
    harness tb/proof/tie_break_check.sv top cme_tie_break_check \
    properties tb/proof/tie_break_formal.sv formal_top cme_tie_break_formal \
    cut {} \
    tasks {
        proof {mode prove depth 8 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {successful proof by k-induction}}}
        cover {mode cover depth 40 slang {} chparam {}
               expect {{DONE (PASS, rc=0)} {reached cover statement cme_tie_break_formal.mutated_best}
                       {reached cover statement cme_tie_break_formal.mutated_best_kept}}}
        bad_drop {mode bmc depth 40 slang {-G DROP=2} chparam {}
                  expect {{DONE (FAIL, rc=2)} {failed assertion cme_tie_break_formal.claim_holds}}}
    }]
if {![dict exists $proofs $proof]} {
    puts "survivor-proof: FAIL  no proof $proof"
    exit 1
}
set setup_proof [dict get $proofs $proof]

proc sby_text {setup_proof setup} {
    global rtl_files clock_gate macros
    set harness [file normalize [dict get $setup_proof harness]]
    set properties [file normalize [dict get $setup_proof properties]]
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
    append text "read_slang $sources --top [dict get $setup_proof top] --ignore-assertions [dict get $setup slang]\n"
    append text "read_verilog -formal [file tail $properties]\n"
    if {[dict get $setup chparam] ne ""} {
        append text "[dict get $setup chparam]\n"
    }
    append text "hierarchy -top [dict get $setup_proof formal_top]\nproc\nflatten\n"
    # Memories as registers, where the solver is slow on them as arrays
    if {[dict exists $setup_proof memories]} {
        append text "memory\n"
    }
    append text "cutpoint -blackbox\n"
    foreach net [dict get $setup_proof cut] {
        append text "cutpoint w:check.dut.$net %ci1 c:* %i\n"
    }
    append text "opt_clean\n\n\[files\]\n[join $files \n]\n"
    return $text
}

file mkdir $out_dir
set failed 0
foreach task $tasks {
    if {![dict exists $setup_proof tasks $task]} {
        puts "survivor-proof: FAIL  $proof has no task $task"
        set failed 1
        continue
    }
    set setup [dict get $setup_proof tasks $task]
    set sby_file $out_dir/$task.sby
    set channel [open $sby_file w]
    puts -nonewline $channel [sby_text $setup_proof $setup]
    close $channel
    set start [clock seconds]
    catch {exec timeout $timeout_s sby -f -d $out_dir/$task $sby_file > $out_dir/$task.log 2>@1}
    set seconds [expr {[clock seconds] - $start}]
    set channel [open $out_dir/$task.log r]
    set log [read $channel]
    close $channel
    set missing {}
    foreach line [dict get $setup expect] {
        if {[string first $line $log] < 0} {
            lappend missing $line
        }
    }
    set done "no end line"
    regexp {DONE \(([A-Z]+), rc=[0-9]+\)} $log -> done
    set what "$proof $task ([dict get $setup mode], depth [dict get $setup depth])"
    if {[llength $missing] == 0} {
        puts "survivor-proof: ok    $what: $done as required, $seconds s"
    } else {
        puts "survivor-proof: FAIL  $what: $done, $seconds s, missing '[join $missing {', '}]' (see $out_dir/$task.log)"
        set failed 1
    }
}
exit $failed
