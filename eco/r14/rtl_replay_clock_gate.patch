--- a/rtl/replay_buffer.v
+++ b/rtl/replay_buffer.v
@@ -5,6 +5,7 @@
 
 module replay_buffer (
     input  wire        clk,
+    input  wire        scan_en,
 
     input  wire        write_valid,
     input  wire [5:0]  write_slot,
@@ -22,13 +23,23 @@
     // frame slot and read in the other cycle, so a frame gets one access.
     // The sequence, acknowledge and credit fields are rebuilt on replay.
     wire [6:0]  address = write_valid ? {write_slot, 1'b0} : {read_slot, 1'b0};
+    wire        access  = write_valid | read_valid;
     /* verilator lint_off UNUSEDSIGNAL */
     wire [63:0] read_word;
     /* verilator lint_on UNUSEDSIGNAL */
 
+    // The SRAM's clock passes only the edges at which the SRAM samples ce
+    // high. The gate latches access while clk is low, so an edge passes
+    // exactly when access is 1 as that edge rises, which is when the SRAM
+    // samples ce_in high. With ce low the macro holds its output, so the
+    // skipped edges change nothing. scan_en opens the gate in shift mode.
+    wire        sram_clock;
+
+    clock_gate u_gate_sram (.clk(clk), .enable(access), .test_enable(scan_en), .gated_clk(sram_clock));
+
     sram_128x64 u_sram (
-        .clk   (clk),
-        .ce    (write_valid | read_valid),
+        .clk   (sram_clock),
+        .ce    (access),
         .we    (write_valid),
         .addr  (address),
         .wdata ({write_status, 5'd0, write_data}),
--- a/rtl/tx_frame.v
+++ b/rtl/tx_frame.v
@@ -210,6 +210,7 @@
 
     replay_buffer u_replay (
         .clk          (clk),
+        .scan_en      (scan_en),
         .write_valid  (rob_pop),
         .write_slot   (next_seq[5:0]),
         .write_status (rob_status),
