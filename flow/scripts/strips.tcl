# FREE STRIPS
# Finds room for a strip of cells in one row, clear of every fixed cell and of the strips already
# taken. Rows, sites and taken spans are kept in dbu, by the row's lower edge.
proc strips_init {block} {
    global strip_rows strip_taken
    set strip_rows {}
    set strip_taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend strip_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} continue
        strips_take [$inst getBBox]
    }
}

proc strips_take {box} {
    global strip_rows strip_taken
    foreach row $strip_rows {
        lassign $row y x_low x_high orient site height
        if {$y >= [$box yMax] || $y + $height <= [$box yMin] || $x_low >= [$box xMax] || $x_high <= [$box xMin]} continue
        dict lappend strip_taken $y [list [$box xMin] [$box xMax]]
    }
}

# Returns {x y orient} of the free strip whose middle is nearest to the target, within reach in
# x and in y, or nothing.
proc strips_find {target_x target_y width reach} {
    global strip_rows strip_taken
    set best {}
    foreach row $strip_rows {
        lassign $row y x_low x_high orient site height
        set dy [expr {abs($y + $height / 2 - $target_y)}]
        if {$dy > $reach || $x_low > $target_x + $reach || $x_high < $target_x - $reach} continue
        set spans {}
        if {[dict exists $strip_taken $y]} { set spans [lsort -integer -index 0 [dict get $strip_taken $y]] }
        set cursor $x_low
        set gaps {}
        foreach span $spans {
            lassign $span start end
            if {$start > $cursor} { lappend gaps [list $cursor [expr {min($start, $x_high)}]] }
            set cursor [expr {max($cursor, $end)}]
        }
        if {$cursor < $x_high} { lappend gaps [list $cursor $x_high] }
        foreach gap $gaps {
            lassign $gap start end
            set low [expr {$x_low + (($start - $x_low + $site - 1) / $site) * $site}]
            set high [expr {$x_low + (($end - $width - $x_low) / $site) * $site}]
            if {$high < $low} continue
            set wanted [expr {$x_low + round(double($target_x - $width / 2 - $x_low) / $site) * $site}]
            set x [expr {min(max($wanted, $low), $high)}]
            set dx [expr {abs($x + $width / 2 - $target_x)}]
            if {$dx > $reach} continue
            if {![llength $best] || $dx + $dy < [lindex $best 0]} { set best [list [expr {$dx + $dy}] $x $y $orient] }
        }
    }
    lrange $best 1 end
}
