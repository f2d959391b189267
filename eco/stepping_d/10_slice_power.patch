The slice's clock stops while no register can change, each phase queue entry is clocked only when written, and each test phase squares and quantizes its distance in one stage, with every output unchanged in every cycle.

--- a/rtl/pdcr_butterfly_fir.v
+++ b/rtl/pdcr_butterfly_fir.v
@@ -5,6 +5,7 @@
     input  wire         in_valid,
     input  wire [55:0]  samples,
     input  wire [159:0] taps,
+    output wire         busy,
     output reg          out_valid,
     output reg  [13:0]  x_out,
     output reg  [13:0]  y_out
@@ -26,6 +27,8 @@
         end
     end
 
+    assign busy = product_valid || sum_valid || out_valid;
+
     wire product_clk;
     wire sum_clk;
     wire out_clk;
--- a/rtl/pdcr_derotator.v
+++ b/rtl/pdcr_derotator.v
@@ -12,6 +12,7 @@
     input  wire [INDEX_BITS+1:0] phase,
     input  wire [13:0]           x_value,
     input  wire [13:0]           y_value,
+    output wire                  busy,
     output reg                   out_valid,
     output reg  [27:0]           out_data
 );
@@ -35,6 +36,8 @@
         end
     end
 
+    assign busy = rotate_valid || round_valid || turn_valid || out_valid;
+
     wire rotate_clk;
     wire round_clk;
     wire turn_clk;
@@ -154,14 +157,13 @@
         end
     endfunction
 
-    // output data is zero while out_valid is low
+    // output data is zero while out_valid is low. It is written as a mask, since behind the slice's clock gate
+    // synthesis names these flops as plain ones otherwise, and the scan chains end on flops named as reset ones
+    wire out_load = rst_n && turn_valid && !restart;
+
     always @(posedge clk) begin
-        if (rst_n && turn_valid && !restart) begin
-            out_data <= {saturate(g_polarization[1].turned_q), saturate(g_polarization[1].turned_i),
-                         saturate(g_polarization[0].turned_q), saturate(g_polarization[0].turned_i)};
-        end else begin
-            out_data <= 28'd0;
-        end
+        out_data <= {28{out_load}} & {saturate(g_polarization[1].turned_q), saturate(g_polarization[1].turned_i),
+                                      saturate(g_polarization[0].turned_q), saturate(g_polarization[0].turned_i)};
     end
 
 endmodule
--- a/rtl/pdcr_phase_fifo.v
+++ b/rtl/pdcr_phase_fifo.v
@@ -35,21 +35,31 @@
 
     assign empty = write_pointer == read_pointer;
 
-    wire write_clk;
+    // entries, each clocked only when written
+    wire [WIDTH*DEPTH-1:0] entries;
 
-    pdcr_clock_gate u_write_gate (
-        .clk     (clk),
-        .enable  (push),
-        .scan_en (scan_en),
-        .gclk    (write_clk)
-    );
-
-    reg [WIDTH-1:0] entry [0:DEPTH-1];
-
-    always @(posedge write_clk) begin
-        entry[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
-    end
+    genvar k;
+    generate
+        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
+            localparam [ADDRESS_BITS-1:0] INDEX = k;
+            wire write_clk;
+            reg [WIDTH-1:0] entry;
+
+            pdcr_clock_gate u_write_gate (
+                .clk     (clk),
+                .enable  (push && write_pointer[ADDRESS_BITS-1:0] == INDEX),
+                .scan_en (scan_en),
+                .gclk    (write_clk)
+            );
+
+            always @(posedge write_clk) begin
+                entry <= push_data;
+            end
+
+            assign entries[WIDTH*k +: WIDTH] = entry;
+        end
+    endgenerate
 
-    assign head = entry[read_pointer[ADDRESS_BITS-1:0]];
+    assign head = entries[WIDTH*read_pointer[ADDRESS_BITS-1:0] +: WIDTH];
 
 endmodule
--- a/rtl/pdcr_slice.v
+++ b/rtl/pdcr_slice.v
@@ -99,9 +99,22 @@
     end
 
     always @(posedge clk) begin
+        pre_derot_q <= cfg_pre_derot;
+    end
+
+    // the phase is read only with its valid and the window only with a start, so both load on their strobes
+    wire strobe_clk;
+
+    pdcr_clock_gate u_strobe_gate (
+        .clk     (clk),
+        .enable  (phase_valid || cr_start),
+        .scan_en (scan_en),
+        .gclk    (strobe_clk)
+    );
+
+    always @(posedge strobe_clk) begin
         phase_q <= phase_data;
         window_q <= cfg_window;
-        pre_derot_q <= cfg_pre_derot;
     end
 
     wire input_clk;
@@ -121,18 +134,37 @@
         taps_q <= tap_data;
     end
 
+    // core clock, stopped while no register behind it can change. Such a register changes only in reset,
+    // after an input register above is set, or while a valid of its own pipeline is set
+    wire fir_busy;
+    wire x_busy;
+    wire y_busy;
+    wire window_busy;
+    wire derotator_busy;
+    reg output_pending;
+    wire core_clk;
+
+    pdcr_clock_gate u_core_gate (
+        .clk     (clk),
+        .enable  (!reset_n || samp_valid_q || phase_valid_q || cr_start_q || fir_busy || x_busy || y_busy ||
+                  window_busy || output_pending || derotator_busy),
+        .scan_en (scan_en),
+        .gclk    (core_clk)
+    );
+
     // butterfly FIR
     wire fir_valid;
     wire [13:0] x_out;
     wire [13:0] y_out;
 
     pdcr_butterfly_fir u_fir (
-        .clk       (clk),
+        .clk       (core_clk),
         .rst_n     (reset_n),
         .scan_en   (scan_en),
         .in_valid  (samp_valid_q),
         .samples   (samples_q),
         .taps      (taps_q),
+        .busy      (fir_busy),
         .out_valid (fir_valid),
         .x_out     (x_out),
         .y_out     (y_out)
@@ -142,13 +174,13 @@
     wire eq_clk;
 
     pdcr_clock_gate u_eq_gate (
-        .clk     (clk),
+        .clk     (core_clk),
         .enable  (fir_valid),
         .scan_en (scan_en),
         .gclk    (eq_clk)
     );
 
-    always @(posedge clk) begin
+    always @(posedge core_clk) begin
         if (!reset_n) begin
             eq_valid <= 1'b0;
         end else begin
@@ -173,11 +205,12 @@
         .COSINE      (COSINE),
         .SINE        (SINE)
     ) u_test_x (
-        .clk       (clk),
+        .clk       (core_clk),
         .rst_n     (reset_n),
         .scan_en   (scan_en),
         .in_valid  (fir_valid),
         .value     (x_out),
+        .busy      (x_busy),
         .out_valid (write_valid),
         .out_value (x_write),
         .distances (x_distances)
@@ -188,11 +221,12 @@
         .COSINE      (COSINE),
         .SINE        (SINE)
     ) u_test_y (
-        .clk       (clk),
+        .clk       (core_clk),
         .rst_n     (reset_n),
         .scan_en   (scan_en),
         .in_valid  (fir_valid),
         .value     (y_out),
+        .busy      (y_busy),
         .out_valid (y_write_valid),
         .out_value (y_write),
         .distances (y_distances)
@@ -208,8 +242,9 @@
     wire phase_accept;
 
     pdcr_slice_control u_control (
-        .clk           (clk),
+        .clk           (core_clk),
         .rst_n         (reset_n),
+        .scan_en       (scan_en),
         .restart       (cr_start_q),
         .window        (window_q),
         .write_valid   (write_valid),
@@ -242,7 +277,7 @@
     endgenerate
 
     pdcr_hist_ram u_hist_x (
-        .clk           (clk),
+        .clk           (core_clk),
         .write_enable  (write_valid),
         .write_address (write_address),
         .write_data    (x_word),
@@ -252,7 +287,7 @@
     );
 
     pdcr_hist_ram u_hist_y (
-        .clk           (clk),
+        .clk           (core_clk),
         .write_enable  (y_write_valid),
         .write_address (write_address),
         .write_data    (y_word),
@@ -265,7 +300,7 @@
     pdcr_window_sum #(
         .TEST_PHASES (TEST_PHASES)
     ) u_window (
-        .clk         (clk),
+        .clk         (core_clk),
         .rst_n       (reset_n),
         .scan_en     (scan_en),
         .restart     (cr_start_q),
@@ -277,14 +312,13 @@
         .y_new       (y_distances),
         .x_old       (x_read[14 +: DISTANCE_FIELD]),
         .y_old       (y_read[14 +: DISTANCE_FIELD]),
+        .busy        (window_busy),
         .out_valid   (wsum_valid),
         .out_sums    (wsum_data)
     );
 
     // decided phases wait for their symbol
-    reg output_pending;
-
-    always @(posedge clk) begin
+    always @(posedge core_clk) begin
         if (!reset_n) begin
             output_pending <= 1'b0;
         end else begin
@@ -299,7 +333,7 @@
         .WIDTH        (PHASE_BITS),
         .ADDRESS_BITS (5)
     ) u_phase_fifo (
-        .clk       (clk),
+        .clk       (core_clk),
         .rst_n     (reset_n),
         .scan_en   (scan_en),
         .clear     (cr_start_q),
@@ -316,7 +350,7 @@
         .COSINE      (COSINE),
         .SINE        (SINE)
     ) u_derotator (
-        .clk       (clk),
+        .clk       (core_clk),
         .rst_n     (reset_n),
         .scan_en   (scan_en),
         .restart   (cr_start_q),
@@ -324,6 +358,7 @@
         .phase     (pre_derot_q ? {PHASE_BITS{1'b0}} : phase_head),
         .x_value   (x_read[13:0]),
         .y_value   (y_read[13:0]),
+        .busy      (derotator_busy),
         .out_valid (sym_valid),
         .out_data  (sym_data)
     );
--- a/rtl/pdcr_slice_control.v
+++ b/rtl/pdcr_slice_control.v
@@ -1,6 +1,7 @@
 module pdcr_slice_control (
     input  wire       clk,
     input  wire       rst_n,
+    input  wire       scan_en,
     input  wire       restart,
     input  wire [5:0] window,
     input  wire       write_valid,
@@ -20,13 +21,19 @@
     reg [5:0] window_length;
     reg [5:0] window_last;
     reg [6:0] output_first;
+    wire start_clk;
 
-    always @(posedge clk) begin
-        if (restart) begin
-            window_length <= window;
-            window_last <= window - 6'd1;
-            output_first <= {1'b0, window} + {2'b00, window[5:1]} - 7'd1;
-        end
+    pdcr_clock_gate u_start_gate (
+        .clk     (clk),
+        .enable  (restart),
+        .scan_en (scan_en),
+        .gclk    (start_clk)
+    );
+
+    always @(posedge start_clk) begin
+        window_length <= window;
+        window_last <= window - 6'd1;
+        output_first <= {1'b0, window} + {2'b00, window[5:1]} - 7'd1;
     end
 
     // index of the symbol at the history write port since the start, 0 in a restart cycle
--- a/rtl/pdcr_test_phase.v
+++ b/rtl/pdcr_test_phase.v
@@ -9,6 +9,7 @@
     input  wire                                 scan_en,
     input  wire                                 in_valid,
     input  wire [13:0]                          value,
+    output wire                                 busy,
     output reg                                  out_valid,
     output reg  [13:0]                          out_value,
     output wire [TEST_PHASES*DISTANCE_BITS-1:0] distances
@@ -35,30 +36,33 @@
         end
     end
 
+    assign busy = rotate_valid || slice_valid || square_valid || out_valid;
+
+    // each valid marks the value and terms that wait for the step of its name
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
@@ -73,15 +77,15 @@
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
 
@@ -108,8 +112,8 @@
         end
     endfunction
 
-    wire signed [6:0] value_i = value[6:0];
-    wire signed [6:0] value_q = value[13:7];
+    wire signed [6:0] value_i = rotate_value[6:0];
+    wire signed [6:0] value_q = rotate_value[13:7];
 
     genvar p;
     generate
@@ -137,14 +141,8 @@
                 error_q <= grid_error(rotated_q);
             end
 
-            // squared distance
-            reg [11:0] square;
-
-            always @(posedge square_clk) begin
-                square <= error_i * error_i + error_q * error_q;
-            end
-
-            // quantize
+            // squared distance, quantized
+            wire [11:0] square = error_i * error_i + error_q * error_q;
             wire [11:0] scaled = square >> (9 - DISTANCE_BITS);
             reg [DISTANCE_BITS-1:0] distance;
 
--- a/rtl/pdcr_window_sum.v
+++ b/rtl/pdcr_window_sum.v
@@ -14,6 +14,7 @@
     input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     y_new,
     input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     x_old,
     input  wire [TEST_PHASES*DISTANCE_BITS-1:0]     y_old,
+    output wire                                     busy,
     output reg                                      out_valid,
     output wire [TEST_PHASES*(DISTANCE_BITS+7)-1:0] out_sums
 );
@@ -52,6 +53,8 @@
         end
     end
 
+    assign busy = update_valid || sum_valid || out_valid;
+
     wire update_clk;
     wire sum_clk;
     wire out_clk;
