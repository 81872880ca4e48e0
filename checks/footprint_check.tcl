# Abstract and macro row against release 1.2

source flow/settings.tcl

set differences {}
set allowed {}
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

proc stop {message} {
    puts "FAIL  $message"
    puts "footprint_check: FAIL"
    exit 1
}

# A difference fails unless its key is on the allowance list of the settings.
proc differ {key detail} {
    global differences allowed footprint_allowed_differences
    if {$key in $footprint_allowed_differences} {
        puts "ALLOW $key: $detail"
        lappend allowed $key
    } else {
        puts "DIFF  $key: $detail"
        lappend differences $key
    }
}

proc read_text {file} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc nanometres {value} {
    if {![string is double -strict $value]} {
        error "not a number: $value"
    }
    return [expr {round($value * 1000)}]
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# Inputs
foreach name {FOOTPRINT_LEF FOOTPRINT_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name names no file"
    }
}
set lef_file $::env(FOOTPRINT_LEF)
set def_file $::env(FOOTPRINT_DEF)

# LEF abstract: the macro's own statements, and each pin's direction, use
# and shapes in the order of the file. Any other statement stops the check.
proc read_abstract {file} {
    set macro ""
    set macros 0
    set attributes [dict create]
    set pins [dict create]
    set pin ""
    set state outside
    set number 0
    foreach line [split [read_text $file] "\n"] {
        incr number
        set tokens [regexp -all -inline {[^\s;]+} [regsub {#.*} $line ""]]
        if {[llength $tokens] == 0} {
            continue
        }
        set keyword [lindex $tokens 0]
        set where "$file line $number: [string trim $line]"
        switch $state {
            outside {
                if {$keyword eq "MACRO" && [llength $tokens] == 2} {
                    set macro [lindex $tokens 1]
                    incr macros
                    set state macro
                } elseif {$keyword eq "UNITS"} {
                    set state units
                } elseif {$keyword ni {VERSION BUSBITCHARS DIVIDERCHAR END}} {
                    stop "statement not understood, $where"
                }
            }
            units {
                if {$keyword eq "END"} {
                    set state outside
                } elseif {$tokens ne {DATABASE MICRONS 1000}} {
                    stop "units other than 1000 a micron, $where"
                }
            }
            macro {
                if {$keyword eq "PIN" && [llength $tokens] == 2} {
                    set pin [lindex $tokens 1]
                    if {[dict exists $pins $pin]} {
                        stop "pin $pin given twice, $where"
                    }
                    dict set pins $pin [dict create DIRECTION "" USE SIGNAL shapes {}]
                    set state pin
                } elseif {$keyword eq "OBS"} {
                    set state obstruction
                } elseif {$keyword in {FOREIGN CLASS ORIGIN SIZE SITE SYMMETRY}} {
                    if {[dict exists $attributes $keyword]} {
                        stop "$keyword given twice, $where"
                    }
                    dict set attributes $keyword [lmap token [lrange $tokens 1 end] {
                        if {[string is double -strict $token]} {format %.3f $token} else {set token}
                    }]
                } elseif {$tokens eq [list END $macro]} {
                    set state outside
                } else {
                    stop "statement not understood, $where"
                }
            }
            pin {
                if {$keyword in {DIRECTION USE} && [llength $tokens] == 2} {
                    dict set pins $pin $keyword [lindex $tokens 1]
                } elseif {$tokens eq "PORT"} {
                    set layer ""
                    set state port
                } elseif {$tokens eq [list END $pin]} {
                    set state macro
                } else {
                    stop "pin statement not understood, $where"
                }
            }
            port {
                if {$keyword eq "LAYER" && [llength $tokens] == 2} {
                    set layer [lindex $tokens 1]
                } elseif {$keyword eq "RECT" && [llength $tokens] == 5 && $layer ne ""} {
                    if {[catch {lmap value [lrange $tokens 1 4] {nanometres $value}} rect]} {
                        stop "$rect, $where"
                    }
                    set entry [dict get $pins $pin]
                    dict lappend entry shapes [list $layer {*}$rect]
                    dict set pins $pin $entry
                } elseif {$tokens eq "END"} {
                    set state pin
                } else {
                    stop "port statement not understood, $where"
                }
            }
            obstruction {
                if {$tokens eq "END"} {
                    set state macro
                }
            }
        }
    }
    if {$macros != 1 || $state ne "outside"} {
        stop "$file holds $macros macros and ends inside a $state section"
    }
    if {![dict exists $attributes SIZE] || [llength [dict get $attributes SIZE]] != 3} {
        stop "$file gives no SIZE for $macro"
    }
    return [dict create name $macro attributes $attributes pins $pins]
}

set reference [read_abstract $footprint_reference]
set abstract [read_abstract $lef_file]

# Macro statements, SIZE among them
dict for {keyword value} [dict get $reference attributes] {
    if {![dict exists $abstract attributes $keyword]} {
        differ $keyword "missing, release 1.2 has $value"
    } elseif {[dict get $abstract attributes $keyword] ne $value} {
        differ $keyword "[dict get $abstract attributes $keyword], release 1.2 has $value"
    }
}
dict for {keyword value} [dict get $abstract attributes] {
    if {![dict exists $reference attributes $keyword]} {
        differ $keyword "$value, not in release 1.2"
    }
}
if {[dict get $abstract name] ne [dict get $reference name]} {
    differ MACRO "[dict get $abstract name], release 1.2 has [dict get $reference name]"
}

# Pins: each one's direction, use, layers and shapes
set reference_pins [dict get $reference pins]
set abstract_pins [dict get $abstract pins]
set compared 0
dict for {pin expected} $reference_pins {
    if {![dict exists $abstract_pins $pin]} {
        differ "PIN $pin" "missing"
        continue
    }
    incr compared
    set found [dict get $abstract_pins $pin]
    foreach field {DIRECTION USE} {
        if {[dict get $found $field] ne [dict get $expected $field]} {
            differ "PIN $pin $field" "[dict get $found $field], release 1.2 has [dict get $expected $field]"
        }
    }
    set expected_shapes [lsort [dict get $expected shapes]]
    set found_shapes [lsort [dict get $found shapes]]
    set expected_layers [lsort -unique [lmap shape $expected_shapes {lindex $shape 0}]]
    set found_layers [lsort -unique [lmap shape $found_shapes {lindex $shape 0}]]
    if {$found_layers ne $expected_layers} {
        differ "PIN $pin LAYER" "$found_layers, release 1.2 has $expected_layers"
    }
    if {$found_shapes ne $expected_shapes} {
        set gone [lmap shape $expected_shapes {
            if {$shape in $found_shapes} continue
            list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {microns $value}]
        }]
        set new [lmap shape $found_shapes {
            if {$shape in $expected_shapes} continue
            list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {microns $value}]
        }]
        differ "PIN $pin shapes" "[llength $new] new [lrange $new 0 2], [llength $gone] of release 1.2 gone [lrange $gone 0 2]"
    }
}
dict for {pin found} $abstract_pins {
    if {![dict exists $reference_pins $pin]} {
        differ "PIN $pin" "not in release 1.2"
    }
}

# Pin order, over the pins that both abstracts hold
set reference_order [lmap pin [dict keys $reference_pins] {
    if {![dict exists $abstract_pins $pin]} continue
    set pin
}]
set abstract_order [lmap pin [dict keys $abstract_pins] {
    if {![dict exists $reference_pins $pin]} continue
    set pin
}]
set moved {}
foreach found $abstract_order expected $reference_order {
    if {$found ne $expected} {
        lappend moved "$found where release 1.2 has $expected"
    }
}
if {[llength $moved] > 0} {
    differ "PIN order" "[llength $moved] places differ: [join [lrange $moved 0 4] {; }]"
}
puts "footprint_check: abstract $lef_file, [dict size $abstract_pins] pins, $compared compared with $footprint_reference"

# Macro row of release 1.2: instance, master, x and y in um, orientation
set expected_macros [dict create]
set lines [split [string trimright [read_text $footprint_macro_reference] "\n"] "\n"]
if {![string match "# *" [lindex $lines 0]]} {
    stop "$footprint_macro_reference has no header line"
}
foreach line [lrange $lines 1 end] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        stop "$footprint_macro_reference: line not understood: $line"
    }
    lassign $line name master x y orientation
    dict set expected_macros $name [list $master [nanometres $x] [nanometres $y] $orientation]
}
if {[dict size $expected_macros] == 0} {
    stop "$footprint_macro_reference lists no macro"
}

# Macro masters, from the kit's macro LEFs
set macro_masters {}
foreach lef $macro_lefs {
    lappend macro_masters {*}[lmap {match name} [regexp -all -inline {\nMACRO (\S+)} [read_text $lef]] {set name}]
}
lappend macro_masters {*}[lmap entry [dict values $expected_macros] {lindex $entry 0}]
set macro_masters [lsort -unique $macro_masters]

# Placed macros in the DEF, a statement at a time
if {![file readable $def_file]} {
    stop "cannot read $def_file"
}
set channel [open $def_file r]
set scale ""
set section before
set statement ""
set components 0
set statements 0
set placed_macros [dict create]
while {[gets $channel line] >= 0} {
    if {$section eq "before"} {
        if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
            set scale [expr {1000.0 / $units}]
        } elseif {[regexp {^\s*COMPONENTS (\d+) ;} $line -> components]} {
            set section components
        }
        continue
    }
    if {[regexp {^\s*END COMPONENTS} $line]} {
        set section after
        break
    }
    append statement " " $line
    if {![string match "*;*" $line]} {
        continue
    }
    set tokens [regexp -all -inline {\S+} [string map {\\ {}} $statement]]
    set statement ""
    incr statements
    if {[lindex $tokens 0] ne "-" || [lindex $tokens end] ne ";"} {
        close $channel
        stop "$def_file: component not understood: [lrange $tokens 0 5]"
    }
    set master [lindex $tokens 2]
    if {$master ni $macro_masters} {
        continue
    }
    set name [lindex $tokens 1]
    set at [lsearch -regexp $tokens {^(FIXED|PLACED|FIRM|COVER)$}]
    if {$at < 0} {
        dict set placed_macros $name [list $master - - unplaced]
        continue
    }
    lassign [lrange $tokens [expr {$at + 1}] [expr {$at + 5}]] open x y close orientation
    if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
        close $channel
        stop "$def_file: placement of $name not understood: [lrange $tokens $at [expr {$at + 5}]]"
    }
    dict set placed_macros $name [list $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orientation]
}
close $channel
if {$scale eq "" || $section ne "after" || $statements != $components} {
    stop "$def_file has no UNITS or no whole COMPONENTS section ($statements of $components components read)"
}

dict for {name expected} $expected_macros {
    if {![dict exists $placed_macros $name]} {
        differ "MACRO $name" "missing"
        continue
    }
    lassign $expected master x y orientation
    lassign [dict get $placed_macros $name] found_master found_x found_y found_orientation
    if {$found_master ne $master} {
        differ "MACRO $name master" "$found_master, release 1.2 has $master"
    }
    if {$found_x ne $x || $found_y ne $y} {
        set found_at [expr {$found_x eq "-" ? "unplaced" : "([microns $found_x], [microns $found_y])"}]
        differ "MACRO $name location" "$found_at, release 1.2 has ([microns $x], [microns $y])"
    }
    if {$found_orientation ne $orientation} {
        differ "MACRO $name orientation" "$found_orientation, release 1.2 has $orientation"
    }
}
dict for {name found} $placed_macros {
    if {![dict exists $expected_macros $name]} {
        differ "MACRO $name" "[lindex $found 0], not in release 1.2"
    }
}
puts "footprint_check: DEF $def_file, $components components, [dict size $placed_macros] macros of [llength $macro_masters] masters"

# Summary
set stale [lmap key $footprint_allowed_differences {
    if {$key in $allowed} continue
    set key
}]
check {[llength $differences] == 0} "differences from release 1.2: [llength $differences], allowed [llength $allowed]"
check {[llength $stale] == 0} "allowances that match no difference: [llength $stale] [lrange $stale 0 4]"
if {[llength $failures] > 0} {
    puts "footprint_check: FAIL"
    exit 1
}
puts "footprint_check: PASS"
