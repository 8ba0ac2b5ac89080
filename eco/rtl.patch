--- a/rtl/eet_packet_decoder.v
+++ b/rtl/eet_packet_decoder.v
@@ -54,6 +54,12 @@
         end
     endgenerate
 
+    // Reserved words must be zero: global 0x007 to 0x03F, plane offsets 0x04
+    // to 0x1F and anything above the black plane's window
+    wire plane_register = (address[5:2] == 4'd0) || address[5];
+    wire reserved = !global_hit && !((|plane_hit) && plane_register);
+    wire reserved_word = word_due && reserved && (head_data != 32'd0);
+
     // Completeness
 
     wire complete = data_pop && head_last && (remaining == 16'd1);
@@ -111,8 +117,9 @@
             complete_second <= complete_first;
 
             // Delay the error to the cycle in which the beat's word is
-            // written, so that a cut packet's own STATUS_CLEAR never wipes it.
-            error_found <= cut || packet_fault || (judged && !legal);
+            // written, so that a cut packet's own STATUS_CLEAR never wipes it
+            // and a reserved word and a clear act in the packet's order.
+            error_found <= cut || packet_fault || (judged && !legal) || reserved_word;
 
             if (invalidate)
                 config_valid <= 1'b0;
