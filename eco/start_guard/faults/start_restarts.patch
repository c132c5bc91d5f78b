deliberate test bug: (d) a START after the input is armed still restarts the tone count, as in release 1.3
(a fault for the start_guard bench, never to be applied to the design)

--- a/build/gondomar_start_guard/source/rtl/input_slice.sv
+++ b/build/gondomar_start_guard/source/rtl/input_slice.sv
@@ -67,7 +67,7 @@
 
   always_comb begin
     left_next = left;
-    if (arm) begin
+    if (start) begin
       left_next = 12'd0;
     end else if (first) begin
       left_next = symbol_tones - 12'd1;
