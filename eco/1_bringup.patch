diff --git a/rtl/cqm_regs.sv b/rtl/cqm_regs.sv
index d9c78b1..07b4819 100644
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -54,6 +54,7 @@ module cqm_regs #(
 
     localparam int PROFILE_BITS = $clog2(PROFILES);
     localparam int GROUPS = (PROFILES + 3) / 4;
+    localparam logic [11:0] REVISION = 12'd1;
 
     // AHB slave
     logic                    take_transfer;
@@ -316,7 +317,7 @@ module cqm_regs #(
     // Select the read word
     always_comb begin
         case (access_address)
-            10'd0: fixed_word = {12'd0, 12'd2048, 8'(PROFILES)};
+            10'd0: fixed_word = {REVISION, 12'd2048, 8'(PROFILES)};
             10'd1: fixed_word = {20'd0, free_count};
             10'd2: fixed_word = {28'd0, irq_status};
             10'd3: fixed_word = {28'd0, irq_enable};
@@ -459,6 +460,12 @@ module cqm_regs #(
         logic [31:0] mid_value;
         logic [31:0] purged_value;
 
+        // Profile 0 resets to bring-up thresholds, so that every circuit
+        // queues cells before software has written a profile.
+        localparam logic [9:0] EARLY_RESET = (p == 0) ? 10'd48 : 10'd0;
+        localparam logic [9:0] EARLY_CLP1_RESET = (p == 0) ? 10'd32 : 10'd0;
+        localparam logic [9:0] LIMIT_RESET = (p == 0) ? 10'd64 : 10'd0;
+
         assign event_hit[p] = event_valid & (event_profile == 5'(p));
 
         // Count; a count in the cycle of a clearing write is kept
@@ -483,9 +490,9 @@ module cqm_regs #(
 
         always_ff @(posedge bank_clk[p] or negedge rst_n) begin
             if (!rst_n) begin
-                early_value <= 10'd0;
-                early_clp1_value <= 10'd0;
-                limit_value <= 10'd0;
+                early_value <= EARLY_RESET;
+                early_clp1_value <= EARLY_CLP1_RESET;
+                limit_value <= LIMIT_RESET;
                 occupancy_value <= 12'd0;
                 start_value <= 32'd0;
                 mid_value <= 32'd0;
