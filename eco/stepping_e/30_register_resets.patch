The register port clears reg_ack and reg_rdata at the first reg_clk edge of a reg_rst_n pulse of any width, and holds a request raised after rst_n falls until the core has left reset, so that it is executed rather than refused.

--- a/rtl/pdcr_io.v
+++ b/rtl/pdcr_io.v
@@ -4,6 +4,7 @@
     input  wire         scan_en,
     input  wire         reg_clk,
     input  wire         reg_rst_n,
+    input  wire         ack_rst_n,
     input  wire         samp_valid,
     input  wire [223:0] samp_data,
     output reg          samp_valid_q,
@@ -76,18 +77,26 @@
 
     // register port
     always @(posedge reg_clk) begin
-        if (!reg_rst_n) begin
-            req_q     <= 1'b0;
+        if (!reg_rst_n)
+            req_q <= 1'b0;
+        else
+            req_q <= reg_req;
+        we_q    <= reg_we;
+        addr_q  <= reg_addr;
+        wdata_q <= reg_wdata;
+    end
+
+    // the acknowledge and read data take the reset synchronizer's output, one edge ahead of the
+    // registered reset, so that they clear at the first edge after reg_rst_n falls and never
+    // load an acknowledge that was in flight.
+    always @(posedge reg_clk) begin
+        if (!ack_rst_n) begin
             reg_ack   <= 1'b0;
             reg_rdata <= 32'd0;
         end else begin
-            req_q     <= reg_req;
             reg_ack   <= ack;
             reg_rdata <= rdata;
         end
-        we_q    <= reg_we;
-        addr_q  <= reg_addr;
-        wdata_q <= reg_wdata;
     end
 
 endmodule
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
--- a/rtl/pdcr_top.v
+++ b/rtl/pdcr_top.v
@@ -75,6 +75,7 @@
         .scan_en         (scan_en),
         .reg_clk         (reg_clk),
         .reg_rst_n       (port_rst_n),
+        .ack_rst_n       (port_sync_rst_n),
         .samp_valid      (samp_valid),
         .samp_data       (samp_data),
         .samp_valid_q    (samp_valid_q),
@@ -135,6 +136,8 @@
         .scan_en         (scan_en),
         .reg_clk         (reg_clk),
         .reg_rst_n       (port_rst_n),
+        .core_pin_rst_n  (rst_n),
+        .test_mode       (test_mode),
         .req             (req_q),
         .we              (we_q),
         .addr            (addr_q),
