# Setup and hold slack of the endpoints that the change touched, in one mode at one corner.
foreach library $::env(REPORT_LIBS) { read_liberty $library }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_HOME)/setRC.tcl
read_spef $::env(REPORT_SPEF)

puts "MODE [file rootname [file tail $::env(REPORT_SDC)]], corner $::env(REPORT_CORNER)"
set endpoint_file [open $::env(REPORT_ENDPOINTS)]
set endpoints [split [string trim [read $endpoint_file]] "\n"]
close $endpoint_file
if {[llength $endpoints] == 0} { error "endpoint_slack: no endpoint listed" }
foreach name $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "endpoint_slack: no pin $name" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "endpoint %-48s setup %8s hold %8s" $name \
        [expr {[string is double -strict $setup] ? [format %.1f $setup] : "untimed"}] \
        [expr {[string is double -strict $hold] ? [format %.1f $hold] : "untimed"}]]
}

# PATHS
# The worst setup and hold path into each endpoint.
foreach name $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    report_checks -to $pin -path_delay max -format full -digits 1
    report_checks -to $pin -path_delay min -format full -digits 1
}

# CLOCK
# Arrival at the clock pin of each used spare flop, against the other sinks of its leaf net.
foreach name [lsort -unique [lmap endpoint $endpoints {lindex [split $endpoint /] 0}]] {
    if {![string match spare_*_flop $name]} continue
    set clock_pin [get_pins $name/CLK]
    set arrivals {}
    foreach sink [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
        set arrival [get_property $sink arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e30} { lappend arrivals $arrival }
    }
    if {[llength $arrivals] == 0} continue
    set arrivals [lsort -real $arrivals]
    puts [format "clock %s/CLK on %s: arrival %.1f, leaf sinks %.1f to %.1f (%d)" $name \
        [get_full_name [get_nets -of_objects $clock_pin]] [get_property $clock_pin arrival_max_rise] \
        [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
