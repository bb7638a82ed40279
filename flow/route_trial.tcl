read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_ENGINE_LEF)
read_def $::env(TRIAL_TOP_DEF)
source $::env(PLATFORM_HOME)/openRoad/make_tracks.tcl

# ROUTING
# The router may stop on a pin that it cannot reach. The trial then writes what it has, and the
# check fails on the stop and on the nets left open.
set_routing_layers -signal M2-M7
set out $::env(TRIAL_OUT)
set start [clock milliseconds]
set status completed
if {[catch {
    global_route -verbose
    detailed_route -output_drc $out/drc.rpt -verbose 1
} message]} {
    set status "stopped: [string map {"\n" " "} $message]"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def $out/routed.def

set handle [open $out/status.txt w]
puts $handle "router $status"
puts $handle "seconds [format %.1f $seconds]"
close $handle
