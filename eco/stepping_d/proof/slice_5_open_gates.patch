A middle design for the proof of stepping D's slice: stepping D without its core and strobe gates, whose registers take the slice's clock.

--- a/rtl/pdcr_slice.v
+++ b/rtl/pdcr_slice.v
@@ -105,12 +105,7 @@
     // the phase is read only with its valid and the window only with a start, so both load on their strobes
     wire strobe_clk;
 
-    pdcr_clock_gate u_strobe_gate (
-        .clk     (clk),
-        .enable  (phase_valid || cr_start),
-        .scan_en (scan_en),
-        .gclk    (strobe_clk)
-    );
+    assign strobe_clk = clk;
 
     always @(posedge strobe_clk) begin
         phase_q <= phase_data;
@@ -144,13 +139,7 @@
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
