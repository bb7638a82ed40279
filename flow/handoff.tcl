foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)

# TIMING VIEW
# One corner and one mode a session: with several corners loaded, the fast view would get the slow
# clock-to-output. The wires are read ahead of the constraints and again after them, so that the
# port loads reach the nets.
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)

# ABSTRACT
# The writer draws no outline and blocks the whole box on each layer it uses, the notch included.
# The blocked form gives the pins and the layers, the form with shapes gives the supply straps
# above the signal layers, and both are merged into the L by scripts/lef_overlap.py.
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)_blocked.lef
    write_abstract_lef $::env(VIEW_ABSTRACT)_shapes.lef
}
