set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set corner_x $::env(NOTCH_X)
set corner_y $::env(NOTCH_Y)
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# OUTLINE
# The IFFT engine takes the box's north-east part above the corner. With a rectilinear die
# the notch lies outside it. With a box die it is cut out of the rows, as far from the notch as
# the core keeps from the die's edge, and blocked for cells and for wires on every layer.
set die [$block getDieArea]
if {[expr {[$die dx] / double($dbu)}] != $width || [expr {[$die dy] / double($dbu)}] != $height} {
    error "die is [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um, not $width x $height"
}
set core [$block getCoreArea]
set margin [expr {[$core xMin] / double($dbu)}]
if {$::env(OUTLINE_SHAPE) eq "box"} {
    set row_end [dbu [expr {$corner_x - $margin}]]
    set row_top [dbu [expr {$corner_y - $margin}]]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} continue
        set site [$row getSite]
        set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
        incr cut
    }
    puts "Notch: $cut rows end at x = [expr {$corner_x - $margin}] um"

    create_blockage -region [list [expr {$corner_x - $margin}] [expr {$corner_y - $margin}] $width $height]
    # Wires are kept out from 0.1 um past the faces, so that the feed pins on the faces stand clear
    # of the blockage, as they do of the die's edge elsewhere.
    set clearance 0.1
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        odb::dbObstruction_create $block $layer [dbu [expr {$corner_x + $clearance}]] [dbu [expr {$corner_y + $clearance}]] \
            [dbu $width] [dbu $height]
    }
} else {
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength $points] < 6} { error "die outline has [llength $points] corners, not the six of the L" }
}

# SCAN
# Flops take their scan twins here, ahead of the taps and the supply grid, and keep their places
# in the netlist until the chains are stitched after the first global placement.
source [file join [file dirname [info script]] scripts scan_replace.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]
