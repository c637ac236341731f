--- a/rtl/tx_frame.v
+++ b/rtl/tx_frame.v
@@ -167,7 +167,13 @@
         end
     end
 
-    wire [111:0] frame_body = {frame_type, frame_seq, rx_expected_seq[7:0], credit_count,
+    // The credit count clears one cycle after link_clear rises, so the field
+    // is forced to 0 while link_clear is set. The acknowledge field needs no
+    // such term, because the receive check clears its expected sequence
+    // number a cycle earlier.
+    wire [7:0]   frame_credit = link_clear ? 8'd0 : credit_count;
+
+    wire [111:0] frame_body = {frame_type, frame_seq, rx_expected_seq[7:0], frame_credit,
                                frame_address, frame_payload};
 
     // ------------------------------------------------------------------------
