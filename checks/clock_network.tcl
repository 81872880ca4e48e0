# Clock network of a layout read from DEF: nets from the clock ports through
# buffers, inverters and clock gates down to the register and macro clock pins

proc clock_network {block clock_ports macro_clock_pins} {
    set nets {}
    set sinks {}
    set leaves {}
    set passes {}
    set unknown {}
    set sink_ports {}
    set frontier {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend unknown "port $port"
            continue
        }
        lappend frontier [list [$bterm getNet] $port]
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry net port
            if {[dict exists $nets [$net getName]]} {
                continue
            }
            dict set nets [$net getName] $net
            set is_leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([[$inst getMaster] isBlock] && $pin in $macro_clock_pins) \
                        || ([regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $pin eq "CLK")} {
                    lappend sinks $iterm
                    dict set sink_ports [$inst getName] $port
                    set is_leaf 1
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    lappend passes $iterm
                    lappend next [list [[$inst findITerm GCLK] getNet] $port]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
                    lappend passes $iterm
                    lappend next [list [[$inst findITerm Y] getNet] $port]
                } else {
                    lappend unknown "[$inst getName]/$pin ($master)"
                }
            }
            if {$is_leaf} {
                lappend leaves [$net getName]
            }
        }
        set frontier [lsearch -all -inline -not -index 0 -exact $next NULL]
    }
    return [dict create nets $nets sinks $sinks passes $passes leaves $leaves unknown $unknown sink_ports $sink_ports]
}

proc read_layout {def_file} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
    return [ord::get_db_block]
}
