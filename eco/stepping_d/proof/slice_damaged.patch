A damaged stepping D for the negative proof: the slice's core gate lacks its reset term.

--- a/rtl/pdcr_slice.v
+++ b/rtl/pdcr_slice.v
@@ -146,7 +146,7 @@
 
     pdcr_clock_gate u_core_gate (
         .clk     (clk),
-        .enable  (!reset_n || samp_valid_q || phase_valid_q || cr_start_q || fir_busy || x_busy || y_busy ||
+        .enable  (samp_valid_q || phase_valid_q || cr_start_q || fir_busy || x_busy || y_busy ||
                   window_busy || output_pending || derotator_busy),
         .scan_en (scan_en),
         .gclk    (core_clk)
