set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_full -period $full_period [get_ports clk_full]
create_clock -name clk_eco -period 2034.5 [get_ports clk_eco]
create_clock -name clk_rf -period 8138 [get_ports clk_rf]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set core_period [expr {$core_clock eq "clk_full" ? $full_period : 2034.5}]

set_clock_uncertainty -setup $full_setup_uncertainty [get_clocks clk_full]
set_clock_uncertainty -setup 61.1 [get_clocks clk_eco]
set_clock_uncertainty -setup 244.2 [get_clocks clk_rf]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# Forwarded core clock. It is combinational so that its latency is traced through the switch gates and
# never through the enable flops that feed their other inputs.
create_generated_clock -name clk_core_out -combinational -source [get_ports $core_clock] \
    -master_clock $core_clock [get_ports clk_core_out]
set_clock_uncertainty -setup [expr {$core_clock eq "clk_full" ? $full_setup_uncertainty : 61.1}] [get_clocks clk_core_out]
set_clock_uncertainty -hold 10 [get_clocks clk_core_out]

# SWITCH AND TEST
# The idle side of the clock switch is held off so that one source clocks the core. The active side's
# enable stays live, which leaves its gate with a clock-gating check. The idle enable flop's output
# is held as well as the gate input, so that every load of that net, the status synchronizer
# included, sees the idle side off whatever buffering the layout puts on it. The bench asserts the
# value in every run once the select has been steady for three cycles of each source clock.
set_case_analysis 0 [get_pins u_clock_switch.u_${idle_side}_gate/B]
set_case_analysis 0 [get_pins u_clock_switch.u_${idle_side}_enable/QN]
# Functional modes: test muxes select the functional clocks and resets.
set_case_analysis 0 [get_ports test_mode]
# Functional modes: flops load their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set core_reference [at_mean_arrival $core_clock]

# CORE PORT BUDGETS
# Full mode's are the speed grade's; eco mode's are the same in both grades.
set full_mode [expr {$core_clock eq "clk_full"}]
set ingress_delay [expr {$full_mode ? $full_ingress_delay : 915}]
set ready_delay [expr {$full_mode ? $full_ready_delay : 814}]
set feed_delay [expr {$full_mode ? $full_feed_delay : 814}]
set feed_ready_delay [expr {$full_mode ? $full_feed_ready_delay : 915}]

# LTE AND NR INGRESS
set ingress_inputs [get_ports {lte_valid lte_data* lte_tag* nr_valid nr_data* nr_tag*}]
set_input_delay {*}$core_reference -max $ingress_delay $ingress_inputs
set_input_delay {*}$core_reference -min 0 $ingress_inputs
set_output_delay {*}$core_reference -max $ready_delay [get_ports {lte_ready nr_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {lte_ready nr_ready}]

# IFFT FEED
set feed_outputs [get_ports {ifft_valid ifft_data* ifft_tag*}]
set_output_delay {*}$core_reference -max $feed_delay $feed_outputs
set_output_delay {*}$core_reference -min 0 $feed_outputs
set_input_delay {*}$core_reference -max $feed_ready_delay [get_ports ifft_ready]
set_input_delay {*}$core_reference -min 0 [get_ports ifft_ready]

# RADIO TIMING
set rf_reference [at_mean_arrival clk_rf]
set_input_delay {*}$rf_reference -max 3300 [get_ports rf_frame_start]
set_input_delay {*}$rf_reference -min 0 [get_ports rf_frame_start]

# REGISTER RING
set ring_reference [at_mean_arrival clk_ring]
set_input_delay {*}$ring_reference -max 4000 [get_ports {ring_in_valid ring_in*}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in_valid ring_in*}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out_valid ring_out*}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out_valid ring_out*}]

# RESETS
# Each reset port clears the release flops of its synchronizer at once. Their asynchronous copy holds
# the domain's ports and flags until the synchronous copy has been applied and released, so only the
# path into the synchronizer is bounded, to one period of its domain, and its removal is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Removal of the core reset is left to its synchronizer.
set_false_path -hold -from [get_ports rst_core_n]
# The rf reset clears the time-base flag at once, and the count and capture through its synchronizer, within one rf period.
set_max_delay 8138 -ignore_clock_latency -from [get_ports rst_rf_n]
# Removal of the rf reset is left to its synchronizer.
set_false_path -hold -from [get_ports rst_rf_n]
# The ring reset reaches only its synchronizer and the ring outputs, within one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
# Removal of the ring reset is left to its synchronizer.
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# Every crossing between the asynchronous clocks ends in a two-flop synchronizer or in held data behind
# one. Each is bounded to the shorter of the two periods, which keeps the bits of a Gray count and the
# data of a handshake within one cycle of either side, and its hold check is dropped.

# Switch sides: each side's request reads the other side's enable, and the core select reaches both.
set_max_delay $full_period -ignore_clock_latency -from [get_clocks clk_full] -to [get_clocks clk_eco]
# Switch sides in the other direction, as above.
set_max_delay $full_period -ignore_clock_latency -from [get_clocks clk_eco] -to [get_clocks clk_full]
# Launch and capture edges of unrelated clocks have no fixed relation for hold.
set_false_path -hold -from [get_clocks clk_full] -to [get_clocks clk_eco]
# As above, eco to full.
set_false_path -hold -from [get_clocks clk_eco] -to [get_clocks clk_full]

# Radio timer to the core: Gray count, frame capture behind its toggle, and the time-base flag.
set_max_delay $full_period -ignore_clock_latency -from [get_clocks clk_rf] -to [get_clocks clk_full]
# Radio timer to the core in eco mode, as above.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks clk_rf] -to [get_clocks clk_eco]
# Hold between unrelated clocks, rf to full.
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_full]
# Hold between unrelated clocks, rf to eco.
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks clk_eco]

# Ring node to the register block: request, held address and data, ring reset state.
set_max_delay $full_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_full]
# Ring node to the register block in eco mode, as above.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_eco]
# Register block to the ring node: acknowledge, held read data and the core-reset flag.
set_max_delay $full_period -ignore_clock_latency -from [get_clocks clk_full] -to [get_clocks clk_ring]
# Register block to the ring node in eco mode, as above.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks clk_eco] -to [get_clocks clk_ring]
# Hold between unrelated clocks, ring to full.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_full]
# Hold between unrelated clocks, ring to eco.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_eco]
# Hold between unrelated clocks, full to ring.
set_false_path -hold -from [get_clocks clk_full] -to [get_clocks clk_ring]
# Hold between unrelated clocks, eco to ring.
set_false_path -hold -from [get_clocks clk_eco] -to [get_clocks clk_ring]

# SCAN PORTS
# In the functional modes the scan ports are held still, and a chain can start or end in any clock
# tree, so they are bounded like asynchronous ports: one core period from or to the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# Hold from the held scan inputs is not timed in the functional modes.
set_false_path -hold -from [get_ports scan_in*]
# The scan outputs are bounded to one core period from their last flop, as above.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# Hold to the scan outputs is not timed in the functional modes.
set_false_path -hold -to [get_ports scan_out*]
