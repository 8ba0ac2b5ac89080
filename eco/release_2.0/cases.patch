--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -927,11 +927,104 @@
         raise SystemExit(f"{name}: no pixel of {sorted(wanted - found)}")
     print(f"{name}: {len(found)} kinds of pixel for the isolated-dot rule, by plane and parity")
 
+# Release 2.0: the wide-format derivative
+
+WIDEST = 16376
+BANK_WORDS = 1024
+# Nine lines put page data in the second SRAM's words at every age that the window reads.
+WIDEST_LINES = 9
+
+
+def boundary_images(rng, lines, width):
+    """Page images whose groups 1,023 and 1,024, the last word of the first line store SRAM and the
+    first of the second, differ in every line of every plane."""
+    images = page_images(rng, lines, width, shapes=60)
+    left = 8 * (BANK_WORDS - 1)
+    images[:, :, left:left + 8] = rng.integers(0, 2, (4, lines, 8))
+    images[:, :, left + 8:left + 16] = 1 - images[:, :, left:left + 8]
+    return images
+
+
+def case_wide(program, rng):
+    period = shortest_period(WIDEST)
+    configuration = random_configuration(rng, WIDEST, period, 2, program.templates, noise=False)
+
+    for width, text in ((1 << 14, "16,384, written as 0x4000, which the 14-bit field holds as 0"),
+                        (WIDEST + 4, "16,380, not a multiple of 8")):
+        program.step(f"full packet with a line width of {text}, then a page")
+        illegal = configuration.copy()
+        illegal.words[model.LINE_WIDTH] = width
+        program.beats(illegal.packet())
+        program.beats(model.page_beats(page_images(rng, 1, 64)))
+        program.quiet()
+        program.check()
+
+    # Each reset falls past the SRAM boundary: in line 1 of the first page, while reads and
+    # write-backs of the second SRAM are under way, and in line 0 of the second, with write-backs
+    # alone.
+    for which, name, width, line, group in ((CORE, "core", 10248, 1, 1030), (STREAM, "stream", WIDEST, 0, 1030)):
+        program.step(f"full packet with a line width of {width:,} at its shortest period")
+        legal = configuration.copy()
+        legal.words[model.LINE_WIDTH] = width
+        legal.words[model.LINE_PERIOD] = shortest_period(width)
+        legal.words[model.PAGE_LINES] = line + 1
+        program.beats(legal.packet())
+        program.quiet()
+        program.check()
+
+        program.step(f"{name} reset at group {group:,} of line {line}, the rest of the page offered at once")
+        beats = model.page_beats(boundary_images(rng, line + 1, width))
+        taken = line * width // 8 + group
+        program.beats(beats[:taken])
+        program.wait_page(line * shortest_period(width) + 4 * group + 2)
+        program.reset(which, 20.0)
+        program.beats(beats[taken:])
+        program.quiet()
+        program.check()
+
+    program.step(f"widest line at its shortest period, {WIDEST_LINES} lines across both line store SRAMs")
+    last = configuration.copy()
+    last.words[model.PAGE_LINES] = WIDEST_LINES
+    images = boundary_images(rng, WIDEST_LINES, WIDEST)
+    program.beats(last.packet())
+    program.beats(model.page_beats(images))
+    program.quiet()
+    program.check()
+    return dict(wide=images)
+
+
+def wide_facts(name, pages, checks, images):
+    """Refuse the case unless the illegal widths leave the configuration invalid with its error, the
+    legal ones make it valid and start the pages planned, and the last page keeps the second SRAM's
+    words busy in every line."""
+    shapes = [(page.setting.width, page.setting.lines, page.cut_by_reset) for page in pages]
+    if shapes != [(10248, 2, True), (WIDEST, 1, True), (WIDEST, WIDEST_LINES, False)]:
+        raise SystemExit(f"{name}: pages {shapes} are not those planned")
+    if any(check["valid"] or not check["config_error"] for check in checks[:2]):
+        raise SystemExit(f"{name}: an illegal line width left a valid configuration or no error")
+    if not (checks[2]["valid"] and checks[4]["valid"]):
+        raise SystemExit(f"{name}: a legal line width left the configuration invalid")
+    if not np.array_equal(pages[-1].images, images):
+        raise SystemExit(f"{name}: the last page is not the one with the boundary pattern")
+    left = 8 * (BANK_WORDS - 1)
+    if (images[:, :, left:left + 8] == images[:, :, left + 8:left + 16]).all(axis=2).any():
+        raise SystemExit(f"{name}: some line has the same pixels on both sides of the SRAM boundary")
+
+    # Each of the eight pixels of a group must show both colours in the second SRAM in every line,
+    # and change from each line to the next, so that every bit of its words reaches some window.
+    second = images[:, :, 8 * BANK_WORDS:].reshape(4, WIDEST_LINES, -1, 8)
+    if not (second.min(axis=2) != second.max(axis=2)).all():
+        raise SystemExit(f"{name}: some pixel of the second SRAM's groups has one colour in a whole line")
+    if not (second[:, 1:] != second[:, :-1]).any(axis=2).all():
+        raise SystemExit(f"{name}: some pixel of the second SRAM's groups is the same in two lines in a row")
+    print(f"{name}: illegal widths refused, pages of {sorted({width for width, _, _ in shapes})} pixels")
+
 
 CASES = dict(workload=case_workload, config=case_config, framing=case_framing, packets=case_packets,
              collisions=case_collisions, codes=case_codes, templates=case_templates, widest=case_widest, resets=case_resets, sweep=case_sweep,
-             isolated=case_isolated)
+             isolated=case_isolated, wide=case_wide)
 RELEASE_13_CASES = {"isolated"}
+RELEASE_20_CASES = {"wide"}
 
 
 # Model runs
@@ -1063,6 +1156,8 @@
               f"counts {sorted({count for *_, count in entries if count >= 0})}")
     if "isolated" in facts:
         isolated_facts(name, pages, templates)
+    if "wide" in facts:
+        wide_facts(name, pages, checks, facts["wide"])
     if "last_line" in facts:
         images, first, second, row = facts["last_line"]
         old = model.page_codes(images, model_setting(first, templates), templates)[0]
@@ -1075,6 +1170,9 @@
     if name in RELEASE_13_CASES:
         header = (f"// Generated by model/generate_cases.py with eco/release_1.3/model.patch, TEMPLATES = {templates}; "
                   f"do not edit")
+    if name in RELEASE_20_CASES:
+        header = (f"// Generated by model/generate_cases.py with eco/release_2.0/cases.patch, TEMPLATES = {templates}; "
+                  f"do not edit")
     stimulus = encode(program, checks, limit_ns)
     if max(len(stimulus), len(expected)) > BENCH_WORDS:
         raise SystemExit(f"{name}: {max(len(stimulus), len(expected))} words do not fit the bench's memories")
