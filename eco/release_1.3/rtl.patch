--- a/rtl/eet_pulse_generator.v
+++ b/rtl/eet_pulse_generator.v
@@ -30,6 +30,8 @@
     reg  [1:0]    edge_read;
     reg  [1:0]    center_read;
     reg  [7:0]    density_read;
+    reg           isolated_dot;
+    wire [1:0]    dot;
 
     // hold the pulse table, one gated word per address
     genvar level;
@@ -80,6 +82,18 @@
             no_match_code <= config_data[15:0];
     end
 
+    // ISOLATED_DOT, bit 16 of NO_MATCH_CODE (release 1.3)
+    always @(posedge no_match_clock or negedge reset_n) begin
+        if (!reset_n)
+            isolated_dot <= 1'b0;
+        else
+            isolated_dot <= config_data[16];
+    end
+
+    // an isolated dot: center set and density 1, with the rule on
+    assign dot[0] = isolated_dot && center_read[0] && density_read[3:0] == 4'd1;
+    assign dot[1] = isolated_dot && center_read[1] && density_read[7:4] == 4'd1;
+
     // read both entries
     always @(posedge clock) begin
         table_code[7:0] <= entries[{center[0], template_number[5:0], 3'b000} +: 8];
@@ -95,10 +109,12 @@
             code <= 16'd0;
             summary <= 12'd0;
         end else begin
-            code[7:0] <= edge_read[0] ? table_code[7:0] :
-                         center_read[0] ? no_match_code[15:8] : no_match_code[7:0];
-            code[15:8] <= edge_read[1] ? table_code[15:8] :
-                          center_read[1] ? no_match_code[15:8] : no_match_code[7:0];
+            code[7:0] <= (edge_read[0] ? table_code[7:0] :
+                          center_read[0] ? no_match_code[15:8] : no_match_code[7:0])
+                         | {3'b000, dot[0], 4'b0000};
+            code[15:8] <= (edge_read[1] ? table_code[15:8] :
+                           center_read[1] ? no_match_code[15:8] : no_match_code[7:0])
+                          | {3'b000, dot[1], 4'b0000};
             summary[5:0] <= {edge_read[0], center_read[0], density_read[3:0]};
             summary[11:6] <= {edge_read[1], center_read[1], density_read[7:4]};
         end
