A middle design for the proof of stepping D's top: stepping D without its sample, symbol, decision, sample line, judge and count gates, whose registers take the core clock.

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
@@ -53,12 +48,7 @@
     wire symbols_clk;
 
     // the data register is also clocked in the cycle after the last valid word, which clears it
-    pdcr_clock_gate u_gate_symbols (
-        .clk     (clk),
-        .enable  (symbols_valid || sym_valid || !rst_n),
-        .scan_en (scan_en),
-        .gclk    (symbols_clk)
-    );
+    assign symbols_clk = clk;
 
     always @(posedge clk) begin
         if (!rst_n)
--- a/rtl/pdcr_phase_unwrap.v
+++ b/rtl/pdcr_phase_unwrap.v
@@ -37,12 +37,7 @@
     // the count and the output word change only with a decision and in the cycle after it
     wire decision_clk;
 
-    pdcr_clock_gate u_gate_decision (
-        .clk(clk),
-        .enable(choice_valid || decided || !rst_n),
-        .scan_en(scan_en),
-        .gclk(decision_clk)
-    );
+    assign decision_clk = clk;
 
     always @(posedge decision_clk) begin
         if (!rst_n) begin
--- a/rtl/pdcr_tap_engine.v
+++ b/rtl/pdcr_tap_engine.v
@@ -33,12 +33,7 @@
     wire [55:0]  sample_line_end;
     wire         line_clk;
 
-    pdcr_clock_gate u_gate_line (
-        .clk(clk),
-        .enable(samp_valid_q || (sample_valid_line != 6'd0) || !rst_n),
-        .scan_en(scan_en),
-        .gclk(line_clk)
-    );
+    assign line_clk = clk;
 
     // each valid sample takes the next of six slots, and the read slot steps as a sample leaves the valid line,
     // so the slot read is stale while sample_valid_line[5] is low
@@ -88,12 +83,7 @@
     reg [27:0] judge_data;
     wire       judge_clk;
 
-    pdcr_clock_gate u_gate_judge (
-        .clk(clk),
-        .enable(eq_valid),
-        .scan_en(scan_en),
-        .gclk(judge_clk)
-    );
+    assign judge_clk = clk;
 
     always @(posedge judge_clk) begin
         judge_data <= eq_data;
@@ -123,12 +113,7 @@
     // acquisition count
     wire count_clk;
 
-    pdcr_clock_gate u_gate_count (
-        .clk(clk),
-        .enable(judged || acq_entry || !rst_n),
-        .scan_en(scan_en),
-        .gclk(count_clk)
-    );
+    assign count_clk = clk;
 
     always @(posedge count_clk) begin
         if (!rst_n) begin
