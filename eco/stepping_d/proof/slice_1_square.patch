A middle design for the proof of stepping D's slice: the test phase keeps both error terms a stage longer and squares them in the quantize stage.

--- a/rtl/pdcr_test_phase.v
+++ b/rtl/pdcr_test_phase.v
@@ -138,12 +138,16 @@
             end
 
             // squared distance
-            reg [11:0] square;
+            reg signed [6:0] square_i;
+            reg signed [6:0] square_q;
 
             always @(posedge square_clk) begin
-                square <= error_i * error_i + error_q * error_q;
+                square_i <= error_i;
+                square_q <= error_q;
             end
 
+            wire [11:0] square = square_i * square_i + square_q * square_q;
+
             // quantize
             wire [11:0] scaled = square >> (9 - DISTANCE_BITS);
             reg [DISTANCE_BITS-1:0] distance;
