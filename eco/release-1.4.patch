diff -ru a/capture_buffer.sv b/capture_buffer.sv
--- a/capture_buffer.sv
+++ b/capture_buffer.sv
@@ -178,40 +178,32 @@
   // ==========================================================================
 
   always_ff @(posedge clk) begin
-    if (reset_core) begin
+    if (reset_core || clear_surplus) begin
       dropped_pilots <= '0;
-    end else if (clear_surplus) begin
-      dropped_pilots <= 16'(pilot_surplus);
     end else if (pilot_surplus && dropped_pilots != 16'hFFFF) begin
       dropped_pilots <= dropped_pilots + 16'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (reset_core) begin
+    if (reset_core || clear_early) begin
       early_pilots <= '0;
-    end else if (clear_early) begin
-      early_pilots <= 16'(pilot_early);
     end else if (pilot_early && early_pilots != 16'hFFFF) begin
       early_pilots <= early_pilots + 16'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (reset_core) begin
+    if (reset_core || clear_disabled) begin
       disabled_pilots <= '0;
-    end else if (clear_disabled) begin
-      disabled_pilots <= 16'(pilot_disabled);
     end else if (pilot_disabled && disabled_pilots != 16'hFFFF) begin
       disabled_pilots <= disabled_pilots + 16'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (reset_core) begin
+    if (reset_core || clear_discarded) begin
       burst_discarded <= 1'b0;
-    end else if (clear_discarded) begin
-      burst_discarded <= discard_now;
     end else if (discard_now) begin
       burst_discarded <= 1'b1;
     end
