set block [ord::get_db_block]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set corner_x $::env(NOTCH_X)
set corner_y $::env(NOTCH_Y)

# Horizontal pins on M4 and vertical pins on M5, each centred on a routing track (pitch 0.048,
# offset 0.012 on both layers).
proc on_track {value} { expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012} }

# Port names of a bus, highest bit first, or a single port.
proc bus {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$term getName] -> index]} {
            lappend bits [list $index [$term getName]]
        } elseif {[$term getName] eq $name} {
            return [list $name]
        }
    }
    if {![llength $bits]} { error "no port $name" }
    lmap pair [lsort -integer -decreasing -index 0 $bits] { lindex $pair 1 }
}
proc ports {args} { concat {*}[lmap name $args { bus $name }] }

# Pins in a row: along y on a vertical edge, along x on a horizontal one. A positive depth points
# into the die from an outer edge, a negative one from a notch face.
proc place_row {names layer edge_position start step {pin_depth 0.384}} {
    set position $start
    foreach name $names {
        if {$layer eq "M4"} {
            set location [list [expr {$edge_position + $pin_depth / 2}] [on_track $position]]
            set size [list [expr {abs($pin_depth)}] 0.024]
        } else {
            set location [list [on_track $position] [expr {$edge_position + $pin_depth / 2}]]
            set size [list 0.024 [expr {abs($pin_depth)}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
}

# INGRESS (west edge)
# LTE in the north half and NR in the south half, each centred on its FIFO.
set ingress_step 0.576
set lte [ports lte_valid lte_ready lte_tag lte_data]
set nr [ports nr_valid nr_ready nr_tag nr_data]
place_row $lte M4 0 [expr {0.75 * $height + [llength $lte] * $ingress_step / 2}] -$ingress_step
place_row $nr M4 0 [expr {0.25 * $height + [llength $nr] * $ingress_step / 2}] -$ingress_step

# IFFT FEED (inner edges of the notch, next to the corner)
# The notch faces lie on the far side of the die, so the pins reach back into it. On an L die they
# stand clear of the notch's obstruction.
set feed_step 0.384
set face_gap [expr {$::env(OUTLINE_SHAPE) eq "box" ? 0 : $::env(FEED_PIN_GAP)}]
place_row [ports ifft_data] M4 [expr {$corner_x - $face_gap}] [expr {$corner_y + 1.0}] $feed_step -0.384
place_row [ports ifft_valid ifft_ready ifft_tag] M5 [expr {$corner_y - $face_gap}] [expr {$corner_x + 1.0}] $feed_step -0.384

# CLOCKS, RESETS, RADIO, RING AND TEST (south edge)
# clk_full stands at the anchor, with clk_eco and the forwarded clock beside it. The anchor is as
# far from the west arm's north-west corner as from the south arm's east end, (W - 2 H / 3) / 2.
set south [ports ring_out_valid ring_out ring_in_valid ring_in rst_ring_n clk_ring \
               clk_core_out clk_full clk_eco scan_clk clk_rf rf_frame_start rst_rf_n rst_core_n \
               test_mode scan_en scan_in scan_out]
set south_step 0.48
set clock_anchor [expr {($width - 2 * $height / 3) / 2}]
set first [expr {$clock_anchor - [lsearch $south clk_full] * $south_step}]
place_row $south M5 0 $first $south_step

# Every signal port must now have a pin.
set placed [concat $lte $nr [ports ifft_data ifft_valid ifft_ready ifft_tag] $south]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed} { error "port [$term getName] has no place in the pin plan" }
}
