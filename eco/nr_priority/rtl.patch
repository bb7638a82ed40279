--- a/rtl/prb_merge.v
+++ b/rtl/prb_merge.v
@@ -223,10 +223,16 @@
   end
 
   // PRB SELECTION
-  // The owned bits of beat 6p decide for all six beats of PRB p.
-  wire prb_start  = prb_phase == 3'd0;
-  wire select_lte = prb_start ? lte_beat_tag[14] : use_lte;
-  wire select_nr  = prb_start ? (~lte_beat_tag[14] & nr_beat_tag[14]) : use_nr;
+  // The owned bits of beat 6p decide for all six beats of PRB p. A PRB that both masks own goes to
+  // NR when the context's nr_priority bit is set, else to LTE. The boundary beat takes the bit from
+  // the queue head, as it takes the gains; the other PRBs of the symbol use the copy held there.
+  reg  nr_priority_held;
+  wire nr_priority = at_boundary ? context_config[49] : nr_priority_held;
+  wire lte_wins    = lte_beat_tag[14] & ~(nr_beat_tag[14] & nr_priority);
+  wire nr_wins     = nr_beat_tag[14] & (~lte_beat_tag[14] | nr_priority);
+  wire prb_start   = prb_phase == 3'd0;
+  wire select_lte  = prb_start ? lte_wins : use_lte;
+  wire select_nr   = prb_start ? nr_wins : use_nr;
 
   always @(posedge clk) begin
     if (rst) begin
@@ -254,8 +260,9 @@
 
   always @(posedge clk) begin
     if (start_merge) begin
-      lte_gain_held <= context_config[15:0];
-      nr_gain_held  <= context_config[31:16];
+      lte_gain_held    <= context_config[15:0];
+      nr_gain_held     <= context_config[31:16];
+      nr_priority_held <= context_config[49];
     end
   end
 
