--- a/model/vcc_model.py
+++ b/model/vcc_model.py
@@ -87,7 +87,7 @@
 
 
 def id_value(lanes=LANES):
-    return 0x4C560200 | lanes
+    return 0x4C560300 | lanes
 
 
 def commit_errors(cfg, lanes=LANES):
@@ -411,12 +411,21 @@
 MASK64 = (1 << 64) - 1
 
 
-def classify(value, references, k, offset):
+def band(references, k, offset):
+    """(v3, v5, v8, m, lower, upper) of a site's ten reference values."""
     ordered = sorted(references)
     v3, v5, v8 = ordered[2], ordered[4], ordered[7]
     spread = (k * (v8 - v3)) >> 2
     lower = max(v5 - spread - offset, 0)
     upper = min(v5 + spread + offset, 65535)
+    return v3, v5, v8, spread, lower, upper
+
+
+def classify(value, references, k, offset):
+    """Class of a site whose value and references are all valid."""
+    if value == 0:
+        return CLASS_UNCLASSIFIED
+    _v3, _v5, _v8, _spread, lower, upper = band(references, k, offset)
     if value < lower:
         return CLASS_OPEN
     if value > upper:
@@ -636,6 +645,10 @@
             refs += [reference(r - R, c), reference(r - 2 * R, c)]
             if own is None or any(ref is None for ref in refs):
                 klass = CLASS_UNCLASSIFIED
+            elif own.known and own.value == 0:
+                # A zero site is unclassified whatever its references, so
+                # references from unknown windows leave its class known
+                klass = CLASS_UNCLASSIFIED
             elif not own.known or not all(ref.known for ref in refs):
                 klass = None
             else:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1580,6 +1580,293 @@
     return case
 
 
+# Zero sites
+
+# Footprint on the window's centre column, five lines high, for sites closer
+# than three pixels
+COLUMN_MASK = sum(1 << (5 * i + 2) for i in range(5))
+
+
+def zero_config(**changes):
+    """Settings under which each site reads exactly the value written into its pixels.
+
+    Without a template every score is zero, so each site keeps its centre and
+    its lattice position. K and OFFSET keep their reset values, as in the
+    table of the Lampasas-VCC interface, Zero sites."""
+    cfg = base_config(gain=0, template_pos=0, template_neg=0, mask=0x000739C0, k=4, offset=64,
+                      report_all=0, sites=16, rows=8, repeat=2)
+    return cfg.copy(**changes)
+
+
+def value_grid(cfg, changes=None, level=1000):
+    grid = [[level] * cfg.sites for _ in range(cfg.rows)]
+    for (r, c), value in (changes or {}).items():
+        grid[r][c] = value
+    return grid
+
+
+def valued_image(rng, cfg, beats, grid):
+    """A frame on which site (r, c) reads grid[r][c].
+
+    Each value is spread evenly over the pixels that MASK selects, and every
+    pixel that no site reads is noise."""
+    assert cfg.gain == 0 and cfg.template_pos == cfg.template_neg == 0
+    width = 8 * beats
+    image = [bytearray(rng.randrange(256) for _ in range(width)) for _ in range(frame_lines(cfg))]
+    taps = [(i, j) for i in range(5) for j in range(5) if cfg.mask >> (5 * i + j) & 1]
+    blank = [_whole_line(bytes(width))] * len(image)
+    taken = set()
+    for r in range(cfg.rows):
+        y = cfg.row_first + r * cfg.row_pitch
+        sites, _groups = vm.place_row(cfg, blank, y, LANES, peaks=[0] * cfg.sites)
+        for site in sites:
+            if not site.placed:
+                continue
+            value = grid[r][site.col]
+            if not taps:
+                assert value == 0, "valued_image: a site without MASK taps must read zero"
+                continue
+            share, rest = divmod(value, len(taps))
+            assert share + (rest > 0) <= 255, f"valued_image: {value} does not fit in {len(taps)} pixels"
+            x = site.position >> 6
+            for number, (i, j) in enumerate(taps):
+                pixel = (y - 2 + i, x - 2 + j)
+                assert pixel not in taken, f"valued_image: site ({r}, {site.col}) shares a pixel"
+                taken.add(pixel)
+                image[pixel[0]][pixel[1]] = share + (number < rest)
+
+    # The model must read back every value
+    lines = [_whole_line(bytes(pixels)) for pixels in image]
+    for r in range(cfg.rows):
+        sites, _groups = vm.place_row(cfg, lines, cfg.row_first + r * cfg.row_pitch, LANES)
+        for site in sites:
+            if site.placed and site.value != grid[r][site.col]:
+                raise AssertionError(f"valued_image: site ({r}, {site.col}) reads {site.value}, "
+                                     f"not {grid[r][site.col]}")
+    return [bytes(pixels) for pixels in image]
+
+
+def record_sites(beats):
+    """(class, value) by (row, column) from record beats, and the frame-end beat."""
+    sites = {}
+    end = None
+    for beat in beats:
+        if beat.last:
+            end = beat
+            continue
+        row, col, count = beat.data >> 55, (beat.data >> 47) & 0xFF, (beat.data >> 45) & 3
+        for slot in range(count):
+            field = (beat.data >> (15 * slot)) & 0x7FFF
+            sites[(row, col + slot)] = (field >> 13, field & 0x1FFF)
+    return sites, end
+
+
+def valued_frame(case, cfg, image):
+    """Commits cfg and sends a frame on it; returns the frame's sites and frame-end beat.
+
+    The first commit of a case goes to the disabled core, and later ones are
+    taken at the frame start, which the APB side waits for."""
+    later = case.core.cfg is not None
+    if later:
+        case.commit_next(cfg)
+    else:
+        case.commit_now(cfg)
+    start = len(case.items)
+    case.frame(image, poll=later)
+    return record_sites(case.items[start:])
+
+
+def check_frame(name, cfg, sites, end, classes, opens, shorts):
+    """Checks the model's beats of a frame against the outcomes that the case is built for.
+
+    classes gives (class, value) of some sites. A site that is neither an
+    open nor a short may be missing from the beats only with REPORT_ALL clear."""
+    assert end is not None and end.data & 0xFFFF_FFFF_0000 == (shorts << 32) | (opens << 16), \
+        f"{name}: frame-end beat {end.data:016x}, wanted {opens} opens and {shorts} shorts"
+    for site, wanted in classes.items():
+        got = sites.get(site)
+        if got is not None or cfg.report_all or wanted[0] in (vm.CLASS_OPEN, vm.CLASS_SHORT):
+            assert got == wanted, f"{name}: site {site} is {got}, wanted {wanted}"
+    if cfg.report_all:
+        assert len(sites) == cfg.rows * cfg.sites, f"{name}: {len(sites)} sites written"
+    else:
+        assert sum(1 for klass, _value in sites.values() if klass == vm.CLASS_OPEN) == opens
+        assert sum(1 for klass, _value in sites.values() if klass == vm.CLASS_SHORT) == shorts
+
+
+ZERO = (vm.CLASS_UNCLASSIFIED, 0)
+NORMAL = (vm.CLASS_NORMAL, 1000)
+
+
+def case_zero_lone_sites():
+    # Three zero sites apart in a field of 1000, each of them an open in
+    # release 1.2 and the frame's only flagged sites. The frame is sent with
+    # REPORT_ALL clear, then set, and the status read after each.
+    case = Case("zero_lone_sites")
+    rng = random.Random(1801)
+    cfg = zero_config(sites=14, rows=8)
+    zeros = [(4, 2), (5, 9), (6, 5)]
+    grid = value_grid(cfg, {site: 0 for site in zeros})
+    inner = {(r, c): NORMAL for r in range(4, 7) for c in range(1, 13)}
+    for report_all in (0, 1):
+        frame_cfg = cfg.copy(report_all=report_all)
+        sites, end = valued_frame(case, frame_cfg, valued_image(rng, frame_cfg, 15, grid))
+        check_frame(case.name, frame_cfg, sites, end, inner | {site: ZERO for site in zeros}, 0, 0)
+        if not report_all:
+            assert not sites, "zero_lone_sites: record beats without REPORT_ALL"
+        case.check_status()
+    return case
+
+
+def case_zero_blank_row():
+    # Row 5 is blank. Rows 4 and 6 see three zero references in every site,
+    # so that v3 = 0 and the band is 0 to 2064: 2065 is a short, and 1, 500,
+    # 2000 and 2064 are normal. Rows 7 and 9 take the blank row as a sister
+    # and keep their open and short.
+    case = Case("zero_blank_row")
+    rng = random.Random(1802)
+    cfg = zero_config(sites=14, rows=11)
+    blank = {(5, c): 0 for c in range(cfg.sites)}
+    live = {(4, 2): 2065, (4, 5): 2064, (4, 8): 1, (4, 11): 500,
+            (6, 3): 500, (6, 6): 2000, (6, 9): 2065, (6, 12): 1,
+            (7, 10): 500, (9, 4): 1500}
+    grid = value_grid(cfg, blank | live)
+    outcome = {site: ZERO for site in blank}
+    outcome |= {site: (vm.CLASS_NORMAL, value) for site, value in live.items()}
+    outcome[(4, 2)] = outcome[(6, 9)] = (vm.CLASS_SHORT, 2065)
+    outcome[(7, 10)] = (vm.CLASS_OPEN, 500)
+    outcome[(9, 4)] = (vm.CLASS_SHORT, 1500)
+    outcome |= {(r, c): NORMAL for r in (4, 6, 7, 8, 9) for c in range(1, 13) if (r, c) not in live}
+    for report_all in (0, 1):
+        frame_cfg = cfg.copy(report_all=report_all)
+        sites, end = valued_frame(case, frame_cfg, valued_image(rng, frame_cfg, 15, grid))
+        check_frame(case.name, frame_cfg, sites, end, outcome, 1, 3)
+        if not report_all:
+            assert not any(row == 5 for row, _col in sites), "zero_blank_row: the blank row wrote a beat"
+        case.check_status()
+    return case
+
+
+def case_zero_ref_thresholds():
+    # The interface's examples around row 5. At column 2 the references are
+    # 50 to 140 and the site of 200 is normal; at column 6 the 140 is a zero
+    # site and the 200 is a short. At column 10 seven references of 100 and
+    # three of 300 leave a site of 20 normal; at column 14 one 300 is a zero
+    # and the 20 is an open. Sites of 500 and 2000 stay an open and a short
+    # with one zero reference (columns 18 and 20) and without (23 and 21).
+    # Two of the references of 50 are opens of their own.
+    case = Case("zero_ref_thresholds")
+    rng = random.Random(1803)
+    cfg = zero_config(sites=26, rows=8)
+    changes = {}
+
+    def references(c, lattice, sisters):
+        places = [(4, c - 1), (4, c), (4, c + 1), (5, c - 1), (5, c + 1), (6, c - 1), (6, c), (6, c + 1)]
+        changes.update(zip(places + [(3, c), (1, c)], lattice + sisters))
+
+    references(2, [50, 60, 70, 80, 90, 100, 110, 140], [120, 130])
+    references(6, [50, 60, 70, 80, 90, 100, 110, 0], [120, 130])
+    references(10, [100] * 7 + [300], [300, 300])
+    references(14, [100] * 7 + [0], [300, 300])
+    changes |= {(5, 2): 200, (5, 6): 200, (5, 10): 20, (5, 14): 20}
+    changes |= {(4, 18): 500, (4, 19): 0, (6, 20): 2000, (6, 19): 0, (6, 23): 500, (4, 21): 2000}
+    grid = value_grid(cfg, changes)
+    zeros = [site for site, value in changes.items() if value == 0]
+    outcome = {site: ZERO for site in zeros}
+    outcome |= {(5, 2): (vm.CLASS_NORMAL, 200), (5, 6): (vm.CLASS_SHORT, 200),
+                (5, 10): (vm.CLASS_NORMAL, 20), (5, 14): (vm.CLASS_OPEN, 20),
+                (4, 18): (vm.CLASS_OPEN, 500), (6, 20): (vm.CLASS_SHORT, 2000),
+                (6, 23): (vm.CLASS_OPEN, 500), (4, 21): (vm.CLASS_SHORT, 2000),
+                (4, 1): (vm.CLASS_OPEN, 50), (4, 5): (vm.CLASS_OPEN, 50)}
+    for report_all in (0, 1):
+        frame_cfg = cfg.copy(report_all=report_all)
+        sites, end = valued_frame(case, frame_cfg, valued_image(rng, frame_cfg, 27, grid))
+        check_frame(case.name, frame_cfg, sites, end, outcome, 5, 3)
+        case.check_status()
+    return case
+
+
+def case_zero_edges_mask():
+    # Zero sites whose references are invalid as well: the first and last
+    # site of a row, rows 0 to 3 (below 2R), the last row, and a site next to
+    # the fill sites of a row whose line ends early. These read as in
+    # release 1.2. Then MASK = 0, which makes every site a zero site, on rows
+    # whose last two sites are fill sites.
+    case = Case("zero_edges_mask")
+    rng = random.Random(1804)
+    cfg = zero_config(sites=14, rows=8, row_pitch=5)
+    zeros = [(5, 0), (6, 13), (0, 6), (2, 9), (3, 4), (7, 7), (4, 11)]
+    grid = value_grid(cfg, {site: 0 for site in zeros} | {(5, 7): 500})
+    outcome = {site: ZERO for site in zeros}
+    outcome |= {(5, 7): (vm.CLASS_OPEN, 500), (4, 12): (vm.CLASS_UNCLASSIFIED, 0x1FFF)}
+    for report_all in (0, 1):
+        frame_cfg = cfg.copy(report_all=report_all)
+        image = valued_image(rng, frame_cfg, 15, grid)
+
+        # Row 4's placement line ends after twelve beats, so columns 12 and 13 are fill sites
+        short = frame_cfg.row_first + 4 * frame_cfg.row_pitch + 2
+        image[short] = image[short][:12 * 8]
+        sites, end = valued_frame(case, frame_cfg, image)
+        check_frame(case.name, frame_cfg, sites, end, outcome, 1, 0)
+        case.check_status()
+
+    masked = cfg.copy(mask=0)
+    for report_all in (0, 1):
+        frame_cfg = masked.copy(report_all=report_all)
+        image = valued_image(rng, frame_cfg, 12, value_grid(frame_cfg, level=0))
+        sites, end = valued_frame(case, frame_cfg, image)
+        fill = {(r, c): (vm.CLASS_UNCLASSIFIED, 0x1FFF) for r in range(frame_cfg.rows) for c in (12, 13)}
+        every = {(r, c): ZERO for r in range(frame_cfg.rows) for c in range(12)} | fill
+        check_frame(case.name, frame_cfg, sites, end, every, 0, 0)
+        if not report_all:
+            assert not sites, "zero_edges_mask: record beats at MASK = 0"
+        case.check_status()
+    return case
+
+
+def case_zero_beat_slots():
+    # A zero site next to a live open in one record beat, at each slot of the
+    # beat: at the least pitch, where most beats carry LANES sites, and at a
+    # pitch of four pixels, where they carry two. REPORT_ALL is clear, so
+    # each beat is written for its open alone.
+    case = Case("zero_beat_slots")
+    rng = random.Random(1805)
+    base = zero_config(sites=60, rows=8, row_pitch=5, mask=COLUMN_MASK)
+    for pitch in sorted({vm.min_step(LANES), 4 * ONE}):
+        cfg = base.copy(pitch=pitch)
+        beats = (cfg.origin + cfg.sites * cfg.pitch) // (8 * ONE) + 2
+        blank = [_whole_line(bytes(8 * beats))] * frame_lines(cfg)
+
+        # Record beats of rows 4 to 6, from the placement of the row below,
+        # without those that hold the first or last two sites
+        layout = {}
+        for r in range(4, 7):
+            _sites, groups = vm.place_row(cfg, blank, cfg.row_first + (r + 1) * cfg.row_pitch, LANES,
+                                          peaks=[0] * cfg.sites)
+            layout[r] = [[g - 1 for g in cols] for cols, _index in groups
+                         if all(2 <= g < cfg.sites - 2 for g in cols)]
+
+        # One beat for each slot of each size, on rows 4 to 6 in turn and three beats apart
+        sizes = sorted({len(cols) for cols in layout[5] if len(cols) >= 2})
+        pairs = [(size, slot) for size in sizes for slot in range(size)]
+        changes = {}
+        outcome = {}
+        written = set()
+        for index, (size, slot) in enumerate(pairs):
+            r = 4 + index % 3
+            cols = [cols for cols in layout[r] if len(cols) == size][1 + 3 * index]
+            zero, live_open = cols[slot], cols[(slot + 1) % size]
+            changes |= {(r, zero): 0, (r, live_open): 500}
+            outcome |= {(r, col): NORMAL for col in cols}
+            outcome |= {(r, zero): ZERO, (r, live_open): (vm.CLASS_OPEN, 500)}
+            written |= {(r, col) for col in cols}
+        sites, end = valued_frame(case, cfg, valued_image(rng, cfg, beats, value_grid(cfg, changes)))
+        check_frame(case.name, cfg, sites, end, outcome, len(pairs), 0)
+        assert set(sites) == written, f"zero_beat_slots: beats other than the {len(pairs)} of the opens"
+    case.check_status()
+    return case
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -86,7 +86,7 @@
     centre = sum(1 << (5 * i + j) for i in (1, 2, 3) for j in (1, 2, 3))
     assert cfg.mask == centre == 0x000739C0
     regs = vm.ApbRegisters(lanes)
-    assert regs.read(0x000) == {2: 0x4C560202, 3: 0x4C560203}[lanes]
+    assert regs.read(0x000) == {2: 0x4C560302, 3: 0x4C560303}[lanes]
     assert regs.read(0x010) == 0x00C0 and regs.read(0x014) == 0x0200 and regs.read(0x01C) == 64
 
 
@@ -203,9 +203,9 @@
     assert vm.classify(140 - 50 - 65, refs, 4, 64) == vm.CLASS_OPEN
     assert vm.classify(140 + 50 + 64, refs, 4, 64) == vm.CLASS_NORMAL
     assert vm.classify(140 + 50 + 65, refs, 4, 64) == vm.CLASS_SHORT
-    assert vm.classify(0, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
+    assert vm.classify(1, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
     assert vm.classify(6375, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
-    assert vm.classify(0, [0] * 10, 0, 0) == vm.CLASS_NORMAL
+    assert vm.classify(0, [0] * 10, 0, 0) == vm.CLASS_UNCLASSIFIED
 
 
 @test
@@ -270,6 +270,97 @@
     assert all(any(klass in (1, 2) for klass, _ in sites) for _row, _col, sites in flagged)
 
 
+# Zero sites
+
+@test
+def zero_site_table(lanes):
+    # The examples of the interface's table, at K = 4 and OFFSET = 64
+    k, offset = 4, 64
+    field = [1000] * 10
+    one_zero = [0] + [1000] * 9
+    three_zeros = [0] * 3 + [1000] * 7
+    assert vm.band(field, k, offset) == (1000, 1000, 1000, 0, 936, 1064)
+    assert vm.band(one_zero, k, offset) == (1000, 1000, 1000, 0, 936, 1064)
+    assert vm.classify(0, one_zero, k, offset) == vm.CLASS_UNCLASSIFIED
+
+    # A blank row beside the site
+    assert vm.band(three_zeros, k, offset) == (0, 1000, 1000, 1000, 0, 2064)
+    assert vm.classify(1, three_zeros, k, offset) == vm.CLASS_NORMAL
+    assert vm.classify(2064, three_zeros, k, offset) == vm.CLASS_NORMAL
+    assert vm.classify(2065, three_zeros, k, offset) == vm.CLASS_SHORT
+
+    # Opens and shorts with no zero, one zero and three zeros among the references
+    for references in (field, one_zero):
+        assert vm.classify(500, references, k, offset) == vm.CLASS_OPEN
+        assert vm.classify(2000, references, k, offset) == vm.CLASS_SHORT
+    assert vm.classify(500, three_zeros, k, offset) == vm.CLASS_NORMAL
+    assert vm.classify(2000, three_zeros, k, offset) == vm.CLASS_NORMAL
+
+    # A zero that makes a short
+    rising = list(range(50, 150, 10))
+    assert vm.band(rising, k, offset) == (70, 90, 120, 50, 0, 204)
+    assert vm.classify(200, rising, k, offset) == vm.CLASS_NORMAL
+    rising[-1] = 0
+    assert vm.band(rising, k, offset) == (60, 80, 110, 50, 0, 194)
+    assert vm.classify(200, rising, k, offset) == vm.CLASS_SHORT
+
+    # A zero that makes an open
+    split = [100] * 7 + [300] * 3
+    assert vm.band(split, k, offset) == (100, 100, 300, 200, 0, 364)
+    assert vm.classify(20, split, k, offset) == vm.CLASS_NORMAL
+    split[-1] = 0
+    assert vm.band(split, k, offset) == (100, 100, 100, 0, 36, 164)
+    assert vm.classify(20, split, k, offset) == vm.CLASS_OPEN
+
+    # MASK = 0: release 1.2 found these normal, below an upper bound of 64
+    assert vm.band([0] * 10, k, offset) == (0, 0, 0, 0, 0, 64)
+    assert vm.classify(0, [0] * 10, k, offset) == vm.CLASS_UNCLASSIFIED
+
+
+@test
+def zero_reference_lowers_ranks(lanes):
+    # A zero in place of any reference leaves v3, v5 and v8 as they were or
+    # one rank lower, and three zeros give v3 = 0 and m = (K * v8) >> 2
+    rng = random.Random(lanes)
+    for _ in range(2000):
+        references = [rng.randrange(1, 6376) for _ in range(10)]
+        k = rng.randrange(16)
+        before = sorted(references)
+        at = rng.randrange(10)
+        after = sorted(references[:at] + [0] + references[at + 1:])
+        for rank in (2, 4, 7):
+            assert after[rank] in (before[rank], before[rank - 1]), (references, at, rank)
+        for zeros in range(3, 8):
+            blanked = [0] * zeros + references[zeros:]
+            v3, _v5, v8, spread, _lower, _upper = vm.band(blanked, k, 64)
+            assert v3 == 0 and spread == (k * v8) >> 2
+
+
+@test
+def zero_site_in_frame(lanes):
+    # Site (3, 5) reads a blank in a lattice of 720s: no record beat without
+    # REPORT_ALL and no open counted, class 3 and value 0 with it
+    cfg = vm.Config(enable=1, report_all=0, origin=0x00C0, pitch=0x0200, gain=0, sites=12,
+                    rows=6, row_first=2, row_pitch=3, repeat=1)
+    lines = [bytearray(lattice_line(512, 3, 8)) for _ in frame_lines(cfg, b"")]
+    for line in lines[10:13]:
+        line[42:45] = bytes(3)
+    lines = [bytes(line) for line in lines]
+    core, _ = run_frame(cfg, lines, lanes)
+    assert len(core.out) == 1 and core.out[0].last and core.out[0].data == 0
+    assert core.snapshots[-1].opens == core.snapshots[-1].shorts == 0
+
+    core, _ = run_frame(cfg.copy(report_all=1), lines, lanes)
+    sites = {}
+    for beat in core.out[:-1]:
+        row, col, entries = decode_record(beat.data)
+        for offset, entry in enumerate(entries):
+            sites[(row, col + offset)] = entry
+    assert sites[(3, 5)] == (vm.CLASS_UNCLASSIFIED, 0)
+    assert all(sites[(r, c)] == (vm.CLASS_NORMAL, 720) for r in (2, 3, 4) for c in range(1, 11) if (r, c) != (3, 5))
+    assert core.out[-1].data == 0
+
+
 # Registers and commits
 
 @test
