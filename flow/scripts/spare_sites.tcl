# SPARE SITES
# Each spare group is one strip of cells in a row. Its site is held by a placement blockage of
# exactly the strip's size until the cells go in after the scan stitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] strips.tcl]

set group_width 0
foreach name $::env(SPARE_GROUP) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the library" }
    incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set margin [$core xMin]
set notch_x [expr {round($::env(NOTCH_X) * $dbu) - $margin}]
set notch_y [expr {round($::env(NOTCH_Y) * $dbu) - $margin}]

# TARGETS
# A square grid over the L's core, then four points at a quarter pitch around each unit.
set targets {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {$x < $notch_x || $y < $notch_y} { lappend targets [list grid $x $y] }
    }
}
foreach {unit unit_x unit_y} $::env(SPARE_UNITS) {
    foreach {step_x step_y} {-1 -1 1 -1 -1 1 1 1} {
        lappend targets [list $unit [expr {round($unit_x * $dbu) + $step_x * $pitch / 4}] \
            [expr {round($unit_y * $dbu) + $step_y * $pitch / 4}]]
    }
}

# RESERVATION
# A point over a macro or a tap takes the nearest free strip within half a pitch, or none.
strips_init $block
set reserved [dict create]
set missed {}
foreach target $targets {
    lassign $target kind x y
    set strip [strips_find $x $y $group_width [expr {$pitch / 2}]]
    if {![llength $strip]} {
        lappend missed "$kind ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        continue
    }
    lassign $strip strip_x strip_y
    set blockage [create_blockage -region [list [expr {$strip_x / double($dbu)}] [expr {$strip_y / double($dbu)}] \
        [expr {($strip_x + $group_width) / double($dbu)}] [expr {($strip_y + $row_height) / double($dbu)}]]]
    strips_take [$blockage getBBox]
    dict incr reserved $kind
}
puts "Spare sites: [tcl::mathop::+ {*}[dict values $reserved]] groups of [llength $::env(SPARE_GROUP)] cells,\
    [expr {$group_width / double($dbu)}] um wide ([join [lmap {kind count} $reserved {string cat "$kind $count"}] {, }])"
foreach point $missed { puts "Spare sites: no free strip near $point" }
