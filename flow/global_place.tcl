set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK UNIT
# The placer pulls the switch towards the mode logic, 25 to 40 um into the die, which costs the
# core tree a port buffer and that much wire twice. The unit is packed into the bottom rows
# around the clock pins instead, with the core clock's gates nearest to them; legalization finds
# the final sites.
set unit_order {u_clock_switch.u_full_gate u_clock_switch.u_eco_gate u_clock_switch.u_join \
    u_clock_switch.u_root_mux.u_mux u_clock_switch.u_root_mux.u_select_inv u_clock_out_buffer}
set unit {}
foreach name $unit_order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock unit cell $name is missing" }
    lappend unit $inst
}
foreach inst [$block getInsts] {
    if {[regexp {^(u_clock_switch|u_rf_clock_mux|u_ring_clock_mux)\.} [$inst getName]] && [$inst getName] ni $unit_order} {
        lappend unit $inst
    }
}

set pin_box [[lindex [[$block findBTerm clk_full] getBPins] 0] getBBox]
set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $centre && [$box xMax] >= $centre} { lappend rows [list [$box yMin] $row] }
}
set rows [lmap pair [lsort -integer -index 0 $rows] { lindex $pair 1 }]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_width [expr {round(8.0 * $dbu)}]

set row_index 0
set used 0
set line {}
proc place_line {line row centre site_width} {
    set width 0
    foreach inst $line { incr width [[$inst getMaster] getWidth] }
    set x [expr {(($centre - $width / 2) / $site_width) * $site_width}]
    lassign [$row getOrigin] origin_x y
    foreach inst $line {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}
foreach inst $unit {
    set width [[$inst getMaster] getWidth]
    if {$used + $width > $row_width && [llength $line]} {
        place_line $line [lindex $rows $row_index] $centre $site_width
        incr row_index
        set used 0
        set line {}
    }
    lappend line $inst
    incr used $width
}
place_line $line [lindex $rows $row_index] $centre $site_width
puts "Clock unit: [llength $unit] cells in [expr {$row_index + 1}] rows at x = [expr {$centre / double($dbu)}] um"

# SCAN CHAINS
source [file join [file dirname [info script]] scripts scan_stitch.tcl]

# SPARE CELLS
source [file join [file dirname [info script]] scripts spare_cells.tcl]

# REVISION TIES
# The revision register's tie pairs go beside the ring registers as one fixed strip, the open
# ties too, which no net pulls there. They are kept cells from the floorplan on.
set ties {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
        set inst [$block findInst u_regs.u_revision_${bit}.u_${side}]
        if {$inst eq "NULL"} { error "revision tie u_regs.u_revision_${bit}.u_${side} is missing" }
        lappend ties $inst
    }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || [string match u_regs.u_revision_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set width 0
foreach inst $ties { incr width [[$inst getMaster] getWidth] }
source [file join [file dirname [info script]] scripts strips.tcl]
strips_init $block
set strip [strips_find $centre_x $centre_y $width [expr {round(20 * $dbu)}]]
if {![llength $strip]} { error "no free strip for the revision ties near the ring registers" }
lassign $strip x y orient
foreach inst $ties {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend record [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] $orient]
    incr x [[$inst getMaster] getWidth]
}
puts [format "Revision ties: 16 cells at (%.2f, %.2f) um, the ring registers' median at (%.2f, %.2f) um" \
    [expr {[lindex $strip 0] / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}]]

# The places given here, against which the final layout is checked.
if {[info exists ::env(RESULTS_DIR)]} {
    set record_file [open $::env(RESULTS_DIR)/fixed_cells.txt w]
    puts $record_file "# instance cell x y orient"
    puts $record_file [join $record \n]
    close $record_file
}

# TEST PORT BUFFERS
# The port buffers went in before the chains reached the scan ports, and test_mode, which only
# selects clocks, got none, so these get theirs now, each beside its pin. They are kept, so that no
# repair trades them for inverters at the port.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(scan_(in|out|en)|test_mode)} $name]} continue
    set net [$term getNet]
    if {$net eq "NULL"} { error "test port $name is not connected" }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered} continue
    # The port keeps its net, and so its name; the cells behind it move to a new inner net, as
    # the flow's own port buffering does.
    set label [regsub -all {[][]} $name _]
    set inside [odb::dbNet_create $block ${label}_buffered]
    set buffer [odb::dbInst_create $block $port_buffer ${label}port_buffer]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inside
        $cell setDoNotTouch $kept
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inside
    } else {
        [$buffer findITerm A] connect $inside
        [$buffer findITerm Y] connect $net
    }
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
puts "Test ports: $added buffers added"
# The new buffers take their supplies now, so that every placed stage has them.
global_connect

