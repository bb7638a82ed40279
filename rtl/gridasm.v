// Downlink grid assembler: merges LTE and NR resource elements and feeds each symbol to the IFFT.
module gridasm #(
  parameter DEPTH = 24
) (
  // CLOCKS
  input  wire        clk_full,
  input  wire        clk_eco,
  input  wire        clk_rf,
  input  wire        clk_ring,
  input  wire        scan_clk,
  output wire        clk_core_out,

  // RESETS
  input  wire        rst_core_n,
  input  wire        rst_rf_n,
  input  wire        rst_ring_n,

  // LTE INGRESS
  input  wire        lte_valid,
  output wire        lte_ready,
  input  wire [63:0] lte_data,
  input  wire [15:0] lte_tag,

  // NR INGRESS
  input  wire        nr_valid,
  output wire        nr_ready,
  input  wire [63:0] nr_data,
  input  wire [15:0] nr_tag,

  // IFFT FEED
  output wire        ifft_valid,
  input  wire        ifft_ready,
  output wire [63:0] ifft_data,
  output wire [15:0] ifft_tag,

  // RADIO TIMING
  input  wire        rf_frame_start,

  // REGISTER RING
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out,

  // TEST
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // CLOCK UNIT
  wire clk_core;
  wire clk_rf_tree;
  wire clk_ring_tree;
  wire switch_select_eco;
  wire switch_full_on;
  wire switch_eco_on;

  clock_switch u_clock_switch (
    .clk_full   (clk_full),
    .clk_eco    (clk_eco),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .select_eco (switch_select_eco),
    .clk_core   (clk_core),
    .full_on    (switch_full_on),
    .eco_on     (switch_eco_on)
  );

  clock_mux u_rf_clock_mux (
    .in0 (clk_rf),
    .in1 (scan_clk),
    .sel (test_mode),
    .out (clk_rf_tree)
  );

  clock_mux u_ring_clock_mux (
    .in0 (clk_ring),
    .in1 (scan_clk),
    .sel (test_mode),
    .out (clk_ring_tree)
  );

  // The neighbours clock their port registers from the switched core clock.
  BUFx4_ASAP7_75t_R u_clock_out_buffer (
    .A (clk_core),
    .Y (clk_core_out)
  );

  // RESET SYNCHRONIZERS
  wire core_reset_async;
  wire core_reset;
  wire rf_reset_async;
  wire rf_reset;
  wire ring_reset_async;
  wire ring_reset;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_async (core_reset_async),
    .reset_sync  (core_reset)
  );

  reset_sync u_rf_reset_sync (
    .clk         (clk_rf_tree),
    .reset_n_in  (rst_rf_n),
    .test_mode   (test_mode),
    .reset_async (rf_reset_async),
    .reset_sync  (rf_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk         (clk_ring_tree),
    .reset_n_in  (rst_ring_n),
    .test_mode   (test_mode),
    .reset_async (ring_reset_async),
    .reset_sync  (ring_reset)
  );

  // INGRESS
  wire        stop_merge;
  wire        close_ports;
  wire        lte_closed;
  wire        nr_closed;
  wire        lookahead_room;

  wire        lte_first_accepted;
  wire [5:0]  lte_first_context;
  wire        lte_last_accepted;
  wire        lte_head_valid;
  wire [63:0] lte_head_data;
  wire [15:0] lte_head_tag;
  wire        lte_pop;

  wire        nr_first_accepted;
  wire [5:0]  nr_first_context;
  wire        nr_last_accepted;
  wire        nr_head_valid;
  wire [63:0] nr_head_data;
  wire [15:0] nr_head_tag;
  wire        nr_pop;

  ingress_fifo #(
    .DEPTH (DEPTH)
  ) u_lte_fifo (
    .clk              (clk_core),
    .rst              (core_reset),
    .in_reset         (core_reset_async),
    .test_enable      (scan_en),
    .port_valid       (lte_valid),
    .port_ready       (lte_ready),
    .port_data        (lte_data),
    .port_tag         (lte_tag),
    .close            (close_ports),
    .closed           (lte_closed),
    .lookahead_room   (lookahead_room),
    .first_accepted   (lte_first_accepted),
    .first_context    (lte_first_context),
    .last_accepted    (lte_last_accepted),
    .head_valid       (lte_head_valid),
    .head_data        (lte_head_data),
    .head_tag         (lte_head_tag),
    .pop              (lte_pop)
  );

  ingress_fifo #(
    .DEPTH (DEPTH)
  ) u_nr_fifo (
    .clk              (clk_core),
    .rst              (core_reset),
    .in_reset         (core_reset_async),
    .test_enable      (scan_en),
    .port_valid       (nr_valid),
    .port_ready       (nr_ready),
    .port_data        (nr_data),
    .port_tag         (nr_tag),
    .close            (close_ports),
    .closed           (nr_closed),
    .lookahead_room   (1'b1),
    .first_accepted   (nr_first_accepted),
    .first_context    (nr_first_context),
    .last_accepted    (nr_last_accepted),
    .head_valid       (nr_head_valid),
    .head_data        (nr_head_data),
    .head_tag         (nr_head_tag),
    .pop              (nr_pop)
  );

  // CONTEXT TABLE
  wire        context_valid;
  wire [63:0] context_config;
  wire [63:0] context_timing;
  wire        context_pop;
  wire        table_request;
  wire        table_write;
  wire [6:0]  table_row;
  wire [63:0] table_write_data;
  wire        table_done;
  wire [63:0] table_read_data;
  wire        order_request;
  wire [5:0]  order_context;
  wire        order_return;
  wire [63:0] order_timing;

  context_table u_context (
    .clk                (clk_core),
    .rst                (core_reset),
    .lookahead_request  (lte_first_accepted),
    .lookahead_context  (lte_first_context),
    .lookahead_room     (lookahead_room),
    .head_valid         (context_valid),
    .head_config        (context_config),
    .head_timing        (context_timing),
    .head_pop           (context_pop),
    .order_request      (order_request),
    .order_context      (order_context),
    .order_return       (order_return),
    .order_timing       (order_timing),
    .access_request     (table_request),
    .access_write       (table_write),
    .access_row         (table_row),
    .access_write_data  (table_write_data),
    .access_done        (table_done),
    .access_read_data   (table_read_data)
  );

  // GAIN STAGES
  wire        lte_gain_valid;
  wire        lte_gain_enable;
  wire [63:0] lte_gain_data;
  wire [15:0] lte_gain_value;
  wire [63:0] lte_gained;
  wire        nr_gain_valid;
  wire        nr_gain_enable;
  wire [63:0] nr_gain_data;
  wire [15:0] nr_gain_value;
  wire [63:0] nr_gained;

  gain_stage u_lte_gain (
    .clk         (clk_core),
    .rst         (core_reset),
    .test_enable (scan_en),
    .in_valid    (lte_gain_valid),
    .in_enable   (lte_gain_enable),
    .in_data     (lte_gain_data),
    .gain        (lte_gain_value),
    .out_data    (lte_gained)
  );

  gain_stage u_nr_gain (
    .clk         (clk_core),
    .rst         (core_reset),
    .test_enable (scan_en),
    .in_valid    (nr_gain_valid),
    .in_enable   (nr_gain_enable),
    .in_data     (nr_gain_data),
    .gain        (nr_gain_value),
    .out_data    (nr_gained)
  );

  // MERGE
  wire        eco_mode;
  wire        timebase_valid;
  wire        slot_free;
  wire [2:0]  free_slot;
  wire        slot_alloc;
  wire [5:0]  alloc_context;
  wire [3:0]  alloc_symbol;
  wire [3:0]  alloc_subframe;
  wire [63:0] alloc_timing;
  wire        symbol_complete;
  wire [2:0]  complete_slot;
  wire        merge_stopped;
  wire        merge_busy;

  wire        crs_setup;
  wire [8:0]  crs_cell_id;
  wire [2:0]  crs_shift;
  wire [1:0]  crs_port;
  wire [1:0]  crs_ports;
  wire [15:0] crs_amp;
  wire        crs_mbsfn;
  wire [1:0]  crs_control_symbols;
  wire [3:0]  crs_symbol;
  wire [3:0]  crs_subframe;

  wire        merged_valid;
  wire [63:0] merged_data;
  wire [9:0]  merged_word;
  wire [2:0]  merged_slot;
  wire        merged_first;
  wire        merged_last;

  wire        conflict_inc;
  wire        drop_inc;
  wire        align_drop_inc;
  wire        merge_timebase_drop_inc;

  prb_merge u_merge (
    .clk                  (clk_core),
    .rst                  (core_reset),
    .lte_head_valid       (lte_head_valid),
    .lte_head_data        (lte_head_data),
    .lte_head_tag         (lte_head_tag),
    .lte_pop              (lte_pop),
    .lte_last_accepted    (lte_last_accepted),
    .nr_head_valid        (nr_head_valid),
    .nr_head_data         (nr_head_data),
    .nr_head_tag          (nr_head_tag),
    .nr_pop               (nr_pop),
    .nr_last_accepted     (nr_last_accepted),
    .context_valid        (context_valid),
    .context_config       (context_config),
    .context_timing       (context_timing),
    .context_pop          (context_pop),
    .order_request        (order_request),
    .order_context        (order_context),
    .order_return         (order_return),
    .order_timing         (order_timing),
    .eco_mode             (eco_mode),
    .stop                 (stop_merge),
    .stopped              (merge_stopped),
    .busy                 (merge_busy),
    .timebase_valid       (timebase_valid),
    .slot_free            (slot_free),
    .free_slot            (free_slot),
    .slot_alloc           (slot_alloc),
    .alloc_context        (alloc_context),
    .alloc_symbol         (alloc_symbol),
    .alloc_subframe       (alloc_subframe),
    .alloc_timing         (alloc_timing),
    .symbol_complete      (symbol_complete),
    .complete_slot        (complete_slot),
    .lte_gain_valid       (lte_gain_valid),
    .lte_gain_enable      (lte_gain_enable),
    .lte_gain_data        (lte_gain_data),
    .lte_gain_value       (lte_gain_value),
    .lte_gained           (lte_gained),
    .nr_gain_valid        (nr_gain_valid),
    .nr_gain_enable       (nr_gain_enable),
    .nr_gain_data         (nr_gain_data),
    .nr_gain_value        (nr_gain_value),
    .nr_gained            (nr_gained),
    .crs_setup            (crs_setup),
    .crs_cell_id          (crs_cell_id),
    .crs_shift            (crs_shift),
    .crs_port             (crs_port),
    .crs_ports            (crs_ports),
    .crs_amp              (crs_amp),
    .crs_mbsfn            (crs_mbsfn),
    .crs_control_symbols  (crs_control_symbols),
    .crs_symbol           (crs_symbol),
    .crs_subframe         (crs_subframe),
    .merged_valid         (merged_valid),
    .merged_data          (merged_data),
    .merged_word          (merged_word),
    .merged_slot          (merged_slot),
    .merged_first         (merged_first),
    .merged_last          (merged_last),
    .conflict_inc         (conflict_inc),
    .drop_inc             (drop_inc),
    .align_drop_inc       (align_drop_inc),
    .timebase_drop_inc    (merge_timebase_drop_inc)
  );

  // CRS GENERATOR
  wire        written_valid;
  wire [63:0] written_data;
  wire [9:0]  written_word;
  wire [2:0]  written_slot;
  wire        crs_busy;

  crs_gen u_crs (
    .clk              (clk_core),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .setup            (crs_setup),
    .cell_id          (crs_cell_id),
    .shift            (crs_shift),
    .port             (crs_port),
    .ports            (crs_ports),
    .amplitude        (crs_amp),
    .mbsfn            (crs_mbsfn),
    .control_symbols  (crs_control_symbols),
    .symbol           (crs_symbol),
    .subframe         (crs_subframe),
    .in_valid         (merged_valid),
    .in_data          (merged_data),
    .in_word          (merged_word),
    .in_slot          (merged_slot),
    .in_first         (merged_first),
    .in_last          (merged_last),
    .out_valid        (written_valid),
    .out_data         (written_data),
    .out_word         (written_word),
    .out_slot         (written_slot),
    .busy             (crs_busy)
  );

  // SYMBOL BUFFER
  wire        read_start;
  wire [2:0]  read_slot;
  wire [13:0] read_tag;
  wire        read_accept_next;
  wire        read_done;
  wire [2:0]  read_done_slot;
  wire        read_allow;
  wire        read_issue;
  wire        buffer_valid;
  wire [63:0] buffer_data;
  wire [15:0] buffer_tag;
  wire        collision_inc;
  wire        buffer_idle;

  symbol_buffer u_buffer (
    .clk               (clk_core),
    .rst               (core_reset),
    .test_enable       (scan_en),
    .write_valid       (written_valid),
    .write_slot        (written_slot),
    .write_word        (written_word),
    .write_data        (written_data),
    .read_start        (read_start),
    .read_slot         (read_slot),
    .read_tag          (read_tag),
    .read_accept_next  (read_accept_next),
    .read_done         (read_done),
    .read_done_slot    (read_done_slot),
    .read_allow        (read_allow),
    .read_issue        (read_issue),
    .out_valid         (buffer_valid),
    .out_data          (buffer_data),
    .out_tag           (buffer_tag),
    .collision_inc     (collision_inc),
    .idle              (buffer_idle)
  );

  // RELEASE SCHEDULER
  wire [23:0] rf_count_gray;
  wire [23:0] rf_capture;
  wire        rf_capture_toggle;
  wire        rf_capture_valid;
  wire        rf_timebase_valid;
  wire [20:0] time_now;
  wire        slots_empty;
  wire        late_inc;
  wire        sched_timebase_drop_inc;

  release_sched u_sched (
    .clk                (clk_core),
    .rst                (core_reset),
    .rf_count_gray      (rf_count_gray),
    .rf_capture         (rf_capture),
    .rf_capture_toggle  (rf_capture_toggle),
    .rf_capture_valid   (rf_capture_valid),
    .rf_timebase_valid  (rf_timebase_valid),
    .timebase_valid     (timebase_valid),
    .time_now           (time_now),
    .slot_free          (slot_free),
    .free_slot          (free_slot),
    .slot_alloc         (slot_alloc),
    .alloc_context      (alloc_context),
    .alloc_symbol       (alloc_symbol),
    .alloc_subframe     (alloc_subframe),
    .alloc_timing       (alloc_timing),
    .symbol_complete    (symbol_complete),
    .complete_slot      (complete_slot),
    .read_start         (read_start),
    .read_slot          (read_slot),
    .read_tag           (read_tag),
    .read_accept_next   (read_accept_next),
    .read_done          (read_done),
    .read_done_slot     (read_done_slot),
    .slots_empty        (slots_empty),
    .late_inc           (late_inc),
    .timebase_drop_inc  (sched_timebase_drop_inc)
  );

  // IFFT FEED
  wire feed_empty;
  wire symbol_fed_inc;

  ifft_feed u_feed (
    .clk             (clk_core),
    .rst             (core_reset),
    .in_reset        (core_reset_async),
    .in_valid        (buffer_valid),
    .in_data         (buffer_data),
    .in_tag          (buffer_tag),
    .read_issue      (read_issue),
    .read_allow      (read_allow),
    .ifft_valid      (ifft_valid),
    .ifft_ready      (ifft_ready),
    .ifft_data       (ifft_data),
    .ifft_tag        (ifft_tag),
    .empty           (feed_empty),
    .symbol_fed_inc  (symbol_fed_inc)
  );

  // MODE CONTROL
  wire control_eco;
  wire change_busy;

  mode_ctrl u_mode (
    .clk             (clk_core),
    .rst             (core_reset),
    .in_reset        (core_reset_async),
    .target_eco      (control_eco),
    .merge_stopped   (merge_stopped),
    .pipeline_busy   (merge_busy | crs_busy),
    .slots_empty     (slots_empty),
    .buffer_idle     (buffer_idle),
    .feed_empty      (feed_empty),
    .lte_closed      (lte_closed),
    .nr_closed       (nr_closed),
    .switch_full_on  (switch_full_on),
    .switch_eco_on   (switch_eco_on),
    .stop_merge      (stop_merge),
    .close_ports     (close_ports),
    .select_eco      (switch_select_eco),
    .eco_mode        (eco_mode),
    .change_busy     (change_busy)
  );

  // REGISTER BLOCK AND RING NODE
  wire        ring_request;
  wire        ring_write;
  wire [15:0] ring_address;
  wire [31:0] ring_write_data;
  wire        ring_ack;
  wire [31:0] ring_read_data;
  wire [1:0]  ring_status;
  wire        core_reset_flag;
  wire        core_reset_flag_ack;

  ring_regs u_regs (
    .clk                   (clk_core),
    .rst                   (core_reset),
    .in_reset              (core_reset_async),
    .ring_request          (ring_request),
    .ring_write            (ring_write),
    .ring_address          (ring_address),
    .ring_write_data       (ring_write_data),
    .ring_ack              (ring_ack),
    .ring_read_data        (ring_read_data),
    .ring_status           (ring_status),
    .core_reset_flag       (core_reset_flag),
    .core_reset_flag_ack   (core_reset_flag_ack),
    .conflict_inc          (conflict_inc),
    .late_inc              (late_inc),
    .drop_inc              (drop_inc),
    .align_drop_inc        (align_drop_inc),
    .timebase_drop_inc     ({merge_timebase_drop_inc, sched_timebase_drop_inc}),
    .collision_inc         (collision_inc),
    .symbol_fed_inc        (symbol_fed_inc),
    .mode_eco              (eco_mode),
    .change_busy           (change_busy),
    .timebase_valid        (timebase_valid),
    .ports_closed          (lte_closed & nr_closed),
    .time_now              (time_now),
    .control_eco           (control_eco),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_row             (table_row),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data)
  );

  ring_node u_ring (
    .clk                   (clk_ring_tree),
    .rst                   (ring_reset),
    .in_reset              (ring_reset_async),
    .ring_in_valid         (ring_in_valid),
    .ring_in               (ring_in),
    .ring_out_valid        (ring_out_valid),
    .ring_out              (ring_out),
    .core_request          (ring_request),
    .core_write            (ring_write),
    .core_address          (ring_address),
    .core_write_data       (ring_write_data),
    .core_ack              (ring_ack),
    .core_read_data        (ring_read_data),
    .core_status           (ring_status),
    .core_reset_flag       (core_reset_flag),
    .core_reset_flag_ack   (core_reset_flag_ack)
  );

  // RADIO TIMER
  rf_timer u_rf_timer (
    .clk             (clk_rf_tree),
    .rst             (rf_reset),
    .in_reset        (rf_reset_async),
    .frame_start     (rf_frame_start),
    .count_gray      (rf_count_gray),
    .capture         (rf_capture),
    .capture_toggle  (rf_capture_toggle),
    .capture_valid   (rf_capture_valid),
    .timebase_valid  (rf_timebase_valid)
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = 16'h0000;

endmodule
