A middle design for the proof of stepping D's slice: stepping D without its core gate, whose registers take the slice's clock.

--- a/rtl/pdcr_slice.v
+++ b/rtl/pdcr_slice.v
@@ -144,13 +144,7 @@
     reg output_pending;
     wire core_clk;
 
-    pdcr_clock_gate u_core_gate (
-        .clk     (clk),
-        .enable  (!reset_n || samp_valid_q || phase_valid_q || cr_start_q || fir_busy || x_busy || y_busy ||
-                  window_busy || output_pending || derotator_busy),
-        .scan_en (scan_en),
-        .gclk    (core_clk)
-    );
+    assign core_clk = clk;
 
     // butterfly FIR
     wire fir_valid;
