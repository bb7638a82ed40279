--- a/tb/gridasm_tb.sv
+++ b/tb/gridasm_tb.sv
@@ -18,6 +18,7 @@
   localparam int PLAN_READY_LOW_PERCENT = 9;
   localparam int PLAN_WATCHDOG = 10;
   localparam int PLAN_LONG_STALLS = 11;
+  localparam int PLAN_CONTROL = 12;
   localparam int PLAN_PARAM = 16;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
@@ -33,7 +34,7 @@
   localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
   localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
 
-  localparam string CASE_ROOT = "tests/cases/";
+  localparam string CASE_ROOT = "build/eco/count_hold/src/tests/cases/";   // the patched copy
 
   localparam real ECO_PERIOD = 2.0345;
   localparam real RF_PERIOD = 8.138;
@@ -363,6 +364,8 @@
   int first_rf_time [0:MAX_SYMBOLS];
   int worst_latency = -1;
   bit feed_must_idle = 1'b0;
+  bit first_word_stop = 1'b0;
+  bit first_word_pass = 1'b0;
 
   function automatic int unsigned xorshift(input int unsigned state);
     state ^= state << 13;
@@ -380,6 +383,8 @@
     #0.1;
     if (hold_ready_low) begin
       ifft_ready = 1'b0;
+    end else if (first_word_stop && ifft_valid && ifft_tag[15] && !first_word_pass) begin
+      ifft_ready = 1'b0;
     end else if (stall_left > 0) begin
       stall_left--;
       ifft_ready = 1'b0;
@@ -421,6 +426,7 @@
       check_first_word(symbol);
     end
 
+    if (ifft_valid && ifft_ready && got[79]) first_word_pass = 1'b0;
     if (ifft_valid && ifft_ready) begin
       if (fed_beats >= plan[PLAN_FEED_BEATS]) begin
         extra_beats++;
@@ -515,6 +521,9 @@
 
   // RING MASTER
 
+  event ring_sent;   // the node has taken the last byte of a request
+  longint response_cycle = 0;
+
   task automatic ring_send(input logic [55:0] packet, input bit immediate = 1'b0);
     for (int index = 0; index < 7; index++) begin
       if (index > 0 || !immediate) begin
@@ -528,6 +537,7 @@
     #1;
     ring_in_valid = 1'b0;
     ring_in = 8'h00;
+    -> ring_sent;
   endtask
 
   function automatic logic [55:0] request(input bit write, input logic [3:0] hops, input logic [15:0] address,
@@ -556,6 +566,7 @@
     ring_send(request(write, 4'd0, address, data), immediate);
     ring_expected++;
     ring_wait(mark, 200, arrived);
+    response_cycle = core_cycle;
     status = 2'd3;
     value = 32'h0;
     if (!arrived) begin
@@ -802,6 +813,7 @@
   // RUNS
 
   task automatic start_traffic();
+    if (plan[PLAN_CONTROL] != 0) ring_write(ADDRESS_CONTROL, plan[PLAN_CONTROL]);
     configure_contexts();
     frame_start(1'b1);
     wait_time_base();
@@ -863,7 +875,7 @@
 
   // With no traffic the change ends before a STATUS read can arrive, so busy and the closed ports
   // are required only while symbols flow.
-  task automatic switch_mode(input bit eco, input string where, input bit idle = 1'b0);
+  task automatic switch_mode(input bit eco, input string where, input bit idle = 1'b0, input logic [31:0] extra = 32'h0);
     bit busy;
     bit closed;
     int to_eco;
@@ -871,7 +883,7 @@
     to_eco = pauses_to_eco;
     to_full = pauses_to_full;
     watch_switches(where);
-    ring_write(ADDRESS_CONTROL, {31'h0, eco});
+    ring_write(ADDRESS_CONTROL, {31'h0, eco} | extra);
     note({"CONTROL written for ", where});
     wait_status(32'hB, {28'h0, 1'b0, 1'b0, 1'b0, eco}, 200, where, busy, closed);
     if (!busy && !idle) fail({"STATUS busy never seen during ", where});
@@ -1481,6 +1493,525 @@
     check_counters(0);
   endtask
 
+  // TEST MODE
+  // The main bench's own pass through test mode: the core clock follows scan_clk, capture-mode resets
+  // act without their synchronizers, the time base counts scan_clk, and after the return core resets
+  // cut ring accesses. Both clocks are low at each change of test_mode, and the pulse check is off
+  // from the first change to a settled core clock after the second.
+
+  task automatic follow_scan_clock(input int periods, input string where);
+    int start;
+    @(posedge scan_clk);
+    #(SCAN_PERIOD / 4.0);
+    start = core_cycle;
+    for (int period = 0; period < periods; period++) begin
+      if (clk_core_out !== 1'b1) fail($sformatf("clk_core_out %b a quarter period after a scan_clk rise (%s)", clk_core_out, where));
+      @(negedge scan_clk);
+      #(SCAN_PERIOD / 4.0);
+      if (clk_core_out !== 1'b0) fail($sformatf("clk_core_out %b a quarter period after a scan_clk fall (%s)", clk_core_out, where));
+      @(posedge scan_clk);
+      #(SCAN_PERIOD / 4.0);
+    end
+    if (core_cycle - start != periods)
+      fail($sformatf("clk_core_out rose %0d times in %0d scan_clk periods (%s)", core_cycle - start, periods, where));
+  endtask
+
+  task automatic wait_scan(input int cycles);
+    repeat (cycles) @(posedge scan_clk);
+    #1;
+  endtask
+
+  task automatic set_test_mode(input bit value);
+    @(negedge scan_clk);
+    @(negedge clk_full);
+    #0.25;
+    pulse_watch = 1'b0;
+    test_mode = value;
+    note($sformatf("test_mode %0d", value));
+  endtask
+
+  task automatic read_scan_time(output int value, output int earliest, output int latest, input int frame_edge);
+    logic [31:0] word;
+    earliest = scan_edges - frame_edge;
+    ring_read(ADDRESS_TIME, word);
+    latest = scan_edges - frame_edge;
+    value = int'(word[20:0]);
+  endtask
+
+  int scan_edges = 0;
+  always @(posedge scan_clk) scan_edges++;
+
+  // A CONTROL write of eco closes both idle ports at once, so lte_ready falling shows that the core
+  // performed it. A 1 ns core reset follows after delay ns (and a second one gap ns later), and the
+  // block must then answer and leave the reset in full mode with CONTROL at 0 and its ports open.
+  task automatic control_cut(input real delay, input real gap);
+    int mark;
+    bit arrived;
+    logic [55:0] response;
+    mark = ring_count;
+    ring_send(request(1'b1, 4'd0, ADDRESS_CONTROL, 32'h1));
+    ring_expected++;
+    for (int poll = 0; poll < 2000 && lte_ready; poll++) #0.1;
+    if (lte_ready) fail("a CONTROL write of eco did not close the idle ports");
+    #(delay);
+    core_reset_pulse();
+    if (gap > 0.0) begin
+      #(gap);
+      core_reset_pulse();
+    end
+    ring_wait(mark, 200, arrived);
+    response = ring_received[mark % 256];
+    if (!arrived) fail("no response to a CONTROL write cut by a core reset");
+    else if (!((response[53:52] == STATUS_OK && response[31:0] == 32'h1)
+               || (response[53:52] == STATUS_CORE_RESET && response[31:0] == 32'h0)))
+      fail($sformatf("response %h to a CONTROL write cut by a core reset", response));
+    repeat (17) @(posedge clk_ring);
+    if (!lte_ready || !nr_ready) fail("ports closed after a core reset that followed a CONTROL write");
+    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset that followed its write");
+    note($sformatf("CONTROL write cut %0.1f ns after the ports closed%0s: %0s", delay,
+                   gap > 0.0 ? $sformatf(", again %0.1f ns later", gap) : "",
+                   response[53:52] == STATUS_OK ? "OK" : "CORE_RESET"));
+  endtask
+
+  // Between clock edges, so that the watch at the falling edge sees the forced outputs
+  task automatic core_reset_pulse();
+    #0.25;
+    core_reset_watch = 1'b1;
+    rst_core_n = 1'b0;
+    #1;
+    rst_core_n = 1'b1;
+  endtask
+
+  // A row write whose high half is cut by a core reset: the row holds the old or exactly the new
+  // value, the new one after an OK answer, and the row that differs only in the top row bit keeps its own.
+  task automatic row_cut(input int context_number, input logic [63:0] old_value, input logic [63:0] new_value,
+                         input int other, input logic [63:0] other_value, input real delay);
+    int mark;
+    bit arrived;
+    logic [55:0] response;
+    logic [15:0] base;
+    logic [31:0] low;
+    logic [31:0] high;
+    base = ADDRESS_CONTEXTS + 16'(4 * context_number);
+    ring_write(base, new_value[31:0]);
+    mark = ring_count;
+    ring_send(request(1'b1, 4'd0, base + 16'd1, new_value[63:32]));
+    ring_expected++;
+    #(delay);
+    core_reset_pulse();
+    ring_wait(mark, 200, arrived);
+    response = ring_received[mark % 256];
+    if (!arrived) fail("no response to a row write cut by a core reset");
+    repeat (17) @(posedge clk_ring);
+    ring_read(base, low);
+    ring_read(base + 16'd1, high);
+    if ({high, low} !== old_value && {high, low} !== new_value)
+      fail($sformatf("context %0d config %h after a core reset %0.1f ns into its write, expected %h or %h",
+                     context_number, {high, low}, delay, old_value, new_value));
+    if (response[53:52] == STATUS_OK && {high, low} !== new_value)
+      fail($sformatf("row write answered OK but context %0d config reads %h", context_number, {high, low}));
+    expect_read(ADDRESS_CONTEXTS + 16'(4 * other), other_value[31:0], "config low of the row below");
+    expect_read(ADDRESS_CONTEXTS + 16'(4 * other) + 16'd1, other_value[63:32], "config high of the row below");
+    note($sformatf("row write cut %0.1f ns after its request: %0s, row %0s", delay,
+                   response[53:52] == STATUS_OK ? "OK" : "CORE_RESET", {high, low} === new_value ? "new" : "old"));
+  endtask
+
+  task automatic run_test_mode();
+    logic [31:0] value;
+    logic [63:0] upper;
+    logic [63:0] lower;
+    logic [63:0] written;
+    logic [15:0] scratch;
+    int frame_edge;
+    int first;
+    int earliest;
+    int latest;
+    int later;
+    int later_earliest;
+    int later_latest;
+
+    // the core clock follows scan_clk
+    set_test_mode(1'b1);
+    follow_scan_clock(20, "test_mode 1");
+
+    // capture mode: resets without their synchronizers
+    rst_core_n = 1'b0;
+    rst_rf_n = 1'b0;
+    rst_ring_n = 1'b0;
+    core_reset_watch = 1'b1;
+    wait_scan(3);
+    rst_ring_n = 1'b1;
+    rst_rf_n = 1'b1;
+    rst_core_n = 1'b1;
+    wait_scan(40);
+    core_reset_watch = 1'b0;
+    if (!lte_ready || !nr_ready) fail("ports not ready in capture mode after the reset");
+    expect_read(ADDRESS_ID, ID_VALUE, "ID in capture mode");
+    scratch = ADDRESS_CONTEXTS + 16'(4 * 47 + 2);
+    ring_write(scratch, 32'h5A5A_C3C3);
+    rst_core_n = 1'b0;
+    core_reset_watch = 1'b1;
+    wait_scan(2);
+    if (lte_ready || nr_ready) fail("ports ready during a core reset in capture mode");
+    rst_core_n = 1'b1;
+    wait_scan(40);
+    core_reset_watch = 1'b0;
+    ring_write(scratch + 16'd1, 32'h0000_0001);
+    expect_read(scratch, 32'h0, "staging register after a core reset in capture mode");
+
+    // Core resets of one scan_clk edge, a growing number of cycles after both ports took beat 0 of a
+    // pair that meets the merge with no time base. Every counter must read 0 after each.
+    for (int cut = 0; cut < int'(plan[PLAN_PARAM + 6]); cut++) begin
+      int lte_start;
+      int nr_start;
+      logic [31:0] count;
+      lte_start = lte_source.accepted;
+      nr_start = nr_source.accepted;
+      set_phase(2 + cut);
+      wait (lte_source.accepted > lte_start && nr_source.accepted > nr_start);
+      repeat (cut) @(posedge scan_clk);
+      #3;
+      rst_core_n = 1'b0;
+      core_reset_watch = 1'b1;
+      @(posedge scan_clk);
+      #2;
+      rst_core_n = 1'b1;
+      wait (lte_source.accepted >= lte_start + int'(plan[PLAN_PARAM + 7])
+            && nr_source.accepted >= nr_start + int'(plan[PLAN_PARAM + 7]));
+      wait_scan(40);
+      for (int index = 0; index < COUNTERS; index++) begin
+        ring_read(ADDRESS_COUNTERS + 16'(index), count);
+        if (count != 0)
+          fail($sformatf("counter %h reads %0d after a one-edge core reset %0d scan_clk cycles after beat 0",
+                         ADDRESS_COUNTERS + 16'(index), count, cut));
+      end
+    end
+    core_reset_watch = 1'b0;
+
+    // the time base on scan_clk
+    @(posedge scan_clk);
+    #1;
+    rf_frame_start = 1'b1;
+    @(posedge scan_clk);
+    frame_edge = scan_edges;
+    #1;
+    rf_frame_start = 1'b0;
+    wait_scan(30);
+    read_status(value);
+    if (!value[2]) fail($sformatf("STATUS %h in capture mode after a frame start", value));
+    read_scan_time(first, earliest, latest, frame_edge);
+    if (first < earliest - 6 || first > latest + 2)
+      fail($sformatf("TIME %0d in capture mode, %0d to %0d scan_clk cycles after the frame start", first, earliest, latest));
+    wait_scan(200);
+    read_scan_time(later, later_earliest, later_latest, frame_edge);
+    note($sformatf("TIME %0d and %0d in capture mode, %0d scan_clk cycles apart", first, later, later_earliest - earliest));
+    if (later - first < later_earliest - earliest - 2 || later - first > later_earliest - earliest + 2)
+      fail($sformatf("TIME advanced by %0d in %0d scan_clk cycles of capture mode", later - first, later_earliest - earliest));
+
+    // back to functional mode behind a power-up reset
+    rst_core_n = 1'b0;
+    rst_rf_n = 1'b0;
+    rst_ring_n = 1'b0;
+    core_reset_watch = 1'b1;
+    #20;
+    set_test_mode(1'b0);
+    #150;
+    rst_rf_n = 1'b1;
+    rst_ring_n = 1'b1;
+    #20;
+    rst_core_n = 1'b1;
+    core_reset_watch = 1'b0;
+    measure_core_period(full_period, "after test mode");
+    pulse_watch = 1'b1;
+    repeat (20) @(posedge clk_ring);
+    expect_read(ADDRESS_ID, ID_VALUE, "ID after test mode");
+
+    // core resets across ring writes
+    control_cut(0.0, 0.0);
+    control_cut(5.0, 0.0);
+    control_cut(15.0, 0.0);
+    control_cut(5.0, 35.0);
+    lower = {plan[PLAN_PARAM + 3], plan[PLAN_PARAM + 2]};
+    upper = {plan[PLAN_PARAM + 5], plan[PLAN_PARAM + 4]};
+    write_context(int'(plan[PLAN_PARAM + 1]), lower, 64'h0);
+    write_context(int'(plan[PLAN_PARAM]), ~lower, 64'h0);
+    written = ~lower;
+    for (int step = 0; step < 4; step++) begin
+      logic [15:0] base;
+      logic [31:0] low;
+      logic [31:0] high;
+      row_cut(int'(plan[PLAN_PARAM]), written, upper ^ 64'(step), int'(plan[PLAN_PARAM + 1]), lower, 20.0 + 15.0 * step);
+      base = ADDRESS_CONTEXTS + 16'(4 * plan[PLAN_PARAM]);
+      ring_read(base, low);
+      ring_read(base + 16'd1, high);
+      written = {high, low};
+    end
+    core_reset_watch = 1'b0;
+
+    // traffic after it all
+    start_traffic();
+    set_phase(2 + int'(plan[PLAN_PARAM + 6]));
+    wait_done();
+    check_counters(0);
+  endtask
+
+  // COUNT HOLD
+  // CONTROL bit 1 stops all seven counters. The bench sees the register block only at the ports,
+  // so the counters are read over the ring before, during and after each hold.
+
+  task automatic read_counters(output logic [31:0] values [COUNTERS]);
+    for (int index = 0; index < COUNTERS; index++) ring_read(ADDRESS_COUNTERS + 16'(index), values[index]);
+  endtask
+
+  task automatic expect_counters(input logic [31:0] expected [COUNTERS], input string where);
+    logic [31:0] value;
+    for (int index = 0; index < COUNTERS; index++) begin
+      ring_read(ADDRESS_COUNTERS + 16'(index), value);
+      if (value !== expected[index])
+        fail($sformatf("counter %h reads %0d %s, expected %0d", ADDRESS_COUNTERS + 16'(index), value, where,
+                       expected[index]));
+    end
+  endtask
+
+  // The rest of a round of the count_hold case once its phase is open: its symbols fed, an rf reset,
+  // the next phase's two pairs dropped with no time base, and a frame start.
+  task automatic finish_hold_round(input int phase, input int fed, input int round);
+    bit busy;
+    bit closed;
+    wait_fed(fed);
+    wait_cycles(600);
+    @(posedge clk_rf);
+    #1;
+    rst_rf_n = 1'b0;
+    repeat (3) @(posedge clk_rf);
+    #1;
+    rst_rf_n = 1'b1;
+    note("rf reset released");
+    wait_status(32'h4, 32'h0, 40, "time base lost after an rf reset", busy, closed);
+    set_phase(phase + 1);
+    wait_accepted(int'(plan[PLAN_PARAM + 9 + 2 * round]), int'(plan[PLAN_PARAM + 10 + 2 * round]));
+    wait_cycles(200);
+    frame_start(1'b1);
+    wait_time_base();
+  endtask
+
+  task automatic run_count_hold();
+    logic [31:0] frozen [COUNTERS];
+    logic [31:0] hold;
+    logic [31:0] eco;
+    logic [31:0] value;
+    logic [15:0] address;
+    bit busy;
+    bit closed;
+    int to_eco;
+    int to_full;
+    hold = plan[PLAN_PARAM + 3];
+    eco = plan[PLAN_PARAM + 4];
+    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
+
+    // a counted round
+    start_traffic();
+    finish_hold_round(1, int'(plan[PLAN_PARAM]), 0);
+    check_counters(0);
+    read_counters(frozen);
+
+    // a held round, with clearing writes while symbols flow
+    ring_write(ADDRESS_CONTROL, hold);
+    expect_read(ADDRESS_CONTROL, hold, "CONTROL with COUNT_HOLD");
+    expect_counters(frozen, "right after COUNT_HOLD was set");
+    set_phase(3);
+    wait_fed(int'(plan[PLAN_PARAM]) + 1);
+    expect_counters(frozen, "with COUNT_HOLD set and symbols flowing");
+    for (int index = 0; index < 3; index++) begin
+      address = 16'(plan[PLAN_PARAM + 6 + index]);
+      ring_write(address, 32'hFFFF_FFFF);
+      frozen[address - ADDRESS_COUNTERS] = 32'h0;
+    end
+    expect_counters(frozen, "after clearing writes with COUNT_HOLD set");
+    finish_hold_round(3, int'(plan[PLAN_PARAM + 1]), 1);
+    expect_counters(frozen, "at the end of the held round");
+    check_counters(1);
+
+    // counted again
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL with COUNT_HOLD cleared");
+    set_phase(5);
+    finish_hold_round(5, int'(plan[PLAN_PARAM + 2]), 2);
+    check_counters(2);
+
+    // A change to eco waits for two symbols held at the feed. CONTROL is written for full with the
+    // hold set during it: the hold acts at once, so neither symbol is counted, while the mode bit
+    // waits for the change to eco to end and then starts a change back.
+    hold_ready_low = 1'b1;
+    set_phase(7);
+    wait_accepted(int'(plan[PLAN_PARAM + 15]), int'(plan[PLAN_PARAM + 16]));
+    wait_cycles(200);
+    check_counters(3);
+    read_counters(frozen);
+    to_eco = pauses_to_eco;
+    to_full = pauses_to_full;
+    watch_switches("a change with COUNT_HOLD written during it");
+    ring_write(ADDRESS_CONTROL, eco);
+    read_status(value);
+    if (value[1:0] != 2'b10) fail($sformatf("STATUS %h with a change to eco waiting for the feed", value));
+    ring_write(ADDRESS_CONTROL, hold);
+    expect_read(ADDRESS_CONTROL, hold, "CONTROL written during a change");
+    read_status(value);
+    if (value[1:0] != 2'b10) fail($sformatf("STATUS %h after a CONTROL write during a change", value));
+    hold_ready_low = 1'b0;
+    note("ifft_ready released");
+    wait_fed(int'(plan[PLAN_PARAM + 2]) + 2);
+    wait_status(32'hB, 32'h0, 400, "full mode after a change to eco and back", busy, closed);
+    measure_core_period(full_period, "after a change to eco and back");
+    end_switch_watch(to_eco, to_full, 1, 1, "a change with COUNT_HOLD written during it");
+    expect_counters(frozen, "after two symbols fed with COUNT_HOLD written during a change");
+    check_counters(4);
+
+    // eco mode with the hold, then without it
+    switch_mode(1'b1, "full to eco with COUNT_HOLD", 1'b1, hold);
+    expect_read(ADDRESS_CONTROL, plan[PLAN_PARAM + 5], "CONTROL with both bits");
+    ring_write(ADDRESS_CONTROL, eco);
+    expect_read(ADDRESS_CONTROL, eco, "CONTROL with eco mode alone");
+    expect_counters(frozen, "after the change to eco with COUNT_HOLD");
+    set_phase(8);
+    wait_fed(int'(plan[PLAN_PARAM + 2]) + 4);
+    wait_cycles(600);
+    check_counters(5);
+
+    // the core reset clears the hold
+    switch_mode(1'b0, "eco to full before a core reset", 1'b1);
+    ring_write(ADDRESS_CONTROL, hold);
+    expect_read(ADDRESS_CONTROL, hold, "CONTROL with COUNT_HOLD before a core reset");
+    assert_core_reset();
+    #100;
+    @(posedge clk_ring);
+    #0.5;
+    rst_core_n = 1'b1;
+    core_reset_watch = 1'b0;
+    note("core reset released");
+    repeat (17) @(posedge clk_ring);
+    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset with COUNT_HOLD set");
+    frame_start(1'b1);
+    wait_time_base();
+    set_phase(9);
+    wait_done();
+    check_counters(6);
+  endtask
+
+  // One symbol goes to the feed a chosen number of core cycles after the node has taken a CONTROL
+  // write, and SYMBOL_COUNT tells whether its first word counted. Returns 1 when it did.
+  task automatic hold_trial(input logic [31:0] written, input int offset, output bit counted, output int answer);
+    logic [31:0] first_count;
+    logic [31:0] second_count;
+    logic [31:0] third_count;
+    longint sent;
+    int symbols;
+    symbols = fed_symbols;
+    wait (ifft_valid && ifft_tag[15] && !ifft_ready);
+    wait_cycles(2);
+    ring_read(ADDRESS_COUNTERS + 16'd6, first_count);
+    fork
+      ring_write(ADDRESS_CONTROL, written);
+      begin
+        @(ring_sent);
+        @(negedge clk_core_out);
+        sent = core_cycle;
+        repeat (offset) @(posedge clk_core_out);
+        first_word_pass = 1'b1;
+      end
+    join
+    answer = int'(response_cycle - sent);
+    wait (!first_word_pass);
+    wait_cycles(4);
+    ring_read(ADDRESS_COUNTERS + 16'd6, second_count);
+    ring_read(ADDRESS_COUNTERS + 16'd6, third_count);
+    if (third_count !== second_count) fail($sformatf("SYMBOL_COUNT moved from %0d to %0d with no symbol fed", second_count, third_count));
+    counted = second_count == first_count + 1;
+    if (second_count != first_count && !counted)
+      fail($sformatf("SYMBOL_COUNT went from %0d to %0d for one symbol", first_count, second_count));
+    $display("hold trial: CONTROL %h, first word %0d cycles after the request, %0s, response after %0d cycles",
+             written, offset, counted ? "counted" : "held", answer);
+    wait (fed_symbols > symbols);
+  endtask
+
+  // Clearing trials: at once, one cycle before the setting write's boundary, at it, and at the response.
+  int trial_offsets [4] = '{-100, -1, 0, 100};
+
+  // The cycle rule at the ports. The boundary of a setting write is the first offset whose event is
+  // held, and that of a clearing write the first offset whose event counts again. Both writes take
+  // the same path, so the rule makes the boundaries differ by what the model gives (0).
+  task automatic run_hold_edges();
+    logic [31:0] hold;
+    logic [31:0] value;
+    int low;
+    int high;
+    int answer;
+    int reply;
+    int set_edge;
+    int trials;
+    int held_trials;
+    bit counted;
+    hold = plan[PLAN_PARAM + 3];
+    trials = 0;
+    held_trials = 0;
+    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
+    first_word_stop = 1'b1;
+    start_traffic();
+
+    // the setting write, from both ends and then by halves
+    hold_trial(hold, 0, counted, answer);
+    trials++;
+    if (!counted) fail("an event in the cycle after a setting write's request was held");
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    reply = answer;
+    low = 0;
+    high = reply;
+    hold_trial(hold, high, counted, answer);
+    trials++;
+    held_trials += !counted;
+    if (counted) fail($sformatf("an event %0d cycles after a setting write's request, at its response, was counted", high));
+    ring_write(ADDRESS_CONTROL, 32'h0);
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      hold_trial(hold, middle, counted, answer);
+      trials++;
+      held_trials += !counted;
+      if (counted) low = middle;
+      else high = middle;
+      ring_write(ADDRESS_CONTROL, 32'h0);
+    end
+    set_edge = high;
+    $display("FIGURE hold_set_edge_cycles %0d", set_edge);
+
+    // the clearing write around the same boundary and at both ends
+    foreach (trial_offsets[index]) begin
+      int offset;
+      bit expected;
+      offset = set_edge + int'(plan[PLAN_PARAM + 2]) - int'(plan[PLAN_PARAM + 1]) + trial_offsets[index];
+      if (trial_offsets[index] == -100) offset = 0;
+      if (trial_offsets[index] == 100) offset = reply;
+      expected = trial_offsets[index] >= 0;
+      ring_write(ADDRESS_CONTROL, hold);
+      hold_trial(32'h0, offset, counted, answer);
+      trials++;
+      held_trials += !counted;
+      if (counted != expected)
+        fail($sformatf("an event %0d cycles after a clearing write's request was %0s, the setting write's boundary is at %0d",
+                       offset, counted ? "counted" : "held", set_edge));
+    end
+
+    expect_read(ADDRESS_CONTROL, 32'h0, "CONTROL after the hold trials");
+    first_word_stop = 1'b0;
+    if (trials + 1 > int'(plan[PLAN_PARAM])) fail("more hold trials than symbols");
+    note($sformatf("%0d hold trials, %0d held", trials, held_trials));
+    wait_done();
+    check_counters(0);
+    ring_read(ADDRESS_COUNTERS + 16'd6, value);
+    if (value != plan[PLAN_PARAM] - 32'(held_trials))
+      fail($sformatf("SYMBOL_COUNT %0d after %0d symbols of which %0d were held", value, plan[PLAN_PARAM], held_trials));
+  endtask
+
   // MAIN
 
   task automatic run_case();
@@ -1502,6 +2033,9 @@
       "rf_edge": run_rf_edge();
       "drop_switch": run_drop_switch();
       "fifo_entries": run_fifo_entries();
+      "count_hold": run_count_hold();
+      "hold_edges": run_hold_edges();
+      "test_mode": run_test_mode();
       default: fail({"unknown run ", test_name});
     endcase
   endtask
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -1,21 +1,27 @@
 #!/usr/bin/env bash
 set -u
 
-root=$(cd "$(dirname "$0")/.." && pwd)
+# A patched copy runs from the project's root with the design and sign-off configuration of its
+# release (BENCH_ROOT, BENCH_DESIGN, BENCH_CONFIG); the switch check and macro models are its own.
+here=$(cd "$(dirname "$0")/.." && pwd)
+root=${BENCH_ROOT:-$here}
+export BENCH_DESIGN=${BENCH_DESIGN:-design.json}
+export BENCH_CONFIG=${BENCH_CONFIG:-signoff/gridasm.toml}
 build=${BENCH_BUILD:-/var/cache/gridasm/bench/build}
 period=${PERIOD_NS:-1.0}
 cd "$root"
 mkdir -p "$build"
 
-mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
-# Benches: the main one from design.json, then each [[extra_bench]] of the sign-off configuration.
+mapfile -t sources < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["BENCH_DESIGN"]))["files"]))')
+# Benches: the main one from the design, then each [[extra_bench]] of the sign-off configuration.
 mapfile -t benches < <(python3 - <<'PYTHON'
 import json
+import os
 import tomllib
-design = json.load(open("design.json"))
+design = json.load(open(os.environ["BENCH_DESIGN"]))
 bench = design["bench"]
 print(bench["top"] + "|" + " ".join(bench["files"]) + "|" + ";".join(bench["plusargs"]))
-with open("signoff/gridasm.toml", "rb") as handle:
+with open(os.environ["BENCH_CONFIG"], "rb") as handle:
     config = tomllib.load(handle)
 for extra in config.get("extra_bench", []):
     print(extra["top"] + "|" + " ".join(extra["files"]) + "|" + ";".join(extra["plusargs"]))
@@ -36,7 +42,7 @@
   IFS=';' read -r -a runs <<< "$plusargs"
   if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module "$top" -Mdir "$build/$top" -j 4 \
-       -DSWITCH_CASE_CHECK tb/switch_case_check.sv $files models/*.v "${sources[@]}" > "$build/$top.build.log" 2>&1; then
+       -DSWITCH_CASE_CHECK "$here/tb/switch_case_check.sv" $files "$here"/models/*.v "${sources[@]}" > "$build/$top.build.log" 2>&1; then
     grep -E '^%Error' "$build/$top.build.log" | head -20
     failed=$((failed + ${#runs[@]}))
     continue
