# The clock switch, the test muxes and the forwarded clock's buffer are library cells placed by
# hand in the RTL. Repair must neither size, swap nor remove them, so that the switch keeps the
# form that its own testbench and the gating checks were written for.
set clock_unit [get_cells {u_clock_switch.* u_rf_clock_mux.* u_ring_clock_mux.* u_clock_out_buffer}]

# CORE CLOCK PATH
# The gates that both source clocks pass on their way to the core tree take the super-low
# threshold twin of the cell that the RTL names, as the insertion budget assumes: in the regular
# one these three cost about 30 ps more at SS. Function, size and pins stay the same.
set block [ord::get_db_block]
foreach name {u_clock_switch.u_full_gate u_clock_switch.u_eco_gate u_clock_switch.u_join u_clock_switch.u_root_mux.u_mux} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock path cell $name is missing" }
    set master_name [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    $inst swapMaster $master
}

set_dont_touch $clock_unit
puts "Clock unit: [llength $clock_unit] cells kept"

# REVISION TIES
# Each bit of the revision register has a pair of tie cells, of which one is open. Both are kept
# ahead of dead-logic removal, which would take the open one, and of tie repair, which would give
# the used one's load a new tie. Their nets stay whole, so that the read logic keeps its ties.
set ties [get_cells u_regs.u_revision_*.u_*]
if {[llength $ties] != 16} { error "[llength $ties] revision tie cells, not 16" }
set_dont_touch $ties
foreach tie $ties {
    foreach iterm [[$block findInst [get_full_name $tie]] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}
puts "Revision ties: [llength $ties] cells kept"
