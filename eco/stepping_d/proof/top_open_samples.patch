Stepping D's top without its sample gate, whose register takes the core clock: the proof with the slices as black boxes compares this top.

--- a/rtl/pdcr_io.v
+++ b/rtl/pdcr_io.v
@@ -31,12 +31,7 @@
     // samples in, held between valid cycles
     wire samples_clk;
 
-    pdcr_clock_gate u_gate_samples (
-        .clk     (clk),
-        .enable  (samp_valid),
-        .scan_en (scan_en),
-        .gclk    (samples_clk)
-    );
+    assign samples_clk = clk;
 
     always @(posedge clk) begin
         if (!rst_n)
