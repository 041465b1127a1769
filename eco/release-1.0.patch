diff -ru a/capture_buffer.sv b/capture_buffer.sv
--- a/capture_buffer.sv
+++ b/capture_buffer.sv
@@ -152,14 +152,10 @@
         open <= 1'b1;
       end
 
-      // The count stops at its top, so that a limit written after a long
-      // idle time still closes the burst at once. The carry-in is dropped
-      // there instead of the register being held, so that synthesis infers
-      // no clock gate for it.
       if (pilot_valid_q || !open) begin
         gap_count <= '0;
       end else begin
-        gap_count <= gap_count + 16'(!(&gap_count));
+        gap_count <= gap_count + 16'd1;
       end
     end
   end
