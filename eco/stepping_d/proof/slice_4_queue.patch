A middle design for the proof of stepping D's slice: each phase queue entry is a register of its own, loaded under the shared write gate.

--- a/rtl/pdcr_phase_fifo.v
+++ b/rtl/pdcr_phase_fifo.v
@@ -44,12 +44,24 @@
         .gclk    (write_clk)
     );
 
-    reg [WIDTH-1:0] entry [0:DEPTH-1];
+    wire [WIDTH*DEPTH-1:0] entries;
 
-    always @(posedge write_clk) begin
-        entry[write_pointer[ADDRESS_BITS-1:0]] <= push_data;
-    end
+    genvar k;
+    generate
+        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
+            localparam [ADDRESS_BITS-1:0] INDEX = k;
+            reg [WIDTH-1:0] entry;
 
-    assign head = entry[read_pointer[ADDRESS_BITS-1:0]];
+            always @(posedge write_clk) begin
+                if (write_pointer[ADDRESS_BITS-1:0] == INDEX) begin
+                    entry <= push_data;
+                end
+            end
+
+            assign entries[WIDTH*k +: WIDTH] = entry;
+        end
+    endgenerate
+
+    assign head = entries[WIDTH*read_pointer[ADDRESS_BITS-1:0] +: WIDTH];
 
 endmodule
