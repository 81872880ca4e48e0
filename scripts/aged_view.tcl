#!/usr/bin/env tclsh
# Aged slow view: one Liberty file of the kit in, its aged copy out.
#
#   tclsh scripts/aged_view.tcl INPUT.lib[.gz] OUTPUT.lib

# Aging of cell_rise/cell_fall, pin slew limit, cut of max_capacitance;
# transition, constraint and power tables stay as the kit has them
set delay_scale 1.04
set max_transition_ps 120.0
set capacitance_scale 0.8

proc fail {message} {
    puts stderr "aged_view: error: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: aged_view.tcl INPUT.lib\[.gz\] OUTPUT.lib"
}
lassign $argv input_file output_file
if {![file readable $input_file]} {
    fail "cannot read $input_file"
}

# Input and output
set input [open $input_file r]
if {[string match *.gz $input_file]} {
    zlib push gunzip $input
}
set temporary_file "$output_file.partial"
file mkdir [file dirname $output_file]
set output [open $temporary_file w]
puts $output "/* Aged view written by scripts/aged_view.tcl from [file tail $input_file]:"
puts $output "   cell_rise/cell_fall x $delay_scale, max_transition <= $max_transition_ps ps,"
puts $output "   max_capacitance x $capacitance_scale. Do not edit. */"

proc scale_quoted_numbers {line factor} {
    set result ""
    set position 0
    foreach {match_range} [regexp -all -inline -indices {"[^"]*"} $line] {
        lassign $match_range first last
        append result [string range $line $position $first]
        set numbers {}
        foreach field [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ,] {
            set field [string trim $field]
            if {![string is double -strict $field]} {
                return -code error "not a number: '$field'"
            }
            lappend numbers [format %.6g [expr {$field * $factor}]]
        }
        append result [join $numbers ", "]
        set position $last
    }
    append result [string range $line $position end]
    return $result
}

# Line patterns
set re_group_open   {^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{\s*\\?\s*$}
set re_simple       {^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*([^;]*);?\s*$}
set re_complex      {^\s*[A-Za-z_][A-Za-z0-9_]*\s*\(.*\)\s*;?\s*$}
set re_values_open  {^\s*values\s*\(\s*(.*)$}
set re_row          {^\s*"[^"]*"\s*,?\s*\\?\s*$}
set re_close        {^\s*\}\s*$}
set re_table_close  {^\s*\)\s*;?\s*$}

# Parser state
set line_number 0
set in_comment 0
set in_values 0
set in_string 0
set values_scaled 0
set groups {}
set time_unit_ps {}
set delay_tables 0
set pins_capped 0
set pins_added 0
set capacitances_scaled 0

proc limit_ps_in_units {} {
    global time_unit_ps max_transition_ps line_number
    if {$time_unit_ps eq ""} {
        fail "line $line_number: max_transition before time_unit"
    }
    return [expr {$max_transition_ps / $time_unit_ps}]
}

while {[gets $input line] >= 0} {
    incr line_number
    set text $line

    # Comments pass through whole, single and multi-line
    if {$in_comment} {
        if {[string first "*/" $text] >= 0} {
            set in_comment 0
        }
        puts $output $line
        continue
    }
    if {[regexp {^\s*/\*} $text]} {
        if {[string first "*/" $text] < 0} {
            set in_comment 1
        }
        puts $output $line
        continue
    }
    if {[string trim $text] eq ""} {
        puts $output $line
        continue
    }

    # A quoted value over several lines, such as a statetable
    if {$in_string} {
        puts $output $line
        if {[regexp -all {"} $text] % 2 == 1} {
            set in_string 0
            set tail [string range $text [expr {[string last {"} $text] + 1}] end]
            if {[regexp {^\s*;?\s*\}\s*$} $tail]} {
                set groups [lrange $groups 0 end-1]
            } elseif {![regexp {^\s*;?\s*$} $tail]} {
                fail "$input_file line $line_number: unparsed end of a quoted value: $text"
            }
        }
        continue
    }

    # Rows of a table that is open
    if {$in_values} {
        if {[regexp $re_row $text]} {
            if {$values_scaled} {
                if {[catch {scale_quoted_numbers $line $delay_scale} line]} {
                    fail "$input_file line $line_number: $line"
                }
            }
            puts $output $line
            continue
        }
        if {[regexp $re_table_close $text]} {
            set in_values 0
            puts $output $line
            continue
        }
        fail "$input_file line $line_number: unparsed line in a table: $text"
    }

    set current_group [lindex $groups end]
    set current_type [lindex $current_group 0]
    set in_delay_table [expr {$current_type in {cell_rise cell_fall}}]

    # Group opens
    if {[regexp $re_group_open $text -> group_type group_name]} {
        if {$in_delay_table} {
            fail "$input_file line $line_number: group inside a delay table: $text"
        }
        if {$group_type eq "library"} {
            set line [regsub {\(([^()]*)\)} $line "(\\1_aged)"]
        }
        lappend groups [list $group_type [string trim $group_name] 0 {}]
        if {$group_type in {cell_rise cell_fall}} {
            incr delay_tables
        }
        puts $output $line
        continue
    }

    # Group closes; a pin or bus that had no limit gets one
    if {[regexp $re_close $text]} {
        if {[llength $groups] == 0} {
            fail "$input_file line $line_number: unbalanced closing brace"
        }
        lassign $current_group group_type group_name has_limit direction
        if {$group_type in {cell_rise cell_fall} && !$has_limit} {
            fail "$input_file line $line_number: $group_type without values"
        }
        if {$group_type in {pin bus} && !$has_limit && $direction ne "internal"} {
            regexp {^(\s*)} $line -> indent
            puts $output "$indent  max_transition : [format %.6g [limit_ps_in_units]];"
            incr pins_added
        }
        set groups [lrange $groups 0 end-1]
        puts $output $line
        continue
    }

    # Tables: delay values scaled, all others copied
    if {[regexp $re_values_open $text -> rest]} {
        set values_scaled $in_delay_table
        if {$values_scaled} {
            if {[catch {scale_quoted_numbers $line $delay_scale} line]} {
                fail "$input_file line $line_number: $line"
            }
            lset groups end 2 1
        }
        if {![regexp {\)\s*;?\s*$} $rest]} {
            set in_values 1
        }
        puts $output $line
        continue
    }

    if {$in_delay_table} {
        if {[regexp {^\s*index_[123]\s*\(\s*"[^"]*"\s*\)\s*;?\s*$} $text]} {
            puts $output $line
            continue
        }
        fail "$input_file line $line_number: unparsed line in a delay table: $text"
    }

    # Simple attributes
    if {[regexp -all {"} $text] % 2 == 1} {
        if {![regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s*:\s*"} $text]} {
            fail "$input_file line $line_number: unparsed line: $text"
        }
        set in_string 1
        puts $output $line
        continue
    }
    if {[regexp $re_simple $text -> name value]} {
        set value [string trim $value]
        switch -- $name {
            time_unit {
                if {![regexp {^"?1(ps|ns)"?$} $value -> unit]} {
                    fail "$input_file line $line_number: time_unit $value not understood"
                }
                set time_unit_ps [expr {$unit eq "ps" ? 1.0 : 1000.0}]
            }
            max_transition -
            default_max_transition {
                if {![string is double -strict $value]} {
                    fail "$input_file line $line_number: $name is not a number: $value"
                }
                set limit [limit_ps_in_units]
                if {$value > $limit} {
                    set line [regsub {:\s*[^;]+} $line ": [format %.6g $limit]"]
                }
                if {$current_type in {pin bus} && $name eq "max_transition"} {
                    lset groups end 2 1
                }
                incr pins_capped
            }
            direction {
                if {$current_type in {pin bus}} {
                    lset groups end 3 $value
                }
            }
            max_capacitance -
            default_max_capacitance {
                if {![string is double -strict $value]} {
                    fail "$input_file line $line_number: $name is not a number: $value"
                }
                set line [regsub {:\s*[^;]+} $line ": [format %.6g [expr {$value * $capacitance_scale}]]"]
                incr capacitances_scaled
            }
        }
        puts $output $line
        continue
    }

    # Complex attributes such as index_1 (...) or voltage_map (...)
    if {[regexp $re_complex $text]} {
        puts $output $line
        continue
    }

    fail "$input_file line $line_number: unparsed line: $text"
}
close $input

# Whole-file checks
if {$in_comment || $in_values || $in_string || [llength $groups] != 0} {
    fail "$input_file ends inside a comment, table or group (truncated?)"
}
if {$delay_tables == 0} {
    fail "$input_file: no cell_rise or cell_fall table found"
}
if {$time_unit_ps eq ""} {
    fail "$input_file: no time_unit"
}
close $output
file rename -force $temporary_file $output_file
puts "aged_view: [file tail $output_file]: $delay_tables delay tables x $delay_scale,\
    $pins_capped max_transition values capped and $pins_added added,\
    $capacitances_scaled max_capacitance x $capacitance_scale"
