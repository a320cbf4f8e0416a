diff --git a/oatmeal_stb_combine_buffer.sv b/oatmeal_stb_combine_buffer.sv
--- a/oatmeal_stb_combine_buffer.sv
+++ b/oatmeal_stb_combine_buffer.sv
@@ -102,9 +102,12 @@
         end
     end
 
+    // A core reset, or both resets together, sets the timeout to 32 cycles
+    // (release 2.1; 64 before). An L2 reset alone leaves it as it was,
+    // since it does not reset the core domain.
     always_ff @(posedge clock) begin
         if (reset) begin
-            timeout_q <= 9'd64;
+            timeout_q <= 9'd32;
         end else begin
             timeout_q <= timeout_next;
         end
