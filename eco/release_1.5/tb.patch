--- a/tb/tb_eet_plane.sv
+++ b/tb/tb_eet_plane.sv
@@ -7,9 +7,9 @@
     localparam int DEPTH = 9;
     localparam int FLUSH_LINES = 4;
 
-    // The bench cannot see TEMPLATES, so the model holds only the 48 templates that the
-    // specification builds, and templates 48 to 63 are enabled only ahead of a reset.
-    localparam int MODEL_TEMPLATES = 48;
+    // Release 1.5 builds the partition with 64 templates, and the model holds all of them. The runs
+    // of the earlier releases still enable templates 48 to 63 only ahead of a reset.
+    localparam int MODEL_TEMPLATES = 64;
     localparam int MAX_WIDTH = 10240;
     localparam int MAX_LINES = 32;
     localparam int ERRORS_SHOWN = 30;
@@ -128,6 +128,8 @@
     int care_dx [0:MODEL_TEMPLATES-1][0:80];
     int care_dy [0:MODEL_TEMPLATES-1][0:80];
     bit care_value [0:MODEL_TEMPLATES-1][0:80];
+    bit care_at [0:MODEL_TEMPLATES-1][0:80];
+    bit value_at [0:MODEL_TEMPLATES-1][0:80];
 
     function automatic void build_templates();
         int normal_a [0:15] = '{5, 5, 4, 2, 0, -2, -4, -5, -5, -5, -4, -2, 0, 2, 4, 5};
@@ -147,6 +149,8 @@
             if (position % 81 == 0)
                 care_count[template_number] = 0;
             s = normal_a[direction] * dx + normal_b[direction] * dy + offsets[template_number / 16];
+            care_at[template_number][position % 81] = s >= -8 && s <= 8;
+            value_at[template_number][position % 81] = s > 0;
             if (s >= -8 && s <= 8) begin
                 care_dx[template_number][care_count[template_number]] = dx;
                 care_dy[template_number][care_count[template_number]] = dy;
@@ -302,6 +306,114 @@
         end
     endfunction
 
+    // Contests of the priority run: two templates, the pixel whose window is drawn for them, and the
+    // mismatches that each must have there
+    typedef struct {
+        int x;
+        int y;
+        int first;
+        int second;
+        int first_count;
+        int second_count;
+    } contest_t;
+
+    contest_t contests [$];
+
+    // Count the care bits that two templates share with opposite values. Every window mismatches
+    // one of the two at each of them.
+    function automatic int conflicts(int first, int second);
+        int count = 0;
+        for (int position = 0; position < 81; position++)
+            if (care_at[first][position] && care_at[second][position]
+                    && value_at[first][position] != value_at[second][position])
+                count++;
+        return count;
+    endfunction
+
+    // Count the care bits of one template that the other lacks. A window can mismatch one template
+    // alone only there.
+    function automatic int alone(int first, int second);
+        int count = 0;
+        for (int position = 0; position < 81; position++)
+            if (care_at[first][position] && !care_at[second][position])
+                count++;
+        return count;
+    endfunction
+
+    function automatic int mismatches(int template_number, int x, int y);
+        int count = 0;
+        for (int index = 0; index < care_count[template_number]; index++)
+            if (image[y + care_dy[template_number][index]][x + care_dx[template_number][index]]
+                    != care_value[template_number][index])
+                count++;
+        return count;
+    endfunction
+
+    // Draw the windows of contests start to start + count - 1 on a white page. A shared care bit with
+    // opposite values takes the second template's value until the second has no more mismatches than
+    // planned, and the mismatches still missing go on care bits of one template alone. Positions
+    // outside both templates' care bits lie on the first template's side.
+    function automatic void draw_contests(int width, int lines, int start, int count);
+        for (int y = 0; y < lines; y++)
+            for (int x = 0; x < width; x++)
+                image[y][x] = 1'b0;
+        for (int index = start; index < start + count; index++) begin
+            contest_t contest;
+            int shared;
+            int moved;
+            int first_extra;
+            int second_extra;
+            contest = contests[index];
+            shared = conflicts(contest.first, contest.second);
+            moved = shared > contest.second_count ? shared - contest.second_count : 0;
+            first_extra = contest.first_count - moved;
+            second_extra = contest.second_count - (shared - moved);
+            for (int position = 0; position < 81; position++) begin
+                bit first_care;
+                bit second_care;
+                bit first_value;
+                bit second_value;
+                bit value;
+                first_care = care_at[contest.first][position];
+                second_care = care_at[contest.second][position];
+                first_value = value_at[contest.first][position];
+                second_value = value_at[contest.second][position];
+                value = second_care && !first_care ? second_value : first_value;
+                if (first_care && second_care && first_value != second_value) begin
+                    if (moved > 0) begin
+                        value = second_value;
+                        moved--;
+                    end
+                end else if (first_care && !second_care && first_extra > 0) begin
+                    value = !first_value;
+                    first_extra--;
+                end else if (second_care && !first_care && second_extra > 0) begin
+                    value = !second_value;
+                    second_extra--;
+                end
+                image[contest.y + position / 9 - 4][contest.x + position % 9 - 4] = value;
+            end
+        end
+
+        // check each window, and that its two templates give different codes
+        for (int index = start; index < start + count; index++) begin
+            contest_t contest;
+            int center;
+            contest = contests[index];
+            center = int'(image[contest.y][contest.x]);
+            if (mismatches(contest.first, contest.x, contest.y) != contest.first_count
+                    || mismatches(contest.second, contest.x, contest.y) != contest.second_count)
+                error($sformatf("pixel (%0d, %0d): templates %0d and %0d have %0d and %0d mismatches, %0d and %0d drawn",
+                                contest.x, contest.y, contest.first, contest.second,
+                                mismatches(contest.first, contest.x, contest.y),
+                                mismatches(contest.second, contest.x, contest.y),
+                                contest.first_count, contest.second_count));
+            if (pulse_model[64 * center + contest.first] == pulse_model[64 * center + contest.second])
+                error($sformatf("pixel (%0d, %0d): templates %0d and %0d have the same code", contest.x, contest.y,
+                                contest.first, contest.second));
+        end
+    endfunction
+
     // Expected outputs by cycle
     typedef struct packed {
         logic        line_start;
@@ -468,6 +580,7 @@
     localparam logic [3:0] STEP_DRAIN = 4'd7;
     localparam logic [3:0] STEP_NOTE = 4'd8;
     localparam logic [3:0] STEP_DOTS = 4'd9;
+    localparam logic [3:0] STEP_CONTESTS = 4'd10;
 
     typedef struct packed {
         logic [3:0]  kind;
@@ -531,6 +644,7 @@
                 STEP_DRAIN: drain();
                 STEP_NOTE: $display("%s", notes[step.first]);
                 STEP_DOTS: draw_dots(int'(step.first), int'(step.second));
+                STEP_CONTESTS: draw_contests(int'(step.first), int'(step.second), int'(step.third), int'(step.fourth));
                 default: error($sformatf("unknown step %0d", step.kind));
             endcase
         end
@@ -722,6 +836,133 @@
         page(96, 64, 20);
     endfunction
 
+    // The matcher picks the winner in a tree of contests between two candidates, over the members of
+    // each group of eight (stage 2) and then over the groups (stage 3). Contests 0 to 3 are between
+    // slots 2c and 2c + 1, contests 4 and 5 between slot pairs, and contest 6 between the two halves.
+    // A contest takes a page of its own, with only its two closest templates enabled.
+    function automatic void plan_contest(int stage, int group, int contest);
+        int pairs [0:3][0:1] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{1, 3}};
+        int size;
+        int low;
+        int span;
+        int base;
+        int first;
+        int second;
+        int least;
+        int drawn;
+        int drawn_first;
+        int drawn_second;
+        int chosen;
+        int tie;
+        int tolerance;
+        int start;
+        int width;
+        string place;
+        string counts;
+        logic [63:0] enables;
+        contest_t window;
+
+        size = contest < 4 ? 1 : contest < 6 ? 2 : 4;
+        low = contest < 4 ? 2 * contest : contest < 6 ? 4 * (contest - 4) : 0;
+        span = stage == 2 ? 1 : 8;
+        base = stage == 2 ? 8 * group : 0;
+        place = stage == 2 ? $sformatf("stage 2, group %0d, member", group) : "stage 3, group";
+        if (size == 1)
+            place = $sformatf("%s %0d against %0d", place, low, low + 1);
+        else
+            place = $sformatf("%ss %0d to %0d against %0d to %0d", place, low, low + size - 1, low + size,
+                              low + 2 * size - 1);
+
+        // The closest pair across the contest decides whether both sides can match at all: each
+        // opposite care bit is a mismatch of one of them, and a tolerance of 3 allows 6 together.
+        // The pair that is drawn must also have three care bits of its own on each side.
+        least = 99;
+        drawn = 99;
+        for (int left = base + span * low; left < base + span * (low + size); left++)
+            for (int right = base + span * (low + size); right < base + span * (low + 2 * size); right++) begin
+                if (conflicts(left, right) < least) begin
+                    least = conflicts(left, right);
+                    first = left;
+                    second = right;
+                end
+                if (conflicts(left, right) < drawn && alone(left, right) >= 3 && alone(right, left) >= 3) begin
+                    drawn = conflicts(left, right);
+                    drawn_first = left;
+                    drawn_second = right;
+                end
+            end
+        if (least > 6) begin
+            note($sformatf("%s: never two matches, the closest templates %0d and %0d having %0d opposite care bits",
+                           place, first, second, least));
+            return;
+        end
+        if (drawn > 6) begin
+            error($sformatf("%s: templates %0d and %0d can match together, but no pair can be drawn", place, first,
+                            second));
+            return;
+        end
+
+        // The first two count pairs that the opposite care bits allow, in both orders, and a tie
+        window.y = 4;
+        window.first = drawn_first;
+        window.second = drawn_second;
+        start = contests.size();
+        chosen = 0;
+        tolerance = 0;
+        counts = "";
+        for (int pair = 0; pair < 4; pair++)
+            if (chosen < 2 && pairs[pair][0] + pairs[pair][1] >= drawn) begin
+                for (int order = 0; order < 2; order++) begin
+                    window.first_count = pairs[pair][order];
+                    window.second_count = pairs[pair][1 - order];
+                    for (int parity = 0; parity < 2; parity++) begin
+                        window.x = 4 + 9 * (contests.size() - start);
+                        contests.push_back(window);
+                    end
+                    counts = {counts, $sformatf(" %0d/%0d", window.first_count, window.second_count)};
+                end
+                tolerance = pairs[pair][1] > tolerance ? pairs[pair][1] : tolerance;
+                chosen++;
+            end
+        tie = (drawn + 1) / 2;
+        window.first_count = tie;
+        window.second_count = tie;
+        for (int parity = 0; parity < 2; parity++) begin
+            window.x = 4 + 9 * (contests.size() - start);
+            contests.push_back(window);
+        end
+        counts = {counts, $sformatf(" %0d/%0d", tie, tie)};
+        tolerance = tie > tolerance ? tie : tolerance;
+
+        enables = '0;
+        enables[drawn_first] = 1'b1;
+        enables[drawn_second] = 1'b1;
+        write(TEMPLATE_ENABLE_0, enables[31:0]);
+        write(TEMPLATE_ENABLE_1, enables[63:32]);
+        write(TOLERANCE, 32'(tolerance));
+        add(STEP_END_WRITES);
+        width = (9 * (contests.size() - start) + 7) / 8 * 8;
+        note($sformatf("%s: templates %0d and %0d, %0d opposite care bits, tolerance %0d, mismatches%s, each on an even and an odd column",
+                       place, drawn_first, drawn_second, drawn, tolerance, counts));
+        add(STEP_CONTESTS, width, 9, start, contests.size() - start);
+        page(width, width / 2 + 16, 9);
+    endfunction
+
+    // Two templates that match one pixel with different mismatch counts and codes, in every contest of
+    // the matcher where that can happen, and the contests where it cannot
+    function automatic void plan_priority();
+        add(STEP_RESET, 3);
+        add(STEP_IDLE, 2);
+        write(NO_MATCH_CODE, 32'h0000_C35A);
+        add(STEP_END_WRITES);
+        write_pulse_table(101);
+        for (int group = 0; group < 8; group++)
+            for (int contest = 0; contest < 7; contest++)
+                plan_contest(2, group, contest);
+        for (int contest = 0; contest < 7; contest++)
+            plan_contest(3, 0, contest);
+    endfunction
+
     // Watchdog
     initial begin
         #(WATCHDOG_NS);
@@ -748,6 +989,7 @@
             "resets": plan_resets();
             "widths": plan_widths();
             "isolated": plan_isolated();
+            "priority": plan_priority();
             default: error($sformatf("unknown test %s", test_name));
         endcase
         execute();
