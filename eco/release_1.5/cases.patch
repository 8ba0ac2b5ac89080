--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -928,10 +928,176 @@
     print(f"{name}: {len(found)} kinds of pixel for the isolated-dot rule, by plane and parity")
 
 
+# Release 1.5: mismatch counts
+
+COUNT_WIDTH = 384
+COUNT_SLOTS = (COUNT_WIDTH - 8) // 9 + 1
+
+
+def count_groups(number):
+    """Care bits of template number in threes, in the order in which the window lists them (rows from
+    the top, then columns from the left), as the pixel function counts them."""
+    size = len(model.template(number))
+    return [list(range(start, min(start + 3, size))) for start in range(0, size, 3)]
+
+
+def window_counts(window, enabled):
+    return {number: sum(window[(dx, dy)] != value for dx, dy, value in model.template(number)) for number in enabled}
+
+
+def winner(counts, tolerance):
+    hits = [(count, number) for number, count in counts.items() if count <= tolerance]
+    return min(hits)[1] if hits else None
+
+
+def pair_window(rng, number, flips, enabled):
+    """A 9 x 9 window on template number with the care bits flips wrong, on which a count of that
+    template two short would change the winner at a tolerance of 3, or None."""
+    care = model.template(number)
+    for _ in range(200):
+        window = {(dx, dy): int(rng.integers(0, 2)) for dy in range(-4, 5) for dx in range(-4, 5)}
+        for index, (dx, dy, value) in enumerate(care):
+            window[(dx, dy)] = value ^ (index in flips)
+        counts = window_counts(window, enabled)
+        short = dict(counts)
+        short[number] -= 2
+        if winner(counts, 3) != winner(short, 3):
+            return window
+    return None
+
+
+def near_tie_window(rng, first, second, enabled):
+    """A 9 x 9 window on which template second wins by one mismatch over the lower template first,
+    at a tolerance of 3, with the smallest count that the two templates allow, or None where they
+    disagree on more than five care bits."""
+    cares = {number: {(dx, dy): value for dx, dy, value in model.template(number)} for number in enabled}
+    disagree = [place for place, value in cares[first].items() if cares[second].get(place, value) != value]
+    alone = [place for place in cares[second] if place not in cares[first]]
+    for count in (0, 1, 2):
+        # x places where the two disagree take first's value, y of second's own places are wrong
+        x, y = len(disagree) - count - 1, 2 * count + 1 - len(disagree)
+        if x < 0 or y < 0 or y > len(alone):
+            continue
+        for _ in range(50):
+            window = {(dx, dy): int(rng.integers(0, 2)) for dy in range(-4, 5) for dx in range(-4, 5)}
+            window.update(cares[first])
+            window.update(cares[second])
+            for index in rng.permutation(len(disagree))[:x]:
+                window[disagree[index]] = cares[first][disagree[index]]
+            for index in rng.permutation(len(alone))[:y]:
+                window[alone[index]] ^= 1
+            counts = window_counts(window, enabled)
+            if counts[second] == count and counts[first] == count + 1 and winner(counts, 3) == second:
+                return window
+    return None
+
+
+def disagreement(first, second):
+    cares = {(dx, dy): value for dx, dy, value in model.template(second)}
+    return sum(1 for dx, dy, value in model.template(first) if cares.get((dx, dy), value) != value)
+
+
+def stamp(image, slot, window):
+    """Draw window as the 9 x 9 square of slot, row after row of COUNT_SLOTS squares."""
+    row, column = 4 + 9 * (slot // COUNT_SLOTS), 4 + 9 * (slot % COUNT_SLOTS)
+    for (dx, dy), value in window.items():
+        image[row + dy, column + dx] = value
+
+
+def case_counts(program, rng):
+    templates = program.templates
+    width = COUNT_WIDTH
+    configuration = Configuration(width, shortest_period(width), 9)
+    for plane in range(4):
+        values = [int(value) for value in rng.permutation(256)]
+        configuration.pulse(plane, values[:128])
+        configuration.plane(plane, model.NO_MATCH_CODE, values[128] | values[129] << 8)
+    program.step("configure")
+    program.beats(configuration.packet())
+    program.quiet()
+    program.check()
+
+    def page(windows, enables):
+        """One page of the windows of each plane, each window twice, from an even and an odd pixel."""
+        rows = max(-(-2 * len(planes) // COUNT_SLOTS) for planes in windows)
+        images = np.zeros((4, 9 * rows, width), dtype=np.uint8)
+        for plane in range(4):
+            for index, window in enumerate(windows[plane]):
+                stamp(images[plane], 2 * index, window)
+                stamp(images[plane], 2 * index + 1, window)
+            bits = sum(1 << number for number in enables[plane])
+            program.beats(model.packet_beats(model.PLANE_BASE[plane], [bits & 0xFFFFFFFF, bits >> 32, 3],
+                                             last_at="end"))
+        program.beats(model.packet_beats(model.PAGE_LINES, [9 * rows], last_at="end"))
+        program.beats(model.page_beats(images))
+
+    # Two wrong care bits in each of two threes, four in all, each pair of either the first two of a
+    # three or its last two: a sum of two that a three's adder loses brings the count within the
+    # tolerance of 3. Four templates of unlike edges are enabled in each plane.
+    program.step("two wrong care bits in a three, in every three of every template, at a tolerance of 3")
+    pairs, made = 0, 0
+    for number in range(16):
+        windows, enables = [], []
+        for plane in range(4):
+            enabled = [16 * offset + (number + 4 * offset + 5 * plane) % 16 for offset in range(4)]
+            enables.append(enabled)
+            windows.append([])
+            for template_number in enabled:
+                flips = [group[0:2] for group in count_groups(template_number) if len(group) >= 2]
+                flips += [group[1:3] for group in count_groups(template_number) if len(group) == 3]
+                pairs += len(flips)
+                for first, second in zip(flips[0::2], flips[1::2] + flips[:1]):
+                    if set(first) & set(second):
+                        second = flips[(flips.index(second) + 1) % len(flips)]
+                    window = pair_window(rng, template_number, set(first) | set(second), enabled)
+                    if window is None:
+                        raise SystemExit(f"counts: no window for template {template_number}, bits {first}, {second}")
+                    windows[plane].append(window)
+                    made += 1
+        page(windows, enables)
+
+    # A template that wins by one mismatch over a lower template of its eight.
+    program.step("a template winning by one mismatch over a lower one of its eight, at a tolerance of 3")
+    ties, wanted = 0, 0
+    for group_page in range(templates // 8):
+        windows, enables = [], []
+        for plane in range(4):
+            group = 8 * ((group_page + 3 * plane) % (templates // 8))
+            enabled = list(range(group, group + 8))
+            enables.append(enabled)
+            windows.append([])
+            for first in enabled:
+                for second in enabled[enabled.index(first) + 1:]:
+                    if disagreement(first, second) > 5:
+                        continue
+                    wanted += 1
+                    window = near_tie_window(rng, first, second, enabled)
+                    if window is not None:
+                        windows[plane].append(window)
+                        ties += 1
+        page(windows, enables)
+    program.quiet()
+    program.check()
+    if ties < wanted:
+        raise SystemExit(f"counts: only {ties} of {wanted} near ties drawn")
+    print(f"counts: {made} windows for {pairs} pairs of wrong care bits in a three, and {ties} pairs of templates "
+          f"won by one mismatch (every pair of eight that disagrees on five care bits or fewer), each from an even and an odd pixel")
+    return {}
+
+
+def case_isolated_counts(program, rng):
+    """Release 1.3's case isolated as it is, then the mismatch counts: the bench takes at most twelve
+    runs, so the two share one."""
+    facts = case_isolated(program, np.random.default_rng(sum(map(ord, "isolated"))))
+    case_counts(program, rng)
+    return facts
+
+
 CASES = dict(workload=case_workload, config=case_config, framing=case_framing, packets=case_packets,
              collisions=case_collisions, codes=case_codes, templates=case_templates, widest=case_widest, resets=case_resets, sweep=case_sweep,
-             isolated=case_isolated)
+             isolated=case_isolated, isolated_counts=case_isolated_counts)
 RELEASE_13_CASES = {"isolated"}
+RELEASE_15_CASES = {"isolated_counts"}
 
 
 # Model runs
@@ -1075,6 +1241,9 @@
     if name in RELEASE_13_CASES:
         header = (f"// Generated by model/generate_cases.py with eco/release_1.3/model.patch, TEMPLATES = {templates}; "
                   f"do not edit")
+    if name in RELEASE_15_CASES:
+        header = (f"// Generated by model/generate_cases.py with eco/release_1.3/model.patch and "
+                  f"eco/release_1.5/cases.patch, TEMPLATES = {templates}; do not edit")
     stimulus = encode(program, checks, limit_ns)
     if max(len(stimulus), len(expected)) > BENCH_WORDS:
         raise SystemExit(f"{name}: {max(len(stimulus), len(expected))} words do not fit the bench's memories")
