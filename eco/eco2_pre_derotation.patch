CTRL bit 8 PRE_DEROT gives the symbols before derotation: the slices derotate by phase 0 while it is set.

--- a/rtl/pdcr_control.v
+++ b/rtl/pdcr_control.v
@@ -25,6 +25,7 @@
     output reg  [15:0] trace_min,
     output reg  [7:0]  gap_min,
     output wire [5:0]  cfg_window,
+    output reg         pre_derot,
     output reg         cr_start,
     output reg         acq_entry,
     output reg         stokes_start,
@@ -70,6 +71,7 @@
         if (!rst_n) begin
             freeze    <= 1'b0;
             keep_taps <= 1'b0;
+            pre_derot <= 1'b0;
             window_half <= 5'd16;
             step_acq  <= 4'd8;
             step_trk  <= 4'd8;
@@ -81,6 +83,7 @@
                 6'h00: begin
                     freeze    <= cmd_wdata[2];
                     keep_taps <= cmd_wdata[3];
+                    pre_derot <= cmd_wdata[8];
                 end
                 6'h01: begin
                     if (window_ok)
@@ -156,7 +159,10 @@
     always @(*) begin
         read_data = 18'd0;
         case (cmd_addr)
-            6'h00: read_data[3:2] = {keep_taps, freeze};
+            6'h00: begin
+                read_data[3:2] = {keep_taps, freeze};
+                read_data[8]   = pre_derot;
+            end
             6'h01: read_data[5:1] = window_half;
             6'h02: read_data[7:0] = {step_trk, step_acq};
             6'h03: read_data[15:0] = acq_len;
--- a/rtl/pdcr_regs.v
+++ b/rtl/pdcr_regs.v
@@ -28,6 +28,7 @@
     output wire [15:0] trace_min,
     output wire [7:0]  gap_min,
     output wire [5:0]  cfg_window,
+    output wire        pre_derot,
     output wire        cr_start,
     output wire        acq_entry,
     output wire        stokes_start,
@@ -128,6 +129,7 @@
         .trace_min       (trace_min),
         .gap_min         (gap_min),
         .cfg_window      (cfg_window),
+        .pre_derot       (pre_derot),
         .cr_start        (cr_start),
         .acq_entry       (acq_entry),
         .stokes_start    (stokes_start),
--- a/rtl/pdcr_top.v
+++ b/rtl/pdcr_top.v
@@ -114,6 +114,7 @@
     wire [15:0] trace_min;
     wire [7:0]  gap_min;
     wire [5:0]  cfg_window;
+    wire        pre_derot;
     wire        cr_start;
     wire        acq_entry;
     wire        stokes_start;
@@ -155,6 +156,7 @@
         .trace_min       (trace_min),
         .gap_min         (gap_min),
         .cfg_window      (cfg_window),
+        .pre_derot       (pre_derot),
         .cr_start        (cr_start),
         .acq_entry       (acq_entry),
         .stokes_start    (stokes_start),
@@ -267,6 +269,7 @@
         .phase_data  (phase_data),
         .cr_start    (slice_cr_start),
         .cfg_window  (cfg_window),
+        .cfg_pre_derot (pre_derot),
         .wsum_valid  (wsum_valid[0]),
         .wsum_data   (wsum_data[0 +: WSUM_BITS]),
         .eq_valid    (slice_eq_valid[0]),
@@ -289,6 +292,7 @@
         .phase_data  (phase_data),
         .cr_start    (slice_cr_start),
         .cfg_window  (cfg_window),
+        .cfg_pre_derot (pre_derot),
         .wsum_valid  (wsum_valid[1]),
         .wsum_data   (wsum_data[WSUM_BITS +: WSUM_BITS]),
         .eq_valid    (slice_eq_valid[1]),
@@ -311,6 +315,7 @@
         .phase_data  (phase_data),
         .cr_start    (slice_cr_start),
         .cfg_window  (cfg_window),
+        .cfg_pre_derot (pre_derot),
         .wsum_valid  (wsum_valid[2]),
         .wsum_data   (wsum_data[2*WSUM_BITS +: WSUM_BITS]),
         .eq_valid    (slice_eq_valid[2]),
@@ -333,6 +338,7 @@
         .phase_data  (phase_data),
         .cr_start    (slice_cr_start),
         .cfg_window  (cfg_window),
+        .cfg_pre_derot (pre_derot),
         .wsum_valid  (wsum_valid[3]),
         .wsum_data   (wsum_data[3*WSUM_BITS +: WSUM_BITS]),
         .eq_valid    (slice_eq_valid[3]),
--- a/rtl/pdcr_slice.v
+++ b/rtl/pdcr_slice.v
@@ -10,6 +10,7 @@
     input  wire [$clog2(TEST_PHASES)+1:0]              phase_data,
     input  wire                                        cr_start,
     input  wire [5:0]                                  cfg_window,
+    input  wire                                        cfg_pre_derot,
     output wire                                        wsum_valid,
     output wire [TEST_PHASES*(50/TEST_PHASES+7)-1:0]   wsum_data,
     output reg                                         eq_valid,
@@ -83,6 +84,7 @@
     reg cr_start_q;
     reg [PHASE_BITS-1:0] phase_q;
     reg [5:0] window_q;
+    reg pre_derot_q;
 
     always @(posedge clk) begin
         if (!reset_n) begin
@@ -99,6 +101,7 @@
     always @(posedge clk) begin
         phase_q <= phase_data;
         window_q <= cfg_window;
+        pre_derot_q <= cfg_pre_derot;
     end
 
     wire input_clk;
@@ -318,7 +321,7 @@
         .scan_en   (scan_en),
         .restart   (cr_start_q),
         .in_valid  (output_pending && !phase_empty),
-        .phase     (phase_head),
+        .phase     (pre_derot_q ? {PHASE_BITS{1'b0}} : phase_head),
         .x_value   (x_read[13:0]),
         .y_value   (y_read[13:0]),
         .out_valid (sym_valid),
