Stepping C resets WINDOW to 40 and ACQ_LEN to 4096; the control block's half windows reset to 20 with them.

--- a/rtl/pdcr_control.v
+++ b/rtl/pdcr_control.v
@@ -72,10 +72,10 @@
             freeze    <= 1'b0;
             keep_taps <= 1'b0;
             pre_derot <= 1'b0;
-            window_half <= 5'd16;
+            window_half <= 5'd20;
             step_acq  <= 4'd8;
             step_trk  <= 4'd8;
-            acq_len   <= 16'd2048;
+            acq_len   <= 16'd4096;
             trace_min <= TRACE_MIN_RESET;
             gap_min   <= GAP_MIN_RESET;
         end else begin
@@ -119,7 +119,7 @@
             acq_entry    <= 1'b0;
             stokes_start <= 1'b0;
             fallback     <= 1'b0;
-            start_half   <= 5'd16;
+            start_half   <= 5'd20;
         end else begin
             cr_start     <= start || seed_done || restart;
             acq_entry    <= (start && keep_next) || seed_done;
