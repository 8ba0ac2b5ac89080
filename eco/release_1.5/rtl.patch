diff -ruN a/rtl/eet_framer.v b/rtl/eet_framer.v
--- a/rtl/eet_framer.v
+++ b/rtl/eet_framer.v
@@ -3,6 +3,7 @@
 module eet_framer (
     input  wire        clock,
     input  wire        reset_n,
+    input  wire        scan_en,
 
     input  wire        in_valid,
     input  wire        in_line_start,
@@ -21,8 +22,21 @@
     output reg  [15:0] beam_code_k
 );
 
+    // Every register loads zero in an edge without a valid pair, so after
+    // one such edge it holds zero until the next valid pair comes in: its
+    // clock runs only in edges with a valid pair coming in or going out
+    // (release 1.5).
+    wire output_clock;
+
+    eet_clock_gate u_output_gate (
+        .clock       (clock),
+        .enable      (in_valid | beam_valid),
+        .scan_en     (scan_en),
+        .gated_clock (output_clock)
+    );
+
     // Zero the codes outside page rows
-    always @(posedge clock or negedge reset_n) begin
+    always @(posedge output_clock or negedge reset_n) begin
         if (!reset_n) begin
             beam_valid <= 1'b0;
             beam_line_start <= 1'b0;
diff -ruN a/rtl/eet_line_store.v b/rtl/eet_line_store.v
--- a/rtl/eet_line_store.v
+++ b/rtl/eet_line_store.v
@@ -26,6 +26,7 @@
     reg  [2:0]   staging_select;
     reg  [63:0]  staging;
     reg  [63:0]  write_data;
+    reg  [2:0]   bank_select;
 
     wire [191:0] captured;
     wire         staging_clock;
@@ -87,6 +88,16 @@
         end
     end
 
+    // Keep the bank of the last access, whose address and data inputs
+    // follow the shared ones; the other banks' inputs stay at zero, so that
+    // an idle bank sees no input edge (release 1.5).
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n)
+            bank_select <= 3'b001;
+        else if (access)
+            bank_select <= {access_group[10:9] == 2'd2, access_group[10:9] == 2'd1, access_group[10:9] == 2'd0};
+    end
+
     // capture each memory's read data at its pins
     genvar bank;
     generate
@@ -101,8 +112,8 @@
                 .clock      (clock),
                 .enable     (memory_enable[bank] & ~test_mode),
                 .write      (memory_write),
-                .address    (memory_address),
-                .write_data (write_data),
+                .address    (memory_address & {9{bank_select[bank]}}),
+                .write_data (write_data & {64{bank_select[bank]}}),
                 .read_data  (read_data)
             );
 
diff -ruN a/rtl/eet_matcher.v b/rtl/eet_matcher.v
--- a/rtl/eet_matcher.v
+++ b/rtl/eet_matcher.v
@@ -4,17 +4,23 @@
     parameter TEMPLATES = 64
 ) (
     input  wire                 clock,
+    input  wire                 reset_n,
+    input  wire                 scan_en,
+    input  wire                 window_enable,
+    input  wire                 config_loaded,
     input  wire [89:0]          window,
     input  wire [TEMPLATES-1:0] template_enable,
     input  wire [1:0]           tolerance,
     output wire [1:0]           edge_found,
     output wire [11:0]          template_number,
     output wire [1:0]           center,
-    output wire [7:0]           density
+    output wire [7:0]           density,
+    output wire                 result_enable
 );
 
     localparam GROUPS = (TEMPLATES + 7) / 8;
     localparam NUMBER_WIDTH = (TEMPLATES > 32) ? 6 : 5;
+    localparam LOWER_TEMPLATES = TEMPLATES / 2;
 
     // No template has more than 39 care bits.
     localparam CARE_LIMIT = 45;
@@ -191,6 +197,32 @@
         end
     endfunction
 
+    // A stage can take a new value only in the edge after the one that
+    // loaded its inputs, or for the second stage after a write of the
+    // template enables or the tolerance. The registered enables mark these
+    // edges. They and reset_flush are set in reset, and reset_flush stays
+    // set into the first edge after it.
+    reg stage_1_enable;
+    reg stage_2_enable;
+    reg stage_3_enable;
+    reg reset_flush;
+
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            stage_1_enable <= 1'b1;
+            stage_2_enable <= 1'b1;
+            stage_3_enable <= 1'b1;
+            reset_flush <= 1'b1;
+        end else begin
+            stage_1_enable <= window_enable;
+            stage_2_enable <= stage_1_enable || config_loaded;
+            stage_3_enable <= stage_2_enable;
+            reset_flush <= 1'b0;
+        end
+    end
+
+    assign result_enable = stage_3_enable;
+
     genvar pixel;
     genvar t;
     genvar k;
@@ -199,6 +231,9 @@
         for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : g_pixel
             wire [80:0]            square;
             wire [3*TEMPLATES-1:0] counts;
+            wire [3*TEMPLATES-1:0] counts_next;
+            wire [3:0]             density_a_next;
+            wire [6*GROUPS-1:0]    group_best_next;
             wire [47:0]            group_candidates;
             wire [23:0]            group_numbers;
             wire [5:0]             winner;
@@ -210,6 +245,66 @@
             reg  [NUMBER_WIDTH-1:0] number_c;
             reg  [3:0]             density_c;
             reg                    center_c;
+            wire                   stage_1_changed;
+            wire                   stage_1_upper_changed;
+            wire                   stage_2_changed;
+            wire                   stage_3_changed;
+            wire                   stage_1_open;
+            wire                   stage_1_upper_open;
+            wire                   stage_2_open;
+            wire                   stage_3_open;
+            wire                   stage_1_clock;
+            wire                   stage_1_upper_clock;
+            wire                   stage_2_clock;
+            wire                   stage_3_clock;
+
+            // Open a stage's gate only in an edge that gives it a new value.
+            // The stages have no reset, so in four states the compare is
+            // unknown until they have loaded. reset_flush holds the gates
+            // open through reset and the edge after it to load them.
+            // Stage 1 has a second gate for the upper half of the templates,
+            // because one compare over all its 197 registers left less than
+            // the 0.30 ns setup margin at the gate's enable.
+            assign stage_1_changed = |({counts_next[3*LOWER_TEMPLATES-1:0], density_a_next, window[40 + pixel]}
+                                       ^ {counts[3*LOWER_TEMPLATES-1:0], density_a, center_c});
+            assign stage_1_upper_changed = |(counts_next[3*TEMPLATES-1:3*LOWER_TEMPLATES]
+                                             ^ counts[3*TEMPLATES-1:3*LOWER_TEMPLATES]);
+            assign stage_2_changed = |({group_best_next, density_a} ^ {group_best, density_b});
+            assign stage_3_changed = |({winner[5], number[NUMBER_WIDTH-1:0], density_b}
+                                       ^ {edge_c, number_c, density_c});
+
+            assign stage_1_open = reset_flush || (stage_1_enable && stage_1_changed);
+            assign stage_1_upper_open = reset_flush || (stage_1_enable && stage_1_upper_changed);
+            assign stage_2_open = reset_flush || (stage_2_enable && stage_2_changed);
+            assign stage_3_open = reset_flush || (stage_3_enable && stage_3_changed);
+
+            eet_clock_gate u_stage_1_gate (
+                .clock       (clock),
+                .enable      (stage_1_open),
+                .scan_en     (scan_en),
+                .gated_clock (stage_1_clock)
+            );
+
+            eet_clock_gate u_stage_1_upper_gate (
+                .clock       (clock),
+                .enable      (stage_1_upper_open),
+                .scan_en     (scan_en),
+                .gated_clock (stage_1_upper_clock)
+            );
+
+            eet_clock_gate u_stage_2_gate (
+                .clock       (clock),
+                .enable      (stage_2_open),
+                .scan_en     (scan_en),
+                .gated_clock (stage_2_clock)
+            );
+
+            eet_clock_gate u_stage_3_gate (
+                .clock       (clock),
+                .enable      (stage_3_open),
+                .scan_en     (scan_en),
+                .gated_clock (stage_3_clock)
+            );
 
             // cut out the pixel's 9x9 square, raster order
             for (k = 0; k < 81; k = k + 1) begin : g_square
@@ -223,6 +318,7 @@
                 localparam [CARE_LIMIT-1:0] VALUES = care_values(t);
 
                 wire [CARE_LIMIT-1:0] difference;
+                wire [2:0]            count_next;
                 reg  [2:0]            count;
 
                 for (k = 0; k < CARE_LIMIT; k = k + 1) begin : g_care
@@ -233,14 +329,24 @@
                     end
                 end
 
-                always @(posedge clock)
-                    count <= mismatch_limit(difference);
+                assign count_next = mismatch_limit(difference);
+
+                if (t < LOWER_TEMPLATES) begin
+                    always @(posedge stage_1_clock)
+                        count <= count_next;
+                end else begin
+                    always @(posedge stage_1_upper_clock)
+                        count <= count_next;
+                end
 
                 assign counts[3*t +: 3] = count;
+                assign counts_next[3*t +: 3] = count_next;
             end
 
-            always @(posedge clock)
-                density_a <= ones({square[50:48], square[41:39], square[32:30]});
+            assign density_a_next = ones({square[50:48], square[41:39], square[32:30]});
+
+            always @(posedge stage_1_clock)
+                density_a <= density_a_next;
 
             // find the best match within each group of eight (stage 2)
             for (group = 0; group < GROUPS; group = group + 1) begin : g_group
@@ -259,11 +365,13 @@
                     end
                 end
 
-                always @(posedge clock)
-                    group_best[6*group +: 6] <= best_of_eight(candidates);
+                assign group_best_next[6*group +: 6] = best_of_eight(candidates);
+
+                always @(posedge stage_2_clock)
+                    group_best[6*group +: 6] <= group_best_next[6*group +: 6];
             end
 
-            always @(posedge clock)
+            always @(posedge stage_2_clock)
                 density_b <= density_a;
 
             // find the best group (stage 3)
@@ -282,7 +390,7 @@
             assign winner = best_of_eight(group_candidates);
             assign number = {winner[2:0], group_numbers[3*winner[2:0] +: 3]};
 
-            always @(posedge clock) begin
+            always @(posedge stage_3_clock) begin
                 edge_c <= winner[5];
                 number_c <= number[NUMBER_WIDTH-1:0];
                 density_c <= density_b;
@@ -291,7 +399,7 @@
             // Take the center from the window, which has shifted it two
             // columns left by now. A delay line of its own would only repeat
             // window registers.
-            always @(posedge clock)
+            always @(posedge stage_1_clock)
                 center_c <= window[40 + pixel];
 
             assign edge_found[pixel] = edge_c;
diff -ruN a/rtl/eet_plane.v b/rtl/eet_plane.v
--- a/rtl/eet_plane.v
+++ b/rtl/eet_plane.v
@@ -47,6 +47,8 @@
     wire [11:0]         template_number;
     wire [1:0]          center;
     wire [7:0]          density;
+    wire                column_enable;
+    wire                result_enable;
 
     // register the inputs
     always @(posedge clk_core or negedge rst_core_n) begin
@@ -112,6 +114,7 @@
     eet_window u_window (
         .clock            (clk_core),
         .reset_n          (rst_core_n),
+        .scan_en          (scan_en),
         .pixel_inside     (inside_in),
         .pixel_line_start (line_start_in),
         .pixel_page_start (page_start_in),
@@ -119,7 +122,8 @@
         .stored_even      (stored_even),
         .stored_odd       (stored_odd),
         .stored_rows      (stored_rows),
-        .window           (window)
+        .window           (window),
+        .column_enable    (column_enable)
     );
 
     // match the templates
@@ -127,13 +131,18 @@
         .TEMPLATES (TEMPLATES)
     ) u_matcher (
         .clock           (clk_core),
+        .reset_n         (rst_core_n),
+        .scan_en         (scan_en),
+        .window_enable   (column_enable),
+        .config_loaded   (write_in && (address_in == 6'h00 || address_in == 6'h01 || address_in == 6'h02)),
         .window          (window),
         .template_enable (template_enable),
         .tolerance       (tolerance),
         .edge_found      (edge_found),
         .template_number (template_number),
         .center          (center),
-        .density         (density)
+        .density         (density),
+        .result_enable   (result_enable)
     );
 
     // look up codes and summaries
@@ -143,6 +152,7 @@
         .clock           (clk_core),
         .reset_n         (rst_core_n),
         .scan_en         (scan_en),
+        .result_enable   (result_enable),
         .config_write    (write_in),
         .config_address  (address_in),
         .config_data     (word_in),
diff -ruN a/rtl/eet_pulse_generator.v b/rtl/eet_pulse_generator.v
--- a/rtl/eet_pulse_generator.v
+++ b/rtl/eet_pulse_generator.v
@@ -6,6 +6,7 @@
     input  wire        clock,
     input  wire        reset_n,
     input  wire        scan_en,
+    input  wire        result_enable,
     input  wire        config_write,
     input  wire [5:0]  config_address,
     input  wire [31:0] config_data,
@@ -32,6 +33,18 @@
     reg  [7:0]    density_read;
     reg           isolated_dot;
     wire [1:0]    dot;
+    reg           read_enable;
+    reg           code_enable;
+    reg           reset_flush;
+    wire [15:0]   table_code_next;
+    wire [15:0]   code_next;
+    wire [11:0]   summary_next;
+    wire          read_changed;
+    wire          code_changed;
+    wire          read_open;
+    wire          code_open;
+    wire          read_clock;
+    wire          code_clock;
 
     // hold the pulse table, one gated word per address
     genvar level;
@@ -94,29 +107,78 @@
     assign dot[0] = isolated_dot && center_read[0] && density_read[3:0] == 4'd1;
     assign dot[1] = isolated_dot && center_read[1] && density_read[7:4] == 4'd1;
 
+    // The read stage can take a new value only in the edge after the
+    // matcher's last stage loaded or a pulse table word was written, and the
+    // code stage only after the read stage loaded or NO_MATCH_CODE was
+    // written. The registered enables mark these edges. They and
+    // reset_flush are set in reset, and reset_flush stays set into the first
+    // edge after it.
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            read_enable <= 1'b1;
+            code_enable <= 1'b1;
+            reset_flush <= 1'b1;
+        end else begin
+            read_enable <= result_enable || (config_write && config_address[5]);
+            code_enable <= read_enable || (config_write && config_address == NO_MATCH_CODE);
+            reset_flush <= 1'b0;
+        end
+    end
+
+    // next values of both stages
+    assign table_code_next = {entries[{center[1], template_number[11:6], 3'b000} +: 8],
+                              entries[{center[0], template_number[5:0], 3'b000} +: 8]};
+
+    assign code_next[7:0] = (edge_read[0] ? table_code[7:0] :
+                             center_read[0] ? no_match_code[15:8] : no_match_code[7:0])
+                            | {3'b000, dot[0], 4'b0000};
+    assign code_next[15:8] = (edge_read[1] ? table_code[15:8] :
+                              center_read[1] ? no_match_code[15:8] : no_match_code[7:0])
+                             | {3'b000, dot[1], 4'b0000};
+    assign summary_next = {edge_read[1], center_read[1], density_read[7:4],
+                           edge_read[0], center_read[0], density_read[3:0]};
+
+    // Open a stage's gate only in an edge that gives it a new value. The
+    // read stage has no reset, so in four states its compare is unknown
+    // until it has loaded. reset_flush holds both gates open through reset
+    // and the edge after it to load it.
+    assign read_changed = |({table_code_next, edge_found, center, density}
+                            ^ {table_code, edge_read, center_read, density_read});
+    assign code_changed = |({code_next, summary_next} ^ {code, summary});
+
+    assign read_open = reset_flush || (read_enable && read_changed);
+    assign code_open = reset_flush || (code_enable && code_changed);
+
+    eet_clock_gate u_read_gate (
+        .clock       (clock),
+        .enable      (read_open),
+        .scan_en     (scan_en),
+        .gated_clock (read_clock)
+    );
+
+    eet_clock_gate u_code_gate (
+        .clock       (clock),
+        .enable      (code_open),
+        .scan_en     (scan_en),
+        .gated_clock (code_clock)
+    );
+
     // read both entries
-    always @(posedge clock) begin
-        table_code[7:0] <= entries[{center[0], template_number[5:0], 3'b000} +: 8];
-        table_code[15:8] <= entries[{center[1], template_number[11:6], 3'b000} +: 8];
+    always @(posedge read_clock) begin
+        table_code <= table_code_next;
         edge_read <= edge_found;
         center_read <= center;
         density_read <= density;
     end
 
     // choose the code
-    always @(posedge clock or negedge reset_n) begin
+    always @(posedge code_clock or negedge reset_n) begin
         if (!reset_n) begin
             code <= 16'd0;
             summary <= 12'd0;
         end else begin
-            code[7:0] <= (edge_read[0] ? table_code[7:0] :
-                          center_read[0] ? no_match_code[15:8] : no_match_code[7:0])
-                         | {3'b000, dot[0], 4'b0000};
-            code[15:8] <= (edge_read[1] ? table_code[15:8] :
-                           center_read[1] ? no_match_code[15:8] : no_match_code[7:0])
-                          | {3'b000, dot[1], 4'b0000};
-            summary[5:0] <= {edge_read[0], center_read[0], density_read[3:0]};
-            summary[11:6] <= {edge_read[1], center_read[1], density_read[7:4]};
+            code <= code_next;
+            summary <= summary_next;
         end
     end
 
diff -ruN a/rtl/eet_sram_512x64.v b/rtl/eet_sram_512x64.v
--- a/rtl/eet_sram_512x64.v
+++ b/rtl/eet_sram_512x64.v
@@ -9,12 +9,15 @@
     output wire [63:0] read_data
 );
 
-    // BIST port unused; A_DLY tied high as the datasheet asks
+    // BIST port unused; A_DLY tied high as the datasheet asks. The read and
+    // write enables are high only in the macro's own access cycles, since a
+    // clock edge with A_MEN low still costs power while either is high
+    // (release 1.5).
     RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
         .A_CLK       (clock),
         .A_MEN       (enable),
-        .A_WEN       (write),
-        .A_REN       (~write),
+        .A_WEN       (enable & write),
+        .A_REN       (enable & ~write),
         .A_ADDR      (address),
         .A_DIN       (write_data),
         .A_DLY       (1'b1),
diff -ruN a/rtl/eet_trapping.v b/rtl/eet_trapping.v
--- a/rtl/eet_trapping.v
+++ b/rtl/eet_trapping.v
@@ -3,6 +3,7 @@
 module eet_trapping (
     input  wire        clock,
     input  wire        reset_n,
+    input  wire        scan_en,
 
     input  wire        in_valid,
     input  wire        in_line_start,
@@ -61,6 +62,25 @@
     reg [7:0]  density_c;
     reg [7:0]  density_m;
     reg [7:0]  density_y;
+    wire       input_clock;
+    wire       result_clock;
+
+    // The framer passes a code only with its valid flag and zeroes it
+    // otherwise, so the codes and what they are made of are loaded only in
+    // the edges that carry a valid pair (release 1.5).
+    eet_clock_gate u_input_gate (
+        .clock       (clock),
+        .enable      (in_valid),
+        .scan_en     (scan_en),
+        .gated_clock (input_clock)
+    );
+
+    eet_clock_gate u_result_gate (
+        .clock       (clock),
+        .enable      (valid_in),
+        .scan_en     (scan_en),
+        .gated_clock (result_clock)
+    );
 
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
@@ -74,7 +94,7 @@
         end
     end
 
-    always @(posedge clock) begin
+    always @(posedge input_clock) begin
         code_c_in <= code_c;
         code_m_in <= code_m;
         code_y_in <= code_y;
@@ -122,7 +142,7 @@
         end
     end
 
-    always @(posedge clock) begin
+    always @(posedge result_clock) begin
         out_code_c[7:0] <= trap_c[0] ? widen(code_c_in[7:0], increment_c) : code_c_in[7:0];
         out_code_c[15:8] <= trap_c[1] ? widen(code_c_in[15:8], increment_c) : code_c_in[15:8];
         out_code_m[7:0] <= trap_m[0] ? widen(code_m_in[7:0], increment_m) : code_m_in[7:0];
diff -ruN a/rtl/eet_window.v b/rtl/eet_window.v
--- a/rtl/eet_window.v
+++ b/rtl/eet_window.v
@@ -3,6 +3,7 @@
 module eet_window (
     input  wire        clock,
     input  wire        reset_n,
+    input  wire        scan_en,
     input  wire        pixel_inside,
     input  wire        pixel_line_start,
     input  wire        pixel_page_start,
@@ -10,11 +11,15 @@
     input  wire [7:0]  stored_even,
     input  wire [7:0]  stored_odd,
     output wire [7:0]  stored_rows,
-    output wire [89:0] window
+    output wire [89:0] window,
+    output wire        column_enable
 );
 
-    reg [7:0]  page_rows;
-    reg [89:0] columns;
+    reg  [7:0]  page_rows;
+    reg  [89:0] columns;
+    reg  [2:0]  white_left;
+    wire [17:0] shift_in;
+    wire        column_clock;
 
     // count the page's lines above the current one
     assign stored_rows = !pixel_line_start ? page_rows :
@@ -27,24 +32,52 @@
             page_rows <= stored_rows;
     end
 
-    // Shift a column pair in every cycle. Pairs outside the line come in
-    // white, so the four columns left of x = 0 are white at every line start.
+    // Shift a column pair in. Pairs outside the line come in white, so the
+    // four columns left of x = 0 are white at every line start. A black
+    // pixel that comes in leaves the window five shifts later, so the
+    // window shifts in every edge that brings a black pixel in and in the
+    // five edges after it, and in reset; in any other edge it is white and
+    // a white pair would change nothing, so its clock stops (release 1.5).
+    assign column_enable = (|shift_in) || white_left != 3'd0;
+
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n)
+            white_left <= 3'd5;
+        else if (|shift_in)
+            white_left <= 3'd5;
+        else if (white_left != 3'd0)
+            white_left <= white_left - 3'd1;
+    end
+
+    eet_clock_gate u_column_gate (
+        .clock       (clock),
+        .enable      (column_enable),
+        .scan_en     (scan_en),
+        .gated_clock (column_clock)
+    );
+
     genvar row;
     generate
         for (row = 0; row < 8; row = row + 1) begin : g_stored_row
-            always @(posedge clock) begin
+            assign shift_in[2*row] = pixel_inside & stored_rows[7-row] & stored_even[7-row];
+            assign shift_in[2*row + 1] = pixel_inside & stored_rows[7-row] & stored_odd[7-row];
+
+            always @(posedge column_clock) begin
                 columns[10*row +: 8] <= columns[10*row + 2 +: 8];
-                columns[10*row + 8] <= pixel_inside & stored_rows[7-row] & stored_even[7-row];
-                columns[10*row + 9] <= pixel_inside & stored_rows[7-row] & stored_odd[7-row];
+                columns[10*row + 8] <= shift_in[2*row];
+                columns[10*row + 9] <= shift_in[2*row + 1];
             end
         end
     endgenerate
 
     // shift in the current line
-    always @(posedge clock) begin
+    assign shift_in[16] = pixel_inside & pixel_data[0];
+    assign shift_in[17] = pixel_inside & pixel_data[1];
+
+    always @(posedge column_clock) begin
         columns[80 +: 8] <= columns[82 +: 8];
-        columns[88] <= pixel_inside & pixel_data[0];
-        columns[89] <= pixel_inside & pixel_data[1];
+        columns[88] <= shift_in[16];
+        columns[89] <= shift_in[17];
     end
 
     assign window = columns;
diff -ruN a/rtl/tumut_eet.v b/rtl/tumut_eet.v
--- a/rtl/tumut_eet.v
+++ b/rtl/tumut_eet.v
@@ -351,6 +351,7 @@
     eet_trapping u_trapping (
         .clock          (clk_core),
         .reset_n        (core_reset_n),
+        .scan_en        (scan_en),
         .in_valid       (plane_valid),
         .in_line_start  (plane_line_start),
         .in_page_start  (plane_page_start),
@@ -380,6 +381,7 @@
     eet_framer u_framer (
         .clock           (clk_core),
         .reset_n         (core_reset_n),
+        .scan_en         (scan_en),
         .in_valid        (trapped_valid),
         .in_line_start   (trapped_line_start),
         .in_page_start   (trapped_page_start),
