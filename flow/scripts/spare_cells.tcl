# SPARE CELLS
# Every blockage that the floorplan left for a spare group, one row high and one group wide, takes
# its group now: a tie, then the gates and the flop, abutted in the order of SPARE_GROUP. Each
# input is on the group's tie and each output open. Gates and ties are kept from repair. The flop
# is not, because the tree builder stops on a kept flop, and its fixed place keeps it instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set masters {}
set group_width 0
foreach name $::env(SPARE_GROUP) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the library" }
    lappend masters $master
    incr group_width [$master getWidth]
}
if {![regexp {^TIE(LO|HI)} [[lindex $masters 0] getName]]} { error "a spare group must start with its tie cell" }
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

set sites {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box dx] != $group_width || [$box dy] != $row_height} continue
    lappend sites [list [$box yMin] [$box xMin] $blockage]
}
if {![llength $sites]} { error "spare_cells: the floorplan reserved no spare site" }

set record {}
set group 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
    lassign $site y x blockage
    set orient ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $group_width} { set orient [$row getOrient] }
    }
    if {$orient eq ""} { error "spare site at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies in no row" }
    odb::dbBlockage_destroy $blockage

    set prefix [format spare_%02d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_tied]
    set counts [dict create]
    foreach master $masters {
        regexp {^([A-Z]+[0-9]*)x} [$master getName] -> kind
        set kind [string tolower $kind]
        if {[regexp {^tie} $kind]} {
            set name ${prefix}_tie
        } elseif {[regexp {^sdf} $kind]} {
            set name ${prefix}_flop
        } else {
            dict incr counts $kind
            set name ${prefix}_${kind}_[dict get $counts $kind]
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            } elseif {[$iterm isOutputSignal] && [regexp {^tie} $kind]} {
                $iterm connect $tie_net
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {![regexp {^sdf} $kind]} { $inst setDoNotTouch 1 }
        lappend record [format "%s %s %.3f %.3f %s" $name [$master getName] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] $orient]
        incr x [$master getWidth]
    }
    $tie_net setDoNotTouch 1
    incr group
}
puts "Spare cells: $group groups, [expr {$group * [llength $masters]}] cells"
