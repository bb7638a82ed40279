# NR priority on the routed 1.0 database: new logic from the patched synthesis, placed in free sites,
# hold repaired, touched nets routed again and the block filled.

# DATABASE
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(ECO_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_HOME)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set log [open $::env(ECO_LOG) w]

# Register names keep the brackets of their bus bits escaped, as the netlist reader stores them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

# Unchanged cells keep their places: every cell placed now is locked while new ones are legalized.
set old_status {}
foreach inst [$block getInsts] {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
}

proc legalize_new_cells {} {
    set locked {}
    dict for {name status} $::old_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# PATCH
source $::env(ECO_PATCH)
set fill_masters {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { dict set fill_masters [[$inst getMaster] getName] 1 }
}
remove_fillers

set touched_nets {}
foreach entry $patch_nets {
    lassign $entry name driver pin
    set net [odb::dbNet_create $block $name]
    if {$driver eq "PORT"} {
        error "eco: the patch reads port $pin directly"
    } elseif {$driver ne ""} {
        # An old output that drove nothing so far, such as a macro's unused data bit, gets this net;
        # one that drives a net already passes that net on instead.
        set iterm [find_pin [find_inst $driver] $pin]
        if {[$iterm getNet] ne "NULL"} {
            odb::dbNet_destroy $net
            set net [$iterm getNet]
            set patch_alias($name) [$net getName]
        } else {
            $iterm connect $net
        }
    }
    lappend touched_nets [$net getName]
}

proc patch_net {name} {
    if {[info exists ::patch_alias($name)]} { set name $::patch_alias($name) }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# New registers are scan flops from the start: the scan twin of the flop that synthesis chose.
set new_cells {}
foreach entry $patch_registers {
    lassign $entry name master
    regsub {^DFFHQN} $master SDFH scan_master
    odb::dbInst_create $block [find_master $scan_master] [db_name $name]
    lappend new_cells [db_name $name]
}
foreach entry $patch_cells {
    lassign $entry name master
    odb::dbInst_create $block [find_master $master] $name
    lappend new_cells $name
}
foreach entry $patch_pins {
    lassign $entry inst pin net
    set net [patch_net $net]
    [find_pin [find_inst $inst] $pin] connect $net
    lappend touched_nets [$net getName]
}

# ENDPOINTS
# Each changed endpoint leaves its old net for the patch's.
set released_nets {}
foreach entry $patch_endpoints {
    lassign $entry inst pin net
    set iterm [find_pin [find_inst $inst] $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net]
    lappend released_nets [$old getName]
    lappend touched_nets [$old getName] [patch_net $net]
    puts $log "endpoint $inst/$pin: [$old getName] -> [[patch_net $net] getName]"
}

# DEAD GATES
# Gates of the old cones that now drive nothing are removed, back to the first gate with another load.
proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

set removed {}
set pending $released_nets
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$driver isDoNotTouch]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed [list [$driver getName] [$master getName]]
    puts $log "removed [$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
    lappend touched_nets {*}$inputs
}

# CLOCK AND SCAN ENABLE
# Each new register takes the clock net, scan enable net and place of the register that is loaded
# with it in the same cycle.
set siblings {
    {u_context.config_entry0[49]$_DFFE_PP_} {u_context.config_entry0[48]$_DFFE_PP_}
    {u_context.config_entry1[49]$_DFFE_PP_} {u_context.config_entry1[48]$_DFFE_PP_}
    {u_merge.nr_priority_held$_DFFE_PP_} {u_merge.lte_gain_held[0]$_DFFE_PP_}
}
foreach entry $patch_registers {
    set name [lindex $entry 0]
    if {![dict exists $siblings $name]} { error "eco: no sibling register for $name" }
    set inst [find_inst $name]
    set sibling [find_inst [dict get $siblings $name]]
    foreach pin {CLK SE} {
        set net [[find_pin $sibling $pin] getNet]
        [find_pin $inst $pin] connect $net
        lappend touched_nets [$net getName]
    }
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# The chains hold 652 flops each, so each new register goes into a chain of its own, ahead of the
# nearest flop whose predecessor is a rising-edge core flop and no synchronizer's first stage. The
# insertions are written out for the chain list of the new netlist.
set chain_lines {}
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend chain_lines $line
}
close $chain_file

set used_chains {}
set insertions [open $::env(ECO_INSERTIONS) w]
foreach entry $patch_registers {
    set name [lindex $entry 0]
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    set previous ""
    foreach line $chain_lines {
        lassign $line chain position kind instance tree edge
        set candidate [list $chain $kind $instance $tree $edge]
        if {$previous ne "" && [lindex $previous 0] == $chain && $chain ni $used_chains
                && $kind eq "flop" && $tree eq "core" && $edge eq "rise"
                && [lindex $previous 1] eq "flop" && [lindex $previous 3] eq "core" && [lindex $previous 4] eq "rise"
                && ![regexp {sync_stage1_reg|_sync1} [lindex $previous 2]]} {
            lassign [[find_inst $instance] getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $instance]
            }
        }
        set previous $candidate
    }
    if {$best eq ""} { error "eco: no chain place for $name" }
    lassign $best distance chain next
    lappend used_chains $chain
    set next_pin [find_pin [find_inst $next] SI]
    set scan_net [$next_pin getNet]
    $next_pin disconnect
    [find_pin $inst SI] connect $scan_net
    set output [[find_pin $inst QN] getNet]
    $next_pin connect $output
    lappend touched_nets [$scan_net getName] [$output getName]
    puts $insertions "$chain $next $name"
    puts $log "scan: $name into chain $chain ahead of $next, [format %.1f [expr {$distance / 1000.0}]] um away"
}
close $insertions

# PLACEMENT
# New logic starts at the mean place of the placed cells it connects to, old ones first, and is
# legalized into the free sites around it; every other cell is locked meanwhile and keeps its place.
proc neighbour_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                lassign [$neighbour getLocation] nx ny
                incr sum_x $nx
                incr sum_y $ny
                incr count
            }
        }
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced {}
foreach name $new_cells {
    if {[[find_inst $name] getPlacementStatus] eq "NONE"} { lappend unplaced $name }
}
while {[llength $unplaced] > 0} {
    set left {}
    foreach name $unplaced {
        set inst [find_inst $name]
        set centre [neighbour_centre $inst]
        if {$centre eq ""} { lappend left $name; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $unplaced]} { error "eco: $left touch no placed cell" }
    set unplaced $left
}

legalize_new_cells
check_placement -verbose
foreach name $new_cells {
    set inst [find_inst $name]
    puts $log "placed $name [[$inst getMaster] getName] at [$inst getLocation]"
}
global_connect

# ROUTING
# Only the touched nets lose their wires; the router loads every other wire as it stands.
proc route_touched {names} {
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
    if {[file size $::env(ECO_DRC)] > 0} { error "eco: the router left violations, see $::env(ECO_DRC)" }
}

route_touched $touched_nets

# HOLD
# The endpoints of every touched net are held to the flow's hold margin at both corners on extracted
# wires. A miss gets a hold buffer ahead of the pin, and the nets around it are routed again.
set hold_margin $::env(ECO_HOLD_MARGIN)
proc sta_pin {name} {
    return [get_pins [db_name $name]]
}

proc worst_slack {pin side corner} {
    set worst ""
    foreach path [find_timing_paths -to [sta_pin $pin] -path_delay $side -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc touched_endpoints {names} {
    set pins {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
                && ([$master isSequential] || [string match ICG* [$master getName]])} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [lsort -unique $pins]
}

define_process_corner -ext_model_index 0 X
for {set round 1} {1} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_HOME)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
    set misses {}
    foreach pin [touched_endpoints $touched_nets] {
        foreach corner {slow fast} {
            set slack [worst_slack $pin min $corner]
            if {$slack eq ""} continue
            puts $log [format "hold round %d %s %s %.1f" $round $corner $pin $slack]
            if {$slack < $hold_margin} { lappend misses $pin }
        }
    }
    set misses [lsort -unique $misses]
    if {[llength $misses] == 0} break
    if {$round > 3} { error "eco: hold still missed at $misses" }
    foreach pin $misses {
        set net [get_nets -of_objects [sta_pin $pin]]
        set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [sta_pin $pin] \
            -buffer_name eco_nrp_hold -net_name eco_nrp_hold_net]
        lappend new_cells [get_full_name $buffer]
        lappend touched_nets [get_full_name $net] [get_full_name [get_nets -of_objects [sta_pin $pin]]]
        puts $log "hold buffer [get_full_name $buffer] ahead of $pin"
    }
    legalize_new_cells
    global_connect
    route_touched $touched_nets
}

# SETUP
foreach pin [touched_endpoints $touched_nets] {
    set slack [worst_slack $pin max slow]
    if {$slack ne ""} { puts $log [format "setup slow %s %.1f" $pin $slack] }
}

# FILL
# The rows are filled again with the masters of the 1.0 fill.
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose

set new_count 0
foreach name $new_cells { if {[$block findInst $name] ne "NULL"} { incr new_count } }
puts $log "FIGURE eco_new_cells $new_count"
puts $log "FIGURE eco_removed_cells [llength $removed]"
puts $log "FIGURE eco_touched_nets [llength [lsort -unique $touched_nets]]"
close $log

write_db $::env(ECO_RESULT_DB)
write_def $::env(ECO_RESULT_DEF)
