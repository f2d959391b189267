Stepping E's control: a START ends the seed engine's run, with KEEP_TAPS too, and no output of the ended run acts after it, the acquisition count, its end and the error type change with the state, and samples of the seed state enter no window and no tap update.

--- a/rtl/pdcr_control.v
+++ b/rtl/pdcr_control.v
@@ -27,8 +27,10 @@
     output wire [5:0]  cfg_window,
     output reg         pre_derot,
     output reg         cr_start,
-    output reg         acq_entry,
+    output wire        acq_entry,
     output reg         stokes_start,
+    output reg         stokes_stop,
+    output reg         skip_samples,
     output wire        seed_load,
     output wire        tap_wr,
     output wire [3:0]  tap_addr,
@@ -111,19 +113,26 @@
     wire seed_done = stokes_done && (state == CAPTURE || state == SEED) && !start;
     wire acq_end   = acq_done && state == ACQUISITION;
 
+    // the acquisition count clears with the state change, not a cycle after it
+    assign acq_entry = (start && keep_next) || seed_done;
+
     // state machine
     always @(posedge clk) begin
         if (!rst_n) begin
             state        <= IDLE;
             cr_start     <= 1'b0;
-            acq_entry    <= 1'b0;
             stokes_start <= 1'b0;
+            stokes_stop  <= 1'b0;
+            skip_samples <= 1'b0;
             fallback     <= 1'b0;
             start_half   <= 5'd20;
         end else begin
             cr_start     <= start || seed_done || restart;
-            acq_entry    <= (start && keep_next) || seed_done;
             stokes_start <= start && !keep_next;
+            stokes_stop  <= start && keep_next;
+
+            // samp_valid_q is a cycle behind the port, so the seed state is taken a cycle late to match
+            skip_samples <= state == SEED;
 
             if (start)
                 state <= keep_next ? ACQUISITION : CAPTURE;
--- a/rtl/pdcr_regs.v
+++ b/rtl/pdcr_regs.v
@@ -32,6 +32,8 @@
     output wire        cr_start,
     output wire        acq_entry,
     output wire        stokes_start,
+    output wire        stokes_stop,
+    output wire        skip_samples,
     output wire        seed_load,
     output wire        tap_wr,
     output wire [3:0]  tap_addr,
@@ -133,6 +135,8 @@
         .cr_start        (cr_start),
         .acq_entry       (acq_entry),
         .stokes_start    (stokes_start),
+        .stokes_stop     (stokes_stop),
+        .skip_samples    (skip_samples),
         .seed_load       (seed_load),
         .tap_wr          (tap_wr),
         .tap_addr        (tap_addr),
--- a/rtl/pdcr_stokes_seed.v
+++ b/rtl/pdcr_stokes_seed.v
@@ -3,6 +3,7 @@
     input  wire        rst_n,
     input  wire        scan_en,
     input  wire        start,
+    input  wire        stop,
     input  wire        cap_valid,
     input  wire [13:0] cap_x,
     input  wire [13:0] cap_y,
@@ -26,11 +27,16 @@
 
     reg [1:0] state;
 
+    // a start or a stop ends the run in progress
+    wire abort;
+
+    assign abort = start || stop;
+
     // the engine's clock runs only in reset, capture and seed
     wire gclk;
     wire clock_enable;
 
-    assign clock_enable = !rst_n || start || state != STATE_IDLE;
+    assign clock_enable = !rst_n || abort || state != STATE_IDLE;
 
     pdcr_clock_gate u_gate (
         .clk     (clk),
@@ -56,6 +62,8 @@
             state <= STATE_IDLE;
         end else if (start) begin
             state <= STATE_CAPTURE;
+        end else if (stop) begin
+            state <= STATE_IDLE;
         end else if (capture_last) begin
             state <= STATE_SEED;
         end else if (finished) begin
@@ -64,7 +72,7 @@
     end
 
     always @(posedge gclk) begin
-        if (!rst_n || start) begin
+        if (!rst_n || abort) begin
             capture_count <= 10'd0;
         end else if (state == STATE_CAPTURE && cap_valid) begin
             capture_count <= capture_count + 10'd1;
@@ -72,7 +80,7 @@
     end
 
     always @(posedge gclk) begin
-        if (!rst_n || start) begin
+        if (!rst_n || abort) begin
             stats_active <= 1'b0;
         end else if (capture_last) begin
             stats_active <= 1'b1;
@@ -82,7 +90,7 @@
     end
 
     always @(posedge gclk) begin
-        if (!rst_n || start || capture_last) begin
+        if (!rst_n || abort || capture_last) begin
             sample <= 11'd0;
             third <= 2'd0;
         end else if (stats_active) begin
@@ -167,7 +175,7 @@
     reg [1:0] vector_third;
 
     always @(posedge gclk) begin
-        if (!rst_n || start) begin
+        if (!rst_n || abort) begin
             vector_valid <= 1'b0;
         end else begin
             vector_valid <= stats_active && !sample[10];
@@ -208,7 +216,7 @@
     reg launch;
 
     always @(posedge gclk) begin
-        if (!rst_n || start) begin
+        if (!rst_n || abort) begin
             launch <= 1'b0;
         end else begin
             launch <= stats_last;
@@ -219,7 +227,7 @@
     pdcr_power_iteration u_solve (
         .clk        (gclk),
         .rst_n      (rst_n),
-        .abort      (start),
+        .abort      (abort),
         .stat_valid (stats_active && sample >= 11'd2),
         .stat_third (third),
         .stat_first (sample == 11'd2),
@@ -239,8 +247,10 @@
         .seed_xy_q  (seed_xy_q)
     );
 
+    // the control changes state in the cycle of the command that ends the run, and this engine a cycle
+    // later, so the seeding and done of the old run are held back in that cycle
     assign capturing = state == STATE_CAPTURE;
-    assign seeding = state == STATE_SEED;
-    assign done = finished;
+    assign seeding = state == STATE_SEED && !abort;
+    assign done = finished && !abort;
 
 endmodule
--- a/rtl/pdcr_tap_engine.v
+++ b/rtl/pdcr_tap_engine.v
@@ -22,7 +22,7 @@
     input  wire [17:0]  tap_wdata,
     output reg  [159:0] tap_data,
     output wire [17:0]  tap_rdata,
-    output reg          acq_done
+    output wire         acq_done
 );
 
     // samples wait six cycles for their equalized values
@@ -109,16 +109,20 @@
 
     // judge
     reg  [15:0] acq_count;
-    reg         acq_pending;
+    wire        acq_over;
     wire        active;
     wire        judged;
     wire        acquisition;
     wire        judged_cma;
 
+    // one comparison with the live ACQ_LEN gives both the error type and the end of acquisition, so the
+    // symbol judged in the cycle that ends acquisition is already a tracking one
+    assign acq_over = acq_count >= acq_len;
     assign active = (state_acq || state_trk) && !freeze;
     assign judged = judge_valid && sample_valid_line[5] && active;
-    assign acquisition = state_acq && (acq_count < acq_len);
+    assign acquisition = state_acq && !acq_over;
     assign judged_cma = judged && acquisition;
+    assign acq_done = state_acq && acq_over;
 
     // acquisition count
     wire count_clk;
@@ -140,22 +144,6 @@
         end
     end
 
-    // the count is compared with the live ACQ_LEN, so a length written below the count still ends acquisition
-    always @(posedge clk) begin
-        if (!rst_n) begin
-            acq_pending <= 1'b0;
-            acq_done <= 1'b0;
-        end else if (acq_entry) begin
-            acq_pending <= acq_len != 16'd0;
-            acq_done <= acq_len == 16'd0;
-        end else if (acq_pending && state_acq && (acq_count >= acq_len)) begin
-            acq_pending <= 1'b0;
-            acq_done <= 1'b1;
-        end else begin
-            acq_done <= 1'b0;
-        end
-    end
-
     // stage valid flags
     reg valid_power;
     reg valid_distance;
--- a/rtl/pdcr_top.v
+++ b/rtl/pdcr_top.v
@@ -119,6 +119,8 @@
     wire        cr_start;
     wire        acq_entry;
     wire        stokes_start;
+    wire        stokes_stop;
+    wire        skip_samples;
     wire        seed_load;
     wire        tap_wr;
     wire [3:0]  tap_addr;
@@ -161,6 +163,8 @@
         .cr_start        (cr_start),
         .acq_entry       (acq_entry),
         .stokes_start    (stokes_start),
+        .stokes_stop     (stokes_stop),
+        .skip_samples    (skip_samples),
         .seed_load       (seed_load),
         .tap_wr          (tap_wr),
         .tap_addr        (tap_addr),
@@ -174,6 +178,9 @@
         slice_cr_start <= cr_start;
     end
 
+    // the slices drop the samples of the seed state, so slice 1 returns none of them for the tap engine to judge
+    wire core_samp_valid = samp_valid_q && !skip_samples;
+
     // seed engine
     wire [17:0] seed_cos;
     wire [17:0] seed_xy_i;
@@ -185,6 +192,7 @@
         .rst_n     (core_rst_n),
         .scan_en   (scan_en),
         .start     (stokes_start),
+        .stop      (stokes_stop),
         .cap_valid (samp_valid_q),
         .cap_x     (samp_q[13:0]),
         .cap_y     (samp_q[27:14]),
@@ -263,7 +271,7 @@
     pdcr_slice u_slice0 (
         .clk         (clk),
         .rst_n       (slice_rst_n[0]),
-        .samp_valid  (samp_valid_q),
+        .samp_valid  (core_samp_valid),
         .samp_data   (samp_q[55:0]),
         .tap_data    (tap_data),
         .phase_valid (phase_valid),
@@ -286,7 +294,7 @@
     pdcr_slice u_slice1 (
         .clk         (clk),
         .rst_n       (slice_rst_n[1]),
-        .samp_valid  (samp_valid_q),
+        .samp_valid  (core_samp_valid),
         .samp_data   (samp_q[111:56]),
         .tap_data    (tap_data),
         .phase_valid (phase_valid),
@@ -309,7 +317,7 @@
     pdcr_slice u_slice2 (
         .clk         (clk),
         .rst_n       (slice_rst_n[2]),
-        .samp_valid  (samp_valid_q),
+        .samp_valid  (core_samp_valid),
         .samp_data   (samp_q[167:112]),
         .tap_data    (tap_data),
         .phase_valid (phase_valid),
@@ -332,7 +340,7 @@
     pdcr_slice u_slice3 (
         .clk         (clk),
         .rst_n       (slice_rst_n[3]),
-        .samp_valid  (samp_valid_q),
+        .samp_valid  (core_samp_valid),
         .samp_data   (samp_q[223:168]),
         .tap_data    (tap_data),
         .phase_valid (phase_valid),
