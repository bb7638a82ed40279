# Timing of one mode at one corner (slow: SS, 0.63 V, 100 C; fast: FF) on a saved stage, with
# wires estimated from the placement, extracted once the design is routed, or read from a SPEF.
foreach library $::env(REPORT_LIBS) { read_liberty $library }
read_db $::env(REPORT_DB)
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_HOME)/setRC.tcl
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : ""}]
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_HOME)/rcx_patterns.rules
    set spef [file rootname $::env(REPORT_DB)].spef
    write_spef $spef
    read_spef $spef
} elseif {$parasitics ne ""} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}

# SUMMARY
puts "MODE [file rootname [file tail $::env(REPORT_SDC)]], corner $::env(REPORT_CORNER)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
# A lockup latch that borrows time shows a slack of 0, so the worst ends of edge-triggered
# registers and outputs are given apart.
set edge_ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]
foreach side {max min} {
    set worst ""
    foreach pin $edge_ends {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    puts [format "worst register slack %s %.1f at %s" $side {*}$worst]
}
report_design_area
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr flavours $flavour }
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts "Logic cells $logic, by threshold: [dict map {flavour count} $flavours { format "%d (%.1f%%)" $count [expr {100.0 * $count / $logic}] }]"

# CLOCKS
if {$tree} {
    report_clock_latency -digits 1
    report_clock_skew -digits 1
    report_clock_skew -hold -digits 1
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# MEMORY READ
# From the buffer banks' read data to wherever it is captured.
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "direction == output"]
if {[llength $read_pins]} {
    report_checks -path_delay max -through $read_pins -fields {fanout cap slew} -digits 1
}

# CLASSES OF SLACK
# Every line a reader needs starts with its tag, the mode and the corner. A section that finds
# nothing it expects counts as a failure, and the session then exits with an error.
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set corner $::env(REPORT_CORNER)
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc point_name {pin} {
    if {$pin eq "NULL" || $pin eq ""} { return "-" }
    get_full_name $pin
}
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "-" }
    get_name $clock
}
proc path_kind {path} {
    if {[$path is_latch_check]} { return latch }
    if {[$path is_gated_clock]} { return clock_gating }
    if {[$path is_path_delay]} { return path_delay }
    if {[$path is_output_delay]} { return output }
    return register
}
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return $pin }
    get_ports $name
}

# WORST SETUP AND HOLD
# The setup line counts every check, a borrowing latch included; the line marked edge counts only
# edge-triggered registers and outputs (edge_ends, as in the summary), so that a latch at 0 does
# not hide their margin.
foreach {tag side ends} [list worst_setup max {} worst_setup_edge max $edge_ends worst_hold min {}] {
    if {[llength $ends]} {
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -to $ends] 0]
    } else {
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    }
    if {$path eq ""} {
        fail "$tag: no timed path in $mode at $corner"
        continue
    }
    set endpoint [point_name [get_property $path endpoint]]
    puts [format "%s %s %s slack %.1f from %s (%s) to %s (%s) %s" $tag $mode $corner [get_property $path slack] \
        [point_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
        $endpoint [clock_name [get_property $path endpoint_clock]] [path_kind $path]]
    report_checks -path_delay $side -to [endpoint_object $endpoint] -fields {fanout cap slew} -digits 1
}

# LOCKUP LATCHES
# For each latch: the time it borrows at its D pin, then the worst path that leaves its Q pin.
# The chains are stitched after the first global placement, so earlier stages have no latch.
set latches [get_cells -quiet scan_lockup_*]
if {[regexp {^[12]_} [file tail $::env(REPORT_DB)]]} {
    puts "latch_borrow $mode $corner none before the chains are stitched"
} elseif {![llength $latches]} {
    fail "latch_borrow: no lockup latch in the netlist"
}
foreach latch $latches {
    set name [get_full_name $latch]
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
    if {![llength $clocks]} { set clocks - }
    with_output_to_variable borrow_report { report_checks -path_delay max -to [get_pins $name/D] -digits 1 }
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $name/D]] 0]
    if {$path eq ""} {
        puts "latch_borrow $mode $corner $name clock [join $clocks ,] untimed at D"
    } elseif {[regexp {max time borrow\s+(-?[\d.]+)} $borrow_report -> allowed] \
              && [regexp {actual time borrow\s+(-?[\d.]+)} $borrow_report -> borrow]} {
        puts [format "latch_borrow %s %s %s clock %s borrow %.1f of %.1f slack %.1f from %s" $mode $corner $name \
            [join $clocks ,] $borrow $allowed [get_property $path slack] [point_name [get_property $path startpoint]]]
        if {$borrow > 0} { puts $borrow_report }
    } else {
        fail "latch_borrow: no borrow figures for $name in $mode at $corner"
        puts $borrow_report
    }
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $name/Q]] 0]
    if {$path eq ""} {
        puts "latch_after $mode $corner $name untimed"
        continue
    }
    set endpoint [point_name [get_property $path endpoint]]
    puts [format "latch_after %s %s %s slack %.1f to %s (%s) %s" $mode $corner $name [get_property $path slack] \
        $endpoint [clock_name [get_property $path endpoint_clock]] [path_kind $path]]
    report_checks -path_delay max -through [get_pins $name/Q] -to [endpoint_object $endpoint] -digits 1
}

# SWITCH CELLS
# The two enable gates, the OR that joins them and the root test mux. Pulse widths are taken at the
# output from the late edge to the opposite early edge, without reconvergence credit, because these
# cells carry no pulse-width limit in Liberty; the limits that bind are those at the registers.
set switch_cells {u_clock_switch.u_full_gate u_clock_switch.u_eco_gate u_clock_switch.u_join u_clock_switch.u_root_mux.u_mux}
if {$mode in {full eco}} {
    set carriers [list u_clock_switch.u_${mode}_gate u_clock_switch.u_join u_clock_switch.u_root_mux.u_mux]
    set gated u_clock_switch.u_${mode}_gate
} else {
    set carriers {u_clock_switch.u_root_mux.u_mux}
    set gated ""
}
foreach name $switch_cells {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        fail "switch_cell: $name is missing from the netlist"
        continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set held {}
    foreach pin $inputs {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} { lappend held "[get_name [get_property $pin liberty_port]]=$value" }
    }
    set why [expr {[llength $held] ? "inputs held [join $held ,]" : "no clock on its inputs"}]
    set ref [get_property $cell ref_name]

    set clocks [get_property $output clocks]
    if {!$tree} {
        puts "switch_cell $mode $corner $name min_pulse_width not measured before the clock tree"
    } elseif {[llength $clocks] == 1} {
        set period [get_property $clocks period]
        set high [expr {[get_property $output arrival_min_fall] - [get_property $output arrival_max_rise]}]
        set low [expr {$period + [get_property $output arrival_min_rise] - [get_property $output arrival_max_fall]}]
        puts [format "switch_cell %s %s %s min_pulse_width clock %s high %.1f low %.1f of %.1f ps, %s has no limit" \
            $mode $corner $name [get_name $clocks] $high $low [expr {$period / 2.0}] $ref]
    } elseif {[llength $clocks] > 1} {
        fail "switch_cell: $name carries [llength $clocks] clocks in $mode, pulse widths cannot be told apart"
    } else {
        puts "switch_cell $mode $corner $name min_pulse_width none, $why"
        if {$name in $carriers} { fail "switch_cell: $name carries no clock in $mode" }
    }

    foreach {check side} {clock_gating_setup max clock_gating_hold min} {
        set found 0
        foreach path [find_timing_paths -path_delay $side -to $inputs -sort_by_slack] {
            if {![$path is_gated_clock]} continue
            set found 1
            puts [format "switch_cell %s %s %s %s slack %.1f at %s from %s" $mode $corner $name $check \
                [get_property $path slack] [point_name [get_property $path endpoint]] [point_name [get_property $path startpoint]]]
            break
        }
        if {!$found} {
            puts "switch_cell $mode $corner $name $check none, $why"
            if {$name eq $gated} { fail "switch_cell: no $check on $name in $mode" }
        }
    }
}
if {$gated ne ""} {
    report_checks -path_delay max -to [get_pins $gated/B] -digits 1
    report_checks -path_delay min -to [get_pins $gated/B] -digits 1
}

# PULSE WIDTH AT REGISTERS
with_output_to_variable pulse_report { report_check_types -min_pulse_width -digits 1 }
puts $pulse_report
if {[regexp -line {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $pulse_report -> pin level required actual slack]} {
    puts [format "pulse_width %s %s slack %.1f at %s (%s), required %.1f actual %.1f" $mode $corner $slack $pin $level $required $actual]
} else {
    fail "pulse_width: no register pulse-width check reported in $mode at $corner"
}

# SLEW, CAPACITANCE AND FANOUT
with_output_to_variable limit_report { report_check_types -max_slew -max_capacitance -max_fanout -digits 1 }
puts $limit_report
foreach {tag heading unit count} {max_slew {max slew} ps max_slew_violation_count max_capacitance {max capacitance} fF max_capacitance_violation_count} {
    if {[regexp "$heading\\n\\nPin\[^\\n\]*\\n-+\\n(\\S+)\\s+(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)" $limit_report -> pin limit value slack]} {
        puts [format "%s %s %s slack %.1f at %s, %.1f against %.1f %s, %d over" $tag $mode $corner $slack $pin $value $limit $unit [sta::$count]]
    } else {
        fail "$tag: no worst item in report_check_types for $mode at $corner"
    }
}
# Neither Liberty nor the constraints set a fanout limit, so the largest fanout is given instead.
if {[regexp "max fanout\\n\\nPin\[^\\n\]*\\n-+\\n(\\S+)\\s+(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)" $limit_report -> pin limit value slack]} {
    puts [format "max_fanout %s %s slack %.0f at %s, %.0f against %.0f, %d over" $mode $corner $slack $pin $value $limit [sta::max_fanout_violation_count]]
} else {
    set widest ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set loads [llength [$net getBTerms]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {$driver eq ""} continue
        if {$widest eq "" || $loads > [lindex $widest 0]} { set widest [list $loads $driver [$net getName]] }
    }
    if {$widest eq ""} {
        fail "max_fanout: no driven net found"
    } else {
        puts [format "max_fanout %s %s no limit set, largest fanout %d at %s (net %s)" $mode $corner {*}$widest]
    }
}

# CLOCK SLEW AT REGISTERS
if {$tree} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        foreach clock [get_property $pin clocks] {
            dict update slews [get_name $clock] entry {
                if {![info exists entry]} { set entry [list 0 0.0 ""] }
                lassign $entry count worst worst_pin
                incr count
                if {$worst_pin eq "" || $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
                set entry [list $count $worst $worst_pin]
            }
        }
    }
    if {![dict size $slews]} { fail "clock_slew: no register clock pin carries a clock in $mode at $corner" }
    dict for {clock entry} $slews {
        puts [format "clock_slew %s %s %s registers %d worst %.1f ps at %s" $mode $corner $clock {*}$entry]
    }
} else {
    puts "clock_slew $mode $corner not measured before the clock tree"
}

# VERDICT
if {$failures} {
    puts "TIMING REPORT FAIL: $failures findings"
    exit 1
}
