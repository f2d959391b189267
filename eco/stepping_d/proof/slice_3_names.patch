A middle design for the proof of stepping D's slice: the test phase's registers and clock gates take stepping D's names, stage for stage.

--- a/rtl/pdcr_test_phase.v
+++ b/rtl/pdcr_test_phase.v
@@ -35,30 +35,30 @@
         end
     end
 
+    wire hold_clk;
     wire rotate_clk;
     wire slice_clk;
-    wire square_clk;
     wire out_clk;
 
-    pdcr_clock_gate u_rotate_gate (
+    pdcr_clock_gate u_hold_gate (
         .clk     (clk),
         .enable  (in_valid),
         .scan_en (scan_en),
-        .gclk    (rotate_clk)
+        .gclk    (hold_clk)
     );
 
-    pdcr_clock_gate u_slice_gate (
+    pdcr_clock_gate u_rotate_gate (
         .clk     (clk),
         .enable  (rotate_valid),
         .scan_en (scan_en),
-        .gclk    (slice_clk)
+        .gclk    (rotate_clk)
     );
 
-    pdcr_clock_gate u_square_gate (
+    pdcr_clock_gate u_slice_gate (
         .clk     (clk),
         .enable  (slice_valid),
         .scan_en (scan_en),
-        .gclk    (square_clk)
+        .gclk    (slice_clk)
     );
 
     pdcr_clock_gate u_out_gate (
@@ -73,15 +73,15 @@
     reg [13:0] slice_value;
     reg [13:0] square_value;
 
-    always @(posedge rotate_clk) begin
+    always @(posedge hold_clk) begin
         rotate_value <= value;
     end
 
-    always @(posedge slice_clk) begin
+    always @(posedge rotate_clk) begin
         slice_value <= rotate_value;
     end
 
-    always @(posedge square_clk) begin
+    always @(posedge slice_clk) begin
         square_value <= slice_value;
     end
 
@@ -120,35 +120,35 @@
             // rotate by exp(-j * angle)
             wire signed [15:0] product_i = value_i * C + value_q * S + 16'sd64;
             wire signed [15:0] product_q = value_q * C - value_i * S + 16'sd64;
-            reg signed [7:0] rotated_i;
-            reg signed [7:0] rotated_q;
+            reg signed [7:0] early_i;
+            reg signed [7:0] early_q;
 
-            always @(posedge rotate_clk) begin
-                rotated_i <= product_i[14:7];
-                rotated_q <= product_q[14:7];
+            always @(posedge hold_clk) begin
+                early_i <= product_i[14:7];
+                early_q <= product_q[14:7];
             end
 
             // slice
-            reg signed [7:0] error_hold_i;
-            reg signed [7:0] error_hold_q;
-            wire signed [6:0] error_i = grid_error(error_hold_i);
-            wire signed [6:0] error_q = grid_error(error_hold_q);
+            reg signed [7:0] rotated_i;
+            reg signed [7:0] rotated_q;
+            wire signed [6:0] grid_i = grid_error(rotated_i);
+            wire signed [6:0] grid_q = grid_error(rotated_q);
 
-            always @(posedge slice_clk) begin
-                error_hold_i <= rotated_i;
-                error_hold_q <= rotated_q;
+            always @(posedge rotate_clk) begin
+                rotated_i <= early_i;
+                rotated_q <= early_q;
             end
 
             // squared distance
-            reg signed [6:0] square_i;
-            reg signed [6:0] square_q;
+            reg signed [6:0] error_i;
+            reg signed [6:0] error_q;
 
-            always @(posedge square_clk) begin
-                square_i <= error_i;
-                square_q <= error_q;
+            always @(posedge slice_clk) begin
+                error_i <= grid_i;
+                error_q <= grid_q;
             end
 
-            wire [11:0] square = square_i * square_i + square_q * square_q;
+            wire [11:0] square = error_i * error_i + error_q * error_q;
 
             // quantize
             wire [11:0] scaled = square >> (9 - DISTANCE_BITS);
