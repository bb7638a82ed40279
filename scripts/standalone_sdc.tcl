# Writes a mode's constraints as one file that sources nothing, for the SoC:
#   tclsh scripts/standalone_sdc.tcl constraints/MODE.sdc REFERENCES > MODE.sdc
# REFERENCES holds a line "clock pin" for each clock whose port budgets follow the tree, as the
# arrival helper chose them on the routed layout. Comments are carried along, variables and expr
# are resolved, and a command that is no SDC command stops the script.

lassign $argv sdc_file reference_file
if {$argc != 2} {
    puts stderr "usage: tclsh standalone_sdc.tcl MODE.sdc REFERENCES"
    exit 2
}

# REFERENCE PINS
set references [dict create]
set channel [open $reference_file]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {[llength $line] != 2} { error "$reference_file: expected 'clock pin' in '$line'" }
    dict set references {*}$line
}
close $channel

# TEXT
# A source of a file beside the SDC is replaced by that file's lines. The arrival helper's source
# becomes set_propagated_clock, which the helper applies once the tree is built.
set helper_lines {
    "# The port budgets below refer to the routed tree, so every clock is propagated."
    "set_propagated_clock \[all_clocks\]"
}
proc inlined {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set result {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend result {*}[inlined [file join [file dirname $file] $name]]
        } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> path] && [file tail $path] eq "sdc.tcl"} {
            lappend result {*}$::helper_lines
        } else {
            lappend result $line
        }
    }
    return $result
}

# WORDS
# Object queries return their own command text behind a marker, so that they are printed as
# commands and not as strings.
set marker \x01
proc word {value} {
    if {[string index $value 0] eq $::marker} { return "\[[string range $value 1 end]\]" }
    if {[regexp {^[-A-Za-z0-9_.:/*+]+$} $value]} { return $value }
    return [list $value]
}
proc query {command args} {
    return "$::marker[join [concat $command [lmap value $args { word $value }]]]"
}
set printed {}
proc emit {command args} {
    lappend ::printed [join [concat $command [lmap value $args { word $value }]]]
    return
}
proc reference {clock} {
    if {![dict exists $::references $clock]} { error "no reference pin for clock $clock" }
    list -clock $clock -reference_pin [query get_pins [dict get $::references $clock]]
}

set safe [interp create -safe]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
    $safe alias $command query $command
}
foreach command {set_units create_clock create_generated_clock set_clock_groups set_clock_uncertainty
                 set_clock_latency set_clock_transition set_propagated_clock set_clock_gating_check
                 set_case_analysis set_timing_derate set_driving_cell set_input_transition set_load
                 set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
                 set_max_fanout} {
    $safe alias $command emit $command
}
$safe alias at_mean_arrival reference

# WALK
# A paragraph is printed once a command in it prints something. Comments of a paragraph that only
# sets variables go with the variables; a paragraph of comments alone is kept.
set output {}
set paragraph {}
set has_commands 0
set has_output 0
proc end_paragraph {} {
    if {[llength $::paragraph] && ($::has_output || !$::has_commands)} {
        lappend ::output {*}$::paragraph ""
    }
    set ::paragraph {}
    set ::has_commands 0
    set ::has_output 0
}

set command ""
set first_line 0
set number 0
foreach line [inlined $sdc_file] {
    incr number
    if {$command eq ""} {
        if {[string trim $line] eq ""} {
            end_paragraph
            continue
        }
        if {[string match #* [string trim $line]]} {
            lappend paragraph [string trim $line]
            continue
        }
        set first_line $number
    }
    append command $line \n
    if {![info complete $command]} continue

    set printed {}
    if {[catch { $safe eval $command } message]} {
        puts stderr "[file tail $sdc_file], command at inlined line $first_line: $message"
        exit 1
    }
    set has_commands 1
    if {[llength $printed]} {
        lappend paragraph {*}$printed
        set has_output 1
    }
    set command ""
}
if {$command ne ""} {
    puts stderr "[file tail $sdc_file]: the last command is incomplete"
    exit 1
}
end_paragraph

puts "# gridasm, [file rootname [file tail $sdc_file]] mode, for the routed layout. Generated from [file tail $sdc_file]; it sources no file."
puts ""
puts -nonewline [join $output \n]
