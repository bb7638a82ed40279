# Insertion, skew and port register offsets of a built tree in one mode at one corner:
#   REPORT_LIBS=... REPORT_DB=X.odb REPORT_SDC=constraints/MODE.sdc REPORT_CORNER=slow|fast
#   [REPORT_SPEF=X.spef] PLATFORM_HOME=... <session> -exit scripts/clock_tree_report.tcl
# Arrivals carry the constraints' derates. Without a SPEF, wires are estimated from the placement.

# LIMITS
set insertion_limit 350.0 ;# from the source pin, switch included, late derate in
set skew_limit 80.0
set offset_limit 30.0 ;# port registers against their clock's mean arrival, functional modes
set period_share 0.05 ;# sign-off's port register rule, of the core clock's period in the mode

# DESIGN
foreach library $::env(REPORT_LIBS) { read_liberty $library }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_HOME)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set corner $::env(REPORT_CORNER)
set sources [dict create full clk_full eco clk_eco shift scan_clk]
if {![dict exists $sources $mode]} { error "no core clock known for mode $mode" }
set source [dict get $sources $mode]

set failures 0
proc verdict {ok text} {
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr ::failures }
}

# CORE TREE SINKS
# Clock pins behind the root test mux, found by walking the nets through buffers, inverters and
# clock gates. The gates themselves are no sinks.
set block [ord::get_db_block]
set root_pin [$block findITerm u_clock_switch.u_root_mux.u_mux/Y]
if {$root_pin eq "NULL"} { error "the root test mux is missing" }
set sinks {}
set frontier [list [$root_pin getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
            }
        } elseif {[regexp {^ICG} $master]} {
            continue
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $sinks] < 100} { error "only [llength $sinks] sinks found behind the root test mux" }

proc arrival {pin side} {
    set time [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $time]} { return "" }
    return $time
}
set late {}
set worst ""
foreach pin $sinks {
    set time [arrival $pin max]
    if {$time eq ""} continue
    lappend late $time
    if {$worst eq "" || $time > [arrival $worst max]} { set worst $pin }
}
if {[llength $late] != [llength $sinks]} {
    error "[expr {[llength $sinks] - [llength $late]}] of [llength $sinks] core sinks have no arrival of $source"
}
set late [lsort -real $late]
set insertion [lindex $late end]
set skew [expr {$insertion - [lindex $late 0]}]
puts [format "MODE %s, corner %s, core tree from %s: %d sinks, late arrival %.1f to %.1f ps, mean %.1f ps" \
    $mode $corner $source [llength $late] [lindex $late 0] $insertion [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts "Latest sink $worst"

# INSERTION AND SKEW
puts [format "FIGURE insertion_%s_%s_ps %.1f" $source $corner $insertion]
puts [format "FIGURE skew_%s_%s_ps %.1f" $mode $corner $skew]
if {$mode ne "shift"} {
    verdict [expr {$insertion <= $insertion_limit}] [format "insertion from %s %.1f ps, limit %.0f" $source $insertion $insertion_limit]
}
verdict [expr {$skew <= $skew_limit}] [format "core skew in %s %.1f ps, limit %.0f" $mode $skew $skew_limit]

# FORWARDED CLOCK
# Latency of the core clock at the clk_core_out pin, for the SoC tree below it.
set forwarded [get_ports clk_core_out]
set forwarded_late [get_property $forwarded arrival_max_rise]
set forwarded_early [get_property $forwarded arrival_min_rise]
if {![string is double -strict $forwarded_late] || ![string is double -strict $forwarded_early]} {
    error "clk_core_out has no arrival of $source"
}
puts [format "FIGURE core_out_latency_%s_%s_ps %.1f" $source $corner $forwarded_late]
puts [format "FIGURE core_out_early_latency_%s_%s_ps %.1f" $source $corner $forwarded_early]

# PORT REGISTERS
# Registers that take or drive a budgeted port, against the mean arrival of their clock's rising
# edge registers (midway between early and late, macros and clock gates left out).
# Sign-off's rule is 5% of the core clock's period in the constraints read: 40 ps at 0.8 ns,
# 50 ps at 1.0 ns, 500 ps for the scan clock.
set period [get_property [get_clocks $source] period]
if {![string is double -strict $period] || $period <= 0} { error "no period of $source" }
set grade_limit [expr {$period_share * $period}]
if {$mode eq "shift"} {
    set port_inputs {scan_in* scan_en}
    set port_outputs {scan_out*}
    set clocks {scan_clk}
    set limit $grade_limit
} else {
    set port_inputs {lte_valid lte_data* lte_tag* nr_valid nr_data* nr_tag* ifft_ready rf_frame_start ring_in_valid ring_in*}
    set port_outputs {lte_ready nr_ready ifft_valid ifft_data* ifft_tag* ring_out_valid ring_out*}
    set clocks [list $source clk_rf clk_ring]
    set limit $offset_limit
}
set port_cells {}
foreach pin [get_fanout -from [get_ports $port_inputs] -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports $port_outputs] -startpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
proc middle {pin} {
    set early [arrival $pin min]
    set late [arrival $pin max]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2}
}
set worst_offset 0.0
set counted 0
foreach clock $clocks {
    set times {}
    set port_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set time [middle $pin]
        if {$time eq ""} continue
        dict set times [get_full_name $pin] $time
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend port_pins [get_full_name $pin] }
    }
    if {![dict size $times]} { error "no register of $clock has an arrival" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set offset 0.0
    set farthest ""
    foreach pin $port_pins {
        set gap [expr {abs([dict get $times $pin] - $mean)}]
        if {$gap >= $offset} { set offset $gap; set farthest $pin }
    }
    if {$clock eq $source} { puts [format "FIGURE mean_arrival_%s_%s_ps %.1f" $source $corner $mean] }
    incr counted [llength $port_pins]
    puts [format "%-9s mean %6.1f ps over %5d registers, %4d port registers, farthest %.1f ps (%s)" \
        $clock $mean [dict size $times] [llength $port_pins] $offset $farthest]
    set worst_offset [expr {max($worst_offset, $offset)}]
}
if {!$counted} { error "no port register found in mode $mode" }
puts [format "FIGURE port_offset_%s_%s_ps %.1f" $mode $corner $worst_offset]
verdict [expr {$worst_offset <= $limit}] [format "port registers in %s within %.1f ps of their mean, limit %.0f" $mode $worst_offset $limit]
puts [format "FIGURE port_offset_bound_%s_%s_ps %.1f" $mode $corner $grade_limit]
# In the functional modes the own limit is the tighter one at both grades, and sign-off's rule is
# held apart; in shift mode the limit is that rule.
if {$mode ne "shift"} {
    verdict [expr {$worst_offset <= $grade_limit}] [format "port registers in %s within %.1f ps of their mean, 5%% of %s's %.0f ps period is %.1f" \
        $mode $worst_offset $source $period $grade_limit]
}

# VERDICT
if {$failures} {
    puts "CLOCK TREE CHECK FAIL: $failures findings"
    exit 1
}
puts "CLOCK TREE CHECK PASS"
