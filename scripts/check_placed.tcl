# Holds a placed layout to the rules that must hold before routing: every supply pin on its
# supply, macros legal, cells legal, and in the given mode no constraint that matches nothing and
# no unconstrained endpoint. Run from the project's root as
#   CHECK_DEF=LAYOUT.def CHECK_MODE=full openroad -exit scripts/check_placed.tcl

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }

# LAYOUT AND LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach flavour {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
        if {[string match *FAKE* $library]} continue
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open_supplies} { fail "$open_supplies supply pins off their supply" } else { pass "every supply pin on its supply" }

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "$name at ($x, $y) is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { fail "$name has orientation [$inst getOrient]" }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 13} { fail "[llength $macros] macros, not 13" }
if {!$overlaps} { pass "[llength $macros] macros, none overlapping" }

# CELLS
if {[catch {check_placement -verbose} message]} {
    fail "illegal cell placement: $message"
} else {
    pass "cell placement legal"
}

# CONSTRAINTS
# Every query of the mode's constraints must find something.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::original_$query $query
}
if {[llength $unmatched]} {
    foreach query $unmatched { fail "in $mode, nothing matches: $query" }
} else {
    pass "every constraint query of $mode matches"
}

# SWITCH SIDES
# A functional mode holds the idle side at its gate input and its enable flop output and leaves the
# active side live. The layout constraints leave both sides live, so that both trees and both
# sides' paths are built and repaired.
set sides {full eco}
array set live {}
if {$mode eq "full"} { array set live {full 1 eco 0} }
if {$mode eq "eco"} { array set live {full 0 eco 1} }
if {$mode eq "layout"} { array set live {full 1 eco 1} }
if {[array size live]} {
    set held_wrong 0
    foreach side $sides {
        foreach pin [list u_clock_switch.u_${side}_gate/B u_clock_switch.u_${side}_enable/QN] {
            set value [sta::pin_sim_logic_value [get_pins $pin]]
            set expected [expr {$live($side) ? "X" : "0"}]
            if {$value ne $expected} {
                fail "in $mode, $pin is $value, not [expr {$live($side) ? "live" : "held at 0"}]"
                incr held_wrong
            }
        }
    }
    if {!$held_wrong} {
        pass "switch sides in $mode: [join [lmap side $sides { expr {$live($side) ? "$side live" : "$side held at 0"} }] {, }]"
    }
}

source $platform/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# In shift mode scan_en holds every clock gate's test enable at 1, and OpenSTA then passes no
# rising edge through the gate, so the registers behind the gates show as unconstrained. Shift
# mode's endpoints are left to sign-off's early run, which CI makes on the same layout and which
# times those registers.
if {$mode eq "shift"} {
    puts "  note: unconstrained endpoints in shift mode are judged by sign-off's early run"
} elseif {$mode eq "layout"} {
    puts "  note: the layout constraints are checked for their queries and switch sides only"
} else {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]

    # A port that is itself the source of a clock (the forwarded core clock) is no data endpoint.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set endpoints {}
    set bounded 0
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} continue
        if {$endpoint in $clock_ports} {
            puts "  note: $endpoint is a clock source port, not a data endpoint"
            continue
        }
        # An endpoint reached only from an asynchronous port still has that port's maximum delay.
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} { set object [get_ports -quiet $endpoint] }
        if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
            incr bounded
            continue
        }
        lappend endpoints $endpoint
    }
    if {$bounded} { puts "  note: $bounded endpoints are reached only through a maximum delay from an asynchronous port" }
    if {[llength $endpoints]} {
        foreach endpoint [lrange $endpoints 0 19] { puts "  $endpoint" }
        fail "in $mode, [llength $endpoints] unconstrained endpoints"
    } else {
        pass "no unconstrained endpoint in $mode"
    }
}

if {[llength $failures]} {
    puts "CHECK FAIL ([llength $failures])"
    exit 1
}
puts "CHECK PASS"
