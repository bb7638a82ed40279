# DATABASE
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(ECO_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_HOME)/setRC.tcl
source $::env(ECO_ROUTING_TCL)
set block [ord::get_db_block]
set log [open $::env(ECO_LOG) w]
set used [open $::env(ECO_USED_SPARES) w]
set touched_nets {}
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Register names keep the brackets of their bus bits escaped, as the netlist reader stores them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

# A spare taken into the logic, with what it does there.
proc use {inst function} {
    if {![string match spare_* $inst]} { error "eco: $inst is no spare cell" }
    [find_inst $inst] setDoNotTouch 0
    puts $::used [format "%-18s %s" $inst $function]
}

# One pin moved onto a net: the pin leaves its old net, and both nets are routed again.
proc wire {inst pin name} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst has no pin $pin" }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    set old [$iterm getNet]
    # Group ties and revision ties are dont_touch nets, released only for the edit itself.
    set kept {}
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend kept $other
        }
    }
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    foreach other $kept { $other setDoNotTouch 1 }
    lappend ::touched_nets $name
    puts $::log "wire $inst/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $name"
}

global_route -start_incremental

# COUNT_HOLD REGISTER
# The spare flop takes the clock net and scan enable net of the CONTROL mode register, which shares
# its write enable, and goes into chain 9 right behind that register. Its next state follows the
# mode register's: the load enable net already holds the core reset.
use spare_06_flop "COUNT_HOLD register (clock and scan enable of u_regs.control_eco, chain 9 behind it)"
wire spare_06_flop CLK clknet_leaf_137__11275_
wire spare_06_flop SE net1791
wire spare_06_flop SI _10312_
wire spare_06_flop QN eco_count_hold_n
wire {u_regs.counter[6].value[8]$_DFF_P_} SI eco_count_hold_n
set insertions [open $::env(ECO_INSERTIONS) w]
puts $insertions {9 u_regs.counter[6].value[8]$_DFF_P_ spare_06_flop}
close $insertions

use spare_06_nand2_1 "COUNT_HOLD next state: written bit 1 and not reset, inverted"
wire spare_06_nand2_1 A _14767_
wire spare_06_nand2_1 B net2041
wire spare_06_nand2_1 Y eco_hold_data_n

use spare_06_oai22_1 "COUNT_HOLD next state: written value when the load enable is set, else held"
wire spare_06_oai22_1 A1 _32184_
wire spare_06_oai22_1 A2 eco_hold_data_n
wire spare_06_oai22_1 B1 _32183_
wire spare_06_oai22_1 B2 eco_count_hold_n
wire spare_06_oai22_1 Y eco_hold_next
wire spare_06_flop D eco_hold_next

# EVENT REGISTERS
# The event registers already load 0 in reset. Their reset input becomes reset or hold, so a held
# cycle's events never reach a counter.
use spare_06_nand2_2 "event register block: reset or COUNT_HOLD"
wire spare_06_nand2_2 A net2041
wire spare_06_nand2_2 B eco_count_hold_n
wire spare_06_nand2_2 Y eco_count_block

use spare_06_inv_1 "event register enable: neither reset nor COUNT_HOLD"
wire spare_06_inv_1 A eco_count_block
wire spare_06_inv_1 Y eco_count_enable

wire _35654_ B eco_count_block
wire _35655_ B eco_count_block
wire _35656_ B eco_count_block
wire _35657_ B eco_count_block
wire _35662_ B eco_count_block
wire _52229_ B eco_count_block
wire _35660_ A1 eco_count_enable
wire _35660_ B1 eco_count_enable
wire _35661_ C eco_count_enable

# READ PATH
# A CONTROL read in the execute cycle returns the hold bit in bit 1. The answer register's new
# value there is 0 for every other source, so the bit is ORed in ahead of its load mux.
use spare_09_nand2_1 "CONTROL read select: read_select bit 1 or 2"
wire spare_09_nand2_1 A _00432_
wire spare_09_nand2_1 B _00433_
wire spare_09_nand2_1 Y eco_select_high

use spare_09_nand2_2 "CONTROL read select: read_select bit 3 or not bit 0"
wire spare_09_nand2_2 A _00434_
wire spare_09_nand2_2 B _13036_
wire spare_09_nand2_2 Y eco_select_low

use spare_09_nor2_1 "CONTROL read select: read_select is 1"
wire spare_09_nor2_1 A eco_select_high
wire spare_09_nor2_1 B eco_select_low
wire spare_09_nor2_1 Y eco_select_control

use spare_00_nand2_1 "CONTROL read in the execute cycle, inverted"
wire spare_00_nand2_1 A eco_select_control
wire spare_00_nand2_1 B _13059_
wire spare_00_nand2_1 Y eco_read_control_n

use spare_06_nor2_1 "read data bit 1: COUNT_HOLD on a CONTROL read"
wire spare_06_nor2_1 A eco_read_control_n
wire spare_06_nor2_1 B eco_count_hold_n
wire spare_06_nor2_1 Y eco_read_hold

use spare_09_inv_1 "read data bit 1: new value of the other sources"
wire spare_09_inv_1 A _13095_
wire spare_09_inv_1 Y eco_read_value

use spare_09_nor2_2 "read data bit 1: new value with COUNT_HOLD, inverted"
wire spare_09_nor2_2 A eco_read_value
wire spare_09_nor2_2 B eco_read_hold
wire spare_09_nor2_2 Y eco_read_value_n
wire _34273_ B1 eco_read_value_n

# REVISION
# Bit 0 reads 1: its load moves from the low tie to the high tie of the same pair.
wire _34233_ B _32452_

# ROUTING
# Only the touched nets lose their wires. Every cell keeps its master, place and orientation.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
set violations [expr {[file exists $::env(ECO_DRC)] ? [file size $::env(ECO_DRC)] : 0}]
if {$violations > 0} { error "eco: the router left violations, see $::env(ECO_DRC)" }

# CELLS
set changed 0
foreach entry $start_cells {
    lassign $entry name master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
            || [$inst getOrient] ne $orient} {
        puts $log "changed cell $name"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [llength $start_cells]} {
    error "eco: $changed cells changed, [llength [$block getInsts]] cells against [llength $start_cells]"
}
# ENDPOINTS
# Register inputs reached from the touched nets through at most four gates, whose slack the
# reports give at every mode and corner.
set endpoints {}
set front [lsort -unique $touched_nets]
set seen {}
for {set depth 0} {$depth <= 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach name $front {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $seen $name]} continue
        dict set seen $name 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
                if {$pin ne "CLK"} { lappend endpoints "[string map {\\[ [ \\] ]} [$inst getName]]/$pin" }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [[$output getNet] getName] }
            }
        }
    }
    set front $next
}
set endpoint_file [open $::env(ECO_ENDPOINTS) w]
puts $endpoint_file [join [lsort -unique $endpoints] "\n"]
close $endpoint_file
puts $log "FIGURE eco_touched_nets [llength [lsort -unique $touched_nets]]"
close $log
close $used
write_db $::env(ECO_RESULT_DB)
