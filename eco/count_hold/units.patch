--- a/tests/unit/ring_tb.sv
+++ b/tests/unit/ring_tb.sv
@@ -331,9 +331,176 @@
     end
   end
 
+  // COUNT HOLD REFERENCE
+  // Cycle by cycle: the events of a cycle reach the counter a cycle later, the hold written in an
+  // execute cycle E drops the events from E + 1 on, and a clearing write leaves the events of the
+  // cycle before it. While hold_check is set every counter must equal its reference at each falling
+  // edge. The reference starts from the counters' values.
+  reg         hold_check = 1'b0;
+  reg         every_cycle = 1'b0;
+  reg         reference_hold = 1'b0;
+  reg  [31:0] reference_value [0:6];
+  reg  [1:0]  reference_amount [0:6];
+  integer     hold_set_cycle = -1;
+  integer     hold_clear_cycle = -1;
+  integer     core_cycle = 0;
+  integer     hold_mismatches = 0;
+
+  function automatic [1:0] event_amount(input integer index);
+    case (index)
+      0: event_amount = {1'b0, conflict_inc};
+      1: event_amount = {1'b0, late_inc};
+      2: event_amount = {1'b0, drop_inc};
+      3: event_amount = {1'b0, align_drop_inc};
+      4: event_amount = {1'b0, timebase_drop_inc[0]} + {1'b0, timebase_drop_inc[1]};
+      5: event_amount = {1'b0, collision_inc};
+      default: event_amount = {1'b0, symbol_fed_inc};
+    endcase
+  endfunction
+
+  task automatic reference_start;
+    integer index;
+    for (index = 0; index < 7; index = index + 1) begin
+      reference_value[index] = u_regs.counter_value[index];
+      reference_amount[index] = u_regs.counter_amount[index];
+    end
+    reference_hold = u_regs.count_hold;
+    hold_check = 1'b1;
+  endtask
+
+  always @(posedge clk_core) begin : reference
+    integer index;
+    reg [32:0] sum;
+    core_cycle = core_cycle + 1;
+    if (hold_check && !core_reset) begin
+      for (index = 0; index < 7; index = index + 1) begin
+        sum = {1'b0, reference_value[index]} + reference_amount[index];
+        if (u_regs.counter_clear[index]) reference_value[index] = {30'd0, reference_amount[index]};
+        else reference_value[index] = sum[32] ? 32'hFFFFFFFF : sum[31:0];
+        reference_amount[index] = reference_hold ? 2'd0 : event_amount(index);
+      end
+      if (u_regs.state == 3'd2 && u_regs.access_write && u_regs.read_select == 4'd1) begin
+        if (u_regs.access_data[1] && !reference_hold) hold_set_cycle = core_cycle;
+        if (!u_regs.access_data[1] && reference_hold) hold_clear_cycle = core_cycle;
+        reference_hold = u_regs.access_data[1];
+      end
+    end
+  end
+
+  always @(negedge clk_core) begin : reference_compare
+    integer index;
+    if (hold_check && !core_reset) begin
+      for (index = 0; index < 7; index = index + 1) begin
+        if (u_regs.counter_value[index] !== reference_value[index]) begin
+          hold_mismatches = hold_mismatches + 1;
+          if (hold_mismatches <= 10)
+            fail($sformatf("counter %0d is %0d in cycle %0d, the hold rule gives %0d (hold set in %0d, cleared in %0d)",
+                           index, u_regs.counter_value[index], core_cycle, reference_value[index],
+                           hold_set_cycle, hold_clear_cycle));
+        end
+      end
+    end
+  end
+
+  // An event on every counter in every cycle while every_cycle is set
+  always @(posedge clk_core) begin
+    if (every_cycle) begin
+      #0.1;
+      conflict_inc = 1'b1;
+      late_inc = 1'b1;
+      drop_inc = 1'b1;
+      align_drop_inc = 1'b1;
+      timebase_drop_inc = 2'b11;
+      collision_inc = 1'b1;
+      symbol_fed_inc = 1'b1;
+    end
+  end
+
+  task automatic events_stop;
+    every_cycle = 1'b0;
+    @(posedge clk_core);
+    #0.1;
+    conflict_inc = 1'b0;
+    late_inc = 1'b0;
+    drop_inc = 1'b0;
+    align_drop_inc = 1'b0;
+    timebase_drop_inc = 2'd0;
+    collision_inc = 1'b0;
+    symbol_fed_inc = 1'b0;
+  endtask
+
+  // The counters' values, read over the ring
+  reg [31:0] held_values [0:6];
+
+  task automatic read_counter(input integer index, output [31:0] value);
+    send_packet(request(1'b0, 4'd0, 16'h0010 + index[15:0], 32'h0));
+    wait (received.size() != 0);
+    value = received[0][31:0];
+    received.delete(0);
+  endtask
+
+  task automatic expect_held_values(input string what);
+    integer index;
+    reg [31:0] value;
+    for (index = 0; index < 7; index = index + 1) begin
+      read_counter(index, value);
+      if (value !== held_values[index]) fail($sformatf("%s: counter %0d reads %0d, held at %0d", what, index, value, held_values[index]));
+    end
+  endtask
+
+  // One event on every counter in the cycle at a given distance from the execute cycle E of a
+  // CONTROL write that sets or clears COUNT_HOLD. The access starts in the cycle two before E, so the
+  // event is placed from there.
+  task automatic edge_trial(input set, input integer distance);
+    reg [31:0] start_values [0:6];
+    reg [31:0] after;
+    integer item;
+    reg counted;
+    write_check(16'h0001, set ? 32'h00000001 : 32'h00000003, 2'd0, "CONTROL before an edge trial");
+    reference_start();
+    for (item = 0; item < 7; item = item + 1) start_values[item] = u_regs.counter_value[item];
+    fork
+      write_check(16'h0001, set ? 32'h00000003 : 32'h00000001, 2'd0, "CONTROL write of an edge trial");
+      begin
+        wait (u_regs.access_start);
+        repeat (2 + distance) @(posedge clk_core);
+        #0.1;
+        conflict_inc = 1'b1;
+        late_inc = 1'b1;
+        drop_inc = 1'b1;
+        align_drop_inc = 1'b1;
+        timebase_drop_inc = 2'b01;
+        collision_inc = 1'b1;
+        symbol_fed_inc = 1'b1;
+        @(posedge clk_core);
+        #0.1;
+        conflict_inc = 1'b0;
+        late_inc = 1'b0;
+        drop_inc = 1'b0;
+        align_drop_inc = 1'b0;
+        timebase_drop_inc = 2'd0;
+        collision_inc = 1'b0;
+        symbol_fed_inc = 1'b0;
+      end
+    join
+    repeat (3) @(posedge clk_core);
+    counted = set ? (distance <= 0) : (distance > 0);
+    for (item = 0; item < 7; item = item + 1) begin
+      read_counter(item, after);
+      if (after !== start_values[item] + (counted ? 32'd1 : 32'd0))
+        fail($sformatf("%s write, event %0d cycles from E: counter %0d went from %0d to %0d", set ? "setting" : "clearing",
+                       distance, item, start_values[item], after));
+    end
+    $display("edge trial: %0s write, event at E%0s%0d %0s", set ? "setting" : "clearing", distance < 0 ? "" : "+", distance,
+             counted ? "counted" : "held");
+    hold_check = 1'b0;
+  endtask
+
   // TESTS
   integer requests_before;
   integer writes_before;
+  integer index;
+  reg [31:0] value;
 
   initial begin
     #20;
@@ -358,9 +525,9 @@
     read_check(16'h0003, 2'd0, 32'h001ABCDE, "TIME");
     write_check(16'h0000, 32'h12345678, 2'd0, "write to ID ignored");
     read_check(16'h0000, 2'd0, 32'h47524431, "ID after write");
-    read_check(16'h0004, 2'd0, 32'h00000012, "REVISION");
+    read_check(16'h0004, 2'd0, 32'h00000013, "REVISION");
     write_check(16'h0004, 32'hFFFFFFFF, 2'd0, "write to REVISION ignored");
-    read_check(16'h0004, 2'd0, 32'h00000012, "REVISION after write");
+    read_check(16'h0004, 2'd0, 32'h00000013, "REVISION after write");
 
     // Counters
     pulse_core(0, 5);
@@ -380,6 +547,59 @@
     pulse_core(4, 1);
     read_check(16'h0014, 2'd0, 32'hFFFFFFFF, "TB_DROP_COUNT saturates on a double step");
 
+    // CONTROL bits: bit 1 is COUNT_HOLD, bits 31:2 read 0
+    write_check(16'h0001, 32'h00000002, 2'd0, "CONTROL write of COUNT_HOLD");
+    if (control_eco !== 1'b0) fail("CONTROL bit 1 reached the mode");
+    read_check(16'h0001, 2'd0, 32'h00000002, "CONTROL reads COUNT_HOLD");
+    write_check(16'h0001, 32'hFFFFFFFF, 2'd0, "CONTROL write of all ones");
+    read_check(16'h0001, 2'd0, 32'h00000003, "CONTROL reads both bits");
+    write_check(16'h0001, 32'hFFFFFFFD, 2'd0, "CONTROL write of all ones but COUNT_HOLD");
+    read_check(16'h0001, 2'd0, 32'h00000001, "CONTROL reads the mode alone");
+
+    // Events in every cycle on every counter across a setting write, clearing writes and a clearing
+    // CONTROL write, held to the cycle rule
+    write_check(16'h0010, 32'h0, 2'd0, "clear CONFLICT_COUNT");
+    for (index = 2; index < 7; index = index + 1) write_check(16'h0010 + index[15:0], 32'h0, 2'd0, "clear a counter");
+    reference_start();
+    every_cycle = 1'b1;
+    write_check(16'h0001, 32'h00000003, 2'd0, "set COUNT_HOLD with events in every cycle");
+    if (hold_set_cycle < 0) fail("setting write not seen");
+    repeat (3) @(posedge clk_core);
+    for (index = 0; index < 7; index = index + 1) held_values[index] = u_regs.counter_value[index];
+    if (held_values[0] == 0 || held_values[6] == 0) fail("no events counted before the hold");
+    expect_held_values("events in every cycle while held");
+    write_check(16'h0016, 32'h0, 2'd0, "clear SYMBOL_COUNT while held");
+    write_check(16'h0011, 32'h1234, 2'd0, "clear LATE_COUNT while held");
+    held_values[6] = 32'h0;
+    held_values[1] = 32'h0;
+    repeat (50) @(posedge clk_core);
+    expect_held_values("after clearing writes while held");
+    write_check(16'h0001, 32'h00000001, 2'd0, "clear COUNT_HOLD with events in every cycle");
+    if (hold_clear_cycle <= hold_set_cycle) fail("clearing write not seen");
+    $display("hold set in cycle %0d and cleared in cycle %0d", hold_set_cycle, hold_clear_cycle);
+    read_counter(6, value);
+    if (value == 0) fail("SYMBOL_COUNT does not count after the hold ends");
+    events_stop();
+    repeat (3) @(posedge clk_core);
+
+    // single events in the cycles around each write: in E of the setting write one still counts,
+    // from E + 1 none does, in E of the clearing write none does and from E + 1 on they count
+    for (index = -2; index <= 2; index = index + 1) begin
+      edge_trial(1'b1, index);
+      edge_trial(1'b0, index);
+    end
+
+    // a core reset clears COUNT_HOLD
+    write_check(16'h0001, 32'h00000002, 2'd0, "set COUNT_HOLD before a core reset");
+    hold_check = 1'b0;
+    pulse_core_reset(8);
+    wait_flag_clear();
+    read_check(16'h0001, 2'd0, 32'h00000000, "CONTROL after a core reset with COUNT_HOLD");
+    if (u_regs.count_hold !== 1'b0) fail("COUNT_HOLD not cleared by the core reset");
+    pulse_core(6, 3);
+    read_check(16'h0016, 2'd0, 32'd3, "SYMBOL_COUNT counts after a core reset that ended a hold");
+    write_check(16'h0001, 32'h00000001, 2'd0, "CONTROL back to eco");
+
     // Bad addresses
     read_check(16'h0005, 2'd2, 32'd0, "bad read");
     read_check(16'h0017, 2'd2, 32'd0, "bad counter read");
