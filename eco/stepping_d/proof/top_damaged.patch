A damaged stepping D for the negative proof: the sample gate is left out, and the symbol gate lacks its cycle-after term.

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
@@ -55,7 +50,7 @@
     // the data register is also clocked in the cycle after the last valid word, which clears it
     pdcr_clock_gate u_gate_symbols (
         .clk     (clk),
-        .enable  (symbols_valid || sym_valid || !rst_n),
+        .enable  (symbols_valid || !rst_n),
         .scan_en (scan_en),
         .gclk    (symbols_clk)
     );
