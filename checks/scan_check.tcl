# Scan chains of a layout against the chain list written when they were
# stitched
#
#   CHECK_DEF=build/pnr/final.def SCAN_CHAINS=build/pnr/scan_chains.txt openroad -exit checks/scan_check.tcl

source flow/settings.tcl
source checks/clock_network.tcl

set failures {}
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        lappend failures $message
    }
}

foreach name {CHECK_DEF SCAN_CHAINS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  no readable file in $name"
        exit 1
    }
}

# Chain list: a header line for each chain, then its flops in order
set chains {}
set channel [open $::env(SCAN_CHAINS) r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) (\S+) (\d+) (inverting|true)$} $line -> chain clock length parity]} {
        dict set chains $chain [dict create clock $clock length $length parity $parity flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> flop] && [info exists chain]} {
        dict with chains $chain {
            lappend flops $flop
        }
    } else {
        puts "FAIL  line $line_number of $::env(SCAN_CHAINS) not understood: $line"
        exit 1
    }
}
close $channel

set block [read_layout $::env(CHECK_DEF)]
set network [clock_network $block $clock_ports $macro_clock_pins]
set sink_ports [dict get $network sink_ports]

# Count and domains
set chain_count [expr {$core_chain_count + 1}]
check {[dict size $chains] == $chain_count} "$chain_count chains ([dict size $chains] listed)"
set core_lengths {}
set listed {}
dict for {chain entry} $chains {
    set clock [dict get $entry clock]
    set flops [dict get $entry flops]
    set expected_clock [expr {$chain < $core_chain_count ? "core_clk" : "fill_clk"}]
    check {$clock eq $expected_clock} "chain $chain listed on $clock"
    check {[dict get $entry length] == [llength $flops]} "chain $chain holds its listed [llength $flops] flops"
    set parity [expr {[llength $flops] % 2 ? "inverting" : "true"}]
    check {[dict get $entry parity] eq $parity} "chain $chain parity $parity"
    if {$chain < $core_chain_count} {
        lappend core_lengths [llength $flops]
    }
    set wrong_clock {}
    foreach flop $flops {
        dict incr listed $flop
        if {![dict exists $sink_ports $flop] || [dict get $sink_ports $flop] ne $clock} {
            lappend wrong_clock $flop
        }
    }
    check {[llength $wrong_clock] == 0} "chain $chain all on $clock ([llength $wrong_clock] not: [lrange $wrong_clock 0 4])"
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check {$spread <= 2} "core chains balanced, [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"

# Every scan flop once; the reset synchronizers' flops in no chain
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $listed [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
}
set twice [lmap {flop count} $listed {expr {$count > 1 ? $flop : [continue]}}]
set not_scan [lmap flop [dict keys $listed] {
    set inst [$block findInst $flop]
    expr {$inst eq "NULL" || ![string match $scan_flop_pattern [[$inst getMaster] getName]] ? $flop : [continue]}
}]
check {[llength $missing] == 0} "every one of $scan_flops scan flops in a chain ([llength $missing] missing: [lrange $missing 0 4])"
check {[llength $twice] == 0} "no flop in two places ([lrange $twice 0 4])"
check {[llength $not_scan] == 0} "only scan flops in the chains ([llength $not_scan] others: [lrange $not_scan 0 4])"
set reset_flops [lmap flop [dict keys $listed] {expr {[string match $scan_skip_patterns $flop] ? $flop : [continue]}}]
check {[llength $reset_flops] == 0} "no reset synchronizer flop in a chain ([lrange $reset_flops 0 4])"

# Order as stitched: scan_in, SI from the previous QN, last QN to scan_out
proc net_name {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# Net that a scan input really comes from, back through the buffers and
# inverter pairs that repair put in; an odd count of inverters gives ""
proc source_net {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    set inversions 0
    while {1} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
            incr inversions
        } else {
            break
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return [expr {$inversions % 2 ? "" : [$net getName]}]
}
dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        check 0 "chain $chain has its scan ports"
        continue
    }
    set previous [[$in_port getNet] getName]
    set breaks {}
    foreach flop $flops {
        set inst [$block findInst $flop]
        if {$inst eq "NULL"} {
            lappend breaks "$flop (not in the layout)"
            set previous ""
            continue
        }
        if {[source_net [$inst findITerm SI]] ne $previous} {
            lappend breaks $flop
        }
        set previous [net_name [$inst findITerm QN]]
    }
    set reaches_port 0
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set reaches_port [expr {$previous ne "" && [source_net [[$iterm getInst] findITerm A]] eq $previous}]
        }
    }
    check {[llength $breaks] == 0 && $reaches_port} \
        "chain $chain stitched in the listed order, scan_in to scan_out ([llength $breaks] breaks: [lrange $breaks 0 2])"

    set last [lindex $flops end]
    check {![string match $sync_first_stage_pattern $last]} "chain $chain ends on $last, no synchronizer's first stage"
    set unpaired {}
    foreach flop $flops next [lrange $flops 1 end] {
        if {[string match $sync_first_stage_pattern $flop]} {
            regsub {stage_q} $flop sync_q second
            if {$next ne $second} {
                lappend unpaired $flop
            }
        }
    }
    if {[llength $unpaired] > 0} {
        check 0 "chain $chain: each synchronizer's first stage followed by its second ([lrange $unpaired 0 2])"
    }
}

if {[llength $failures] > 0} {
    puts "scan_check: FAIL, [llength $failures] items"
    exit 1
}
puts "scan_check: PASS"
