`timescale 1ns/1ps

module gridasm_tb;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_SYMBOLS = 128;
  localparam int MAX_CHECKS = 8;
  localparam int COUNTERS = 7;
  localparam int PLAN_WORDS = 64;

  localparam int PLAN_LTE_SYMBOLS = 0;
  localparam int PLAN_NR_SYMBOLS = 1;
  localparam int PLAN_FEED_BEATS = 4;
  localparam int PLAN_FEED_SYMBOLS = 5;
  localparam int PLAN_CONTEXTS = 6;
  localparam int PLAN_CHECKS = 7;
  localparam int PLAN_GAP_PERCENT = 8;
  localparam int PLAN_READY_LOW_PERCENT = 9;
  localparam int PLAN_WATCHDOG = 10;
  localparam int PLAN_LONG_STALLS = 11;
  localparam int PLAN_CONTROL = 12;
  localparam int PLAN_PARAM = 16;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_REVISION = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_TIME = 16'h0003;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0010;
  localparam logic [15:0] ADDRESS_CONTEXTS = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h47524431;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  localparam string CASE_ROOT = "tests/cases/";

  localparam real ECO_PERIOD = 2.0345;
  localparam real RF_PERIOD = 8.138;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // CLOCKS

  logic clk_full = 1'b0;
  logic clk_eco = 1'b0;
  logic clk_rf = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  real full_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", full_period)) full_period = 1.0;
    forever #(full_period / 2.0) clk_full = ~clk_full;
  end

  initial forever #(ECO_PERIOD / 2.0) clk_eco = ~clk_eco;
  initial forever #(RF_PERIOD / 2.0) clk_rf = ~clk_rf;
  initial forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // DEVICE UNDER TEST

  wire        clk_core_out;
  logic       rst_core_n = 1'b0;
  logic       rst_rf_n = 1'b0;
  logic       rst_ring_n = 1'b0;
  wire        lte_valid;
  wire        lte_ready;
  wire [63:0] lte_data;
  wire [15:0] lte_tag;
  wire        nr_valid;
  wire        nr_ready;
  wire [63:0] nr_data;
  wire [15:0] nr_tag;
  wire        ifft_valid;
  logic       ifft_ready = 1'b0;
  wire [63:0] ifft_data;
  wire [15:0] ifft_tag;
  logic       rf_frame_start = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in = 8'h00;
  wire        ring_out_valid;
  wire [7:0]  ring_out;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  gridasm dut (
    .clk_full       (clk_full),
    .clk_eco        (clk_eco),
    .clk_rf         (clk_rf),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .clk_core_out   (clk_core_out),
    .rst_core_n     (rst_core_n),
    .rst_rf_n       (rst_rf_n),
    .rst_ring_n     (rst_ring_n),
    .lte_valid      (lte_valid),
    .lte_ready      (lte_ready),
    .lte_data       (lte_data),
    .lte_tag        (lte_tag),
    .nr_valid       (nr_valid),
    .nr_ready       (nr_ready),
    .nr_data        (nr_data),
    .nr_tag         (nr_tag),
    .ifft_valid     (ifft_valid),
    .ifft_ready     (ifft_ready),
    .ifft_data      (ifft_data),
    .ifft_tag       (ifft_tag),
    .rf_frame_start (rf_frame_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE

  string test_name = "workload";
  string next_case = "";
  string case_folder;
  int unsigned seed = 1;
  int errors = 0;
  int phase = 0;
  int fed_symbols = 0;
  int fed_beats = 0;
  longint core_cycle = 0;
  longint rf_edges = 0;
  int rf_since_frame = 0;
  int frame_count = 0;
  longint frame_edge [0:15];
  bit bench_active = 1'b0;
  bit loaded = 1'b0;
  int gap_percent = 0;

  logic [31:0] plan [0:PLAN_WORDS];
  logic [79:0] feed_beats [0:MAX_BEATS];
  logic [95:0] feed_symbols [0:MAX_SYMBOLS];
  logic [135:0] contexts [0:64];
  logic [35:0] counter_checks [0:MAX_CHECKS*COUNTERS];

  task automatic note(input string message);
    $display("core cycle %0d: %s", core_cycle, message);
  endtask

  task automatic set_phase(input int value);
    phase = value;
    note($sformatf("phase %0d", value));
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  // STREAM SOURCES

  gridasm_stream_source #(.NAME("lte"), .SALT(32'h1357_9BDF), .CASE_ROOT(CASE_ROOT)) lte_source (
    .clock        (clk_core_out),
    .period       (full_period),
    .valid        (lte_valid),
    .ready        (lte_ready),
    .data         (lte_data),
    .tag          (lte_tag),
    .start        (loaded),
    .phase        (phase),
    .fed_symbols  (fed_symbols),
    .rf_since_frame (rf_since_frame),
    .core_cycle   (core_cycle),
    .gap_percent  (gap_percent),
    .seed         (seed)
  );

  gridasm_stream_source #(.NAME("nr"), .SALT(32'h2468_ACE0), .CASE_ROOT(CASE_ROOT)) nr_source (
    .clock        (clk_core_out),
    .period       (full_period),
    .valid        (nr_valid),
    .ready        (nr_ready),
    .data         (nr_data),
    .tag          (nr_tag),
    .start        (loaded),
    .phase        (phase),
    .fed_symbols  (fed_symbols),
    .rf_since_frame (rf_since_frame),
    .core_cycle   (core_cycle),
    .gap_percent  (gap_percent),
    .seed         (seed)
  );

  // PORT TRANSFERS
  // Valid and ready are sampled at the falling edge before the rising edge that moves a beat, because
  // both are stable from there. Every beat of a stream must move exactly once and in order.

  int lte_moved = 0;
  int nr_moved = 0;

  always @(negedge clk_core_out) begin
    if (bench_active) check_transfers();
  end

  task automatic check_transfers();
    if (lte_valid && lte_ready) begin
      if ({lte_tag, lte_data} !== lte_source.beats[lte_moved])
        fail($sformatf("LTE port moved %h as beat %0d, expected %h (beat lost or repeated)",
                       {lte_tag, lte_data}, lte_moved, lte_source.beats[lte_moved]));
      lte_moved++;
    end
    if (nr_valid && nr_ready) begin
      if ({nr_tag, nr_data} !== nr_source.beats[nr_moved])
        fail($sformatf("NR port moved %h as beat %0d, expected %h (beat lost or repeated)",
                       {nr_tag, nr_data}, nr_moved, nr_source.beats[nr_moved]));
      nr_moved++;
    end
  endtask

  // TIME BASES

  always @(posedge clk_core_out) core_cycle <= core_cycle + 1;

  always @(posedge clk_rf) begin
    rf_edges = rf_edges + 1;
    if (frame_count > 0) rf_since_frame = int'(rf_edges - frame_edge[frame_count]);
  end

  function automatic int rf_time(input int frame);
    return int'(rf_edges - frame_edge[frame]);
  endfunction

  // CORE TIME
  // A time in ns as a whole number of core periods, so that what follows it keeps its place
  // between the core clock edges at any period.

  function automatic real whole_cycles(input real ns);
    return $rtoi(ns / full_period + 0.5) * full_period;
  endfunction

  // CORE CLOCK PULSE WIDTHS
  // The floor is the shorter phase of the two sources, half the clk_full period, less 1 ps.

  real last_core_edge = 0.0;
  real shortest_pulse = 1.0e9;
  bit pulse_watch = 1'b0;

  function automatic real pulse_floor();
    return (full_period < ECO_PERIOD ? full_period : ECO_PERIOD) / 2.0 - 0.001;
  endfunction

  always @(clk_core_out) begin
    if (pulse_watch && $realtime - last_core_edge < shortest_pulse) shortest_pulse = $realtime - last_core_edge;
    if (pulse_watch && $realtime - last_core_edge < pulse_floor())
      fail($sformatf("clk_core_out pulse of %0.3f ns, floor %0.3f ns", $realtime - last_core_edge, pulse_floor()));
    last_core_edge = $realtime;
  end

  task automatic measure_core_period(input real expected, input string where);
    real start;
    real period;
    repeat (4) @(posedge clk_core_out);
    start = $realtime;
    repeat (20) @(posedge clk_core_out);
    period = ($realtime - start) / 20.0;
    $display("core clock period %0.4f ns %s", period, where);
    if (period < expected * 0.99 || period > expected * 1.01)
      fail($sformatf("core clock period %0.4f ns %s, expected %0.4f", period, where, expected));
  endtask

  // CLOCK SWITCH PHASES
  // Every high and low phase of clk_core_out is timed while a mode change is watched. A low phase
  // longer than three quarters of the slower source period is the pause of a switch, and the high
  // phase after it shows which source took over.

  bit switch_watch = 1'b0;
  real switch_edge = -1.0;
  real switch_high = 1.0e9;
  real switch_low = 1.0e9;
  real pause_length = 0.0;
  bit pause_pending = 1'b0;
  int pauses_to_eco = 0;
  int pauses_to_full = 0;
  real longest_to_eco = 0.0;
  real longest_to_full = 0.0;

  always @(clk_core_out) begin
    real width;
    width = $realtime - switch_edge;
    if (switch_watch && switch_edge >= 0.0) begin
      if (clk_core_out === 1'b1) begin
        if (width < switch_low) switch_low = width;
        pause_pending = width > 0.75 * (full_period > ECO_PERIOD ? full_period : ECO_PERIOD);
        pause_length = width;
      end else begin
        if (width < switch_high) switch_high = width;
        if (pause_pending) count_pause(width);
        pause_pending = 1'b0;
      end
    end
    switch_edge = switch_watch ? $realtime : -1.0;
  end

  task automatic count_pause(input real first_high);
    real period;
    string source;
    if (first_high > (full_period + ECO_PERIOD) / 4.0) begin
      period = ECO_PERIOD;
      source = "clk_eco";
      pauses_to_eco++;
      if (pause_length > longest_to_eco) longest_to_eco = pause_length;
    end else begin
      period = full_period;
      source = "clk_full";
      pauses_to_full++;
      if (pause_length > longest_to_full) longest_to_full = pause_length;
    end
    if (pause_length > 4.0 * period + 0.001)
      fail($sformatf("clk_core_out low for %0.3f ns at a switch to %0s, more than four periods of the new clock",
                     pause_length, source));
  endtask

  task automatic watch_switches(input string where);
    switch_watch = 1'b1;
    switch_edge = -1.0;
    pause_pending = 1'b0;
    note({"switch watch on for ", where});
  endtask

  task automatic end_switch_watch(input int to_eco_before, input int to_full_before, input int to_eco, input int to_full,
                                  input string where);
    switch_watch = 1'b0;
    $display("switch pauses during %s: %0d to eco, %0d to full", where,
             pauses_to_eco - to_eco_before, pauses_to_full - to_full_before);
    if (pauses_to_eco - to_eco_before != to_eco || pauses_to_full - to_full_before != to_full)
      fail($sformatf("%0d pauses to eco and %0d to full during %s, expected %0d and %0d", pauses_to_eco - to_eco_before,
                     pauses_to_full - to_full_before, where, to_eco, to_full));
  endtask

  task automatic report_switch_phases();
    int high_ps;
    int low_ps;
    int shortest_ps;
    int limit_ps;
    if (switch_high > 1.0e8 || switch_low > 1.0e8) begin
      fail("no clk_core_out phase timed during the switches");
      return;
    end
    high_ps = $rtoi(switch_high * 1000.0 + 0.5);
    low_ps = $rtoi(switch_low * 1000.0 + 0.5);
    shortest_ps = high_ps < low_ps ? high_ps : low_ps;

    // The shorter phase of the two sources, both with an even duty cycle
    limit_ps = $rtoi(500.0 * (full_period < ECO_PERIOD ? full_period : ECO_PERIOD) + 0.5);

    $display("clk_core_out during the switches: shortest high %0d ps, shortest low %0d ps, longest pause %0.3f ns to eco and %0.3f ns to full",
             high_ps, low_ps, longest_to_eco, longest_to_full);
    $display("FIGURE switch_min_pulse_ps %0d", shortest_ps);
    if (shortest_ps < limit_ps)
      fail($sformatf("clk_core_out phase of %0d ps during a switch, limit %0d ps", shortest_ps, limit_ps));
  endtask

  // FEED SINK AND CHECKER

  int ready_low_percent = 0;
  bit long_stalls = 1'b0;
  bit hold_ready_low = 1'b0;
  int stall_left = 0;
  int unsigned sink_random = 32'h9E37_79B9;
  int mismatches = 0;
  int extra_beats = 0;
  bit held_pending = 1'b0;
  logic [79:0] held_beat;
  int first_seen_symbol = -1;
  longint first_launch [0:MAX_SYMBOLS];
  int first_rf_time [0:MAX_SYMBOLS];
  int worst_latency = -1;
  bit feed_must_idle = 1'b0;
  bit first_word_stop = 1'b0;
  bit first_word_pass = 1'b0;

  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned sink_draw();
    sink_random = xorshift(sink_random);
    return sink_random;
  endfunction

  always @(posedge clk_core_out) begin
    #(0.1 * full_period);
    if (hold_ready_low) begin
      ifft_ready = 1'b0;
    end else if (first_word_stop && ifft_valid && ifft_tag[15] && !first_word_pass) begin
      ifft_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      ifft_ready = 1'b0;
    end else if (long_stalls && sink_draw() % 400 == 0) begin
      stall_left = 40 + sink_draw() % 80;
      ifft_ready = 1'b0;
    end else if (ready_low_percent > 0 && sink_draw() % 100 < ready_low_percent) begin
      ifft_ready = 1'b0;
    end else begin
      ifft_ready = 1'b1;
    end
  end

  always @(negedge clk_core_out) begin
    if (bench_active) sample_feed();
  end

  task automatic sample_feed();
    int symbol;
    int word;
    logic [79:0] expected;
    logic [79:0] got;
    got = {ifft_tag, ifft_data};

    if (feed_must_idle && ifft_valid) fail("ifft_valid high while the core time base must be invalid");

    if (held_pending && rst_core_n) begin
      if (!ifft_valid || got !== held_beat)
        fail($sformatf("feed changed while ifft_ready was low: held %h, now valid %b %h", held_beat, ifft_valid, got));
    end
    held_pending = ifft_valid && !ifft_ready && rst_core_n;
    held_beat = got;

    symbol = fed_beats / 600;
    if (ifft_valid && fed_beats % 600 == 0 && symbol < plan[PLAN_FEED_SYMBOLS] && first_seen_symbol < symbol) begin
      first_seen_symbol = symbol;
      first_launch[symbol] = core_cycle;
      first_rf_time[symbol] = rf_time(int'(feed_symbols[symbol][87:80]));
      check_first_word(symbol);
    end

    if (ifft_valid && ifft_ready && got[79]) first_word_pass = 1'b0;
    if (ifft_valid && ifft_ready) begin
      if (fed_beats >= plan[PLAN_FEED_BEATS]) begin
        extra_beats++;
        fail($sformatf("extra feed beat %h after the %0d expected", got, plan[PLAN_FEED_BEATS]));
      end else begin
        expected = feed_beats[fed_beats];
        if (fed_beats % 600 == 0)
          $display("fed symbol %0d at core cycle %0d: context %0d subframe %0d symbol %0d (expected %0d %0d %0d)",
                   symbol, core_cycle, got[69:64], got[77:74], got[73:70], expected[69:64], expected[77:74], expected[73:70]);
        if (got !== expected) begin
          mismatches++;
          word = fed_beats % 600;
          fail($sformatf("feed beat %0d (symbol %0d, position %0d, context %0d, subframe %0d, symbol %0d): expected %h got %h",
                         fed_beats, symbol, word, expected[69:64], expected[77:74], expected[73:70], expected, got));
        end
        fed_beats++;
        if (fed_beats % 600 == 0) fed_symbols++;
      end
    end
  endtask

  task automatic check_first_word(input int symbol);
    logic [95:0] entry;
    longint lte_last;
    longint nr_last;
    longint arrival;
    int latency;
    int low;
    int high;
    entry = feed_symbols[symbol];
    if (entry[89]) begin
      lte_last = lte_source.last_accept[int'(entry[31:16])];
      nr_last = nr_source.last_accept[int'(entry[15:0])];
      arrival = lte_last > nr_last ? lte_last : nr_last;
      latency = int'(first_launch[symbol] - arrival);
      $display("latency of fed symbol %0d: %0d core cycles", symbol, latency);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 12) fail($sformatf("latency %0d core cycles for fed symbol %0d, bound 12", latency, symbol));
    end
    if (entry[88]) begin
      low = int'(entry[79:56]);
      high = int'(entry[55:32]);
      $display("fed symbol %0d first shown at T = %0d rf cycles after frame start %0d (release window %0d..%0d)",
               symbol, first_rf_time[symbol], entry[87:80], low, high);
      if (first_rf_time[symbol] < low || first_rf_time[symbol] > high)
        fail($sformatf("fed symbol %0d shown at T = %0d, outside %0d..%0d", symbol, first_rf_time[symbol], low, high));
    end
  endtask

  // FEED HOLD
  // The output register loads only with a beat, so ifft_data and ifft_tag keep the last beat while
  // ifft_valid is low. The interface leaves them open then, so this check follows the design, which
  // keeps the feed pins quiet between beats. Core resets are left out, because the forced low valid
  // hides a register that may still move for two cycles. A reset pulse shorter than those cycles is
  // left out while reset_settling is set.
  logic [79:0] feed_last = 80'h0;
  bit feed_last_known = 1'b0;
  bit reset_settling = 1'b0;

  always @(negedge clk_core_out) begin
    if (bench_active && feed_last_known && rst_core_n && !ifft_valid && {ifft_tag, ifft_data} !== feed_last)
      fail($sformatf("feed changed to %h while ifft_valid was low, last %h", {ifft_tag, ifft_data}, feed_last));
    feed_last = {ifft_tag, ifft_data};
    feed_last_known = bench_active && rst_core_n && !reset_settling;
  end

  // RING MONITOR

  logic [55:0] ring_received [0:255];
  int ring_count = 0;
  int ring_expected = 0;
  int ring_fill = 0;
  logic [55:0] ring_assembly;

  always @(negedge clk_ring) begin
    if (bench_active) receive_ring();
  end

  task automatic receive_ring();
    if (!rst_ring_n && ring_out_valid) fail("ring_out_valid high during ring reset");
    if (ring_out_valid) begin
      ring_assembly = {ring_assembly[47:0], ring_out};
      ring_fill++;
      if (ring_fill == 7) begin
        ring_received[ring_count % 256] = ring_assembly;
        ring_count++;
        ring_fill = 0;
      end
    end else if (ring_fill != 0) begin
      fail($sformatf("ring packet of %0d bytes", ring_fill));
      ring_fill = 0;
    end
  endtask

  // RING MASTER

  event ring_sent;   // the node has taken the last byte of a request
  longint response_cycle = 0;

  task automatic ring_send(input logic [55:0] packet, input bit immediate = 1'b0);
    for (int index = 0; index < 7; index++) begin
      if (index > 0 || !immediate) begin
        @(posedge clk_ring);
        #1;
      end
      ring_in_valid = 1'b1;
      ring_in = packet[55 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    -> ring_sent;
  endtask

  function automatic logic [55:0] request(input bit write, input logic [3:0] hops, input logic [15:0] address,
                                          input logic [31:0] data);
    return {write ? 2'd1 : 2'd0, 2'd0, hops, address, data};
  endfunction

  task automatic ring_wait(input int mark, input int cycles, output bit arrived);
    arrived = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring_count > mark) begin
        arrived = 1'b1;
        return;
      end
      @(posedge clk_ring);
    end
    arrived = ring_count > mark;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value, input bit immediate = 1'b0);
    int mark;
    bit arrived;
    logic [55:0] response;
    mark = ring_count;
    ring_send(request(write, 4'd0, address, data), immediate);
    ring_expected++;
    ring_wait(mark, 200, arrived);
    response_cycle = core_cycle;
    status = 2'd3;
    value = 32'h0;
    if (!arrived) begin
      fail($sformatf("no ring response to %s of %h", write ? "write" : "read", address));
      return;
    end
    response = ring_received[mark % 256];
    status = response[53:52];
    value = response[31:0];
    if (response[55:54] != (write ? 2'd3 : 2'd2))
      fail($sformatf("ring response type %0d to %s of %h", response[55:54], write ? "write" : "read", address));
    if (response[47:32] != address)
      fail($sformatf("ring response address %h to access of %h", response[47:32], address));
    if (write && status != STATUS_CORE_RESET && response[31:0] != data)
      fail($sformatf("write response data %h, written %h at %h", response[31:0], data, address));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status != STATUS_OK) fail($sformatf("ring write of %h: status %0d", address, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 32'h0, status, value);
    if (status != STATUS_OK) fail($sformatf("ring read of %h: status %0d", address, status));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_silence(input int cycles, input string what);
    int mark;
    mark = ring_count;
    repeat (cycles) @(posedge clk_ring);
    if (ring_count != mark) begin
      fail($sformatf("ring packet %h after %s", ring_received[mark % 256], what));
      ring_expected += ring_count - mark;
    end
  endtask

  // REGISTER ACCESS

  task automatic read_status(output logic [31:0] status);
    ring_read(ADDRESS_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls,
                             input string what, output bit seen_busy, output bit seen_closed);
    logic [31:0] status;
    seen_busy = 1'b0;
    seen_closed = 1'b0;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      seen_busy |= status[1];
      seen_closed |= status[3];
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS never reached %h under mask %h (%s), last %h", value, mask, what, status));
  endtask

  task automatic wait_time_base();
    bit busy;
    bit closed;
    wait_status(32'h4, 32'h4, 40, "time base valid", busy, closed);
  endtask

  task automatic write_context(input int number, input logic [63:0] config_word, input logic [63:0] timing_word);
    logic [15:0] base;
    base = ADDRESS_CONTEXTS + 16'(4 * number);
    ring_write(base + 16'd0, config_word[31:0]);
    ring_write(base + 16'd1, config_word[63:32]);
    ring_write(base + 16'd2, timing_word[31:0]);
    ring_write(base + 16'd3, timing_word[63:32]);
  endtask

  task automatic configure_contexts();
    for (int index = 0; index < plan[PLAN_CONTEXTS]; index++)
      write_context(int'(contexts[index][135:128]), contexts[index][127:64], contexts[index][63:0]);
  endtask

  task automatic check_contexts_kept();
    logic [15:0] base;
    for (int index = 0; index < plan[PLAN_CONTEXTS]; index++) begin
      base = ADDRESS_CONTEXTS + 16'(4 * contexts[index][135:128]);
      expect_read(base + 16'd0, contexts[index][95:64], "context config low");
      expect_read(base + 16'd1, contexts[index][127:96], "context config high");
      expect_read(base + 16'd2, contexts[index][31:0], "context timing low");
      expect_read(base + 16'd3, contexts[index][63:32], "context timing high");
    end
  endtask

  task automatic check_counters(input int row);
    logic [31:0] value;
    logic [35:0] check;
    string names [0:6];
    names = '{"CONFLICT_COUNT", "LATE_COUNT", "DROP_COUNT", "ALIGN_DROP_COUNT", "TB_DROP_COUNT",
              "BANK_COLLISION_COUNT", "SYMBOL_COUNT"};
    if (row >= plan[PLAN_CHECKS]) begin
      fail($sformatf("counter checkpoint %0d missing from the case files", row));
      return;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      check = counter_checks[row * COUNTERS + index];
      ring_read(ADDRESS_COUNTERS + 16'(index), value);
      $display("checkpoint %0d: %s = %0d", row, names[index], value);
      if (check[35:32] == 4'd1 && value != check[31:0])
        fail($sformatf("checkpoint %0d: %s = %0d, expected %0d", row, names[index], value, check[31:0]));
      if (check[35:32] == 4'd2 && value < check[31:0])
        fail($sformatf("checkpoint %0d: %s = %0d, expected at least %0d", row, names[index], value, check[31:0]));
    end
  endtask

  task automatic check_time_register(input string where);
    logic [31:0] value;
    int mark;
    int after;
    mark = rf_since_frame;
    ring_read(ADDRESS_TIME, value);
    after = rf_since_frame;
    $display("TIME %0d %s (bench %0d..%0d)", value[20:0], where, mark, after);
    if (int'(value[20:0]) < mark - 4 || int'(value[20:0]) > after + 2)
      fail($sformatf("TIME %0d %s, bench time %0d..%0d", value[20:0], where, mark, after));
  endtask

  // RADIO TIMING

  task automatic frame_start(input bit counted);
    @(posedge clk_rf);
    #1;
    rf_frame_start = 1'b1;
    @(posedge clk_rf);
    #0.5;
    if (counted) begin
      frame_count++;
      frame_edge[frame_count] = rf_edges;
      rf_since_frame = 0;
      note($sformatf("frame start %0d", frame_count));
    end
    #0.5;
    rf_frame_start = 1'b0;
  endtask

  // WAITS

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core_out);
  endtask

  task automatic wait_accepted(input int lte_beats, input int nr_beats);
    wait (lte_source.accepted >= lte_beats && nr_source.accepted >= nr_beats);
  endtask

  task automatic wait_fed(input int symbols);
    wait (fed_symbols >= symbols);
  endtask

  task automatic wait_done();
    wait (lte_source.done && nr_source.done && fed_beats >= plan[PLAN_FEED_BEATS]);
    wait_cycles(1500);
  endtask

  // LOADING

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string names [0:4];
    names = '{"plan.hex", "feed_beats.hex", "feed_symbols.hex", "contexts.hex", "counters.hex"};
    foreach (names[index])
      if (!file_exists({case_folder, names[index]})) fail({"missing case file ", case_folder, names[index]});
    for (int index = 0; index < PLAN_WORDS; index++) plan[index] = 32'h0;
    $readmemh({case_folder, "plan.hex"}, plan);
    $readmemh({case_folder, "feed_beats.hex"}, feed_beats);
    $readmemh({case_folder, "feed_symbols.hex"}, feed_symbols);
    $readmemh({case_folder, "contexts.hex"}, contexts);
    $readmemh({case_folder, "counters.hex"}, counter_checks);
    if (plan[PLAN_FEED_BEATS] > MAX_BEATS || plan[PLAN_FEED_SYMBOLS] > MAX_SYMBOLS || plan[PLAN_CONTEXTS] > 64
        || plan[PLAN_CHECKS] > MAX_CHECKS || plan[PLAN_FEED_BEATS] != 600 * plan[PLAN_FEED_SYMBOLS])
      fail("case plan out of range");
    if (feed_beats[plan[PLAN_FEED_BEATS]] !== '1 || feed_symbols[plan[PLAN_FEED_SYMBOLS]] !== '1
        || contexts[plan[PLAN_CONTEXTS]] !== '1 || counter_checks[plan[PLAN_CHECKS] * COUNTERS] !== '1)
      fail("case file shorter or longer than its plan");
    gap_percent = int'(plan[PLAN_GAP_PERCENT]);
    watchdog_cycle = core_cycle
                     + watchdog_allowance(longint'(plan[PLAN_WATCHDOG] != 0 ? plan[PLAN_WATCHDOG] : 60000) + 20000);
    ready_low_percent = int'(plan[PLAN_READY_LOW_PERCENT]);
    long_stalls = plan[PLAN_LONG_STALLS] != 0;
    sink_random ^= seed * 32'h0101_0101 + 32'h55;
    if (sink_random == 0) sink_random = 32'h1;
  endtask

  // WATCHDOG
  // Each case gets its own allowance from the cycle at which it is loaded. A case waits on rf and ring
  // time as well as on core cycles, so the allowance is the larger of its count of core cycles and the
  // core cycles of as many nanoseconds.

  longint watchdog_cycle = 80000;

  function automatic longint watchdog_allowance(input longint cycles);
    return full_period < 1.0 ? longint'(cycles / full_period) : cycles;
  endfunction

  initial begin
    wait (loaded);
    wait (core_cycle > watchdog_cycle);
    fail($sformatf("watchdog: run %s still going after %0d core cycles (fed %0d of %0d beats, phase %0d, LTE %0d NR %0d beats taken)",
                   test_name, core_cycle, fed_beats, plan[PLAN_FEED_BEATS], phase,
                   lte_source.accepted, nr_source.accepted));
    end_run();
  end

  // The larger of 250 us and 250,000 core periods
  initial begin
    #(250_000.0 * (full_period > 1.0 ? full_period : 1.0));
    fail("watchdog: simulated time limit");
    end_run();
  end

  // CORE RESET OUTPUTS

  bit core_reset_watch = 1'b0;

  always @(negedge clk_core_out) begin
    if (core_reset_watch && !rst_core_n && (lte_ready || nr_ready || ifft_valid))
      fail($sformatf("ready or valid high during core reset: lte_ready %b nr_ready %b ifft_valid %b",
                     lte_ready, nr_ready, ifft_valid));
  end

  task automatic assert_core_reset();
    @(posedge clk_core_out);
    #(0.3 * full_period);
    rst_core_n = 1'b0;
    core_reset_watch = 1'b1;
    note("core reset asserted");
    #(0.05 * full_period);
    if (lte_ready || nr_ready || ifft_valid)
      fail("ready or valid still high just after core reset asserted");
  endtask

  // RUNS

  task automatic start_traffic();
    if (plan[PLAN_CONTROL] != 0) ring_write(ADDRESS_CONTROL, plan[PLAN_CONTROL]);
    configure_contexts();
    frame_start(1'b1);
    wait_time_base();
    set_phase(1);
  endtask

  task automatic run_workload();
    longint ingress_start;
    longint ingress_end;
    longint feed_start;
    longint feed_end;
    int first;
    int last;
    int ingress_rate;
    int feed_rate;
    int eco;
    string mode_name;
    logic [31:0] value;
    if (!$value$plusargs("eco=%d", eco)) eco = 0;
    mode_name = "full";

    // eco mode first, with the ports still idle
    if (eco != 0) begin
      switch_mode(1'b1, "full to eco before the traffic", 1'b1);
      mode_name = "eco";
    end

    start_traffic();
    wait_done();
    check_counters(0);
    if (eco != 0) begin
      read_status(value);
      if (value[3:0] != 4'b0101) fail($sformatf("STATUS %h at the end of the eco workload", value));
      measure_core_period(ECO_PERIOD, "at the end of the eco workload");
    end
    first = int'(plan[PLAN_PARAM]);
    last = int'(plan[PLAN_PARAM + 1]);
    ingress_start = lte_source.first_accept[first];
    ingress_end = lte_source.first_accept[last];
    feed_start = first_launch[first];
    feed_end = first_launch[last];
    ingress_rate = int'((longint'(2000) * 600 * longint'(last - first)) / (ingress_end - ingress_start));
    feed_rate = int'((longint'(2000) * 600 * longint'(last - first)) / (feed_end - feed_start));
    $display("steady window: symbols %0d..%0d, ingress %0d cycles, feed %0d cycles, %0s mode",
             first, last, ingress_end - ingress_start, feed_end - feed_start, mode_name);
    $display("FIGURE ingress_res_per_kcycle %0d", ingress_rate);
    $display("FIGURE feed_res_per_kcycle %0d", feed_rate);
    if (ingress_rate < 1990) fail($sformatf("ingress rate %0d REs per kcycle, goal 1990", ingress_rate));
    if (feed_rate < 1990) fail($sformatf("feed rate %0d REs per kcycle, goal 1990", feed_rate));
  endtask

  task automatic run_latency();
    start_traffic();
    wait_done();
    check_counters(0);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency < 0) fail("no latency measured");
  endtask

  // With no traffic the change ends before a STATUS read can arrive, so busy and the closed ports
  // are required only while symbols flow.
  task automatic switch_mode(input bit eco, input string where, input bit idle = 1'b0, input logic [31:0] extra = 32'h0);
    bit busy;
    bit closed;
    int to_eco;
    int to_full;
    to_eco = pauses_to_eco;
    to_full = pauses_to_full;
    watch_switches(where);
    ring_write(ADDRESS_CONTROL, {31'h0, eco} | extra);
    note({"CONTROL written for ", where});
    wait_status(32'hB, {28'h0, 1'b0, 1'b0, 1'b0, eco}, 200, where, busy, closed);
    if (!busy && !idle) fail({"STATUS busy never seen during ", where});
    if (!closed && !idle) fail({"STATUS ports closed never seen during ", where});
    measure_core_period(eco ? ECO_PERIOD : full_period, {"after ", where});
    end_switch_watch(to_eco, to_full, eco ? 1 : 0, eco ? 0 : 1, where);
  endtask

  task automatic run_mode_switch();
    bit busy;
    bit closed;
    int to_eco;
    int to_full;
    logic [31:0] value;
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    switch_mode(1'b1, "full to eco");
    wait_accepted(int'(plan[PLAN_PARAM + 1]), 0);
    switch_mode(1'b0, "eco to full");
    wait_accepted(int'(plan[PLAN_PARAM + 2]), 0);

    // second write held during the first change, so a change back follows
    to_eco = pauses_to_eco;
    to_full = pauses_to_full;
    watch_switches("full to eco to full by two writes");
    ring_write(ADDRESS_CONTROL, 32'h1);
    ring_write(ADDRESS_CONTROL, 32'h0);
    wait_status(32'hB, 32'h0, 200, "full to eco to full by two writes", busy, closed);
    if (!busy) fail("STATUS busy never seen after two CONTROL writes");
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL");
    measure_core_period(full_period, "after two CONTROL writes");
    end_switch_watch(to_eco, to_full, 1, 1, "full to eco to full by two writes");
    report_switch_phases();
    wait_done();
    check_counters(0);
    read_status(value);
    if (value[3:0] != 4'b0100) fail($sformatf("final STATUS %h", value));
    $display("FIGURE mode_switch_cycles %0d", core_cycle);
    if (core_cycle >= 50000) fail($sformatf("mode_switch took %0d core cycles, limit 50000", core_cycle));
  endtask

  task automatic run_reset_core();
    bit busy;
    bit closed;
    logic [1:0] status;
    logic [31:0] value;
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM + 1]), 0);
    ring_write(ADDRESS_CONTROL, 32'h1);
    wait_status(32'hB, 32'h1, 200, "full to eco", busy, closed);
    set_phase(2);

    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    if (fed_symbols != 6) fail($sformatf("%0d symbols fed before the core reset, expected 6", fed_symbols));
    assert_core_reset();
    ring_access(1'b0, ADDRESS_CONTROL, 32'h0, status, value);
    if (status != STATUS_CORE_RESET) fail($sformatf("read during core reset: status %0d", status));
    ring_access(1'b1, ADDRESS_CONTROL, 32'h1, status, value);
    if (status != STATUS_CORE_RESET) fail($sformatf("write during core reset: status %0d", status));
    #100;
    @(posedge clk_ring);
    #0.5;
    rst_core_n = 1'b1;
    feed_must_idle = 1'b1;
    note("core reset released");
    #0.5;
    ring_access(1'b0, ADDRESS_CONTROL, 32'h0, status, value, 1'b1);
    $display("read in the first ring cycle after core reset: status %0d value %h", status, value);
    if (status == STATUS_OK && value[0] !== 1'b0) fail("CONTROL not cleared by core reset");
    if (status != STATUS_OK && status != STATUS_CORE_RESET) fail($sformatf("status %0d after core reset", status));
    core_reset_watch = 1'b0;
    measure_core_period(full_period, "after core reset in eco");

    // due symbols before the next frame start: dropped and counted, none released or late
    set_phase(3);
    wait_accepted(int'(plan[PLAN_PARAM + 2]), int'(plan[PLAN_PARAM + 3]));
    wait_cycles(300);
    read_status(value);
    if (value[2]) fail("STATUS shows the time base valid after a core reset with no frame start since");
    check_counters(0);
    if (fed_symbols != 6) fail($sformatf("%0d symbols fed before the frame start after the core reset, expected 6", fed_symbols));
    feed_must_idle = 1'b0;

    frame_start(1'b1);
    wait_time_base();
    read_status(value);
    if (value[3:0] != 4'b0100) fail($sformatf("STATUS %h after core reset", value));
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after core reset");
    check_contexts_kept();
    set_phase(4);
    wait_done();
    check_counters(1);
  endtask

  task automatic run_reset_rf();
    logic [31:0] value;
    hold_ready_low = 1'b1;
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    @(posedge clk_rf);
    #3;
    rst_rf_n = 1'b0;
    note("rf reset asserted");
    repeat (3) @(posedge clk_rf);
    #1;
    rst_rf_n = 1'b1;
    rf_frame_start = 1'b1;
    note("rf reset released, frame start in the first clk_rf cycle after it");
    @(posedge clk_rf);
    #1;
    rf_frame_start = 1'b0;
    wait_accepted(int'(plan[PLAN_PARAM + 1]), int'(plan[PLAN_PARAM + 1]));
    wait_cycles(200);
    read_status(value);
    if (value[2]) fail("time base valid after rf reset with only a frame start inside the reset release");
    if (fed_beats != 0) fail($sformatf("%0d beats fed while ifft_ready was held low", fed_beats));
    hold_ready_low = 1'b0;
    note("ifft_ready released");
    wait_fed(1);
    frame_start(1'b1);
    wait_time_base();
    set_phase(4);
    wait_done();
    wait (rf_since_frame >= int'(plan[PLAN_PARAM + 2]));
    note("release times of the discarded symbols passed in the frame after the rf reset");
    check_counters(0);
  endtask

  task automatic run_reset_ring();
    logic [15:0] row;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] staged;
    logic [31:0] second;
    int mark;
    start_traffic();
    row = ADDRESS_CONTEXTS + 16'(4 * 5);
    for (int index = 0; index < plan[PLAN_CONTEXTS]; index++)
      if (contexts[index][135:128] == 8'd5) begin
        old_low = contexts[index][95:64];
        old_high = contexts[index][127:96];
      end
    staged = plan[PLAN_PARAM + 1];
    second = plan[PLAN_PARAM + 3];
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    ring_write(row, staged);

    mark = ring_count;
    fork
      ring_send(request(1'b1, 4'd0, row + 16'd1, plan[PLAN_PARAM + 2]));
      begin
        repeat (4) @(posedge clk_ring);
        #3;
        rst_ring_n = 1'b0;
        note("ring reset asserted");
      end
    join
    repeat (2) @(posedge clk_ring);
    @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1'b1;
    note("ring reset released");
    #0.5;
    ring_send(request(1'b0, 4'd0, ADDRESS_ID, 32'h0), 1'b1);
    expect_silence(60, "ring reset in mid-packet and a packet in the first cycle after it");
    expect_read(row + 16'd1, old_high, "context 5 config high after a write cut by ring reset");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after ring reset");

    ring_send(request(1'b1, 4'd0, row + 16'd1, second));
    #1;
    rst_ring_n = 1'b0;
    note("ring reset asserted");
    repeat (4) @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1'b1;
    note("ring reset released");
    expect_silence(60, "ring reset with a whole packet held");
    ring_read(row + 16'd0, low);
    ring_read(row + 16'd1, high);
    $display("context 5 config after the held write and ring reset: %h %h (%s)", high, low,
             high == second ? "write completed" : "write abandoned");
    if (!((low == old_low && high == old_high) || (low == staged && high == second)))
      fail($sformatf("context 5 config %h %h after an abandoned write, expected %h %h or %h %h",
                     high, low, old_high, old_low, second, staged));
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after ring resets");
    wait_done();
    check_counters(0);
  endtask

  task automatic run_frame_wrap();
    hold_ready_low = 1'b1;
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM]), int'(plan[PLAN_PARAM]));
    wait_cycles(50);
    hold_ready_low = 1'b0;
    note("ifft_ready released");
    wait (rf_since_frame >= int'(plan[PLAN_PARAM + 1]) - 60);
    check_time_register("before the second frame start");
    wait (rf_since_frame >= int'(plan[PLAN_PARAM + 1]));
    frame_start(1'b1);
    set_phase(3);
    check_time_register("after the second frame start");
    wait_done();
    check_counters(0);
  endtask

  task automatic run_subframes();
    start_traffic();
    wait_done();
    check_counters(0);
  endtask

  task automatic run_stalls();
    start_traffic();
    wait_done();
    check_counters(0);
    check_counter_clears();
  endtask

  // With the ports idle, a write to CONTROL clears no counter, and a write to a counter clears that
  // counter alone.
  task automatic check_counter_clears();
    logic [31:0] kept [0:COUNTERS-1];
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) ring_read(ADDRESS_COUNTERS + 16'(index), kept[index]);
    if (kept[5] == 0) fail("no bank collision counted before the counter clear checks");
    ring_write(ADDRESS_CONTROL, 32'h0);
    for (int cleared = -1; cleared < COUNTERS; cleared++) begin
      if (cleared >= 0) begin
        ring_write(ADDRESS_COUNTERS + 16'(cleared), 32'h0);
        kept[cleared] = 32'h0;
      end
      for (int index = 0; index < COUNTERS; index++) begin
        ring_read(ADDRESS_COUNTERS + 16'(index), value);
        if (value !== kept[index])
          fail($sformatf("counter %h reads %0d after a write to %s, expected %0d", ADDRESS_COUNTERS + 16'(index), value,
                         cleared < 0 ? "CONTROL" : $sformatf("counter %h", ADDRESS_COUNTERS + 16'(cleared)), kept[index]));
      end
    end
  endtask

  task automatic run_conflicts();
    bit busy;
    bit closed;
    start_traffic();
    wait_fed(int'(plan[PLAN_PARAM]));
    wait (lte_source.symbol_index >= 8 && nr_source.symbol_index >= 8);
    wait_cycles(600);
    check_counters(0);
    ring_write(ADDRESS_CONTROL, 32'h1);
    wait_status(32'hB, 32'h1, 200, "full to eco", busy, closed);
    set_phase(2);
    wait_done();
    check_counters(1);
  endtask

  task automatic run_ring();
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [55:0] packet;
    int mark;
    bit arrived;
    start_traffic();

    // context row written while its symbols flow
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    ring_write(ADDRESS_CONTEXTS + 16'd0, plan[PLAN_PARAM + 1]);
    ring_write(ADDRESS_CONTEXTS + 16'd1, plan[PLAN_PARAM + 2]);
    set_phase(2);
    wait_fed(4);
    wait_cycles(200);
    check_counters(0);

    // counters clear on write
    ring_write(ADDRESS_COUNTERS + 16'd0, 32'hFFFF_FFFF);
    expect_read(ADDRESS_COUNTERS + 16'd0, 32'h0, "CONFLICT_COUNT after write");
    expect_read(ADDRESS_COUNTERS + 16'd6, 32'd4, "SYMBOL_COUNT after clearing another counter");
    for (int index = 1; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    check_counters(1);

    // identification and status
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(ADDRESS_REVISION, plan[PLAN_PARAM + 3], "REVISION");
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL");
    ring_write(ADDRESS_CONTROL, 32'h0);
    read_status(value);
    if (value[3:0] != 4'b0100) fail($sformatf("STATUS %h", value));
    check_time_register("first read");
    wait_cycles(3000);
    check_time_register("second read");

    // writes to read-only registers change nothing
    ring_access(1'b1, ADDRESS_ID, 32'h1234_5678, status, value);
    if (status != STATUS_OK && status != STATUS_BAD_ADDRESS) fail($sformatf("write to ID: status %0d", status));
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    ring_access(1'b1, ADDRESS_REVISION, 32'hFFFF_FFFF, status, value);
    if (status != STATUS_OK) fail($sformatf("write to REVISION: status %0d", status));
    expect_read(ADDRESS_REVISION, plan[PLAN_PARAM + 3], "REVISION after a write");

    // bad addresses
    check_bad_address(16'h0005);
    check_bad_address(16'h000F);
    check_bad_address(16'h0017);
    check_bad_address(16'h0100);
    check_bad_address(16'h0FFF);
    check_bad_address(16'h10C0);
    check_bad_address(16'h10C3);
    check_bad_address(16'h2000);
    check_bad_address(16'hFFFF);

    // context window staging
    first = 32'hA5A5_0F0F;
    second = 32'h0123_4567;
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 10), first);
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 10 + 1), second);
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10), first, "context 10 config low");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10 + 1), second, "context 10 config high");
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 10 + 2), 32'hFEDC_BA98);
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 10 + 3), 32'h8765_4321);
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10 + 2), 32'hFEDC_BA98, "context 10 timing low");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10 + 3), 32'h8765_4321, "context 10 timing high");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10), first, "context 10 config low after timing write");
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 11 + 2), 32'h5555_AAAA);
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 12 + 1), 32'h3C3C_C3C3);
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 12), 32'h5555_AAAA, "context 12 config low from the common staging register");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 12 + 1), 32'h3C3C_C3C3, "context 12 config high");
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 47 + 2), 32'h0BAD_F00D);
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 47 + 3), 32'hFFFF_FFFF);
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 47 + 3), 32'hFFFF_FFFF, "context 47 timing high");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 47 + 2), 32'h0BAD_F00D, "context 47 timing low");

    // requests for other nodes and responses pass through
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 10), first);
    check_forward(request(1'b0, 4'd3, ADDRESS_ID, 32'h0), request(1'b0, 4'd2, ADDRESS_ID, 32'h0));
    check_forward(request(1'b1, 4'd1, ADDRESS_CONTEXTS + 16'(4 * 10), 32'h7777_7777),
                  request(1'b1, 4'd0, ADDRESS_CONTEXTS + 16'(4 * 10), 32'h7777_7777));
    check_forward(request(1'b1, 4'd15, ADDRESS_CONTROL, 32'h1), request(1'b1, 4'd14, ADDRESS_CONTROL, 32'h1));
    packet = {2'd2, 2'd0, 4'd5, 16'h0002, 32'hCAFE_F00D};
    check_forward(packet, packet);
    packet = {2'd3, 2'd2, 4'd0, 16'h0010, 32'h0000_0001};
    check_forward(packet, packet);
    ring_write(ADDRESS_CONTEXTS + 16'(4 * 10 + 1), second);
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10), first, "context 10 config low after forwarded write");
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after forwarded write");

    // a packet that starts while the node holds one is dropped
    mark = ring_count;
    ring_send(request(1'b1, 4'd0, ADDRESS_CONTEXTS + 16'(4 * 10 + 1), 32'h1111_2222));
    ring_send(request(1'b1, 4'd0, ADDRESS_CONTEXTS + 16'(4 * 10 + 1), 32'h3333_4444));
    ring_expected++;
    ring_wait(mark, 200, arrived);
    if (!arrived) fail("no response to the first of two back-to-back packets");
    else if (ring_received[mark % 256][31:0] != 32'h1111_2222)
      fail($sformatf("response %h to the first of two back-to-back packets", ring_received[mark % 256]));
    expect_silence(60, "two back-to-back packets");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * 10 + 1), 32'h1111_2222, "context 10 config high after a dropped packet");
    check_held_packet();

    set_phase(3);
    wait_done();
    check_counters(2);
  endtask

  task automatic check_bad_address(input logic [15:0] address);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b0, address, 32'h0, status, value);
    if (status != STATUS_BAD_ADDRESS || value != 32'h0)
      fail($sformatf("read of %h: status %0d data %h, expected BAD_ADDRESS and 0", address, status, value));
    ring_access(1'b1, address, 32'hDEAD_BEEF, status, value);
    if (status != STATUS_BAD_ADDRESS)
      fail($sformatf("write of %h: status %0d, expected BAD_ADDRESS", address, status));
  endtask

  // A read of ID is held while a CONTROL write starts right behind it. The response must be the
  // read's alone, header, address and data, and the write must not happen.
  task automatic check_held_packet();
    logic [55:0] expected;
    int mark;
    bit arrived;
    expected = {2'd2, STATUS_OK, 4'd0, ADDRESS_ID, ID_VALUE};
    mark = ring_count;
    ring_send(request(1'b0, 4'd0, ADDRESS_ID, 32'h0));
    ring_send(request(1'b1, 4'd0, ADDRESS_CONTROL, 32'h1), 1'b1);
    ring_expected++;
    ring_wait(mark, 200, arrived);
    if (!arrived) fail("no response to a read followed at once by another packet");
    else if (ring_received[mark % 256] !== expected)
      fail($sformatf("response %h to a read followed at once by another packet, expected %h",
                     ring_received[mark % 256], expected));
    expect_silence(60, "a read followed at once by another packet");
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a write dropped behind a held read");
  endtask

  task automatic check_forward(input logic [55:0] sent, input logic [55:0] expected);
    int mark;
    bit arrived;
    mark = ring_count;
    ring_send(sent);
    ring_expected++;
    ring_wait(mark, 200, arrived);
    if (!arrived) fail($sformatf("packet %h not forwarded", sent));
    else if (ring_received[mark % 256] != expected)
      fail($sformatf("packet %h forwarded as %h, expected %h", sent, ring_received[mark % 256], expected));
    expect_silence(20, "a forwarded packet");
  endtask

  task automatic run_align();
    bit lte_in_symbol;
    bit nr_in_symbol;
    int stalled;
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    lte_in_symbol = lte_source.accepted == int'(plan[PLAN_PARAM]);
    nr_in_symbol = nr_source.accepted > int'(plan[PLAN_PARAM + 1]) && nr_source.accepted < int'(plan[PLAN_PARAM + 2]);
    $display("at the core reset LTE leads NR by %0d beats", (lte_source.accepted - 7) - (nr_source.accepted - 3));
    if (!lte_in_symbol || !nr_in_symbol)
      fail($sformatf("streams not where the run needs them at the core reset: LTE %0d NR %0d beats",
                     lte_source.accepted, nr_source.accepted));
    if (fed_symbols != 2) fail($sformatf("%0d symbols fed before the core reset, expected 2", fed_symbols));
    assert_core_reset();
    wait_cycles(40);
    @(posedge clk_core_out);
    #(0.2 * full_period);
    rst_core_n = 1'b1;
    note("core reset released");
    core_reset_watch = 1'b0;
    frame_start(1'b1);
    wait_fed(8);
    wait_cycles(800);
    check_counters(0);

    // second core reset with LTE held back by its full FIFO a symbol ahead of NR
    set_phase(2);
    wait_accepted(int'(plan[PLAN_PARAM + 3]), 0);
    stalled = 0;
    for (int cycle = 0; cycle < 400 && stalled < 8; cycle++) begin
      @(negedge clk_core_out);
      stalled = lte_valid && !lte_ready ? stalled + 1 : 0;
    end
    if (stalled < 8) fail("LTE not held back by a full FIFO before the second core reset");
    if (nr_source.accepted >= int'(plan[PLAN_PARAM + 4]))
      fail($sformatf("NR took the last beat of its symbol before the second core reset (%0d beats)", nr_source.accepted));
    $display("at the second core reset LTE has taken %0d beats of its next symbol, NR has %0d beats of its symbol left",
             lte_source.accepted - (int'(plan[PLAN_PARAM + 3]) - 5), int'(plan[PLAN_PARAM + 4]) - nr_source.accepted);
    assert_core_reset();
    wait_cycles(40);
    @(posedge clk_core_out);
    #(0.2 * full_period);
    rst_core_n = 1'b1;
    note("core reset released");
    core_reset_watch = 1'b0;
    frame_start(1'b1);
    wait_done();
    check_counters(1);
  endtask

  // The case of release 1.1: nr_priority picks the source of PRBs that both masks own. It starts in
  // eco mode with every counter cleared, so it can follow another case in the same run.
  task automatic run_nr_priority();
    bit busy;
    bit closed;
    logic [15:0] row;
    int stalled;
    ring_write(ADDRESS_CONTROL, 32'h1);
    wait_status(32'hB, 32'h1, 200, "eco mode before the nr_priority case", busy, closed);
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();
    wait_fed(int'(plan[PLAN_PARAM + 4]));
    wait_cycles(600);
    check_counters(0);

    // feed held until the slots are full and the last symbol waits at the merge with its look-ahead read
    hold_ready_low = 1'b1;
    set_phase(2);
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    stalled = 0;
    for (int cycle = 0; cycle < 2000 && stalled < 8; cycle++) begin
      @(negedge clk_core_out);
      stalled = lte_valid && !lte_ready ? stalled + 1 : 0;
    end
    if (stalled < 8) fail("LTE not held back behind the symbol waiting at the merge");

    // its context rewritten with nr_priority cleared before it is merged
    row = ADDRESS_CONTEXTS + 16'(4 * plan[PLAN_PARAM + 1]);
    ring_write(row, plan[PLAN_PARAM + 2]);
    ring_write(row + 16'd1, plan[PLAN_PARAM + 3]);
    expect_read(row, plan[PLAN_PARAM + 2], "rewritten context config low");
    expect_read(row + 16'd1, plan[PLAN_PARAM + 3], "rewritten context config high");
    if (fed_symbols != int'(plan[PLAN_PARAM + 4]))
      fail($sformatf("%0d symbols fed while ifft_ready was held low, expected %0d", fed_symbols, plan[PLAN_PARAM + 4]));
    hold_ready_low = 1'b0;
    note("ifft_ready released");
    set_phase(3);
    wait_fed(int'(plan[PLAN_PARAM + 5]));
    wait_cycles(600);
    check_counters(1);

    switch_mode(1'b0, "eco to full in the nr_priority case", 1'b1);
    set_phase(4);
    wait_done();
    check_counters(2);
  endtask

  // Release order with equal release times, a slot that waits longer than a lower one, the lowest
  // slot first among several due ones, and past releases from both branches of the release sum.
  task automatic run_order();
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();

    // future releases that come due while the feed is held
    wait_fed(int'(plan[PLAN_PARAM]));
    wait_accepted(int'(plan[PLAN_PARAM + 1]), int'(plan[PLAN_PARAM + 1]));
    hold_ready_low = 1'b1;
    note("ifft_ready held until every waiting release is due");
    wait (rf_since_frame >= int'(plan[PLAN_PARAM + 2]));
    release_held_feed(int'(plan[PLAN_PARAM]));

    // past releases behind a held symbol, twice
    for (int round = 0; round < 2; round++) begin
      wait_fed(int'(plan[PLAN_PARAM + 3 + 2 * round]));
      hold_ready_low = 1'b1;
      set_phase(3 + round);
      wait_accepted(int'(plan[PLAN_PARAM + 4 + 2 * round]), int'(plan[PLAN_PARAM + 4 + 2 * round]));
      wait_cycles(100);
      release_held_feed(int'(plan[PLAN_PARAM + 3 + 2 * round]));
    end
    wait_done();
    check_counters(0);
  endtask

  task automatic release_held_feed(input int expected);
    if (fed_symbols != expected)
      fail($sformatf("%0d symbols fed while ifft_ready was held low, expected %0d", fed_symbols, expected));
    hold_ready_low = 1'b0;
    note("ifft_ready released");
  endtask

  // A 1 ns rf reset one core period after the rf edge at which T reaches a waiting release. The flag
  // is cleared at once and crosses in two flops, while the count crosses in two flops and then passes
  // the time, distance, compare and pick stages, so the release must not be granted.
  task automatic run_rf_edge();
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM + 1]), int'(plan[PLAN_PARAM + 1]));
    if (rf_since_frame >= int'(plan[PLAN_PARAM]) - 20)
      fail($sformatf("symbols waiting only at T = %0d, release at %0d", rf_since_frame, plan[PLAN_PARAM]));
    wait (rf_since_frame >= int'(plan[PLAN_PARAM]));
    #(full_period);
    rst_rf_n = 1'b0;
    note($sformatf("rf reset asserted %0.3f ns after T reached %0d", full_period, plan[PLAN_PARAM]));
    #1;
    rst_rf_n = 1'b1;
    repeat (6) @(posedge clk_rf);
    frame_start(1'b1);
    wait_time_base();
    set_phase(2);
    wait_done();
    check_counters(0);
  endtask

  // CONTROL written for eco in the middle of a muted symbol. The merge stops at the boundary after
  // the drop, so the clock must not switch before both ports have taken the symbol's last beat, and
  // no beat after it.
  task automatic run_drop_switch();
    bit busy;
    bit closed;
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    fork
      check_switch_after(int'(plan[PLAN_PARAM + 1]));
      begin
        ring_write(ADDRESS_CONTROL, 32'h1);
        wait_status(32'hB, 32'h1, 200, "full to eco during a muted symbol", busy, closed);
      end
    join
    set_phase(2);
    wait_done();
    check_counters(0);
  endtask

  // Returns at the first core clock edge after a gap longer than one and a half full periods.
  task automatic check_switch_after(input int beats);
    real last;
    @(posedge clk_core_out);
    last = $realtime;
    @(posedge clk_core_out);
    while ($realtime - last < 1.5 * full_period) begin
      last = $realtime;
      @(posedge clk_core_out);
    end
    note($sformatf("clock switched with %0d LTE and %0d NR beats taken", lte_source.accepted, nr_source.accepted));
    if (lte_source.accepted != beats || nr_source.accepted != beats)
      fail($sformatf("clock switched with %0d LTE and %0d NR beats taken, expected %0d each",
                     lte_source.accepted, nr_source.accepted, beats));
  endtask

  task automatic run_fifo_entries();
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();
    wait_done();
    check_counters(0);
  endtask

  // TEST MODE
  // The main bench's own pass through test mode: the core clock follows scan_clk, capture-mode resets
  // act without their synchronizers, the time base counts scan_clk, and after the return core resets
  // cut ring accesses. Both clocks are low at each change of test_mode, and the pulse check is off
  // from the first change to a settled core clock after the second.

  task automatic follow_scan_clock(input int periods, input string where);
    int start;
    @(posedge scan_clk);
    #(SCAN_PERIOD / 4.0);
    start = core_cycle;
    for (int period = 0; period < periods; period++) begin
      if (clk_core_out !== 1'b1) fail($sformatf("clk_core_out %b a quarter period after a scan_clk rise (%s)", clk_core_out, where));
      @(negedge scan_clk);
      #(SCAN_PERIOD / 4.0);
      if (clk_core_out !== 1'b0) fail($sformatf("clk_core_out %b a quarter period after a scan_clk fall (%s)", clk_core_out, where));
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4.0);
    end
    if (core_cycle - start != periods)
      fail($sformatf("clk_core_out rose %0d times in %0d scan_clk periods (%s)", core_cycle - start, periods, where));
  endtask

  task automatic wait_scan(input int cycles);
    repeat (cycles) @(posedge scan_clk);
    #1;
  endtask

  task automatic set_test_mode(input bit value);
    @(negedge scan_clk);
    @(negedge clk_full);
    #(0.25 * full_period);
    pulse_watch = 1'b0;
    test_mode = value;
    note($sformatf("test_mode %0d", value));
  endtask

  task automatic read_scan_time(output int value, output int earliest, output int latest, input int frame_edge);
    logic [31:0] word;
    earliest = scan_edges - frame_edge;
    ring_read(ADDRESS_TIME, word);
    latest = scan_edges - frame_edge;
    value = int'(word[20:0]);
  endtask

  int scan_edges = 0;
  always @(posedge scan_clk) scan_edges++;

  // A CONTROL write of eco closes both idle ports at once, so lte_ready falling shows that the core
  // performed it. A 1 ns core reset follows about delay ns later (and a second one about gap ns after
  // it), and the block must then answer and leave the reset in full mode with CONTROL at 0 and its
  // ports open. The ports are polled at a tenth of a core period for up to 200 ns.
  task automatic control_cut(input real delay_ns, input real gap_ns);
    int mark;
    bit arrived;
    logic [55:0] response;
    real sent;
    real delay;
    real gap;
    delay = whole_cycles(delay_ns);
    gap = whole_cycles(gap_ns);
    mark = ring_count;
    ring_send(request(1'b1, 4'd0, ADDRESS_CONTROL, 32'h1));
    ring_expected++;
    sent = $realtime;
    while (lte_ready && $realtime - sent < 200.0) #(0.1 * full_period);
    if (lte_ready) fail("a CONTROL write of eco did not close the idle ports");
    #(delay);
    core_reset_pulse();
    if (gap > 0.0) begin
      #(gap);
      core_reset_pulse();
    end
    ring_wait(mark, 200, arrived);
    response = ring_received[mark % 256];
    if (!arrived) fail("no response to a CONTROL write cut by a core reset");
    else if (!((response[53:52] == STATUS_OK && response[31:0] == 32'h1)
               || (response[53:52] == STATUS_CORE_RESET && response[31:0] == 32'h0)))
      fail($sformatf("response %h to a CONTROL write cut by a core reset", response));
    repeat (17) @(posedge clk_ring);
    if (!lte_ready || !nr_ready) fail("ports closed after a core reset that followed a CONTROL write");
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset that followed its write");
    note($sformatf("CONTROL write cut %0.1f ns after the ports closed%0s: %0s", delay,
                   gap > 0.0 ? $sformatf(", again %0.1f ns later", gap) : "",
                   response[53:52] == STATUS_OK ? "OK" : "CORE_RESET"));
  endtask

  // Between clock edges, so that the watch at the falling edge sees the forced outputs
  task automatic core_reset_pulse();
    #(0.25 * full_period);
    core_reset_watch = 1'b1;
    rst_core_n = 1'b0;
    #1;
    rst_core_n = 1'b1;
  endtask

  // A row write whose high half is cut by a core reset: the row holds the old or exactly the new
  // value, the new one after an OK answer, and the row that differs only in the top row bit keeps its own.
  task automatic row_cut(input int context_number, input logic [63:0] old_value, input logic [63:0] new_value,
                         input int other, input logic [63:0] other_value, input real delay);
    int mark;
    bit arrived;
    logic [55:0] response;
    logic [15:0] base;
    logic [31:0] low;
    logic [31:0] high;
    base = ADDRESS_CONTEXTS + 16'(4 * context_number);
    ring_write(base, new_value[31:0]);
    mark = ring_count;
    ring_send(request(1'b1, 4'd0, base + 16'd1, new_value[63:32]));
    ring_expected++;
    #(whole_cycles(delay));
    core_reset_pulse();
    ring_wait(mark, 200, arrived);
    response = ring_received[mark % 256];
    if (!arrived) fail("no response to a row write cut by a core reset");
    repeat (17) @(posedge clk_ring);
    ring_read(base, low);
    ring_read(base + 16'd1, high);
    if ({high, low} !== old_value && {high, low} !== new_value)
      fail($sformatf("context %0d config %h after a core reset %0.1f ns into its write, expected %h or %h",
                     context_number, {high, low}, whole_cycles(delay), old_value, new_value));
    if (response[53:52] == STATUS_OK && {high, low} !== new_value)
      fail($sformatf("row write answered OK but context %0d config reads %h", context_number, {high, low}));
    expect_read(ADDRESS_CONTEXTS + 16'(4 * other), other_value[31:0], "config low of the row below");
    expect_read(ADDRESS_CONTEXTS + 16'(4 * other) + 16'd1, other_value[63:32], "config high of the row below");
    note($sformatf("row write cut %0.1f ns after its request: %0s, row %0s", whole_cycles(delay),
                   response[53:52] == STATUS_OK ? "OK" : "CORE_RESET", {high, low} === new_value ? "new" : "old"));
  endtask

  task automatic run_test_mode();
    logic [31:0] value;
    logic [63:0] upper;
    logic [63:0] lower;
    logic [63:0] written;
    logic [15:0] scratch;
    int frame_edge;
    int first;
    int earliest;
    int latest;
    int later;
    int later_earliest;
    int later_latest;

    // the core clock follows scan_clk
    set_test_mode(1'b1);
    follow_scan_clock(20, "test_mode 1");

    // capture mode: resets without their synchronizers
    rst_core_n = 1'b0;
    rst_rf_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_watch = 1'b1;
    wait_scan(3);
    rst_ring_n = 1'b1;
    rst_rf_n = 1'b1;
    rst_core_n = 1'b1;
    wait_scan(40);
    core_reset_watch = 1'b0;
    if (!lte_ready || !nr_ready) fail("ports not ready in capture mode after the reset");
    expect_read(ADDRESS_ID, ID_VALUE, "ID in capture mode");
    scratch = ADDRESS_CONTEXTS + 16'(4 * 47 + 2);
    ring_write(scratch, 32'h5A5A_C3C3);
    rst_core_n = 1'b0;
    core_reset_watch = 1'b1;
    wait_scan(2);
    if (lte_ready || nr_ready) fail("ports ready during a core reset in capture mode");
    rst_core_n = 1'b1;
    wait_scan(40);
    core_reset_watch = 1'b0;
    ring_write(scratch + 16'd1, 32'h0000_0001);
    expect_read(scratch, 32'h0, "staging register after a core reset in capture mode");

    // Core resets of one scan_clk edge, a growing number of cycles after both ports took beat 0 of a
    // pair that meets the merge with no time base. Every counter must read 0 after each.
    for (int cut = 0; cut < int'(plan[PLAN_PARAM + 6]); cut++) begin
      int lte_start;
      int nr_start;
      logic [31:0] count;
      lte_start = lte_source.accepted;
      nr_start = nr_source.accepted;
      set_phase(2 + cut);
      wait (lte_source.accepted > lte_start && nr_source.accepted > nr_start);
      repeat (cut) @(posedge scan_clk);
      #3;
      rst_core_n = 1'b0;
      core_reset_watch = 1'b1;
      @(posedge scan_clk);
      #2;
      rst_core_n = 1'b1;
      wait (lte_source.accepted >= lte_start + int'(plan[PLAN_PARAM + 7])
            && nr_source.accepted >= nr_start + int'(plan[PLAN_PARAM + 7]));
      wait_scan(40);
      for (int index = 0; index < COUNTERS; index++) begin
        ring_read(ADDRESS_COUNTERS + 16'(index), count);
        if (count != 0)
          fail($sformatf("counter %h reads %0d after a one-edge core reset %0d scan_clk cycles after beat 0",
                         ADDRESS_COUNTERS + 16'(index), count, cut));
      end
    end
    core_reset_watch = 1'b0;

    // the time base on scan_clk
    @(posedge scan_clk);
    #1;
    rf_frame_start = 1'b1;
    @(posedge scan_clk);
    frame_edge = scan_edges;
    #1;
    rf_frame_start = 1'b0;
    wait_scan(30);
    read_status(value);
    if (!value[2]) fail($sformatf("STATUS %h in capture mode after a frame start", value));
    read_scan_time(first, earliest, latest, frame_edge);
    if (first < earliest - 6 || first > latest + 2)
      fail($sformatf("TIME %0d in capture mode, %0d to %0d scan_clk cycles after the frame start", first, earliest, latest));
    wait_scan(200);
    read_scan_time(later, later_earliest, later_latest, frame_edge);
    note($sformatf("TIME %0d and %0d in capture mode, %0d scan_clk cycles apart", first, later, later_earliest - earliest));
    if (later - first < later_earliest - earliest - 2 || later - first > later_earliest - earliest + 2)
      fail($sformatf("TIME advanced by %0d in %0d scan_clk cycles of capture mode", later - first, later_earliest - earliest));

    // back to functional mode behind a power-up reset
    rst_core_n = 1'b0;
    rst_rf_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_watch = 1'b1;
    #20;
    set_test_mode(1'b0);
    #150;
    rst_rf_n = 1'b1;
    rst_ring_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    core_reset_watch = 1'b0;
    measure_core_period(full_period, "after test mode");
    pulse_watch = 1'b1;
    repeat (20) @(posedge clk_ring);
    expect_read(ADDRESS_ID, ID_VALUE, "ID after test mode");

    // core resets across ring writes
    control_cut(0.0, 0.0);
    control_cut(5.0, 0.0);
    control_cut(15.0, 0.0);
    control_cut(5.0, 35.0);
    lower = {plan[PLAN_PARAM + 3], plan[PLAN_PARAM + 2]};
    upper = {plan[PLAN_PARAM + 5], plan[PLAN_PARAM + 4]};
    write_context(int'(plan[PLAN_PARAM + 1]), lower, 64'h0);
    write_context(int'(plan[PLAN_PARAM]), ~lower, 64'h0);
    written = ~lower;
    for (int step = 0; step < 4; step++) begin
      logic [15:0] base;
      logic [31:0] low;
      logic [31:0] high;
      row_cut(int'(plan[PLAN_PARAM]), written, upper ^ 64'(step), int'(plan[PLAN_PARAM + 1]), lower, 20.0 + 15.0 * step);
      base = ADDRESS_CONTEXTS + 16'(4 * plan[PLAN_PARAM]);
      ring_read(base, low);
      ring_read(base + 16'd1, high);
      written = {high, low};
    end
    core_reset_watch = 1'b0;

    // traffic after it all
    start_traffic();
    set_phase(2 + int'(plan[PLAN_PARAM + 6]));
    wait_done();
    check_counters(0);
  endtask

  // COUNT HOLD
  // CONTROL bit 1 stops all seven counters. The bench sees the register block only at the ports,
  // so the counters are read over the ring before, during and after each hold.

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int index = 0; index < COUNTERS; index++) ring_read(ADDRESS_COUNTERS + 16'(index), values[index]);
  endtask

  task automatic expect_counters(input logic [31:0] expected [COUNTERS], input string where);
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      ring_read(ADDRESS_COUNTERS + 16'(index), value);
      if (value !== expected[index])
        fail($sformatf("counter %h reads %0d %s, expected %0d", ADDRESS_COUNTERS + 16'(index), value, where,
                       expected[index]));
    end
  endtask

  // The rest of a round of the count_hold case once its phase is open: its symbols fed, an rf reset,
  // the next phase's two pairs dropped with no time base, and a frame start.
  task automatic finish_hold_round(input int phase, input int fed, input int round);
    bit busy;
    bit closed;
    wait_fed(fed);
    wait_cycles(600);
    @(posedge clk_rf);
    #1;
    rst_rf_n = 1'b0;
    repeat (3) @(posedge clk_rf);
    #1;
    rst_rf_n = 1'b1;
    note("rf reset released");
    wait_status(32'h4, 32'h0, 40, "time base lost after an rf reset", busy, closed);
    set_phase(phase + 1);
    wait_accepted(int'(plan[PLAN_PARAM + 9 + 2 * round]), int'(plan[PLAN_PARAM + 10 + 2 * round]));
    wait_cycles(200);
    frame_start(1'b1);
    wait_time_base();
  endtask

  task automatic run_count_hold();
    logic [31:0] frozen [COUNTERS];
    logic [31:0] hold;
    logic [31:0] eco;
    logic [31:0] value;
    logic [15:0] address;
    bit busy;
    bit closed;
    int to_eco;
    int to_full;
    hold = plan[PLAN_PARAM + 3];
    eco = plan[PLAN_PARAM + 4];
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);

    // a counted round
    start_traffic();
    finish_hold_round(1, int'(plan[PLAN_PARAM]), 0);
    check_counters(0);
    read_counters(frozen);

    // a held round, with clearing writes while symbols flow
    ring_write(ADDRESS_CONTROL, hold);
    expect_read(ADDRESS_CONTROL, hold, "CONTROL with COUNT_HOLD");
    expect_counters(frozen, "right after COUNT_HOLD was set");
    set_phase(3);
    wait_fed(int'(plan[PLAN_PARAM]) + 1);
    expect_counters(frozen, "with COUNT_HOLD set and symbols flowing");
    for (int index = 0; index < 3; index++) begin
      address = 16'(plan[PLAN_PARAM + 6 + index]);
      ring_write(address, 32'hFFFF_FFFF);
      frozen[address - ADDRESS_COUNTERS] = 32'h0;
    end
    expect_counters(frozen, "after clearing writes with COUNT_HOLD set");
    finish_hold_round(3, int'(plan[PLAN_PARAM + 1]), 1);
    expect_counters(frozen, "at the end of the held round");
    check_counters(1);

    // counted again
    ring_write(ADDRESS_CONTROL, 32'h0);
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL with COUNT_HOLD cleared");
    set_phase(5);
    finish_hold_round(5, int'(plan[PLAN_PARAM + 2]), 2);
    check_counters(2);

    // A change to eco waits for two symbols held at the feed. CONTROL is written for full with the
    // hold set during it: the hold acts at once, so neither symbol is counted, while the mode bit
    // waits for the change to eco to end and then starts a change back.
    hold_ready_low = 1'b1;
    set_phase(7);
    wait_accepted(int'(plan[PLAN_PARAM + 15]), int'(plan[PLAN_PARAM + 16]));
    wait_cycles(200);
    check_counters(3);
    read_counters(frozen);
    to_eco = pauses_to_eco;
    to_full = pauses_to_full;
    watch_switches("a change with COUNT_HOLD written during it");
    ring_write(ADDRESS_CONTROL, eco);
    read_status(value);
    if (value[1:0] != 2'b10) fail($sformatf("STATUS %h with a change to eco waiting for the feed", value));
    ring_write(ADDRESS_CONTROL, hold);
    expect_read(ADDRESS_CONTROL, hold, "CONTROL written during a change");
    read_status(value);
    if (value[1:0] != 2'b10) fail($sformatf("STATUS %h after a CONTROL write during a change", value));
    hold_ready_low = 1'b0;
    note("ifft_ready released");
    wait_fed(int'(plan[PLAN_PARAM + 2]) + 2);
    wait_status(32'hB, 32'h0, 400, "full mode after a change to eco and back", busy, closed);
    measure_core_period(full_period, "after a change to eco and back");
    end_switch_watch(to_eco, to_full, 1, 1, "a change with COUNT_HOLD written during it");
    expect_counters(frozen, "after two symbols fed with COUNT_HOLD written during a change");
    check_counters(4);

    // eco mode with the hold, then without it
    switch_mode(1'b1, "full to eco with COUNT_HOLD", 1'b1, hold);
    expect_read(ADDRESS_CONTROL, plan[PLAN_PARAM + 5], "CONTROL with both bits");
    ring_write(ADDRESS_CONTROL, eco);
    expect_read(ADDRESS_CONTROL, eco, "CONTROL with eco mode alone");
    expect_counters(frozen, "after the change to eco with COUNT_HOLD");
    set_phase(8);
    wait_fed(int'(plan[PLAN_PARAM + 2]) + 4);
    wait_cycles(600);
    check_counters(5);

    // the core reset clears the hold
    switch_mode(1'b0, "eco to full before a core reset", 1'b1);
    ring_write(ADDRESS_CONTROL, hold);
    expect_read(ADDRESS_CONTROL, hold, "CONTROL with COUNT_HOLD before a core reset");
    assert_core_reset();
    #100;
    @(posedge clk_ring);
    #0.5;
    rst_core_n = 1'b1;
    core_reset_watch = 1'b0;
    note("core reset released");
    repeat (17) @(posedge clk_ring);
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset with COUNT_HOLD set");
    frame_start(1'b1);
    wait_time_base();
    set_phase(9);
    wait_done();
    check_counters(6);
  endtask

  // One symbol goes to the feed a chosen number of core cycles after the node has taken a CONTROL
  // write, and SYMBOL_COUNT tells whether its first word counted. Returns 1 when it did.
  task automatic hold_trial(input logic [31:0] written, input int offset, output bit counted, output int answer);
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [31:0] third_count;
    longint sent;
    int symbols;
    symbols = fed_symbols;
    wait (ifft_valid && ifft_tag[15] && !ifft_ready);
    wait_cycles(2);
    ring_read(ADDRESS_COUNTERS + 16'd6, first_count);
    fork
      ring_write(ADDRESS_CONTROL, written);
      begin
        @(ring_sent);
        @(negedge clk_core_out);
        sent = core_cycle;
        repeat (offset) @(posedge clk_core_out);
        first_word_pass = 1'b1;
      end
    join
    answer = int'(response_cycle - sent);
    wait (!first_word_pass);
    wait_cycles(4);
    ring_read(ADDRESS_COUNTERS + 16'd6, second_count);
    ring_read(ADDRESS_COUNTERS + 16'd6, third_count);
    if (third_count !== second_count) fail($sformatf("SYMBOL_COUNT moved from %0d to %0d with no symbol fed", second_count, third_count));
    counted = second_count == first_count + 1;
    if (second_count != first_count && !counted)
      fail($sformatf("SYMBOL_COUNT went from %0d to %0d for one symbol", first_count, second_count));
    $display("hold trial: CONTROL %h, first word %0d cycles after the request, %0s, response after %0d cycles",
             written, offset, counted ? "counted" : "held", answer);
    wait (fed_symbols > symbols);
  endtask

  // Clearing trials: at once, one cycle before the setting write's boundary, at it, and at the response.
  int trial_offsets [4] = '{-100, -1, 0, 100};

  // The cycle rule at the ports. The boundary of a setting write is the first offset whose event is
  // held, and that of a clearing write the first offset whose event counts again. Both writes take
  // the same path, so the rule makes the boundaries differ by what the model gives (0).
  task automatic run_hold_edges();
    logic [31:0] hold;
    logic [31:0] value;
    int low;
    int high;
    int answer;
    int reply;
    int set_edge;
    int trials;
    int held_trials;
    bit counted;
    hold = plan[PLAN_PARAM + 3];
    trials = 0;
    held_trials = 0;
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    first_word_stop = 1'b1;
    start_traffic();

    // the setting write, from both ends and then by halves
    hold_trial(hold, 0, counted, answer);
    trials++;
    if (!counted) fail("an event in the cycle after a setting write's request was held");
    ring_write(ADDRESS_CONTROL, 32'h0);
    reply = answer;
    low = 0;
    high = reply;
    hold_trial(hold, high, counted, answer);
    trials++;
    held_trials += !counted;
    if (counted) fail($sformatf("an event %0d cycles after a setting write's request, at its response, was counted", high));
    ring_write(ADDRESS_CONTROL, 32'h0);
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      hold_trial(hold, middle, counted, answer);
      trials++;
      held_trials += !counted;
      if (counted) low = middle;
      else high = middle;
      ring_write(ADDRESS_CONTROL, 32'h0);
    end
    set_edge = high;
    $display("FIGURE hold_set_edge_cycles %0d", set_edge);

    // the clearing write around the same boundary and at both ends
    foreach (trial_offsets[index]) begin
      int offset;
      bit expected;
      offset = set_edge + int'(plan[PLAN_PARAM + 2]) - int'(plan[PLAN_PARAM + 1]) + trial_offsets[index];
      if (trial_offsets[index] == -100) offset = 0;
      if (trial_offsets[index] == 100) offset = reply;
      expected = trial_offsets[index] >= 0;
      ring_write(ADDRESS_CONTROL, hold);
      hold_trial(32'h0, offset, counted, answer);
      trials++;
      held_trials += !counted;
      if (counted != expected)
        fail($sformatf("an event %0d cycles after a clearing write's request was %0s, the setting write's boundary is at %0d",
                       offset, counted ? "counted" : "held", set_edge));
    end

    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after the hold trials");
    first_word_stop = 1'b0;
    if (trials + 1 > int'(plan[PLAN_PARAM])) fail("more hold trials than symbols");
    note($sformatf("%0d hold trials, %0d held", trials, held_trials));
    wait_done();
    check_counters(0);
    ring_read(ADDRESS_COUNTERS + 16'd6, value);
    if (value != plan[PLAN_PARAM] - 32'(held_trials))
      fail($sformatf("SYMBOL_COUNT %0d after %0d symbols of which %0d were held", value, plan[PLAN_PARAM], held_trials));
  endtask

  // REALIGNMENT
  // Streams that stay out of step drop every symbol for good, so the run ends at the first wait
  // that sees too few symbols fed rather than at the watchdog.

  task automatic wait_fed_within(input int symbols, input int cycles, input string where);
    longint limit;
    limit = core_cycle + cycles;
    wait (fed_symbols >= symbols || core_cycle > limit);
    if (fed_symbols < symbols) begin
      fail($sformatf("%0d of %0d symbols fed within %0d core cycles %0s", fed_symbols, symbols, cycles, where));
      report_align_drops();

      // past the sources' count of the last beat moved, so that the ports and the sources agree
      @(posedge clk_core_out);
      #(0.2 * full_period);
      end_run();
    end
  endtask

  task automatic report_align_drops();
    logic [31:0] value;
    ring_read(ADDRESS_COUNTERS + 16'd3, value);
    $display("ALIGN_DROP_COUNT %0d with %0d LTE and %0d NR beats taken", value, lte_source.accepted, nr_source.accepted);
  endtask

  task automatic run_realign();
    int lte_first;
    int nr_first;
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();

    // core reset with LTE one beat into the next symbol
    wait_accepted(int'(plan[PLAN_PARAM]), 0);
    if (lte_source.accepted != int'(plan[PLAN_PARAM]) || nr_source.accepted != int'(plan[PLAN_PARAM + 1]))
      fail($sformatf("streams not where the run needs them at the core reset: LTE %0d NR %0d beats, expected %0d and %0d",
                     lte_source.accepted, nr_source.accepted, plan[PLAN_PARAM], plan[PLAN_PARAM + 1]));
    if (fed_symbols != int'(plan[PLAN_PARAM + 2]) || fed_beats % 600 != 0)
      fail($sformatf("%0d beats fed before the core reset, expected %0d symbols", fed_beats, plan[PLAN_PARAM + 2]));
    assert_core_reset();
    wait_cycles(25);
    @(posedge clk_core_out);
    #(0.2 * full_period);
    rst_core_n = 1'b1;
    core_reset_watch = 1'b0;
    note("core reset released");
    frame_start(1'b1);
    wait_time_base();
    wait_fed_within(int'(plan[PLAN_PARAM + 3]), 20000, "after the core reset");
    wait_cycles(100);
    check_counters(0);

    // symbols that NR and LTE leave out
    set_phase(2);
    wait_accepted(int'(plan[PLAN_PARAM + 4]) + 1, int'(plan[PLAN_PARAM + 5]) + 1);
    lte_first = int'(lte_source.first_accept[int'(plan[PLAN_PARAM + 6])]);
    nr_first = int'(nr_source.first_accept[int'(plan[PLAN_PARAM + 7])]);
    note($sformatf("LTE took beat 0 of the symbol that NR leaves out at core cycle %0d, NR its next beat 0 at %0d",
                   lte_first, nr_first));
    if (lte_first != nr_first) fail("the two beats 0 after the symbol that NR leaves out were not taken in one cycle");
    wait_fed_within(int'(plan[PLAN_FEED_SYMBOLS]), 16000, "after the symbols that NR and LTE leave out");
    wait_done();
    check_counters(1);
  endtask

  // SHORT RESET PULSES
  // A core reset pulse between two clk_eco edges, right after the edge at which both ports took the
  // last beat of a symbol. The feed of the symbol before it is cut, so the bench passes over the rest
  // of that symbol's beats once the reset has acted.

  task automatic core_pulse_round(input int number);
    int lost_end;
    int cut;
    real start;
    real width;
    logic [31:0] value;
    lost_end = int'(plan[PLAN_PARAM + 1 + 3 * number]);
    start = real'(plan[PLAN_PARAM + 2 + 3 * number]) / 1000.0;
    width = real'(plan[PLAN_PARAM + 3 + 3 * number]) / 1000.0;
    switch_mode(1'b1, $sformatf("full to eco before core reset pulse %0d", number), 1'b1);
    if (number == 0) start_traffic();
    else set_phase(1 + 2 * number);

    wait (lte_source.accepted >= lost_end - 1 && nr_source.accepted >= lost_end - 1);
    @(negedge clk_core_out);
    if (!(lte_valid && lte_ready && nr_valid && nr_ready) || lte_source.accepted != lost_end - 1
        || nr_source.accepted != lost_end - 1)
      fail($sformatf("ports not taking the last beat of a symbol together before core reset pulse %0d: LTE %0d NR %0d beats",
                     number, lte_source.accepted, nr_source.accepted));
    @(posedge clk_core_out);
    #(start);
    cut = fed_beats;
    if (!ifft_valid || cut % 600 == 0) fail($sformatf("no symbol being fed at core reset pulse %0d", number));
    rst_core_n = 1'b0;
    core_reset_watch = 1'b1;
    feed_must_idle = 1'b1;
    reset_settling = 1'b1;
    #(width);
    rst_core_n = 1'b1;
    note($sformatf("core reset pulse %0d of %0.3f ns, %0.3f ns after a clk_core_out rise, with %0d beats of fed symbol %0d fed",
                   number, width, start, cut % 600, cut / 600));

    measure_core_period(full_period, $sformatf("after core reset pulse %0d", number));
    if (fed_beats != cut) fail($sformatf("%0d feed beats taken after core reset pulse %0d", fed_beats - cut, number));
    fed_beats = (cut / 600 + 1) * 600;
    fed_symbols = fed_beats / 600;
    core_reset_watch = 1'b0;
    reset_settling = 1'b0;
    repeat (17) @(posedge clk_ring);
    read_status(value);
    if (value[0] || value[2]) fail($sformatf("STATUS %h after core reset pulse %0d", value, number));
    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset pulse");

    // next symbol dropped for the time base
    wait_accepted(lost_end + 600, lost_end + 600);
    wait_cycles(100);
    frame_start(1'b1);
    wait_time_base();
    feed_must_idle = 1'b0;
    set_phase(2 + 2 * number);
    wait_fed(fed_symbols + 1);
    wait_cycles(100);
    check_counters(number);
  endtask

  task automatic run_reset_pulses();
    for (int number = 0; number < int'(plan[PLAN_PARAM]); number++) core_pulse_round(number);
    wait_done();
  endtask

  // An rf reset pulse between two clk_rf edges, 5.8 ns before the next one, with the time base valid.
  // A flop that the pulse reaches only through the synchronizer keeps its old state up to the third
  // rf edge, so each trial lets its symbol go at another time after the fall and over the trials a
  // beat 0 meets the merge in every core cycle up to then. A frame start follows while the symbol is
  // still taken, so a symbol written into a slot would be fed.
  task automatic run_rf_pulses();
    real step;
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();
    for (int trial = 0; trial < int'(plan[PLAN_PARAM]); trial++) begin
      step = real'(plan[PLAN_PARAM + 1 + trial]) / 1000.0;
      wait_accepted(600 * trial, 600 * trial);
      wait_time_base();
      @(posedge clk_rf);
      #(RF_PERIOD - 5.8);
      rst_rf_n = 1'b0;
      note($sformatf("rf reset pulse %0d, its symbol let go %0.1f ns after the fall", trial, step));
      fork
        begin
          #1.7;
          rst_rf_n = 1'b1;
        end
        begin
          #(step);
          set_phase(2 + trial);
        end
      join
      wait_accepted(600 * trial + 1, 600 * trial + 1);
      wait_cycles(40);
      frame_start(1'b1);
    end
    wait_time_base();
    set_phase(2 + int'(plan[PLAN_PARAM]));
    wait_done();
    check_counters(0);
  endtask

  // RELEASE ORDER WITH PER-CONTEXT LEADS
  // Both streams in release order over contexts whose leads lie more than half a frame apart, at
  // full rate. Six contexts with symbols left out by LTE, by NR and twice in a row by NR, then three
  // contexts with two in a row left out by LTE, then four contexts whose heads differ where their
  // releases lie 16 rf cycles apart or together; every symbol that both send is fed.

  task automatic run_realign_leads();
    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
    start_traffic();
    wait_fed_within(int'(plan[PLAN_PARAM]), int'(plan[PLAN_PARAM + 1]), "over the six contexts");
    wait_cycles(100);
    check_counters(0);
    set_phase(2);
    wait_fed_within(int'(plan[PLAN_PARAM + 3]), int'(plan[PLAN_PARAM + 2]), "over the three contexts");
    wait_cycles(100);
    check_counters(1);
    set_phase(3);
    wait_fed_within(int'(plan[PLAN_FEED_SYMBOLS]), int'(plan[PLAN_PARAM + 4]), "over the four contexts");
    wait_done();
    check_counters(2);
  endtask

  // MAIN

  task automatic run_case();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "mode_switch": run_mode_switch();
      "reset_core": run_reset_core();
      "reset_rf": run_reset_rf();
      "reset_ring": run_reset_ring();
      "frame_wrap": run_frame_wrap();
      "subframes": run_subframes();
      "stalls": run_stalls();
      "conflicts": run_conflicts();
      "ring": run_ring();
      "align": run_align();
      "nr_priority": run_nr_priority();
      "order": run_order();
      "rf_edge": run_rf_edge();
      "drop_switch": run_drop_switch();
      "fifo_entries": run_fifo_entries();
      "count_hold": run_count_hold();
      "hold_edges": run_hold_edges();
      "test_mode": run_test_mode();
      "realign": run_realign();
      "reset_pulses": run_reset_pulses();
      "rf_pulses": run_rf_pulses();
      "realign_leads": run_realign_leads();
      default: fail({"unknown run ", test_name});
    endcase
  endtask

  // A second case in the same run (+then=NAME) starts with the ports idle and every beat of the
  // first one fed. The sources reload when loaded falls and rises again.
  task automatic start_next_case();
    $display("case %s done: %0d of %0d feed beats, %0d mismatches, %0d errors so far", test_name, fed_beats,
             plan[PLAN_FEED_BEATS], mismatches, errors);
    if (lte_moved != lte_source.accepted || nr_moved != nr_source.accepted)
      fail($sformatf("ports moved %0d LTE and %0d NR beats, the sources counted %0d and %0d",
                     lte_moved, nr_moved, lte_source.accepted, nr_source.accepted));
    loaded = 1'b0;
    wait (!lte_source.done && !nr_source.done);
    lte_moved = 0;
    nr_moved = 0;
    fed_beats = 0;
    fed_symbols = 0;
    first_seen_symbol = -1;
    phase = 0;
    test_name = next_case;
    case_folder = {CASE_ROOT, test_name, "/"};
    $display("run %s follows in the same run", test_name);
    load_cases();
    loaded = 1'b1;
  endtask

  task automatic end_run();
    bench_active = 1'b0;
    if (lte_source.load_error || nr_source.load_error) fail("stimulus files do not match the plan");
    if (ring_count != ring_expected)
      fail($sformatf("%0d ring packets received, %0d expected", ring_count, ring_expected));
    if (lte_moved != lte_source.accepted || nr_moved != nr_source.accepted)
      fail($sformatf("ports moved %0d LTE and %0d NR beats, the sources counted %0d and %0d",
                     lte_moved, nr_moved, lte_source.accepted, nr_source.accepted));
    $display("run %s: %0d of %0d feed beats, %0d mismatches, %0d extra, %0d core cycles, shortest core clock pulse %0.3f ns",
             test_name, fed_beats, plan[PLAN_FEED_BEATS], mismatches, extra_beats, core_cycle, shortest_pulse);
    $display("FIGURE cycles %0d", core_cycle);
`ifdef SWITCH_CASE_CHECK
    $display("%s", switch_case::summary());
    if (switch_case::problem() != "") fail(switch_case::problem());
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_case));
    void'($value$plusargs("seed=%d", seed));
    case_folder = {CASE_ROOT, test_name, "/"};
    $display("run %s, seed %0d, clk_full period %0.4f ns", test_name, seed, full_period);
    load_cases();

    #20;
    rst_rf_n = 1'b1;
    rst_ring_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core_out);
    pulse_watch = 1'b1;
    bench_active = 1'b1;
    loaded = 1'b1;

    run_case();
    if (next_case != "") begin
      start_next_case();
      run_case();
    end
    end_run();
  end

endmodule

module gridasm_stream_source #(
  parameter string NAME = "lte",
  parameter logic [31:0] SALT = 32'h1,
  parameter string CASE_ROOT = "tests/cases/"
) (
  input  logic        clock,
  input  real         period,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic [15:0] tag,
  input  logic        start,
  input  int          phase,
  input  int          fed_symbols,
  input  int          rf_since_frame,
  input  longint      core_cycle,
  input  int          gap_percent,
  input  int unsigned seed
);

  localparam int MAX_BEATS = 32768;
  localparam int MAX_SYMBOLS = 128;

  logic [79:0] beats [0:MAX_BEATS];
  logic [95:0] symbols [0:MAX_SYMBOLS];
  logic [31:0] plan [0:64];
  longint first_accept [0:MAX_SYMBOLS];
  longint last_accept [0:MAX_SYMBOLS];
  int accepted = 0;
  int symbol_index = 0;
  bit done = 1'b0;
  bit load_error = 1'b0;
  int segment = 0;
  string folder;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic idle_cycle();
    valid = 1'b0;
    @(posedge clock);
    #(0.1 * period);
  endtask

  function automatic bit gate_open(input logic [95:0] entry);
    case (entry[95:88])
      8'd0: return 1'b1;
      8'd1: return fed_symbols >= int'(entry[87:64]);
      8'd2: return phase >= int'(entry[87:64]);
      8'd3: return rf_since_frame >= int'(entry[87:64]);
      default: return 1'b0;
    endcase
  endfunction

  // The case of +test on the first pass, and that of +then on a second one.
  task automatic play_case();
    int symbol_count;
    int beat;
    int count;
    bit taken;
    logic [95:0] entry;
    folder = "workload";
    if (segment == 0) void'($value$plusargs("test=%s", folder));
    else void'($value$plusargs("then=%s", folder));
    folder = {CASE_ROOT, folder, "/"};
    $readmemh({folder, NAME, "_beats.hex"}, beats);
    $readmemh({folder, NAME, "_symbols.hex"}, symbols);
    $readmemh({folder, "plan.hex"}, plan);
    symbol_count = int'(plan[NAME == "lte" ? 0 : 1]);
    if (symbol_count > MAX_SYMBOLS || plan[NAME == "lte" ? 2 : 3] > MAX_BEATS
        || symbols[symbol_count] !== '1 || beats[plan[NAME == "lte" ? 2 : 3]] !== '1)
      load_error = 1'b1;
    random_state = seed * 32'h9E37_79B9 ^ SALT;
    if (random_state == 0) random_state = SALT;
    beat = 0;
    @(posedge clock);
    #(0.1 * period);
    for (symbol_index = 0; symbol_index < symbol_count; symbol_index++) begin
      entry = symbols[symbol_index];
      count = int'(entry[63:48]);
      while (!gate_open(entry)) idle_cycle();
      repeat (int'(entry[47:32])) idle_cycle();
      for (int position = 0; position < count; position++) begin
        if (position == count - 1) repeat (int'(entry[31:16])) idle_cycle();
        while (gap_percent > 0 && next_random() % 100 < gap_percent) idle_cycle();
        valid = 1'b1;
        {tag, data} = beats[beat];
        taken = 1'b0;
        while (!taken) begin
          @(negedge clock);
          taken = valid && ready;
          @(posedge clock);
          #(0.1 * period);
        end
        if (position == 0) first_accept[symbol_index] = core_cycle;
        if (position == count - 1) last_accept[symbol_index] = core_cycle;
        accepted++;
        beat++;
      end
    end
    valid = 1'b0;
    done = 1'b1;
  endtask

  initial begin
    valid = 1'b0;
    data = 64'h0;
    tag = 16'h0;
    forever begin
      wait (start);
      play_case();
      wait (!start);
      accepted = 0;
      symbol_index = 0;
      segment++;
      done = 1'b0;
    end
  end

endmodule
