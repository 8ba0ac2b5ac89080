--- a/rtl/eet_line_store.v
+++ b/rtl/eet_line_store.v
@@ -9,6 +9,8 @@
     input  wire        pixel_inside,
     input  wire        pixel_line_start,
     input  wire [1:0]  pixel_data,
+    input  wire        next_line_start,
+    input  wire        next_page_start,
     input  wire        previous_line_valid,
     output wire [7:0]  stored_even,
     output wire [7:0]  stored_odd
@@ -22,6 +24,7 @@
     reg  [2:0]   memory_enable;
     reg          memory_write;
     reg  [8:0]   memory_address;
+    reg  [2:0]   read_issued;
     reg  [2:0]   capture_enable;
     reg  [2:0]   staging_select;
     reg  [63:0]  staging;
@@ -57,13 +60,26 @@
 
     // Line 0 of a page reads nothing, because every stored row is masked
     // there and the line length of the page is not yet known.
-    wire read_request = pixel_inside && pair == 2'd0 && previous_line_valid && next_group < line_groups;
+    //
+    // Line-store schedule: the SRAM reads group g + 1 at the edge that ends
+    // pair 0 of group g, its data is captured two edges later, at the end of
+    // pair 2, and staged at the end of pair 3; the write of group g - 1 is at
+    // the edge that ends pair 3. So no access falls between a read and its
+    // capture, and the read data has two core cycles. The read is requested
+    // in the cycle before its edge: in pair 3 of group g - 1 inside the line,
+    // and for group 1 in the last cycle before the line starts, which the
+    // partition's unregistered line and page start inputs announce.
+    wire [10:0] read_ahead_group = group + 11'd2;
+    wire read_in_line = pixel_inside && pair == 2'd3 && previous_line_valid && read_ahead_group < line_groups;
+    wire read_line_head = next_line_start && !next_page_start && line_groups > 11'd1;
+    wire read_request = read_in_line || read_line_head;
     wire write_request = pixel_valid && pair == 2'd2 && group != 11'd0;
     wire access = read_request || write_request || prefetch_due;
 
     // prefetch group 0 for the next line
     wire [10:0] access_group = write_request ? previous_group :
-                               read_request  ? next_group : 11'd0;
+                               read_in_line  ? read_ahead_group :
+                               read_line_head ? 11'd1 : 11'd0;
 
     // issue one access
     always @(posedge clock or negedge reset_n) begin
@@ -72,6 +88,7 @@
             memory_enable <= 3'b000;
             memory_write <= 1'b0;
             memory_address <= 9'd0;
+            read_issued <= 3'b000;
             capture_enable <= 3'b000;
             staging_select <= 3'b000;
         end else begin
@@ -82,12 +99,14 @@
             memory_write <= write_request;
             if (access)
                 memory_address <= access_group[8:0];
-            capture_enable <= memory_enable & {3{~memory_write}};
+            read_issued <= memory_enable & {3{~memory_write}};
+            capture_enable <= read_issued;
             staging_select <= capture_enable;
         end
     end
 
-    // capture each memory's read data at its pins
+    // Capture each memory's read data at its pins, two edges after the read:
+    // the SRAM keeps A_DOUT while it is not accessed.
     genvar bank;
     generate
         for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
--- a/rtl/eet_plane.v
+++ b/rtl/eet_plane.v
@@ -103,6 +103,8 @@
         .pixel_inside        (inside_in),
         .pixel_line_start    (line_start_in),
         .pixel_data          (data_in),
+        .next_line_start     (pixel_line_start),
+        .next_page_start     (pixel_page_start),
         .previous_line_valid (stored_rows[0]),
         .stored_even         (stored_even),
         .stored_odd          (stored_odd)
