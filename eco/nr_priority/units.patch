diff --git a/tests/unit/prb_merge_tb.sv b/tests/unit/prb_merge_tb.sv
index b02ef19..40a24a8 100644
--- a/tests/unit/prb_merge_tb.sv
+++ b/tests/unit/prb_merge_tb.sv
@@ -1,4 +1,4 @@
-// Unit test of the merge: pairing, drops, alignment, PRB selection, boundaries, completion and stop.
+// Unit test of the merge: pairing, drops, alignment, PRB selection, NR priority, boundaries, completion and stop.
 `timescale 1ns/1ps
 
 module prb_merge_tb;
@@ -151,6 +151,8 @@ module prb_merge_tb;
   int        symbol_subframe [MAX_SYMBOLS];
   int        symbol_stamp [MAX_SYMBOLS];
   int        symbol_last_cycle [MAX_SYMBOLS];
+  bit [63:0] symbol_config [MAX_SYMBOLS];   // configuration word as read at the look-ahead
+  bit        symbol_flip [MAX_SYMBOLS];     // toggle nr_priority of the context after this look-ahead
   int        symbol_total = 0;
 
   bit [63:0] ctx_config [64];
@@ -284,13 +286,17 @@ module prb_merge_tb;
 
   function automatic bit [63:0] expected_beat(input int lte_id, input int nr_id, input int word);
     int  prb_beat;
-    int  ctx;
+    bit [63:0] config_word;
+    bit  lte_owned;
+    bit  nr_owned;
     prb_beat = word - word % 6;
-    ctx = symbol_ctx[lte_id];
-    if (symbol_owned[lte_id][prb_beat]) begin
-      return scale_beat(symbol_data[lte_id][word], ctx_config[ctx][15:0]);
-    end else if (symbol_owned[nr_id][prb_beat]) begin
-      return scale_beat(symbol_data[nr_id][word], ctx_config[ctx][31:16]);
+    config_word = symbol_config[lte_id];
+    lte_owned = symbol_owned[lte_id][prb_beat];
+    nr_owned = symbol_owned[nr_id][prb_beat];
+    if (nr_owned && (!lte_owned || config_word[49])) begin
+      return scale_beat(symbol_data[nr_id][word], config_word[31:16]);
+    end else if (lte_owned) begin
+      return scale_beat(symbol_data[lte_id][word], config_word[15:0]);
     end
     return 64'd0;
   endfunction
@@ -521,6 +527,10 @@ module prb_merge_tb;
                 lookahead_config.push_back(symbol_ctx[id] < 48 ? ctx_config[symbol_ctx[id]] : {$urandom, $urandom});
                 lookahead_timing.push_back(symbol_ctx[id] < 48 ? ctx_timing[symbol_ctx[id]] : {$urandom, $urandom});
                 lookahead_requests = lookahead_requests + 1;
+                symbol_config[id] = lookahead_config[$];
+                if (symbol_flip[id] && symbol_ctx[id] < 48) begin
+                  ctx_config[symbol_ctx[id]][49] = ~ctx_config[symbol_ctx[id]][49];
+                end
               end
             end
             if (beat == SYMBOL_BEATS - 1) begin
@@ -593,6 +603,7 @@ module prb_merge_tb;
     symbol_subframe[id] = subframe;
     symbol_stamp[id] = -1;
     symbol_last_cycle[id] = -1;
+    symbol_flip[id] = 1'b0;
     for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
       symbol_data[id][beat] = {$urandom, $urandom};
       symbol_owned[id][beat] = $urandom_range(0, 1);
@@ -618,6 +629,18 @@ module prb_merge_tb;
     source_gap[NR].push_back(nr_gap);
   endtask
 
+  // A pair that both sources own on the first and the last PRB. flip toggles nr_priority of the
+  // context right after the look-ahead of this pair, as a ring write between two symbols would.
+  task automatic add_edge_pair(input int ctx, input int number, input int subframe, input int lte_gap, input int nr_gap,
+                               input bit flip);
+    add_pair(ctx, number, subframe, lte_gap, nr_gap);
+    for (int id = symbol_total - 2; id < symbol_total; id++) begin
+      symbol_owned[id][0] = 1'b1;
+      symbol_owned[id][594] = 1'b1;
+    end
+    symbol_flip[symbol_total - 2] = flip;
+  endtask
+
   task automatic add_single(input int stream, input int ctx, input int number, input int subframe, input int gap);
     int id;
     id = new_symbol(ctx, number, subframe);
@@ -724,6 +747,22 @@ module prb_merge_tb;
       fail("streaming phase did not merge 12 symbols");
     end
 
+    // NR priority: the bit differing between back-to-back symbols, toggled between two symbols of one
+    // context, and boundaries where the merge waits for one stream
+    ctx_config[1][49] = 1'b1;
+    ctx_config[2][49] = 1'b0;
+    ctx_config[3][49] = 1'b1;
+    ctx_config[4][49] = 1'b0;
+    add_edge_pair(1, 0, 9, 0, 0, 1'b0);
+    add_edge_pair(2, 1, 9, 0, 0, 1'b0);
+    add_edge_pair(1, 2, 9, 0, 0, 1'b1);
+    add_edge_pair(3, 3, 9, 0, 0, 1'b0);
+    add_edge_pair(1, 4, 9, 0, 0, 1'b1);
+    add_edge_pair(4, 5, 9, 0, 40, 1'b0);
+    add_edge_pair(1, 6, 9, 0, 0, 1'b0);
+    add_edge_pair(3, 7, 9, 30, 0, 1'b0);
+    finish_phase("priority", 20000);
+
     // drops: invalid context, muted contexts, eco exclusion
     valid_percent = 90;
     add_pair(50, 1, 1, 0, 3);
