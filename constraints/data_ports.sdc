# DATA PORTS
# Every functional port but the clocks, resets and scan ports. Shift mode bounds them all against
# scan_clk, and so does the layout flow, so that repair sees their shift-mode hold paths.
set data_inputs [get_ports {lte_valid lte_data* lte_tag* nr_valid nr_data* nr_tag* ifft_ready rf_frame_start ring_in_valid ring_in*}]
set data_outputs [get_ports {lte_ready nr_ready ifft_valid ifft_data* ifft_tag* ring_out_valid ring_out*}]
