The register port's reset is the third stage of its synchronizer, asserted with reg_rst_n, so the port clears reg_ack and reg_rdata at the first reg_clk edge of a pulse of any width, and a request raised after rst_n falls is held until the core has left reset, so that it is executed rather than refused.

--- a/rtl/pdcr_regs.v
+++ b/rtl/pdcr_regs.v
@@ -4,6 +4,8 @@
     input  wire        scan_en,
     input  wire        reg_clk,
     input  wire        reg_rst_n,
+    input  wire        core_pin_rst_n,
+    input  wire        test_mode,
     input  wire        req,
     input  wire        we,
     input  wire [5:0]  addr,
@@ -61,6 +63,8 @@
     pdcr_regs_port u_port (
         .reg_clk        (reg_clk),
         .rst_n          (reg_rst_n),
+        .core_pin_rst_n (core_pin_rst_n),
+        .test_mode      (test_mode),
         .req            (req),
         .we             (we),
         .addr           (addr),
--- a/rtl/pdcr_regs_port.v
+++ b/rtl/pdcr_regs_port.v
@@ -1,6 +1,8 @@
 module pdcr_regs_port (
     input  wire        reg_clk,
     input  wire        rst_n,
+    input  wire        core_pin_rst_n,
+    input  wire        test_mode,
     input  wire        req,
     input  wire        we,
     input  wire [5:0]  addr,
@@ -21,7 +23,26 @@
 
     wire run;
     wire core_ack_sync;
+    wire core_sync_rst_n;
+    reg  core_rst_n;
+    reg  core_ready;
     reg  aborted;
+    reg  open_at_reset;
+
+    // core reset seen directly in reg_clk, ahead of the handshake
+    pdcr_reset_sync u_core_reset (
+        .clk        (reg_clk),
+        .rst_n      (core_pin_rst_n),
+        .test_mode  (test_mode),
+        .sync_rst_n (core_sync_rst_n)
+    );
+
+    // launches wait one edge more after the release, which at the functional clk ratio is long
+    // enough for the core's clear request to reach the port first
+    always @(posedge reg_clk) begin
+        core_rst_n <= core_sync_rst_n;
+        core_ready <= core_sync_rst_n && core_rst_n;
+    end
 
     pdcr_reset_handshake u_handshake (
         .clk            (reg_clk),
@@ -40,7 +61,7 @@
         .q   (core_ack_sync)
     );
 
-    wire launch = run && req && !request && !aborted && !ack && !core_ack_sync;
+    wire launch = run && core_ready && req && !request && !aborted && !ack && !core_ack_sync;
     wire finish = run && request && core_ack_sync;
     wire refuse = run && aborted && !ack;
 
@@ -53,7 +74,7 @@
             rdata   <= 18'd0;
         end else if (!run) begin
             request <= 1'b0;
-            aborted <= aborted || request;
+            aborted <= aborted || (request && (open_at_reset || !core_ready));
             if (!req) begin
                 ack   <= 1'b0;
                 rdata <= 18'd0;
@@ -74,6 +95,16 @@
         end
     end
 
+    // only a request that was open when the core reset arrived can have been executed, so only
+    // that one is refused. One launched after the reset was never taken by the core, which holds
+    // its clear until the request is low, and it is launched again once both halves run.
+    always @(posedge reg_clk) begin
+        if (!rst_n)
+            open_at_reset <= 1'b0;
+        else
+            open_at_reset <= request && (open_at_reset || !core_ready);
+    end
+
     // command held stable while the request is open
     always @(posedge reg_clk) begin
         if (launch) begin
--- a/rtl/pdcr_reset_sync.v
+++ b/rtl/pdcr_reset_sync.v
@@ -1,4 +1,6 @@
-module pdcr_reset_sync (
+module pdcr_reset_sync #(
+    parameter STAGES = 2
+) (
     input  wire clk,
     input  wire rst_n,
     input  wire test_mode,
@@ -7,6 +9,7 @@
 
     reg stage1;
     reg stage2;
+    wire released;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -18,7 +21,24 @@
         end
     end
 
+    generate
+        if (STAGES == 3) begin : g_third
+            reg stage3;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n)
+                    stage3 <= 1'b0;
+                else
+                    stage3 <= stage2;
+            end
+
+            assign released = stage3;
+        end else begin : g_second
+            assign released = stage2;
+        end
+    endgenerate
+
     // scan test drives the reset straight from the pin
-    assign sync_rst_n = test_mode ? rst_n : stage2;
+    assign sync_rst_n = test_mode ? rst_n : released;
 
 endmodule
--- a/rtl/pdcr_top.v
+++ b/rtl/pdcr_top.v
@@ -42,21 +42,19 @@
         slice_rst_n <= {4{core_sync_rst_n}};
     end
 
-    // register port reset
-    wire port_sync_rst_n;
-    reg  port_rst_n;
-
-    pdcr_reset_sync u_port_reset (
+    // register port reset: the synchronizer's third stage is the port's reset, asserted with the pin, so
+    // that the port clears at the first reg_clk edge of a pulse of any width
+    wire port_rst_n;
+
+    pdcr_reset_sync #(
+        .STAGES (3)
+    ) u_port_reset (
         .clk        (reg_clk),
         .rst_n      (reg_rst_n),
         .test_mode  (test_mode),
-        .sync_rst_n (port_sync_rst_n)
+        .sync_rst_n (port_rst_n)
     );
 
-    always @(posedge reg_clk) begin
-        port_rst_n <= port_sync_rst_n;
-    end
-
     // port registers
     wire         samp_valid_q;
     wire [223:0] samp_q;
@@ -135,6 +133,8 @@
         .scan_en         (scan_en),
         .reg_clk         (reg_clk),
         .reg_rst_n       (port_rst_n),
+        .core_pin_rst_n  (rst_n),
+        .test_mode       (test_mode),
         .req             (req_q),
         .we              (we_q),
         .addr            (addr_q),
