# Constraints of the layout flow only. Full mode's clocks, budgets and exceptions of the 1.25 GHz
# grade are read first, since they bind every full-mode path of the one layout at both grades,
# and the case analysis that picks one mode is then taken back, so that the tree carries clk_full,
# clk_eco and scan_clk at once and every repair step sees the paths of all three modes.
source [file join [file dirname [info script]] 1g25/full.sdc]

# MODES
# Both switch sides stay live, so that eco paths are repaired too. Full mode's budgets are the
# tighter ones and are kept for the ports.
unset_case_analysis [get_pins u_clock_switch.u_eco_gate/B]
unset_case_analysis [get_pins u_clock_switch.u_eco_enable/QN]
# The test muxes are free, so that each tree carries scan_clk as well as its own clock.
unset_case_analysis [get_ports test_mode]
# Scan inputs and clock gate test enables are free, so that the chains get their hold repair.
unset_case_analysis [get_ports scan_en]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# test_mode selects scan_clk at every test mux, so no register sees it together with a functional
# clock and no path runs between them.
set_clock_groups -logically_exclusive -group scan_clk -group {clk_full clk_eco clk_rf clk_ring clk_core_out}

# SCAN PORTS
# The functional modes bound the scan ports as asynchronous; here they are timed against scan_clk
# instead, as in shift mode. The minimum input delay is 10 ps below the budget of 0, so that hold on
# the first flop of a chain is repaired with room to spare: on the first routed layout the chain that
# starts farthest out in the tree kept only 3 ps of the 15 ps margin at FF.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_reference -min -10 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_reference -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# DATA PORTS IN SHIFT
# Shift mode bounds every data port against scan_clk as well. The bounds are added here so that
# repair sees their hold paths, with the same 10 ps of room on the inputs as the scan inputs.
source [file join [file dirname [info script]] data_ports.sdc]
set_input_delay {*}$scan_reference -max 4000 -add_delay $data_inputs
set_input_delay {*}$scan_reference -min -10 -add_delay $data_inputs
set_output_delay {*}$scan_reference -max 4000 -add_delay $data_outputs
set_output_delay {*}$scan_reference -min 0 -add_delay $data_outputs

# CORE RESET INTO SHIFT BOUNDS
# The core reset reaches lte_ready and nr_ready through logic. Full mode bounds that path to one
# clk_full period against the outputs' budget; here the outputs also carry shift mode's 4 ns budget
# against scan_clk, and full mode's bound against it would ask for -3.2 ns. Shift mode bounds the
# reset to 10 ns (constraints/shift.sdc), so every path of the reset captured by scan_clk takes that
# bound here, and the full-mode bound stays on every other path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks scan_clk]

# CORE PORTS ACROSS THE SWITCH SIDES
# Here clk_full and clk_eco both clock every core register, so a core port that full mode budgets
# against clk_full would also take the switch sides' bound of one clk_full period, clock latency
# ignored, into the same registers as clk_eco captures them, and the other way round. No mode has
# such a path, since one side clocks the core at a time, and eco mode's port budgets are looser
# than full mode's, which these registers meet as clk_full captures them. Left in, the bound
# missed by some 95 ps at 0.8 ns without a real path behind it and led the repair.
set core_port_inputs [get_ports {lte_valid lte_data* lte_tag* nr_valid nr_data* nr_tag* ifft_ready}]
set core_port_outputs [get_ports {lte_ready nr_ready ifft_valid ifft_data* ifft_tag*}]
set_false_path -from $core_port_inputs -to [get_clocks clk_eco]
set_false_path -from [get_clocks clk_eco] -to $core_port_outputs
