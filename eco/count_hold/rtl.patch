--- a/rtl/ring_regs.v
+++ b/rtl/ring_regs.v
@@ -61,6 +61,7 @@
   reg         address_bad;
   reg  [31:0] staging;
 
+  reg         count_hold;
   reg         reset_flag;
   reg  [4:0]  flag_hold;
   reg         armed;
@@ -150,6 +151,7 @@
   end
 
   // EVENT REGISTERS
+  // While COUNT_HOLD is set, the events of the cycle are dropped here, so no counter counts them.
   reg [1:0] counter_amount [0:6];
 
   always @(posedge clk) begin
@@ -161,6 +163,14 @@
       counter_amount[4] <= 2'd0;
       counter_amount[5] <= 2'd0;
       counter_amount[6] <= 2'd0;
+    end else if (count_hold) begin
+      counter_amount[0] <= 2'd0;
+      counter_amount[1] <= 2'd0;
+      counter_amount[2] <= 2'd0;
+      counter_amount[3] <= 2'd0;
+      counter_amount[4] <= 2'd0;
+      counter_amount[5] <= 2'd0;
+      counter_amount[6] <= 2'd0;
     end else begin
       counter_amount[0] <= {1'b0, conflict_inc};
       counter_amount[1] <= {1'b0, late_inc};
@@ -204,8 +214,8 @@
   endgenerate
 
   // REVISION
-  // Release 1.2 reads 0x12. Each bit has its own pair of tie cells.
-  localparam [7:0] REVISION = 8'h12;
+  // Release 1.3 reads 0x13. Each bit has its own pair of tie cells.
+  localparam [7:0] REVISION = 8'h13;
   wire [7:0] revision;
 
   revision_tie #(.VALUE(REVISION[0])) u_revision_0 (.value(revision[0]));
@@ -223,7 +233,7 @@
   always @(*) begin
     case (read_select)
       READ_ID: read_value = BLOCK_ID;
-      READ_CONTROL: read_value = {31'd0, control_eco};
+      READ_CONTROL: read_value = {30'd0, count_hold, control_eco};
       READ_STATUS: read_value = {28'd0, ports_closed, timebase_valid, change_busy, mode_eco};
       READ_TIME: read_value = {11'd0, time_now};
       READ_REVISION: read_value = {24'd0, revision};
@@ -251,6 +261,7 @@
       ring_read_data <= 32'd0;
       ring_status <= STATUS_OK;
       control_eco <= 1'b0;
+      count_hold <= 1'b0;
       staging <= 32'd0;
       table_request <= 1'b0;
       table_write <= 1'b0;
@@ -273,6 +284,7 @@
           ring_status <= address_bad ? STATUS_BAD_ADDRESS : STATUS_OK;
           if (access_write & (read_select == READ_CONTROL)) begin
             control_eco <= access_data[0];
+            count_hold <= access_data[1];
           end
           if (access_write & window_select & ~access_address[0]) begin
             staging <= access_data;
