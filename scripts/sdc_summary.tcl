# One mode's constraints on the routed layout at both corners. Writes SUMMARY_OUT.sdc (the
# constraints as the timer holds them), SUMMARY_OUT.pins (the reference pin of each clock),
# SUMMARY_OUT.txt (endpoints and slacks for each corner) and, where the arrival helper is loaded,
# SUMMARY_OUT.offsets (each reference pin's clock arrival against the mean).

# Both corners in one session, so that the arrival helper picks the register nearest the mean
# clock arrival at both, and one file of constraints serves the SoC at either corner.
define_corners slow fast
foreach library $::env(SUMMARY_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(SUMMARY_FAST_LIBS) { read_liberty -corner fast $library }
read_db $::env(SUMMARY_DB)

# The wires are read ahead of the constraints, so that the helper sees the routed tree, and again
# after them, so that the port loads reach the nets. The kit's one set of extraction rules gives
# both corners the same file. The lines around read_sdc mark its messages in the log.
proc read_wires {} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SUMMARY_SPEF) }
}
read_wires
set ::clock_tree_built 1
puts "SDC READ BEGIN"
read_sdc $::env(SUMMARY_SDC)
puts "SDC READ END"
read_wires

set out $::env(SUMMARY_OUT)
write_sdc -digits 6 $out.sdc

# REFERENCE PINS
set references [dict create]
set channel [open $out.sdc]
foreach line [split [read $channel] \n] {
    if {![string match *-reference_pin* $line]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        error "unread reference pin in: $line"
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "clock $clock has the reference pins [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
}
close $channel
set channel [open $out.pins w]
dict for {clock pin} $references { puts $channel [list $clock $pin] }
close $channel

# OFFSETS FROM THE MEAN
if {[info commands mean_clock_arrival] ne ""} {
    set channel [open $out.offsets w]
    dict for {clock pin} $references {
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                error "no rising arrival of $clock at $pin"
            }
            set mean [mean_clock_arrival $clock $corner]
            puts $channel [format "%s %s at %s: arrival %.2f ps, mean %.2f ps, offset %+.2f ps" \
                $clock $pin $corner [expr {($early + $late) / 2}] $mean [expr {($early + $late) / 2 - $mean}]]
        }
    }
    close $channel
}

# ENDPOINTS AND SLACKS
set channel [open $out.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        set count 0
        set worst ""
        set total 0.0
        foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            incr count
            set total [expr {$total + $slack}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts $channel [format "%s %s: %d endpoints, worst slack %.3f ps, total slack %.3f ps" $corner $side $count $worst $total]
    }
}
close $channel
