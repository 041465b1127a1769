diff -ru a/weight_history.sv b/weight_history.sv
--- a/weight_history.sv
+++ b/weight_history.sv
@@ -45,20 +45,13 @@
   // ==========================================================================
 
   logic       strobe_q;
-  logic       strobe_last_q;
   logic [2:0] strobe_beam_q;
 
-  // A strobe held high for several edges is one beam switch, so strobe_q is
-  // set only by a sample that follows a low one. The last level reads low
-  // from reset, so a strobe that is high at the first sampling edge after
-  // reset is taken there, even when it was held high across the reset.
   always_ff @(posedge clk) begin
     if (reset_port) begin
-      strobe_q      <= 1'b0;
-      strobe_last_q <= 1'b0;
+      strobe_q <= 1'b0;
     end else begin
-      strobe_q      <= beam_strobe & !strobe_last_q;
-      strobe_last_q <= beam_strobe;
+      strobe_q <= beam_strobe;
     end
   end
 
