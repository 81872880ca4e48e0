# Hand-off views of the routed block: LEF abstract, netlist with supplies, SPEF

source [file join [file dirname [info script]] settings.tcl]
set handoff_dir build/handoff
file mkdir $handoff_dir/raw

# The extraction needs the cell libraries: without them it found 966,013
# pieces of metal where the flow finds 687,112. Any corner serves, since the
# kit has one set of RC rules.
foreach lib $::env(TT_LIBS) {
    read_liberty $lib
}
read_db $pnr_dir/12_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
    puts "handoff: FAIL: $message"
    exit 1
}

# Netlist with supply pins for the SoC's LVS, the cells as in final.v
write_verilog -include_pwr_gnd -remove_cells [concat $filler_masters $tap_master] \
    $handoff_dir/cervera_me_pg.v

# LEF abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/raw/cervera_me.lef
set channel [open $handoff_dir/raw/cervera_me.lef r]
set lef [read $channel]
close $channel

# The writer's first line names the tool, so it gives way to our own.
if {![regsub {^#[^\n]*\n} $lef "# Written by make handoff from build/pnr/12_final.odb (flow/handoff_layout.tcl)\n" lef]} {
    fail "no header line in the written abstract"
}

if {![regsub {(\n  SIZE [^\n]*;\n)} $lef "\n  ORIGIN 0 0 ;\\1  SITE $site ;\n" lef]} {
    fail "no SIZE in the written abstract"
}

foreach port $clock_ports {
    if {![regsub "(\n  PIN $port\n    DIRECTION INPUT ;\n    USE )SIGNAL" $lef {\1CLOCK} lef]} {
        fail "no input pin $port in the written abstract"
    }
}

# Supply pins: the writer keeps only the M9 pins, so the M8 straps of each
# net are added to its port, and the SoC grid can land on either layer.
foreach net_name {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
                lappend rects "        RECT  [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]] ;"
            }
        }
    }
    if {[llength $rects] == 0} {
        fail "no M8 straps on $net_name"
    }
    set m8_shapes "      LAYER M8 ;\n[join $rects \n]\n"
    if {![regsub "(\n  PIN $net_name\n(?:    \[^\n\]*\n)*?      LAYER M9 ;\n(?:        RECT\[^\n\]*\n)+)(    END\n)" \
            $lef "\\1$m8_shapes\\2" lef]} {
        fail "no M9 port on $net_name in the written abstract"
    }
}

# Obstructions: M1 to M7 over the whole block, where signals route. The
# writer also blocks M8, M9 and the implant layers, which would keep the SoC
# grid off the supply straps.
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  0 0 $die_width $die_height ;\n"
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef]} {
    fail "no obstructions in the written abstract"
}
set channel [open $handoff_dir/cervera_me.lef w]
puts -nonewline $channel $lef
close $channel

# Check the abstract against the database
set pin_layers {}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set layer $pin_vertical_layer
    set edge north
    foreach pattern $west_port_patterns {
        if {[string match $pattern $name]} {
            set layer $pin_horizontal_layer
            set edge west
        }
    }
    if {[dict exists $clock_pin_layers $name]} {
        set layer [dict get $clock_pin_layers $name]
    }
    set pattern "\n  PIN [string map {[ \\[ ] \\]} $name]\n    DIRECTION \[A-Z\]+ ;\n    USE \[A-Z\]+ ;\n    PORT\n      LAYER (\[A-Z0-9\]+) ;\n        RECT  (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) ;\n    END\n"
    if {![regexp $pattern $lef -> found_layer x0 y0 x1 y1]} {
        lappend misplaced "$name (not one shape)"
        continue
    }
    set on_edge [expr {$edge eq "west" ? $x0 == 0 : $y1 == $die_height}]
    if {$found_layer ne $layer || !$on_edge} {
        lappend misplaced "$name ($found_layer $x0 $y0 $x1 $y1)"
    }
    dict incr pin_layers "$edge $found_layer"
}
if {[llength $misplaced] > 0} {
    fail "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 9]"
}
set lef_pins [regexp -all {\n  PIN } $lef]
if {$lef_pins != $signal_pins + 2} {
    fail "$lef_pins pins in the abstract for $signal_pins signal pins and two supplies"
}
foreach net_name {VDD VSS} {
    regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $lef -> body
    foreach layer {M8 M9} {
        if {![string match "*LAYER $layer ;*" $body]} {
            fail "$net_name has no $layer shape in the abstract"
        }
    }
    puts "handoff: LEF $net_name on M8 and M9, [regexp -all {RECT} $body] straps"
}
puts "handoff: LEF $die_width x $die_height um, site $site, $signal_pins signal pins ([join [lmap {key count} $pin_layers {string cat "$count $key"}] {, }]), obstructions M1 to M7"

# Parasitics, one SPEF for every corner
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/cervera_me.spef
puts "handoff: SPEF of [llength [$block getNets]] nets from $platform_dir/rcx_patterns.rules"
