Cross taps adapt at half step in radius-directed tracking: their step code is STEP.TRK + 1.

--- a/rtl/pdcr_tap_engine.v
+++ b/rtl/pdcr_tap_engine.v
@@ -228,7 +228,7 @@
     wire [4:0]        step_cross;
 
     assign step_diagonal = cma_product ? {1'b0, step_acq} : {1'b0, step_trk};
-    assign step_cross = cma_product ? {1'b0, step_acq} : {1'b0, step_trk};
+    assign step_cross = cma_product ? {1'b0, step_acq} : {1'b0, step_trk} + 5'd1;
 
     always @(posedge gradient_clk) begin
         cma_product <= cma_error;
