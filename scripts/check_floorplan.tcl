# Holds a layout and the flow's settings to the floorplan plan. Run from the project's root as
#   CHECK_DEF=LAYOUT.def openroad -exit scripts/check_floorplan.tcl
# On the floorplan, whose cells are not placed yet, it also holds the start utilization.

# SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {OUTLINE_SHAPE OUTLINE_WIDTH OUTLINE_HEIGHT NOTCH_X NOTCH_Y FEED_PIN_GAP MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} { error "flow/config.mk sets no $name" }
    set $name [dict get $settings $name]
}

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc pass {text} { puts "pass $text" }
proc near {a b {within 0.01}} { expr {abs($a - $b) <= $within} }

# Target figures of the plan.
set aspect 1.6
set start_utilization 54.0
set utilization_margin 1.5
set feed_reach 30.0
set keep_out 1.08
set least_channel 14.0

if {$MAX_ROUTING_LAYER eq "M7" && $MIN_ROUTING_LAYER in {M1 M2}} {
    pass "signal routing $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
} else {
    fail "signal routing $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, not within M1 to M7"
}

# The clock pins sit where the far corners of both arms are equally distant.
set clock_anchor [expr {($OUTLINE_WIDTH - 2 * $OUTLINE_HEIGHT / 3) / 2}]

# LAYOUTS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc physical {inst} { regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName] }

# OUTLINE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {[near $width $OUTLINE_WIDTH] && [near $height $OUTLINE_HEIGHT] && [near [expr {$width / $height}] $aspect 0.01]} {
    pass "box $width x $height um"
} else {
    fail "box $width x $height um against $OUTLINE_WIDTH x $OUTLINE_HEIGHT at $aspect to 1"
}
if {![near $NOTCH_X [expr {$width / 2}] 0.06] || ![near $NOTCH_Y [expr {$height / 3}] 0.3]} {
    fail "notch corner ($NOTCH_X, $NOTCH_Y) is not at half the width and a third of the height"
}
if {$OUTLINE_SHAPE eq "polygon"} {
    set points [[$block getDieAreaPolygon] getPoints]
    set outline {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [list [microns [$point getX]] [microns [$point getY]]]
    }
    if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
    set expected [list {0 0} [list $width 0] [list $width $NOTCH_Y] [list $NOTCH_X $NOTCH_Y] [list $NOTCH_X $height] [list 0 $height]]
    set found 0
    foreach point $expected {
        foreach corner $outline {
            if {[near [lindex $point 0] [lindex $corner 0]] && [near [lindex $point 1] [lindex $corner 1]]} { incr found; break }
        }
    }
    if {$found == 6 && [llength $outline] == 6} { pass "L outline" } else { fail "die outline $outline is not the L" }
} else {
    # Box die: the notch must be closed to cells on a placement blockage and to wires on every
    # routing layer, and hold no row.
    proc covers {box} {
        global NOTCH_X NOTCH_Y width height
        expr {[microns [$box xMin]] <= $NOTCH_X + 0.2 && [microns [$box yMin]] <= $NOTCH_Y + 0.2 &&
              [microns [$box xMax]] >= $width - 0.001 && [microns [$box yMax]] >= $height - 0.001}
    }
    set blocked 0
    foreach blockage [$block getBlockages] { if {[covers [$blockage getBBox]]} { set blocked 1 } }
    if {$blocked} { pass "notch blocked for cells" } else { fail "no placement blockage covers the notch" }
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set closed 0
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers [$obstruction getBBox]]} { set closed 1 }
        }
        if {!$closed} { lappend open [$layer getName] }
    }
    if {[llength $open]} { fail "notch open to wires on [join $open {, }]" } else { pass "notch blocked for wires on every routing layer" }
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box xMax]] > $NOTCH_X && [microns [$box yMax]] > $NOTCH_Y} { incr rows }
    }
    if {$rows} { fail "$rows rows reach into the notch" } else { pass "no row in the notch" }
}

# START UTILIZATION
# Cells and macros over the L's core, on the floorplan only.
set core [$block getCoreArea]
set margin [expr {[microns [$core xMin]] - 0}]
set l_core [expr {([microns [$core dx]] * [microns [$core dy]]) - ([microns [$core xMax]] - ($NOTCH_X - $margin)) * ([microns [$core yMax]] - ($NOTCH_Y - $margin))}]
set area 0
set placed 0
set logic_cells 0
set spare_cells 0
set spare_area 0
set spare_groups {}
foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
        dict set spare_groups $group 1
        continue
    }
    set area [expr {$area + $cell_area}]
    if {![$master isBlock]} { incr logic_cells }
    if {![$master isBlock] && [$inst isPlaced]} { incr placed }
}

# SPARE CELLS
# The spares' share is given apart from the logic's. On the floorplan their sites are still
# placement blockages of one row and one group's width; later they are the spare_* cells.
if {![dict exists $settings SPARE_GROUP]} { error "flow/config.mk sets no SPARE_GROUP" }
set group_width 0
set group_area 0
foreach name [dict get $settings SPARE_GROUP] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set groups [dict size $spare_groups]
set source cells
if {!$spare_cells} {
    set row_box [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] - [$box xMin] == $group_width && [$box yMax] - [$box yMin] == $row_height} {
            incr groups
        }
    }
    set spare_cells [expr {$groups * [llength [dict get $settings SPARE_GROUP]]}]
    set spare_area [expr {$groups * $group_area}]
    set source "reserved sites"
}
set spare_share [expr {$logic_cells ? 100.0 * $spare_cells / $logic_cells : 0}]
set spare_points [expr {100.0 * $spare_area / $l_core}]
set spare_text [format "%d spare groups (%s), %d cells, %.2f%% of the %d logic cells, %.0f um2 or %.2f points of the L" \
    $groups $source $spare_cells $spare_share $logic_cells $spare_area $spare_points]
if {$spare_share >= 0.5 && $spare_share <= 2.0} { pass $spare_text } else { fail "$spare_text, not about 1%" }

set utilization [expr {100.0 * $area / $l_core}]
if {$placed} {
    puts [format "note utilization of the L %.1f%% after placement and repair, %.1f%% with the spares" $utilization \
        [expr {$utilization + $spare_points}]]
} elseif {abs($utilization - $start_utilization) <= $utilization_margin} {
    pass [format "start utilization of the L %.1f%% (%.0f of %.0f um2), %.1f%% with the spare sites" $utilization $area \
        $l_core [expr {$utilization + $spare_points}]]
} else {
    fail [format "start utilization of the L %.1f%%, not %.1f%%" $utilization $start_utilization]
}

# Pins by side. On an L die the feed pins end the obstruction's spacing short of the notch faces.
set before [llength $failures]
set face_gap [expr {$OUTLINE_SHAPE eq "polygon" ? $FEED_PIN_GAP : 0}]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set on_west [expr {[microns [$box xMin]] < 0.001}]
    set on_south [expr {[microns [$box yMin]] < 0.001}]
    set on_notch_west [expr {[near [microns [$box xMax]] [expr {$NOTCH_X - $face_gap}] 0.001] && $y >= $NOTCH_Y && $y <= $NOTCH_Y + $feed_reach}]
    set on_notch_south [expr {[near [microns [$box yMax]] [expr {$NOTCH_Y - $face_gap}] 0.001] && $x >= $NOTCH_X && $x <= $NOTCH_X + $feed_reach}]
    if {[string match lte_* $name]} {
        if {!$on_west || $y < $height / 2} { fail "$name at ($x, $y) is not on the north half of the west edge" }
        lappend lte_y $y
    } elseif {[string match nr_* $name]} {
        if {!$on_west || $y > $height / 2} { fail "$name at ($x, $y) is not on the south half of the west edge" }
    } elseif {[string match ifft_* $name]} {
        if {!$on_notch_west && !$on_notch_south} { fail "$name at ($x, $y) is not on the notch within $feed_reach um of its corner" }
    } else {
        if {!$on_south || abs($x - $clock_anchor) > 25} { fail "$name at ($x, $y) is not on the south edge near x = $clock_anchor um" }
        if {[string match clk_* $name] && abs($x - $clock_anchor) > 5} { fail "clock $name at x = $x um is not within 5 um of $clock_anchor" }
    }
}
if {[llength $failures] == $before} { pass "every pin on its side" }

# Macros: orientation, arm, channel and keep-out.
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { fail "[$inst getName] is turned ($orient), so its M4 pins leave the pin edge upright" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
    set box [$inst getBBox]
    set llx [microns [$box xMin]]; set lly [microns [$box yMin]]; set urx [microns [$box xMax]]; set ury [microns [$box yMax]]
    if {$llx < 0 || $lly < 0 || $urx > $width || $ury > $height || ($urx > $NOTCH_X && $ury > $NOTCH_Y)} {
        fail "[$inst getName] lies outside the L"
    }
    # Every signal pin is an M4 bar on the pin edge and must sit on an M4 track (pitch 0.048, offset 0.012).
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set centre [expr {([microns [$pin yMin]] + [microns [$pin yMax]]) / 2}]
        set steps [expr {($centre - 0.012) / 0.048}]
        if {abs($steps - round($steps)) > 0.01} { incr off_track }
    }
    if {$off_track} { fail "[$inst getName] ($orient) has $off_track pins off the M4 tracks" }
    if {$master eq "fakeram_256x64"} {
        lappend banks [list [$inst getName] $llx $lly $urx $ury [expr {$orient in {R0 MX} ? "west" : "east"}]]
    } elseif {$urx > $NOTCH_X} {
        fail "the context table [$inst getName] is not in the west arm"
    }
}
set west_arm 0
set south_arm 0
foreach bank $banks {
    lassign $bank name llx lly urx ury side
    # West arm: beside the notch's west face, reaching above the corner. South arm: the bottom row,
    # below the notch's south face, its west end at most one bank and channel short of the corner.
    if {$urx <= $NOTCH_X && $ury > $NOTCH_Y} {
        incr west_arm
    } elseif {$ury < $NOTCH_Y && $llx >= $NOTCH_X - 16.72 - $least_channel - 2 * $keep_out} {
        incr south_arm
    }
    # The bank across the channel must face back, with at least a tapped row's width between them.
    set partner ""
    foreach other $banks {
        lassign $other other_name other_llx other_lly other_urx other_ury other_side
        if {$other_name eq $name || $other_lly >= $ury || $other_ury <= $lly} continue
        if {$side eq "west" && $other_urx <= $llx && ($partner eq "" || $other_urx > [lindex $partner 3])} { set partner $other }
        if {$side eq "east" && $other_llx >= $urx && ($partner eq "" || $other_llx < [lindex $partner 1])} { set partner $other }
    }
    if {$partner eq ""} { fail "$name faces no bank across a channel"; continue }
    set gap [expr {$side eq "west" ? $llx - [lindex $partner 3] : [lindex $partner 1] - $urx}]
    if {[lindex $partner 5] eq $side} { fail "$name faces the back of [lindex $partner 0]" }
    if {$gap < $least_channel + 2 * $keep_out} { fail [format "%s has a channel of %.2f um" $name $gap] }
}
if {[llength $banks] == 12 && $west_arm == 6 && $south_arm == 6} {
    pass "12 banks: 6 in the west arm, 6 in the south arm, in facing pairs"
} else {
    fail "[llength $banks] banks, $west_arm in the west arm and $south_arm in the south arm"
}

# Keep-outs: no cell within the keep-out of a macro, and none outside the L.
set crowded 0
set outside 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set llx [microns [$box xMin]]; set lly [microns [$box yMin]]; set urx [microns [$box xMax]]; set ury [microns [$box yMax]]
    if {$urx > $NOTCH_X + 0.001 && $ury > $NOTCH_Y + 0.001} { incr outside }
    foreach macro $macros {
        set m [$macro getBBox]
        if {$urx > [microns [$m xMin]] - $keep_out + 0.001 && $llx < [microns [$m xMax]] + $keep_out - 0.001 &&
            $ury > [microns [$m yMin]] - $keep_out + 0.001 && $lly < [microns [$m yMax]] + $keep_out - 0.001} {
            incr crowded
            break
        }
    }
}
if {$outside} { fail "$outside cells lie in the notch" } else { pass "no cell in the notch" }
if {$crowded} { fail "$crowded cells lie within $keep_out um of a macro" } else { pass "macro keep-outs clear" }

# Supply straps stay out of the notch.
set strays 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[microns [$shape xMax]] > $NOTCH_X + 0.001 && [microns [$shape yMax]] > $NOTCH_Y + 0.001} { incr strays }
        }
    }
}
if {$strays} { fail "$strays supply shapes lie in the notch" } else { pass "no supply shape in the notch" }

# VERDICT
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
