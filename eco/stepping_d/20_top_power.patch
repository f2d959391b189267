Stepping D clocks the top's sample, symbol, tap engine and phase registers only when they take new values, with every output as in stepping C.

--- a/rtl/pdcr_io.v
+++ b/rtl/pdcr_io.v
@@ -1,6 +1,7 @@
 module pdcr_io (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         scan_en,
     input  wire         reg_clk,
     input  wire         reg_rst_n,
     input  wire         samp_valid,
@@ -27,24 +28,50 @@
 
     wire symbols_valid = &slice_sym_valid;
 
-    // samples in
+    // samples in, held between valid cycles
+    wire samples_clk;
+
+    pdcr_clock_gate u_gate_samples (
+        .clk     (clk),
+        .enable  (samp_valid),
+        .scan_en (scan_en),
+        .gclk    (samples_clk)
+    );
+
     always @(posedge clk) begin
         if (!rst_n)
             samp_valid_q <= 1'b0;
         else
             samp_valid_q <= samp_valid;
+    end
+
+    always @(posedge samples_clk) begin
         samp_q <= samp_data;
     end
 
     // symbols out, zero while not valid
+    wire symbols_clk;
+
+    // the data register is also clocked in the cycle after the last valid word, which clears it
+    pdcr_clock_gate u_gate_symbols (
+        .clk     (clk),
+        .enable  (symbols_valid || sym_valid || !rst_n),
+        .scan_en (scan_en),
+        .gclk    (symbols_clk)
+    );
+
     always @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n)
             sym_valid <= 1'b0;
-            sym_data  <= 112'd0;
-        end else begin
+        else
             sym_valid <= symbols_valid;
-            sym_data  <= symbols_valid ? slice_sym_data : 112'd0;
-        end
+    end
+
+    always @(posedge symbols_clk) begin
+        if (!rst_n)
+            sym_data <= 112'd0;
+        else
+            sym_data <= symbols_valid ? slice_sym_data : 112'd0;
     end
 
     // register port
--- a/rtl/pdcr_phase_combiner.v
+++ b/rtl/pdcr_phase_combiner.v
@@ -190,6 +190,7 @@
     ) u_unwrap (
         .clk(clk),
         .rst_n(rst_n),
+        .scan_en(scan_en),
         .start(cr_start),
         .choice_valid(valid_choice && !kill),
         .choice(choice),
--- a/rtl/pdcr_phase_unwrap.v
+++ b/rtl/pdcr_phase_unwrap.v
@@ -3,6 +3,7 @@
 ) (
     input  wire                               clk,
     input  wire                               rst_n,
+    input  wire                               scan_en,
     input  wire                               start,
     input  wire                               choice_valid,
     input  wire [$clog2(TEST_PHASES) - 1:0]   choice,
@@ -33,7 +34,17 @@
     assign step_down = twice_step > HALF_TURN;
     assign step_up = twice_step < -HALF_TURN;
 
-    always @(posedge clk) begin
+    // the count and the output word change only with a decision and in the cycle after it
+    wire decision_clk;
+
+    pdcr_clock_gate u_gate_decision (
+        .clk(clk),
+        .enable(choice_valid || decided || !rst_n),
+        .scan_en(scan_en),
+        .gclk(decision_clk)
+    );
+
+    always @(posedge decision_clk) begin
         if (!rst_n) begin
             fine <= {IW{1'b0}};
             quadrant <= 2'd0;
@@ -70,9 +81,15 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             phase_valid <= 1'b0;
-            phase_data <= {(IW + 2){1'b0}};
         end else begin
             phase_valid <= decided && !start;
+        end
+    end
+
+    always @(posedge decision_clk) begin
+        if (!rst_n) begin
+            phase_data <= {(IW + 2){1'b0}};
+        end else begin
             phase_data <= {quadrant, fine};
         end
     end
--- a/rtl/pdcr_tap_engine.v
+++ b/rtl/pdcr_tap_engine.v
@@ -26,26 +26,76 @@
 );
 
     // samples wait six cycles for their equalized values
-    reg [335:0] sample_line;
-    reg [5:0]   sample_valid_line;
+    reg [5:0]    sample_valid_line;
+    reg [2:0]    write_slot;
+    reg [2:0]    read_slot;
+    wire [335:0] sample_slots;
+    wire [55:0]  sample_line_end;
+    wire         line_clk;
 
-    always @(posedge clk) begin
-        sample_line <= {sample_line[279:0], samp_q};
-    end
+    pdcr_clock_gate u_gate_line (
+        .clk(clk),
+        .enable(samp_valid_q || (sample_valid_line != 6'd0) || !rst_n),
+        .scan_en(scan_en),
+        .gclk(line_clk)
+    );
 
-    always @(posedge clk) begin
+    // each valid sample takes the next of six slots, and the read slot steps as a sample leaves the valid line,
+    // so the slot read is stale while sample_valid_line[5] is low
+    always @(posedge line_clk) begin
         if (!rst_n) begin
             sample_valid_line <= 6'd0;
+            write_slot <= 3'd0;
+            read_slot <= 3'd0;
         end else begin
             sample_valid_line <= {sample_valid_line[4:0], samp_valid_q};
+            if (samp_valid_q) begin
+                write_slot <= (write_slot == 3'd5) ? 3'd0 : write_slot + 3'd1;
+            end
+            if (sample_valid_line[5]) begin
+                read_slot <= (read_slot == 3'd5) ? 3'd0 : read_slot + 3'd1;
+            end
         end
     end
 
+    genvar slot_index;
+    generate
+        for (slot_index = 0; slot_index < 6; slot_index = slot_index + 1) begin : g_slot
+            localparam [2:0] SLOT = slot_index;
+
+            wire       slot_clk;
+            reg [55:0] sample;
+
+            pdcr_clock_gate u_gate_slot (
+                .clk(clk),
+                .enable(samp_valid_q && (write_slot == SLOT)),
+                .scan_en(scan_en),
+                .gclk(slot_clk)
+            );
+
+            always @(posedge slot_clk) begin
+                sample <= samp_q;
+            end
+
+            assign sample_slots[56 * slot_index +: 56] = sample;
+        end
+    endgenerate
+
+    assign sample_line_end = sample_slots[56 * read_slot +: 56];
+
     // input register
     reg        judge_valid;
     reg [27:0] judge_data;
+    wire       judge_clk;
 
-    always @(posedge clk) begin
+    pdcr_clock_gate u_gate_judge (
+        .clk(clk),
+        .enable(eq_valid),
+        .scan_en(scan_en),
+        .gclk(judge_clk)
+    );
+
+    always @(posedge judge_clk) begin
         judge_data <= eq_data;
     end
 
@@ -71,7 +121,16 @@
     assign judged_cma = judged && acquisition;
 
     // acquisition count
-    always @(posedge clk) begin
+    wire count_clk;
+
+    pdcr_clock_gate u_gate_count (
+        .clk(clk),
+        .enable(judged || acq_entry || !rst_n),
+        .scan_en(scan_en),
+        .gclk(count_clk)
+    );
+
+    always @(posedge count_clk) begin
         if (!rst_n) begin
             acq_count <= 16'd0;
         end else if (acq_entry) begin
@@ -180,7 +239,7 @@
         cma_power <= judged_cma;
         cma_distance <= cma_power;
         cma_error <= cma_distance;
-        sample_power <= sample_line[335:280];
+        sample_power <= sample_line_end;
         sample_distance <= sample_power;
         sample_error <= sample_distance;
     end
--- a/rtl/pdcr_top.v
+++ b/rtl/pdcr_top.v
@@ -72,6 +72,7 @@
     pdcr_io u_io (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .scan_en         (scan_en),
         .reg_clk         (reg_clk),
         .reg_rst_n       (port_rst_n),
         .samp_valid      (samp_valid),
