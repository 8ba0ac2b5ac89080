--- a/tb/tb_eet_plane.sv
+++ b/tb/tb_eet_plane.sv
@@ -10,7 +10,8 @@
     // The bench cannot see TEMPLATES, so the model holds only the 48 templates that the
     // specification builds, and templates 48 to 63 are enabled only ahead of a reset.
     localparam int MODEL_TEMPLATES = 48;
-    localparam int MAX_WIDTH = 10240;
+    // the derivative's widest legal line
+    localparam int MAX_WIDTH = 16376;
     localparam int MAX_LINES = 32;
     localparam int ERRORS_SHOWN = 30;
     localparam real INPUT_DELAY = 1.0;
@@ -161,6 +162,15 @@
     int page_width = 8;
     int page_lines = 1;
 
+    // Refuse a page that the image can't hold, because pixels beyond it would read as white.
+    function automatic bit page_fits(int width, int lines);
+        if (width <= MAX_WIDTH && lines <= MAX_LINES)
+            return 1'b1;
+        error($sformatf("a page of %0d pixels by %0d lines does not fit the bench's image of %0d by %0d", width, lines,
+                        MAX_WIDTH, MAX_LINES));
+        return 1'b0;
+    endfunction
+
     function automatic bit pixel(int x, int y);
         if (x < 0 || x >= page_width || y < 0 || y >= page_lines)
             return 1'b0;
@@ -220,6 +230,8 @@
     endfunction
 
     function automatic void draw_noise(int width, int lines, int percent);
+        if (!page_fits(width, lines))
+            return;
         for (int y = 0; y < lines; y++)
             for (int x = 0; x < width; x++)
                 image[y][x] = next_random() % 100 < percent;
@@ -230,6 +242,8 @@
     function automatic void draw_shapes(int width, int lines, int shapes, int flips);
         int normal_a [0:15] = '{5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2, 0, 2, 4, 5};
         int normal_b [0:15] = '{0, 2, 4, 5, 5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2};
+        if (!page_fits(width, lines))
+            return;
         for (int y = 0; y < lines; y++)
             for (int x = 0; x < width; x++)
                 image[y][x] = 1'b0;
@@ -268,6 +282,8 @@
     // templates 17 to 31 (odd), which match them at a tolerance of 3, lone dots, and dots with one
     // neighbour beside, below or on a diagonal.
     function automatic void draw_dots(int width, int lines);
+        if (!page_fits(width, lines))
+            return;
         for (int y = 0; y < lines; y++)
             for (int x = 0; x < width; x++)
                 image[y][x] = 1'b0;
@@ -421,6 +437,8 @@
     // last flush line. A cut of N stops after N cycles of the page instead.
     task automatic send_page(int width, int period, int lines, int cut);
         int driven;
+        if (!page_fits(width, lines))
+            return;
         page_width = width;
         page_lines = lines;
         pages_sent++;
@@ -667,7 +685,7 @@
         page(96, 64, 16);
     endfunction
 
-    // The narrowest line, an odd width, and the widest line through all three line store SRAMs
+    // The narrowest line, an odd width, release 1.4's widest line and the derivative's
     function automatic void plan_widths();
         add(STEP_RESET, 3);
         add(STEP_IDLE, 2);
@@ -683,6 +701,18 @@
         page(200, 116, 10);
         add(STEP_SHAPES, 10240, 3, 60, 5);
         page(10240, 5136, 3);
+        // Release 2.0 takes lines up to 16,376 pixels: 2,047 groups, across the line store's
+        // two SRAMs at group 1,024. Release 1.4's three SRAMs hold 1,536 groups.
+        add(STEP_SHAPES, 16376, 3, 90, 30);
+        page(16376, 8204, 3);
+    endfunction
+
+    // A page one group wider than the image, on which the bench must fail
+    function automatic void plan_wider_than_image();
+        add(STEP_RESET, 3);
+        add(STEP_IDLE, 2);
+        add(STEP_NOISE, MAX_WIDTH + 8, 3, 50);
+        page(MAX_WIDTH + 8, (MAX_WIDTH + 8) / 2 + 16, 3);
     endfunction
 
     // ISOLATED_DOT at its reset value, set and cleared between pages, and cleared again by a reset
@@ -748,6 +778,7 @@
             "resets": plan_resets();
             "widths": plan_widths();
             "isolated": plan_isolated();
+            "wider_than_image": plan_wider_than_image();
             default: error($sformatf("unknown test %s", test_name));
         endcase
         execute();
--- a/tb/tb_tumut_eet.sv
+++ b/tb/tb_tumut_eet.sv
@@ -171,6 +171,13 @@
             page_lines = int'(mark[47:32]);
             $display("page %0d starts at core cycle %0d: %0d pixels, period %0d, %0d lines%s", pages_seen, t0,
                      page_width, page_period, page_lines, page_cut ? ", to be cut by a reset" : "");
+
+            // Judge no pair past the end of the expected codes, where the memory holds no page.
+            if (page_base + 1 + longint'(page_lines) * (page_width / 2) > EXPECT_WORDS) begin
+                error($sformatf("a page of %0d pixels by %0d lines runs past the bench's %0d expected words",
+                                page_width, page_lines, EXPECT_WORDS));
+                page_expected = 1'b0;
+            end
         end else begin
             // Time an unexpected page as the smallest legal one, so that its end is still found.
             page_expected = 1'b0;
@@ -846,7 +853,15 @@
                 end
                 OP_DELAY: #(real'(word[31:0]) / 1000.0);
                 OP_WAIT_PAGE: begin
-                    do @(negedge clk_core); while (!(page_active && cycle >= t0 + longint'(word[31:0])));
+                    // Give up with an error once the block has been idle for QUIET_CYCLES with no
+                    // page in flight, so that a page the block refused ends the run with a verdict
+                    // rather than at the watchdog.
+                    quiet_count = 0;
+                    do @(negedge clk_core);
+                    while (!(page_active && cycle >= t0 + longint'(word[31:0]))
+                           && (page_active || quiet_count < QUIET_CYCLES));
+                    if (!page_active)
+                        error("no page in flight to wait for");
                 end
                 OP_STEP: begin
                     text = "";
