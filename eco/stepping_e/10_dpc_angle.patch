The differential-phase term takes only pairs in which both polarizations lie on the inner or outer ring of 16QAM, whose reduced angle is the phase difference, and the gradient takes the term's full product to keep the loop's pull; the latency is unchanged.

--- a/rtl/pdcr_dpc_angle.v
+++ b/rtl/pdcr_dpc_angle.v
@@ -11,9 +11,22 @@
     reg signed [14:0] z_i;
     reg signed [14:0] z_q;
 
+    // inner and outer ring points lie on the diagonals, by the tracking error's radius thresholds
+    wire signed [14:0] x_power;
+    wire signed [14:0] y_power;
+    wire               x_diagonal;
+    wire               y_diagonal;
+    reg                pair_diagonal;
+
+    assign x_power = x_i * x_i + x_q * x_q;
+    assign y_power = y_i * y_i + y_q * y_q;
+    assign x_diagonal = (x_power < 15'sd1536) || (x_power >= 15'sd3584);
+    assign y_diagonal = (y_power < 15'sd1536) || (y_power >= 15'sd3584);
+
     always @(posedge clk) begin
         z_i <= x_i * y_i + x_q * y_q;
         z_q <= x_q * y_i - x_i * y_q;
+        pair_diagonal <= x_diagonal && y_diagonal;
     end
 
     // quarter-turn reduction into -45 to 45 degrees
@@ -40,13 +53,14 @@
     reg [13:0] angle_a;
     reg [13:0] angle_b_magnitude;
     reg        angle_b_negative;
-    reg        angle_zero;
+    reg        angle_skip;
 
     always @(posedge clk) begin
         angle_a <= sector_horizontal ? real_magnitude : imaginary_magnitude;
         angle_b_magnitude <= sector_horizontal ? imaginary_magnitude : real_magnitude;
         angle_b_negative <= reduced_negative;
-        angle_zero <= (z_i == 15'sd0) && (z_q == 15'sd0);
+        // a pair off the diagonals reduces to the angle between two points, not to the phase difference
+        angle_skip <= !pair_diagonal || ((z_i == 15'sd0) && (z_q == 15'sd0));
     end
 
     // threshold count in steps of pi/32
@@ -73,7 +87,7 @@
     end
 
     always @(posedge clk) begin
-        if (angle_zero) begin
+        if (angle_skip) begin
             difference <= 5'sd0;
         end else if (angle_b_negative) begin
             difference <= -$signed({1'b0, steps});
--- a/rtl/pdcr_tap_gradient.v
+++ b/rtl/pdcr_tap_gradient.v
@@ -36,8 +36,10 @@
 
     assign dpc_full_i = dpc_gain_negated * tap_q;
     assign dpc_full_q = dpc_gain * tap_i;
-    assign dpc_i = {{9{dpc_full_i[21]}}, dpc_full_i[21:4]};
-    assign dpc_q = {{9{dpc_full_q[21]}}, dpc_full_q[21:4]};
+    // no shift: only a quarter of the 16QAM pairs give a difference, and the term must settle within about
+    // 10,000 symbols at step code 8
+    assign dpc_i = {{5{dpc_full_i[21]}}, dpc_full_i};
+    assign dpc_q = {{5{dpc_full_q[21]}}, dpc_full_q};
 
     generate
         if (SUBTRACT_DPC != 0) begin : g_subtract
@@ -54,8 +56,8 @@
         gradient_q <= total_q[26:6];
     end
 
-    wire [19:0] unused_fraction;
+    wire [11:0] unused_fraction;
 
-    assign unused_fraction = {dpc_full_i[3:0], dpc_full_q[3:0], total_i[5:0], total_q[5:0]};
+    assign unused_fraction = {total_i[5:0], total_q[5:0]};
 
 endmodule
