diff --git a/rtl/core_regs.v b/rtl/core_regs.v
index d64f4fa..0d282b8 100644
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -348,10 +348,24 @@ module core_regs (
     reg  [72:0] command_before;
     reg  [7:0]  valid_before;
 
+    // Compare only once both samples were taken after a reset. Until then
+    // the registers, the reset synchronizer included, hold their power-up
+    // values, so rst_n can read high and the samples mean nothing. The two
+    // flags start at zero for the same reason.
+    reg         reset_seen;
+    reg         check_enable;
+
+    initial begin
+        reset_seen   = 1'b0;
+        check_enable = 1'b0;
+    end
+
     always @(posedge clk) begin
         command_before <= command_now;
         valid_before   <= init_valid;
-        if (rst_n && command_now != command_before && (init_valid | valid_before) != 8'd0) begin
+        reset_seen     <= reset_seen || !rst_n;
+        check_enable   <= reset_seen && rst_n;
+        if (check_enable && rst_n && command_now != command_before && (init_valid | valid_before) != 8'd0) begin
             $error("core_regs: init command changed next to a raised bank request");
         end
     end
