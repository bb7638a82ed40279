# Synthesis with gatesyn: gatesyn tools/synth.tcl OUT_DIR
# The make include passes the sources, libraries and constraints through the environment.
set out [lindex $argv 0]
file mkdir $out $out/stages

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner first, since the first file sets the units; the memories' views come last.
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan and gate cells are only placed by hand.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# DESIGN
read_rtl -top gridasm -language 1364-2005 {*}$::env(SYNTH_RTL)

# Registers keep their names, count and polarity so that the equivalence check and the sign-off
# comparison against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# CONSTRAINTS
# A grade's mode file sources the shared rules from the folder above its own, and sign-off's helper.
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file join [file dirname $::env(SYNTH_SDC)] ..]] $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist $out/gridasm.synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns -max > $out/timing.rpt
report_tns -max >> $out/timing.rpt
report_checks -path_count 20 -group_path_count 5 >> $out/timing.rpt
report_estimate -path_count 10 > $out/estimate.rpt
