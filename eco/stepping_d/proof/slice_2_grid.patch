A middle design for the proof of stepping D's slice: the test phase keeps the rotated terms a stage longer and slices them to the grid in the next stage.

--- a/rtl/pdcr_test_phase.v
+++ b/rtl/pdcr_test_phase.v
@@ -129,12 +129,14 @@
             end
 
             // slice
-            reg signed [6:0] error_i;
-            reg signed [6:0] error_q;
+            reg signed [7:0] error_hold_i;
+            reg signed [7:0] error_hold_q;
+            wire signed [6:0] error_i = grid_error(error_hold_i);
+            wire signed [6:0] error_q = grid_error(error_hold_q);
 
             always @(posedge slice_clk) begin
-                error_i <= grid_error(rotated_i);
-                error_q <= grid_error(rotated_q);
+                error_hold_i <= rotated_i;
+                error_hold_q <= rotated_q;
             end
 
             // squared distance
