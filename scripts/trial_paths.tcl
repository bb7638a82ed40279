# Failing checks of one mode at one corner on a routed layout, for a timing trial at another
# clock period. Run from the project's root as
#   TRIAL_LIBS=... TRIAL_DEF=6_final.def TRIAL_SDC=constraints/1g25/full.sdc TRIAL_SPEF=SS.spef
#   TRIAL_OUT=PREFIX PLATFORM_HOME=... openroad -exit scripts/trial_paths.tcl
# PREFIX.endpoints lists each endpoint with a negative setup or hold slack (side, slack in ps,
# endpoint, startpoint). PREFIX.paths holds the worst path into each top-level instance and into
# the ports, as report_checks gives it with the clocks expanded, PREFIX.macros the worst path through
# each memory's read pins, and PREFIX.slvt the slack that each worst setup path would have with
# SLVT cells.

foreach lef [list $::env(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef \
                 {*}[lmap flavour {R L SL} { string cat $::env(PLATFORM_HOME)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }] \
                 $::env(PLATFORM_HOME)/lef/fakeram_256x64.lef $::env(PLATFORM_HOME)/lef/fakeram7_128x64.lef] {
    read_lef $lef
}
foreach library $::env(TRIAL_LIBS) { read_liberty $library }
read_def $::env(TRIAL_DEF)

# The wires are read before the constraints, so that the port budgets follow the routed tree, and
# again after them for the port loads, as the hand-off summary reads them.
read_spef $::env(TRIAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
read_spef $::env(TRIAL_SPEF)

set out $::env(TRIAL_OUT)
proc point_name {pin} {
    if {$pin eq "NULL" || $pin eq ""} { return "-" }
    get_full_name $pin
}
# The instance below the top that holds a pin, or "port" for a port of the top.
proc unit_of {name} {
    if {[string first / $name] < 0} { return port }
    return [lindex [split $name .] 0]
}

# FAILING ENDPOINTS
set channel [open $out.endpoints w]
set worst [dict create]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 100000000 -endpoint_path_count 1] {
        set endpoint [point_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        puts $channel [format "%s %.2f %s %s" $side $slack $endpoint [point_name [get_property $end startpoint]]]
        set key [list $side [unit_of $endpoint]]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $endpoint]
        }
    }
}
close $channel

# WORST PATH OF EACH UNIT
set channel [open $out.paths w]
dict for {key entry} $worst {
    lassign $key side unit
    lassign $entry slack endpoint
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} { set object [get_ports $endpoint] }
    puts $channel "TRIAL PATH $side $unit $endpoint"
    with_output_to_variable text [list report_checks -path_delay $side -to $object -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1]
    puts $channel $text
}
close $channel

# MEMORY READS
# The worst setup path through the read pins of each memory; the memories have a typical view
# only, so these slacks are estimates.
set channel [open $out.macros w]
foreach master {fakeram_256x64 fakeram7_128x64} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "direction == output"]
    if {![llength $pins]} continue
    set end [lindex [find_timing_paths -path_delay max -through $pins] 0]
    if {$end eq ""} continue
    puts $channel [format "%s %.2f %s %s" $master [get_property $end slack] \
        [point_name [get_property $end startpoint]] [point_name [get_property $end endpoint]]]
}
close $channel

# SLVT ESTIMATE
# For the worst path of each unit: its slack with every cell of the data path, the launching
# register included and the capturing one left, swapped for the SLVT cell of the same function and
# size, the wires as extracted. The swaps are undone before the next path, and the path's slack
# after that is given too; nothing is written back.
set channel [open $out.slvt w]
dict for {key entry} $worst {
    lassign $key side unit
    lassign $entry slack endpoint
    if {$side ne "max"} continue
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} { set object [get_ports $endpoint] }
    set end [lindex [find_timing_paths -path_delay max -to $object] 0]
    set capturing [expr {[llength [get_ports -quiet $endpoint]] ? "" : [get_full_name [get_cells -of_objects $object]]}]
    set swapped {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
        set name [get_full_name $cell]
        if {$name eq $capturing || [dict exists $swapped $name]} continue
        set twin [get_lib_cells -quiet */${stem}SL]
        if {![llength $twin]} continue
        dict set swapped $name $master
        replace_cell $cell [lindex $twin 0]
    }
    set estimate [get_property [lindex [find_timing_paths -path_delay max -to $object] 0] slack]
    dict for {name master} $swapped { replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0] }
    set restored [get_property [lindex [find_timing_paths -path_delay max -to $object] 0] slack]
    puts $channel [format "%s %s %.2f %.2f %d %.2f" $unit $endpoint $slack $estimate [dict size $swapped] $restored]
}
close $channel
puts "trial paths: [dict size $worst] units with failing endpoints in [file tail $::env(TRIAL_SDC)]"
