set_units -time ps -capacitance fF

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Forwarded core clock, which carries scan_clk through the root test mux in this mode.
create_generated_clock -name clk_core_out -combinational -source [get_ports scan_clk] \
    -master_clock scan_clk [get_ports clk_core_out]
set_clock_uncertainty -setup 300 [get_clocks clk_core_out]
set_clock_uncertainty -hold 10 [get_clocks clk_core_out]

# TEST
# Shift mode: every test mux selects scan_clk, so all trees carry one clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they carry a wider derate at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$scan_reference -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_reference -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# RESETS
# test_mode passes the raw resets to the flops. They are held steady during shift, so only a bound of
# one scan period is kept and removal is not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_rf_n rst_ring_n}]
# Removal of the resets is not timed in shift, as above.
set_false_path -hold -from [get_ports {rst_core_n rst_rf_n rst_ring_n}]

# FUNCTIONAL PORTS
# During shift the data ports carry nothing, but every port keeps a bound against the scan clock.
source [file join [file dirname [info script]] data_ports.sdc]
set_input_delay {*}$scan_reference -max 4000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set_output_delay {*}$scan_reference -max 4000 $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs
