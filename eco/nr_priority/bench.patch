diff --git a/tb/gridasm_tb.sv b/tb/gridasm_tb.sv
index ea171bc..456c3cf 100644
--- a/tb/gridasm_tb.sv
+++ b/tb/gridasm_tb.sv
@@ -32,6 +32,8 @@ module gridasm_tb;
   localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
   localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
 
+  localparam string CASE_ROOT = "build/eco/nr_priority/src/tests/cases/";   // the patched copy
+
   localparam real ECO_PERIOD = 2.0345;
   localparam real RF_PERIOD = 8.138;
   localparam real RING_PERIOD = 10.0;
@@ -120,6 +122,7 @@ module gridasm_tb;
   // RUN STATE
 
   string test_name = "workload";
+  string next_case = "";
   string case_folder;
   int unsigned seed = 1;
   int errors = 0;
@@ -157,7 +160,7 @@ module gridasm_tb;
 
   // STREAM SOURCES
 
-  gridasm_stream_source #(.NAME("lte"), .SALT(32'h1357_9BDF)) lte_source (
+  gridasm_stream_source #(.NAME("lte"), .SALT(32'h1357_9BDF), .CASE_ROOT(CASE_ROOT)) lte_source (
     .clock        (clk_core_out),
     .valid        (lte_valid),
     .ready        (lte_ready),
@@ -172,7 +175,7 @@ module gridasm_tb;
     .seed         (seed)
   );
 
-  gridasm_stream_source #(.NAME("nr"), .SALT(32'h2468_ACE0)) nr_source (
+  gridasm_stream_source #(.NAME("nr"), .SALT(32'h2468_ACE0), .CASE_ROOT(CASE_ROOT)) nr_source (
     .clock        (clk_core_out),
     .valid        (nr_valid),
     .ready        (nr_ready),
@@ -732,6 +735,7 @@ module gridasm_tb;
         || contexts[plan[PLAN_CONTEXTS]] !== '1 || counter_checks[plan[PLAN_CHECKS] * COUNTERS] !== '1)
       fail("case file shorter or longer than its plan");
     gap_percent = int'(plan[PLAN_GAP_PERCENT]);
+    watchdog_cycle = core_cycle + longint'(plan[PLAN_WATCHDOG] != 0 ? plan[PLAN_WATCHDOG] : 60000) + 20000;
     ready_low_percent = int'(plan[PLAN_READY_LOW_PERCENT]);
     long_stalls = plan[PLAN_LONG_STALLS] != 0;
     sink_random ^= seed * 32'h0101_0101 + 32'h55;
@@ -739,12 +743,13 @@ module gridasm_tb;
   endtask
 
   // WATCHDOG
+  // Each case gets its own allowance from the cycle at which it is loaded.
+
+  longint watchdog_cycle = 80000;
 
   initial begin
-    int limit;
     wait (loaded);
-    limit = plan[PLAN_WATCHDOG] != 0 ? int'(plan[PLAN_WATCHDOG]) : 60000;
-    wait (core_cycle > longint'(limit) + 20000);
+    wait (core_cycle > watchdog_cycle);
     fail($sformatf("watchdog: run %s still going after %0d core cycles (fed %0d of %0d beats, phase %0d, LTE %0d NR %0d beats taken)",
                    test_name, core_cycle, fed_beats, plan[PLAN_FEED_BEATS], phase,
                    lte_source.accepted, nr_source.accepted));
@@ -1264,8 +1269,97 @@ module gridasm_tb;
     check_counters(1);
   endtask
 
+  // The case of release 1.1: nr_priority picks the source of PRBs that both masks own. It starts in
+  // eco mode with every counter cleared, so it can follow another case in the same run.
+  task automatic run_nr_priority();
+    bit busy;
+    bit closed;
+    logic [15:0] row;
+    int stalled;
+    ring_write(ADDRESS_CONTROL, 32'h1);
+    wait_status(32'hB, 32'h1, 200, "eco mode before the nr_priority case", busy, closed);
+    for (int index = 0; index < COUNTERS; index++) ring_write(ADDRESS_COUNTERS + 16'(index), 32'h0);
+    start_traffic();
+    wait_fed(int'(plan[PLAN_PARAM + 4]));
+    wait_cycles(600);
+    check_counters(0);
+
+    // feed held until the slots are full and the last symbol waits at the merge with its look-ahead read
+    hold_ready_low = 1'b1;
+    set_phase(2);
+    wait_accepted(int'(plan[PLAN_PARAM]), 0);
+    stalled = 0;
+    for (int cycle = 0; cycle < 2000 && stalled < 8; cycle++) begin
+      @(negedge clk_core_out);
+      stalled = lte_valid && !lte_ready ? stalled + 1 : 0;
+    end
+    if (stalled < 8) fail("LTE not held back behind the symbol waiting at the merge");
+
+    // its context rewritten with nr_priority cleared before it is merged
+    row = ADDRESS_CONTEXTS + 16'(4 * plan[PLAN_PARAM + 1]);
+    ring_write(row, plan[PLAN_PARAM + 2]);
+    ring_write(row + 16'd1, plan[PLAN_PARAM + 3]);
+    expect_read(row, plan[PLAN_PARAM + 2], "rewritten context config low");
+    expect_read(row + 16'd1, plan[PLAN_PARAM + 3], "rewritten context config high");
+    if (fed_symbols != int'(plan[PLAN_PARAM + 4]))
+      fail($sformatf("%0d symbols fed while ifft_ready was held low, expected %0d", fed_symbols, plan[PLAN_PARAM + 4]));
+    hold_ready_low = 1'b0;
+    note("ifft_ready released");
+    set_phase(3);
+    wait_fed(int'(plan[PLAN_PARAM + 5]));
+    wait_cycles(600);
+    check_counters(1);
+
+    switch_mode(1'b0, "eco to full in the nr_priority case", 1'b1);
+    set_phase(4);
+    wait_done();
+    check_counters(2);
+  endtask
+
   // MAIN
 
+  task automatic run_case();
+    case (test_name)
+      "workload": run_workload();
+      "latency": run_latency();
+      "mode_switch": run_mode_switch();
+      "reset_core": run_reset_core();
+      "reset_rf": run_reset_rf();
+      "reset_ring": run_reset_ring();
+      "frame_wrap": run_frame_wrap();
+      "subframes": run_subframes();
+      "stalls": run_stalls();
+      "conflicts": run_conflicts();
+      "ring": run_ring();
+      "align": run_align();
+      "nr_priority": run_nr_priority();
+      default: fail({"unknown run ", test_name});
+    endcase
+  endtask
+
+  // A second case in the same run (+then=NAME) starts with the ports idle and every beat of the
+  // first one fed. The sources reload when loaded falls and rises again.
+  task automatic start_next_case();
+    $display("case %s done: %0d of %0d feed beats, %0d mismatches, %0d errors so far", test_name, fed_beats,
+             plan[PLAN_FEED_BEATS], mismatches, errors);
+    if (lte_moved != lte_source.accepted || nr_moved != nr_source.accepted)
+      fail($sformatf("ports moved %0d LTE and %0d NR beats, the sources counted %0d and %0d",
+                     lte_moved, nr_moved, lte_source.accepted, nr_source.accepted));
+    loaded = 1'b0;
+    wait (!lte_source.done && !nr_source.done);
+    lte_moved = 0;
+    nr_moved = 0;
+    fed_beats = 0;
+    fed_symbols = 0;
+    first_seen_symbol = -1;
+    phase = 0;
+    test_name = next_case;
+    case_folder = {CASE_ROOT, test_name, "/"};
+    $display("run %s follows in the same run", test_name);
+    load_cases();
+    loaded = 1'b1;
+  endtask
+
   task automatic end_run();
     bench_active = 1'b0;
     if (lte_source.load_error || nr_source.load_error) fail("stimulus files do not match the plan");
@@ -1288,8 +1382,9 @@ module gridasm_tb;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_case));
     void'($value$plusargs("seed=%d", seed));
-    case_folder = {"tests/cases/", test_name, "/"};
+    case_folder = {CASE_ROOT, test_name, "/"};
     $display("run %s, seed %0d, clk_full period %0.4f ns", test_name, seed, full_period);
     load_cases();
 
@@ -1303,21 +1398,11 @@ module gridasm_tb;
     bench_active = 1'b1;
     loaded = 1'b1;
 
-    case (test_name)
-      "workload": run_workload();
-      "latency": run_latency();
-      "mode_switch": run_mode_switch();
-      "reset_core": run_reset_core();
-      "reset_rf": run_reset_rf();
-      "reset_ring": run_reset_ring();
-      "frame_wrap": run_frame_wrap();
-      "subframes": run_subframes();
-      "stalls": run_stalls();
-      "conflicts": run_conflicts();
-      "ring": run_ring();
-      "align": run_align();
-      default: fail({"unknown run ", test_name});
-    endcase
+    run_case();
+    if (next_case != "") begin
+      start_next_case();
+      run_case();
+    end
     end_run();
   end
 
@@ -1325,7 +1410,8 @@ endmodule
 
 module gridasm_stream_source #(
   parameter string NAME = "lte",
-  parameter logic [31:0] SALT = 32'h1
+  parameter logic [31:0] SALT = 32'h1,
+  parameter string CASE_ROOT = "tests/cases/"
 ) (
   input  logic        clock,
   output logic        valid,
@@ -1353,6 +1439,7 @@ module gridasm_stream_source #(
   int symbol_index = 0;
   bit done = 1'b0;
   bit load_error = 1'b0;
+  int segment = 0;
   string folder;
   int unsigned random_state;
 
@@ -1379,19 +1466,17 @@ module gridasm_stream_source #(
     endcase
   endfunction
 
-  initial begin
+  // The case of +test on the first pass, and that of +then on a second one.
+  task automatic play_case();
     int symbol_count;
     int beat;
     int count;
     bit taken;
     logic [95:0] entry;
-    valid = 1'b0;
-    data = 64'h0;
-    tag = 16'h0;
-    wait (start);
     folder = "workload";
-    void'($value$plusargs("test=%s", folder));
-    folder = {"tests/cases/", folder, "/"};
+    if (segment == 0) void'($value$plusargs("test=%s", folder));
+    else void'($value$plusargs("then=%s", folder));
+    folder = {CASE_ROOT, folder, "/"};
     $readmemh({folder, NAME, "_beats.hex"}, beats);
     $readmemh({folder, NAME, "_symbols.hex"}, symbols);
     $readmemh({folder, "plan.hex"}, plan);
@@ -1429,6 +1514,21 @@ module gridasm_stream_source #(
     end
     valid = 1'b0;
     done = 1'b1;
+  endtask
+
+  initial begin
+    valid = 1'b0;
+    data = 64'h0;
+    tag = 16'h0;
+    forever begin
+      wait (start);
+      play_case();
+      wait (!start);
+      accepted = 0;
+      symbol_index = 0;
+      segment++;
+      done = 1'b0;
+    end
   end
 
 endmodule
