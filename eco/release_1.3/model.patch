--- a/model/eet_model.py
+++ b/model/eet_model.py
@@ -28,10 +28,12 @@
 TOLERANCE = 0x02
 NO_MATCH_CODE = 0x03
 PULSE_TABLE = 0x20
+ISOLATED_DOT = 1 << 16
+FULL_PIXEL = 0x10
 
 GLOBAL_MASKS = {LINE_WIDTH: 0x3FFF, LINE_PERIOD: 0xFFFF, PAGE_LINES: 0xFFFF,
                 TRAP_BASE: 0x1F0F, TRAP_BASE + 1: 0x1F0F, TRAP_BASE + 2: 0x1F0F}
-PLANE_MASKS = {TEMPLATE_ENABLE_0: 0xFFFFFFFF, TEMPLATE_ENABLE_1: 0xFFFFFFFF, TOLERANCE: 0x3, NO_MATCH_CODE: 0xFFFF}
+PLANE_MASKS = {TEMPLATE_ENABLE_0: 0xFFFFFFFF, TEMPLATE_ENABLE_1: 0xFFFFFFFF, TOLERANCE: 0x3, NO_MATCH_CODE: 0x1FFFF}
 RESET_VALUES = {LINE_WIDTH: 10240, LINE_PERIOD: 5136, PAGE_LINES: 13200}
 PLANE_RESET_VALUES = {NO_MATCH_CODE: 0x1000}
 
@@ -168,6 +170,11 @@
     unmatched = np.where(center == 1, plane.no_match >> 8 & 0xFF, plane.no_match & 0xFF)
     codes = np.where(edge, matched, unmatched).astype(np.int16)
     density = sum(shifted(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
+
+    # isolated dots print as full pixels
+    if plane.no_match & ISOLATED_DOT:
+        codes = np.where((center == 1) & (density == 1), codes | FULL_PIXEL, codes).astype(np.int16)
+
     entries = np.where(edge, 64 * center + best_class, -1 - center)
     return codes, edge, center, density, entries, np.where(edge, best_count, -1)
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -2,6 +2,7 @@
 # Directed cases for the top-level testbench
 
 import argparse
+import dataclasses
 import math
 import sys
 from pathlib import Path
@@ -763,8 +764,174 @@
     return dict(every_entry=True)
 
 
+# Release 1.3: isolated dots
+
+def draw_edge_dot(image, x, y, number):
+    """A dot at (x, y) on the set care bits of template number, alone in its 3x3 neighbourhood."""
+    for dx, dy, value in model.template(number):
+        if value and max(abs(dx), abs(dy)) > 1:
+            image[y + dy, x + dx] = 1
+    image[y, x] = 1
+
+
+def draw_stripe(image, x, y):
+    """Columns x + 1 to x + 4 of rows y - 4 to y + 4, on which template 0 matches (x, y) exactly."""
+    image[y - 4:y + 5, x + 1:x + 5] = 1
+
+
+def dot_page(lines, width, narrow, wide):
+    """Per plane, dots on templates with narrow and wide entries, lone dots, and dots with one neighbour,
+    at even and odd columns."""
+    images = np.zeros((4, lines, width), dtype=np.uint8)
+    for plane in range(4):
+        image = images[plane]
+        first, second = narrow[plane]
+        draw_edge_dot(image, 5, 5, first)
+        draw_edge_dot(image, 16, 5, first)
+        draw_edge_dot(image, 25, 5, second)
+        draw_edge_dot(image, 36, 5, second)
+        image[5, 45] = image[5, 56] = 1
+        draw_edge_dot(image, 65, 5, wide[plane])
+        image[5, 76:78] = 1
+        image[5, 86] = image[6, 87] = 1
+        image[5:7, 96] = 1
+        draw_edge_dot(image, 106 + plane % 2, 5, second)
+        image[15, 5 + 10 * plane + plane % 2] = 1
+        draw_edge_dot(image, 50 + 10 * plane, 15, first)
+        image[15, 95:97] = image[16, 106 + plane] = 1
+    return images
+
+
+def trap_page(lines, width, narrow):
+    """Lone dots and dots on templates under the edges of darker planes, and a lone dot under none."""
+    images = np.zeros((4, lines, width), dtype=np.uint8)
+    cyan, magenta, yellow, black = images
+    for x, y in ((10, 5), (31, 5), (50, 15)):
+        draw_stripe(black, x, y)
+        cyan[y, x] = magenta[y, x] = yellow[y, x] = 1
+    for x, y in ((70, 5), (91, 5)):
+        draw_stripe(cyan, x, y)
+        magenta[y, x] = yellow[y, x] = 1
+    for x, y in ((110, 5), (71, 15)):
+        draw_stripe(magenta, x, y)
+        yellow[y, x] = 1
+    for plane, (x, y) in zip((model.CYAN, model.MAGENTA, model.YELLOW), ((30, 15), (91, 15), (111, 15))):
+        draw_stripe(black, x, y)
+        draw_edge_dot(images[plane], x, y, narrow[plane][0])
+    cyan[5, 121] = 1
+    return images
+
+
+def case_isolated(program, rng):
+    width, lines = 128, 20
+    period = shortest_period(width)
+    narrow = ((17, 48), (19, 52), (21, 56), (23, 60))
+    wide = (25, 27, 29, 31)
+    dots = (0x43, 0x27, 0xA5, 0x0C)
+    increments = (5, 4, 9)
+    configuration = Configuration(width, period, lines)
+    codes = []
+    for plane in range(4):
+        table = [(37 * entry + 11 * plane + 5) & 0xEF for entry in range(128)]
+        table[64 + wide[plane]] |= model.FULL_PIXEL
+        configuration.pulse(plane, table)
+        configuration.enables(plane, 1 | 1 << wide[plane] | sum(1 << number for number in narrow[plane]))
+        configuration.plane(plane, model.TOLERANCE, 3)
+        codes.append(dots[plane] << 8 | (0x21 + 0x32 * plane) & 0xEF)
+
+    def no_match(planes):
+        for plane in range(4):
+            word = 0xFFFE_0000 | codes[plane] | (model.ISOLATED_DOT if plane in planes else 0)
+            program.beats(model.packet_beats(model.PLANE_BASE[plane] + model.NO_MATCH_CODE, [word], last_at="end"))
+
+    program.step("configure with ISOLATED_DOT clear and the unused bits above it set, and print")
+    for plane in range(4):
+        configuration.plane(plane, model.NO_MATCH_CODE, 0xFFFE_0000 | codes[plane])
+    program.beats(configuration.packet())
+    images = dot_page(lines, width, narrow, wide)
+    program.beats(model.page_beats(images))
+    program.quiet()
+    program.check()
+
+    program.step("the same page twice, with ISOLATED_DOT set in every plane between the two")
+    program.beats(model.page_beats(images))
+    no_match(range(4))
+    program.beats(model.page_beats(images))
+    program.quiet()
+    program.check()
+
+    program.step("ISOLATED_DOT in cyan and yellow only")
+    no_match((model.CYAN, model.YELLOW))
+    program.beats(model.page_beats(images))
+    program.quiet()
+    program.check()
+
+    program.step("trapping at a threshold of 1 under darker edges, ISOLATED_DOT set in every plane")
+    no_match(range(4))
+    traps = [increment << 8 | 1 for increment in increments]
+    program.beats(model.packet_beats(model.TRAP_BASE, traps, last_at="end"))
+    images = trap_page(lines, width, narrow)
+    program.beats(model.page_beats(images))
+    program.quiet()
+    program.check()
+
+    program.step("the same trapping with ISOLATED_DOT clear")
+    no_match(())
+    program.beats(model.page_beats(images))
+    program.quiet()
+    program.check()
+    return dict(isolated=True)
+
+
+def without_rule(setting):
+    planes = tuple(dataclasses.replace(plane, no_match=plane.no_match & ~model.ISOLATED_DOT) for plane in setting.planes)
+    return dataclasses.replace(setting, planes=planes)
+
+
+def isolated_facts(name, pages, templates):
+    """Refuse a case that misses a kind of pixel that the isolated-dot rule changes or keeps."""
+    wanted = {("edge dot", plane, parity) for plane in range(4) for parity in range(2)}
+    wanted |= {("no-match dot", plane, parity) for plane in range(4) for parity in range(2)}
+    wanted |= {(kind, plane) for kind in ("wide dot", "neighbour", "white", "rule clear") for plane in range(4)}
+    wanted |= {("trapped dot", plane) for plane in range(3)}
+    found = set()
+    for page in pages:
+        setting = page.setting
+        new = model.page_codes(page.images, setting, templates)[0]
+        old = model.page_codes(page.images, without_rule(setting), templates)[0]
+        for plane in range(4):
+            ruled, edge, center, density, _, _ = model.plane_function(page.images[plane], setting.planes[plane], templates)
+            dot = (center == 1) & (density == 1)
+            changed = new[plane] != old[plane]
+            if not setting.planes[plane].no_match & model.ISOLATED_DOT:
+                if dot.any():
+                    found.add(("rule clear", plane))
+                continue
+            for parity in range(2):
+                if (dot & edge & changed)[:, parity::2].any():
+                    found.add(("edge dot", plane, parity))
+                if (dot & ~edge & changed)[:, parity::2].any():
+                    found.add(("no-match dot", plane, parity))
+            if (dot & edge & ~changed).any():
+                found.add(("wide dot", plane))
+            if ((center == 1) & (density == 2)).any():
+                found.add(("neighbour", plane))
+            if ((center == 0) & (density == 1)).any():
+                found.add(("white", plane))
+            if plane < 3:
+                increment = setting.trap[plane] >> 8 & 0x1F
+                trapped = dot & changed & (new[plane] != ruled) & ((ruled & 0x1F) + increment < 31)
+                if trapped.any():
+                    found.add(("trapped dot", plane))
+    if wanted - found:
+        raise SystemExit(f"{name}: no pixel of {sorted(wanted - found)}")
+    print(f"{name}: {len(found)} kinds of pixel for the isolated-dot rule, by plane and parity")
+
+
 CASES = dict(workload=case_workload, config=case_config, framing=case_framing, packets=case_packets,
-             collisions=case_collisions, codes=case_codes, templates=case_templates, widest=case_widest, resets=case_resets, sweep=case_sweep)
+             collisions=case_collisions, codes=case_codes, templates=case_templates, widest=case_widest, resets=case_resets, sweep=case_sweep,
+             isolated=case_isolated)
+RELEASE_13_CASES = {"isolated"}
 
 
 # Model runs
@@ -894,6 +1061,8 @@
                              f"pixel are not reached, such as {sorted(wanted - found)[:4]}")
         print(f"{name}: every pulse table entry reached in every plane by even and odd pixels, with mismatch "
               f"counts {sorted({count for *_, count in entries if count >= 0})}")
+    if "isolated" in facts:
+        isolated_facts(name, pages, templates)
     if "last_line" in facts:
         images, first, second, row = facts["last_line"]
         old = model.page_codes(images, model_setting(first, templates), templates)[0]
@@ -903,6 +1072,9 @@
 
     limit_ns = 1.5 * estimate_ns(program, pages) + 50_000
     header = f"// Generated by model/generate_cases.py with TEMPLATES = {templates}; do not edit"
+    if name in RELEASE_13_CASES:
+        header = (f"// Generated by model/generate_cases.py with eco/release_1.3/model.patch, TEMPLATES = {templates}; "
+                  f"do not edit")
     stimulus = encode(program, checks, limit_ns)
     if max(len(stimulus), len(expected)) > BENCH_WORDS:
         raise SystemExit(f"{name}: {max(len(stimulus), len(expected))} words do not fit the bench's memories")
