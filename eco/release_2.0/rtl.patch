--- a/rtl/eet_line_store.v
+++ b/rtl/eet_line_store.v
@@ -21,16 +21,16 @@
     reg  [10:0]  line_groups;
     reg  [5:0]   pending_pixels;
     reg          prefetch_due;
-    reg  [2:0]   memory_enable;
+    reg  [1:0]   memory_enable;
     reg          memory_write;
-    reg  [8:0]   memory_address;
-    reg  [2:0]   read_issued;
-    reg  [2:0]   capture_enable;
-    reg  [2:0]   staging_select;
+    reg  [9:0]   memory_address;
+    reg  [1:0]   read_issued;
+    reg  [1:0]   capture_enable;
+    reg  [1:0]   staging_select;
     reg  [63:0]  staging;
     reg  [63:0]  write_data;
 
-    wire [191:0] captured;
+    wire [127:0] captured;
     wire         staging_clock;
     wire         write_data_clock;
 
@@ -69,8 +69,11 @@
     // in the cycle before its edge: in pair 3 of group g - 1 inside the line,
     // and for group 1 in the last cycle before the line starts, which the
     // partition's unregistered line and page start inputs announce.
-    wire [10:0] read_ahead_group = group + 11'd2;
-    wire read_in_line = pixel_inside && pair == 2'd3 && previous_line_valid && read_ahead_group < line_groups;
+    //
+    // The read ahead is one bit wider than the group count: at a line of
+    // 2,047 groups it would wrap to group 0 in the last group.
+    wire [11:0] read_ahead_group = {1'b0, group} + 12'd2;
+    wire read_in_line = pixel_inside && pair == 2'd3 && previous_line_valid && read_ahead_group < {1'b0, line_groups};
     wire read_line_head = next_line_start && !next_page_start && line_groups > 11'd1;
     wire read_request = read_in_line || read_line_head;
     wire write_request = pixel_valid && pair == 2'd2 && group != 11'd0;
@@ -78,28 +81,27 @@
 
     // prefetch group 0 for the next line
     wire [10:0] access_group = write_request ? previous_group :
-                               read_in_line  ? read_ahead_group :
+                               read_in_line  ? read_ahead_group[10:0] :
                                read_line_head ? 11'd1 : 11'd0;
 
     // issue one access
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             prefetch_due <= 1'b0;
-            memory_enable <= 3'b000;
+            memory_enable <= 2'b00;
             memory_write <= 1'b0;
-            memory_address <= 9'd0;
-            read_issued <= 3'b000;
-            capture_enable <= 3'b000;
-            staging_select <= 3'b000;
+            memory_address <= 10'd0;
+            read_issued <= 2'b00;
+            capture_enable <= 2'b00;
+            staging_select <= 2'b00;
         end else begin
             prefetch_due <= pixel_valid && !pixel_inside && pair == 2'd2;
-            memory_enable[0] <= access && access_group[10:9] == 2'd0;
-            memory_enable[1] <= access && access_group[10:9] == 2'd1;
-            memory_enable[2] <= access && access_group[10:9] == 2'd2;
+            memory_enable[0] <= access && !access_group[10];
+            memory_enable[1] <= access && access_group[10];
             memory_write <= write_request;
             if (access)
-                memory_address <= access_group[8:0];
-            read_issued <= memory_enable & {3{~memory_write}};
+                memory_address <= access_group[9:0];
+            read_issued <= memory_enable & {2{~memory_write}};
             capture_enable <= read_issued;
             staging_select <= capture_enable;
         end
@@ -109,14 +111,14 @@
     // the SRAM keeps A_DOUT while it is not accessed.
     genvar bank;
     generate
-        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
+        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
             wire [63:0] read_data;
             wire        capture_clock;
             reg  [63:0] capture;
 
             // Force the enable low in test mode so that scan shift never
             // starts an access.
-            eet_sram_512x64 u_memory (
+            eet_sram_1024x64 u_memory (
                 .clock      (clock),
                 .enable     (memory_enable[bank] & ~test_mode),
                 .write      (memory_write),
@@ -149,8 +151,7 @@
 
     always @(posedge staging_clock)
         staging <= ({64{staging_select[0]}} & captured[63:0])
-                 | ({64{staging_select[1]}} & captured[127:64])
-                 | ({64{staging_select[2]}} & captured[191:128]);
+                 | ({64{staging_select[1]}} & captured[127:64]);
 
     // collect the current line's byte
     always @(posedge clock)
--- a/rtl/eet_packet_decoder.v
+++ b/rtl/eet_packet_decoder.v
@@ -71,7 +71,7 @@
 
     wire [16:0] half_width = {4'd0, line_width[13:1]};
     wire width_legal = (line_width[2:0] == 3'd0) && (line_width != 14'd0)
-                    && (line_width <= 14'd10240);
+                    && (line_width <= 14'd16376);
     wire period_legal = ({1'b0, line_period} >= half_width + 17'd16);
     wire lines_legal = (page_lines != 16'd0);
     wire legal = width_legal && period_legal && lines_legal;
--- /dev/null
+++ b/rtl/eet_sram_1024x64.v
@@ -0,0 +1,33 @@
+// Line store SRAM, 1024 x 64
+
+module eet_sram_1024x64 (
+    input  wire        clock,
+    input  wire        enable,
+    input  wire        write,
+    input  wire [9:0]  address,
+    input  wire [63:0] write_data,
+    output wire [63:0] read_data
+);
+
+    // BIST port unused; A_DLY tied high as the datasheet asks
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+        .A_CLK       (clock),
+        .A_MEN       (enable),
+        .A_WEN       (write),
+        .A_REN       (~write),
+        .A_ADDR      (address),
+        .A_DIN       (write_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (read_data),
+        .A_BM        ({64{1'b1}}),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (10'd0),
+        .A_BIST_DIN  (64'd0),
+        .A_BIST_BM   (64'd0)
+    );
+
+endmodule
