--- a/rtl/bank_rmw.v
+++ b/rtl/bank_rmw.v
@@ -159,8 +159,18 @@
     wire [63:0] read_data0;
     wire [63:0] read_data1;
 
+    // Each SRAM's clock passes only the edges at which the SRAM samples ce
+    // high. The gate latches sram_ce while clk is low, so an edge passes
+    // exactly when the register loaded at the edge before holds 1. With
+    // ce low the macro holds its output, so the skipped edges change nothing.
+    wire        sram_clock0;
+    wire        sram_clock1;
+
+    clock_gate u_gate_sram0 (.clk(clk), .enable(sram_ce0), .test_enable(scan_en), .gated_clk(sram_clock0));
+    clock_gate u_gate_sram1 (.clk(clk), .enable(sram_ce1), .test_enable(scan_en), .gated_clk(sram_clock1));
+
     sram_256x64 u_sram0 (
-        .clk   (clk),
+        .clk   (sram_clock0),
         .ce    (sram_ce0),
         .we    (sram_we),
         .addr  (sram_addr),
@@ -169,7 +179,7 @@
     );
 
     sram_256x64 u_sram1 (
-        .clk   (clk),
+        .clk   (sram_clock1),
         .ce    (sram_ce1),
         .we    (sram_we),
         .addr  (sram_addr),
