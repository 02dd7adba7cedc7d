diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -31,7 +31,7 @@
 
 # APB commands
 APB_WRITE, APB_READ, APB_POLL, APB_SIGNAL, APB_WAIT = 0x01, 0x02, 0x03, 0x04, 0x05
-APB_IDLE, APB_RESET, APB_READ_DROPS, APB_END = 0x06, 0x07, 0x08, 0xFF
+APB_IDLE, APB_RESET, APB_READ_DROPS, APB_RETRY, APB_END = 0x06, 0x07, 0x08, 0x09, 0xFF
 READ_EITHER, READ_CHOSEN = 0x02, 0x04
 
 TREADY_LOW, TREADY_HIGH, TREADY_RANDOM = 0, 1, 2
@@ -196,12 +196,14 @@
                 self._placement_sites = cfg.sites
         return need
 
-    def line(self, pixels, tuser=False, tlast=True, gaps=(), signal_after=None):
-        """Sends one line; gaps are (beat, idle cycles) pairs; returns the event signalled, if any."""
+    def line(self, pixels, tuser=False, tlast=True, gaps=(), signal_after=None, row_gap=True):
+        """Sends one line; gaps are (beat, idle cycles) pairs; returns the event signalled, if any.
+
+        Without row_gap, a placement line goes without waiting for the row gap."""
         beats = len(pixels) // 8
         address = self._pixel_address(pixels)
         self._placement_sites = 0
-        need = 0 if tuser else self._placement_need()
+        need = 0 if tuser or not row_gap else self._placement_need()
         if need and self.cycle - self.last_placement_end < need:
             self.idle(need - (self.cycle - self.last_placement_end))
         placement = bool(need)
@@ -404,6 +406,15 @@
         self.poll(vm.ADDR_COMMIT, 0, 1)
         self.regs.core_took()
 
+    def commit_when_free(self):
+        """Writes COMMIT until it is accepted, which is once the commit pending now has come back."""
+        self._apb(APB_RETRY, 0, vm.ADDR_COMMIT, 1, pclks=8)
+        self.regs.core_took()
+        error, committed = self.regs.write(vm.ADDR_COMMIT, 1)
+        if error:
+            raise AssertionError(f"{self.name}: commit refused with no commit pending")
+        return committed
+
     # Sequences
 
     def commit_now(self, cfg):
@@ -1269,6 +1280,306 @@
             case.line(pixels if number >= place_line else pixels[:8], tuser=number == 0)
 
 
+# Dropped records by frame
+
+def drop_case(name, seed, **changes):
+    """A lossy case whose frames each get their own background level, so that no record beat repeats."""
+    case = Case(name, lossy=True)
+    rng = random.Random(seed)
+    cfg = base_config(sites=24, rows=5, report_all=1, **changes)
+    backgrounds = iter(range(10, 160, 25))
+
+    def image(frame_cfg=cfg):
+        return lattice_image(rng, frame_cfg, 26, defects=random_defects(rng, frame_cfg, 2), noise=5, level=100,
+                             background=next(backgrounds))
+
+    case.commit_now(cfg)
+    return case, cfg, image
+
+
+def send_frame(case, image, before=None):
+    """Sends a frame line by line; before maps a line number to the commands that go ahead of it."""
+    before = before or {}
+    for number, pixels in enumerate(image):
+        if number in before:
+            before[number]()
+        case.line(pixels, tuser=number == 0)
+
+
+def tready_pulse(case):
+    """One cycle of tready, in which the output register's beat is taken."""
+    case.tready(TREADY_HIGH)
+    case.idle(1)
+    case.tready(TREADY_LOW)
+
+
+def frame_records(case, start):
+    return sum(1 for beat in case.items[start:] if not isinstance(beat, Placeholder) and not beat.last)
+
+
+# Site rows of the drop cases lie every third line from line 2, and row r's
+# records are made while line 3r + 7 arrives. With a site every beat, a row
+# makes about one record a cycle.
+RECORDS_ROW_1 = 10
+
+
+def case_drops_holding():
+    # Frame 0 fills the FIFO and its frame-end beat waits in the holding
+    # register. Frame 1 loses its row 0 records behind it, and tready rises in
+    # the middle of row 1's records, so that the waiting beat moves on while
+    # they arrive.
+    case, _cfg, image = drop_case("drops_holding", 1301)
+    case.tready(TREADY_LOW)
+    case.frame(image())
+    send_frame(case, image(), {RECORDS_ROW_1 + 1: lambda: case.tready(TREADY_HIGH)})
+    case.check_status(drops=True)
+    return case
+
+
+def case_drops_lost_frame():
+    # Frame 1 is dropped whole behind frame 0's waiting frame-end beat, and
+    # frame 2 then loses its first rows before tready rises
+    case, _cfg, image = drop_case("drops_lost_frame", 1302)
+    case.tready(TREADY_LOW)
+    case.frame(image())
+    case.frame(image())
+    send_frame(case, image(), {RECORDS_ROW_1 + 1: lambda: case.tready(TREADY_HIGH)})
+    case.check_status(drops=True)
+    return case
+
+
+def case_drops_saturation():
+    # A cycle of tready ahead of each of frames 1 and 2 moves the waiting
+    # frame-end beat into the FIFO, which is then full again, so that every
+    # record of the frame is dropped and its own frame-end beat waits. Frame 2
+    # has more than 255 records.
+    case, cfg, image = drop_case("drops_saturation", 1303)
+    large = cfg.copy(rows=12)
+    case.tready(TREADY_LOW)
+    case.frame(image())
+    start = len(case.items)
+    send_frame(case, image(), {3: lambda: tready_pulse(case)})
+    small_records = frame_records(case, start)
+    case.commit_next(large)
+    start = len(case.items)
+    send_frame(case, image(large), {3: lambda: tready_pulse(case)})
+    large_records = frame_records(case, start)
+    if not small_records < 255 < large_records:
+        raise AssertionError(f"drops_saturation: frames of {small_records} and {large_records} records")
+    case.idle(200)
+    case.tready(TREADY_HIGH)
+    case.check_status(drops=True)
+    return case
+
+
+def case_drops_core_reset():
+    # Frame 1 loses its row 0 records behind frame 0's waiting frame-end beat,
+    # and tready rises in its row 1 records, so that the count is not zero at
+    # the core reset in line 13. The frame after the reset fills the FIFO again
+    # and loses records of its own before tready rises.
+    case, _cfg, image = drop_case("drops_core_reset", 1304)
+    case.tready(TREADY_LOW)
+    case.frame(image())
+    cut = image()
+    send_frame(case, cut[:13], {RECORDS_ROW_1 + 1: lambda: case.tready(TREADY_HIGH)})
+    case.line(cut[13][:12 * 8], tlast=False)
+    case.core_reset(8)
+    case.line(cut[13][12 * 8:])
+    for pixels in cut[14:]:
+        case.line(pixels)
+    case.idle(8)
+    case.recommit()
+    case.tready(TREADY_LOW)
+    send_frame(case, image(), {RECORDS_ROW_1 + 1: lambda: case.tready(TREADY_HIGH)})
+    case.check_status(drops=True)
+    return case
+
+
+def case_drops_across_end():
+    # tready falls in frame 0's row 0 records and rises in frame 1's row 1
+    # records. Three single cycles of tready ahead of frame 1 move frame 0's
+    # waiting frame-end beat into the FIFO and free two entries, so that
+    # frame 1's first records enter while that beat waits in the FIFO.
+    case, _cfg, image = drop_case("drops_across_end", 1305)
+    send_frame(case, image(), {RECORDS_ROW_1 - 2: lambda: case.tready(TREADY_LOW)})
+    send_frame(case, image(), {line: lambda: tready_pulse(case) for line in (2, 3, 4)} |
+               {RECORDS_ROW_1 + 1: lambda: case.tready(TREADY_HIGH)})
+    case.check_status(drops=True)
+    return case
+
+
+def case_drops_reset_waiting():
+    # tready stays low from the start. Frame 0's frame-end beat waits in the
+    # holding register and frame 1 loses its records behind it until the core
+    # reset in line 13. Nothing of either frame may reach the port, and the
+    # frame after the reset fills the FIFO and counts only its own drops.
+    case, _cfg, image = drop_case("drops_reset_waiting", 1306)
+    case.tready(TREADY_LOW)
+    case.frame(image())
+    cut = image()
+    send_frame(case, cut[:13])
+    case.line(cut[13][:12 * 8], tlast=False)
+    case.core_reset(8)
+    case.line(cut[13][12 * 8:])
+    for pixels in cut[14:]:
+        case.line(pixels)
+    case.idle(8)
+    case.recommit()
+    send_frame(case, image(), {RECORDS_ROW_1 + 1: lambda: case.tready(TREADY_HIGH)})
+    case.check_status(drops=True)
+    return case
+
+
+# Framing errors by frame
+
+def case_long_lines():
+    # Ten whole frames, each with one to three lines of 70 beats away from the
+    # placement lines, so that every slot of the tracker's frame queue closes
+    # a frame with a known error count
+    case = Case("long_lines")
+    rng = random.Random(1401)
+    cfg = base_config(sites=6, rows=2)
+    case.commit_now(cfg)
+    for number in range(10):
+        image = lattice_image(rng, cfg, 8, defects=random_defects(rng, cfg, 1))
+        for line in (1, 3, 5)[:number % 3 + 1]:
+            image[line] += bytes(rng.randrange(256) for _ in range(62 * 8))
+        case.frame(image)
+    case.check_status()
+    return case
+
+
+# Close scores and tall frames
+
+def case_close_scores():
+    # The whole middle row of the template is +1 on faint, noisy contacts, so
+    # that the three scores of a site differ by a few counts and one pixel bit
+    # can move the peak, and with it the value
+    case = Case("close_scores")
+    rng = random.Random(1601)
+    cfg = base_config(sites=24, rows=5, gain=0, template_pos=0x1F << 10, template_neg=0)
+    case.commit_now(cfg)
+    for _ in range(2):
+        case.frame(lattice_image(rng, cfg, 26, level=12, background=110, noise=40))
+    case.check_status()
+    return case
+
+
+def case_tall_frame():
+    # Rows 128 and above need bit 7 of the row number, which no other case reaches
+    case = Case("tall_frame")
+    rng = random.Random(1602)
+    cfg = base_config(sites=7, rows=140, repeat=2)
+    case.commit_now(cfg)
+    case.frame(lattice_image(rng, cfg, 8, defects=random_defects(rng, cfg, 20)))
+    case.check_status()
+    return case
+
+
+# Sister and row issue cases
+
+def case_fill_sisters():
+    # Row 2's placement line ends after seven beats, so its columns 7 to 15
+    # are fill sites. Column 7 is the odd bank's slot 3, and rows 4 and 6 take
+    # it as a sister, so each has an invalid reference there and is
+    # unclassified at column 7. The row pitch of five keeps the short line out
+    # of every other row's window.
+    case = Case("fill_sisters")
+    rng = random.Random(1701)
+    cfg = base_config(sites=16, rows=8, row_pitch=5, repeat=2)
+    case.commit_now(cfg)
+    image = lattice_image(rng, cfg, 17, defects=random_defects(rng, cfg, 2))
+    short = cfg.row_first + 2 * cfg.row_pitch + 2
+    image[short] = image[short][:7 * 8]
+    case.frame(image)
+    case.check_status()
+    return case
+
+
+def case_rising_rows():
+    # Every row is brighter than the one before, so a site's two sisters are
+    # its darkest references and the 5th smallest is the brightest of the row
+    # above. At K = 0 each site is then a short by the row step, about 60
+    # counts against an offset of 24. A sister read back too large would move
+    # the 5th smallest into the site's own row and make it normal. Rows of 42
+    # sites put slot 3 of the odd bank (columns 7, 23 and 39) on every lane.
+    case = Case("rising_rows")
+    rng = random.Random(1702)
+    cfg = base_config(sites=42, rows=8, repeat=2, k=0, offset=24)
+    case.commit_now(cfg)
+    case.frame(lattice_image(rng, cfg, 43, noise=2, row_level=lambda r: 0.3 + 0.1 * r))
+    case.check_status()
+    return case
+
+
+def case_crowded_rows():
+    # Lines 9 to 14 are one beat long, so rows 1 and 2 hold fill sites only.
+    # Row 2's placement line then begins while row 1's fill sites are still
+    # being issued, which breaks the row gap, and the tracker must issue row
+    # 2 once row 1 is done. The values and classes of row 2 are not
+    # specified, so we check only its columns and row number, while every
+    # other row is checked in full. A second frame follows at the usual gap.
+    case = Case("crowded_rows")
+    rng = random.Random(1703)
+    cfg = base_config(sites=12, rows=4, row_pitch=5, origin=8 * ONE)
+    case.commit_now(cfg)
+    image = lattice_image(rng, cfg, 14, defects=random_defects(rng, cfg, 2))
+    crowded = cfg.row_first + 2 * cfg.row_pitch + 2
+    start = len(case.items)
+    for number, pixels in enumerate(image):
+        short = crowded - cfg.row_pitch <= number <= crowded
+        case.line(pixels[:8] if short else pixels, tuser=number == 0, row_gap=number != crowded)
+
+    # Fields of row 2, and the frame's counts, are left unchecked
+    for beat in case.items[start:]:
+        if beat.last:
+            beat.dontcare |= vm.FRAME_END_OPENS | vm.FRAME_END_SHORTS
+        elif beat.data >> 55 == 2:
+            beat.dontcare |= (1 << 45) - 1
+
+    case.frame(lattice_image(rng, cfg, 14, defects=random_defects(rng, cfg, 2)))
+    case.check_status()
+    return case
+
+
+# Commit written again as soon as it is allowed
+
+def case_commit_retry():
+    # The APB side writes COMMIT back to back from the first commit on, so
+    # that the refusals run across the return of the handshake. Once a write
+    # is accepted, the new commit must read as pending, because the core takes
+    # it only at a frame start, which waits for the read. A commit accepted
+    # while the acknowledge of the one before is still up would be lost.
+    # Three delays of about one pclk cycle apart ahead of the frame start move
+    # that return against the fixed rhythm of the writes.
+    case = Case("commit_retry")
+    rng = random.Random(1501)
+    cfg = base_config(sites=12, rows=2)
+    case.commit_now(cfg)
+
+    def image():
+        return lattice_image(rng, cfg, 8, defects=random_defects(rng, cfg, 1))
+
+    for delay in (0, 11, 22):
+        case.apb_wait(case.pix_signal())
+        first = case.commit()
+        go = case.apb_signal()
+        case.pix_wait(go)
+        case.idle(COMMIT_MARGIN + delay)
+        if case.core_commit(first):
+            raise AssertionError("commit_retry: commit taken at once")
+        second = case.commit_when_free()
+        case.read(vm.ADDR_COMMIT)
+        read_done = case.apb_signal()
+        case.frame(image())
+        case.pix_wait(read_done)
+        case.idle(COMMIT_MARGIN)
+        case.core_commit(second)
+        case.frame(image(), poll=True)
+    case.check_status()
+    return case
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # Self-test of the reference model against the interface specification
 
 import argparse
+import copy
 import random
 import sys
 import traceback
@@ -85,7 +86,7 @@
     centre = sum(1 << (5 * i + j) for i in (1, 2, 3) for j in (1, 2, 3))
     assert cfg.mask == centre == 0x000739C0
     regs = vm.ApbRegisters(lanes)
-    assert regs.read(0x000) == {2: 0x4C560102, 3: 0x4C560103}[lanes]
+    assert regs.read(0x000) == {2: 0x4C560202, 3: 0x4C560203}[lanes]
     assert regs.read(0x010) == 0x00C0 and regs.read(0x014) == 0x0200 and regs.read(0x01C) == 64
 
 
@@ -372,11 +373,56 @@
 def _beats(frames, records):
     beats = []
     for frame in range(frames):
-        beats += [vm.OutBeat((frame << 32) | record) for record in range(records)]
-        beats.append(vm.OutBeat(frame, True))
+        beats += _frame_beats(frame, records)
     return beats
 
 
+def _frame_beats(frame, records, tag=None):
+    """A frame's record beats and its frame-end beat; tag keeps records apart across core resets."""
+    tag = frame if tag is None else tag
+    return [vm.OutBeat((tag << 32) | record) for record in range(records)] + [vm.OutBeat(frame, True)]
+
+
+def _stamped(beat, drops):
+    beat = copy.copy(beat)
+    beat.data = (beat.data & ~vm.FRAME_END_DROPS) | (drops << 56)
+    return beat
+
+
+def _feed(fifo, beats, ready=False):
+    for beat in beats:
+        fifo.cycle(ready, beat)
+
+
+def _drain(fifo, cycles=80):
+    for _ in range(cycles):
+        fifo.cycle(True)
+
+
+def _fields(received):
+    """(bits 63:56, frame number) of each frame-end beat received."""
+    return [(vm.frame_drops_field(beat.data), beat.data & 0xFFFF) for beat in received if beat.last]
+
+
+def _missing(frame, received):
+    """Record beats of one frame that never arrived."""
+    arrived = {beat.data for beat in received if not beat.last}
+    return sum(1 for beat in frame if not beat.last and beat.data not in arrived)
+
+
+def _rejected(expected, received):
+    try:
+        vm.lossy_match(expected, received)
+    except ValueError:
+        return True
+    return False
+
+
+def _with_field(received, frame, drops):
+    """received with the frame-end beat of one frame carrying another count."""
+    return [_stamped(beat, drops) if beat.last and beat.data & 0xFFFF == frame else beat for beat in received]
+
+
 @test
 def fifo_holding_register_and_dropped_frame(lanes):
     expected = _beats(3, 30)
@@ -389,15 +435,119 @@
     assert [b.last for b in received].count(True) == 1 and received[-1].last
     assert len(received) == 17 + 1
     assert fifo.dropped_frames == 2
+    assert _fields(received) == [(13, 0)]
     assert vm.lossy_match(expected, received) == (fifo.dropped_records, fifo.dropped_frames)
 
 
 @test
+def fifo_drops_behind_waiting_frame_end(lanes):
+    # Frame 1 loses ten records while frame 0's end waits, then two more once
+    # tready rises: the first cycle starts full, and in the next one the
+    # waiting beat moves into the free entry and still counts as waiting
+    first, second = _frame_beats(0, 30), _frame_beats(1, 30)
+    fifo = vm.RecordFifo()
+    _feed(fifo, first)
+    assert vm.frame_drops_field(fifo.holding.data) == 13
+    _feed(fifo, second[:10])
+    assert fifo.holding is not None and fifo.frame_drops == 10
+    _feed(fifo, second[10:], ready=True)
+    _drain(fifo)
+    received = fifo.delivered
+    assert _fields(received) == [(13, 0), (12, 1)]
+    assert _missing(first, received) == 13 and _missing(second, received) == 12
+    assert vm.lossy_match(first + second, received) == (25, 0) == (fifo.dropped_records, fifo.dropped_frames)
+    assert _rejected(first + second, _with_field(received, 0, 25))
+    assert _rejected(first + second, _with_field(received, 1, 11))
+
+
+@test
+def fifo_lost_frame_restarts_count(lanes):
+    frames = [_frame_beats(n, 30) for n in range(3)]
+    fifo = vm.RecordFifo()
+    _feed(fifo, frames[0])
+    _feed(fifo, frames[1])
+    assert fifo.dropped_frames == 1 and fifo.frame_drops == 0
+    _feed(fifo, frames[2][:5])
+    _drain(fifo, 40)
+    _feed(fifo, frames[2][5:], ready=True)
+    _drain(fifo)
+    received = fifo.delivered
+    expected = frames[0] + frames[1] + frames[2]
+    assert _fields(received) == [(13, 0), (5, 2)]
+    assert vm.lossy_match(expected, received) == (13 + 30 + 5, 1) == (fifo.dropped_records, fifo.dropped_frames)
+    assert _rejected(expected, _with_field(received, 2, 35))
+    assert _rejected(expected, _with_field(received, 2, 0))
+
+
+@test
+def fifo_whole_frame_dropped_and_saturation(lanes):
+    # A cycle of tready moves each waiting frame-end beat into the FIFO, which
+    # is then full again, so every record of the next frame is dropped
+    frames = [_frame_beats(0, 30), _frame_beats(1, 40), _frame_beats(2, 300)]
+    fifo = vm.RecordFifo()
+    _feed(fifo, frames[0])
+    for frame in frames[1:]:
+        fifo.cycle(True)
+        fifo.cycle(False)
+        assert fifo.holding is None and len(fifo.fifo) == 16
+        _feed(fifo, frame)
+    assert fifo.frame_drops == 0 and fifo.dropped_records == 13 + 40 + 300
+    _drain(fifo)
+    received = fifo.delivered
+    expected = [beat for frame in frames for beat in frame]
+    assert _fields(received) == [(13, 0), (40, 1), (255, 2)]
+    assert _missing(frames[1], received) == 40 and _missing(frames[2], received) == 300
+    assert vm.lossy_match(expected, received) == (353, 0)
+    assert _rejected(expected, _with_field(received, 2, 300 & 0xFF))
+    assert _rejected(expected, _with_field(received, 1, 0))
+
+
+@test
+def fifo_core_reset_clears_count(lanes):
+    # Frame 1 loses ten records, then a core reset loses the rest of it; the
+    # first frame after the reset, numbered 0 again, counts its own drops only
+    first, cut = _frame_beats(0, 30), _frame_beats(1, 30)[:10]
+    after = _frame_beats(0, 30, tag=2)
+    fifo = vm.RecordFifo()
+    _feed(fifo, first)
+    _feed(fifo, cut)
+    assert fifo.frame_drops == 10
+    fifo.reset()
+    assert fifo.frame_drops == 0 and fifo.holding is None and fifo.output is None
+    _feed(fifo, after)
+    _drain(fifo)
+    received = fifo.delivered
+    expected = first + cut + [vm.OutBeat(0, marker=True)] + after
+    assert received[0].marker and _fields(received) == [(13, 0)]
+    assert vm.lossy_match(expected, received) == (13, 0) == (fifo.dropped_records, fifo.dropped_frames)
+    assert _rejected(expected, _with_field(received, 0, 23))
+    assert _rejected(expected, received[1:])
+
+
+@test
+def fifo_ready_low_across_frame_end(lanes):
+    first, second = _frame_beats(0, 40), _frame_beats(1, 40)
+    fifo = vm.RecordFifo()
+    _feed(fifo, first[:10], ready=True)
+    _feed(fifo, first[10:])
+    _feed(fifo, second[:20])
+    _feed(fifo, second[20:], ready=True)
+    _drain(fifo)
+    received = fifo.delivered
+    lost = (_missing(first, received), _missing(second, received))
+    assert all(lost), lost
+    assert _fields(received) == [(lost[0], 0), (lost[1], 1)]
+    assert vm.lossy_match(first + second, received) == (sum(lost), 0)
+    assert _rejected(first + second, _with_field(received, 0, sum(lost)))
+
+
+@test
 def lossy_match_keeps_framing(lanes):
     expected = _beats(2, 4)
-    assert vm.lossy_match(expected, [expected[1], expected[4], expected[9]]) == (7, 0)
-    assert vm.lossy_match(expected, [expected[9]]) == (8, 1)
-    for bad in ([expected[1], expected[9]], [expected[4], expected[3]], [expected[4], expected[4]]):
+    assert vm.lossy_match(expected, [expected[1], _stamped(expected[4], 3), _stamped(expected[9], 4)]) == (7, 0)
+    assert vm.lossy_match(expected, [_stamped(expected[9], 4)]) == (8, 1)
+    for bad in ([expected[1], expected[9]], [expected[4], expected[3]], [expected[4], expected[4]],
+                [_stamped(expected[9], 8)], [expected[1], expected[4], _stamped(expected[9], 4)]):
         try:
             vm.lossy_match(expected, bad)
         except ValueError:
diff -ru a/model/vcc_model.py b/model/vcc_model.py
--- a/model/vcc_model.py
+++ b/model/vcc_model.py
@@ -87,7 +87,7 @@
 
 
 def id_value(lanes=LANES):
-    return 0x4C560100 | lanes
+    return 0x4C560200 | lanes
 
 
 def commit_errors(cfg, lanes=LANES):
@@ -450,6 +450,7 @@
     return (min(errors, 255) << 48) | (min(shorts, 65535) << 32) | (min(opens, 65535) << 16) | (number & 0xFFFF)
 
 
+FRAME_END_DROPS = 0xFF << 56
 FRAME_END_ERRORS = 0xFF << 48
 FRAME_END_SHORTS = 0xFFFF << 32
 FRAME_END_OPENS = 0xFFFF << 16
@@ -694,66 +695,119 @@
 
 
 class RecordFifo:
-    """Cycle model of the record FIFO, the output register and the frame-end holding register."""
+    """Cycle model of the record FIFO, the output register and the frame-end holding register.
+
+    Each call is one clk cycle. The beat made in it is judged on the FIFO and
+    the holding register as they stand at the start of the cycle, and the edge
+    that ends the cycle then moves the output register, the FIFO head and the
+    waiting frame-end beat."""
 
     def __init__(self, depth=FIFO_DEPTH):
         self.depth = depth
+        self.delivered = []
+        self._clear()
+
+    def reset(self):
+        """Core reset: every beat not yet taken is lost uncounted, and a marker goes to delivered."""
+        self.delivered.append(OutBeat(0, marker=True))
+        self._clear()
+
+    def _clear(self):
         self.fifo = []
         self.output = None
         self.holding = None
         self.dropped_records = 0
         self.dropped_frames = 0
-        self.delivered = []
-        self.frame_dropping = False
+        self.frame_drops = 0
 
     def cycle(self, ready, beat=None):
+        full = len(self.fifo) >= self.depth
+        waiting = self.holding
+        entering = None
+        if beat is not None and beat.last:
+            # The frame-end beat takes the count on arrival, whatever becomes of it
+            beat = copy.copy(beat)
+            beat.data = (beat.data & ~FRAME_END_DROPS) | (self.frame_drops << 56)
+            self.frame_drops = 0
+            if waiting is not None:
+                self.dropped_frames += 1
+            elif full:
+                self.holding = beat
+            else:
+                entering = beat
+        elif beat is not None:
+            if full or waiting is not None:
+                self.dropped_records += 1
+                self.frame_drops = min(self.frame_drops + 1, 255)
+            else:
+                entering = beat
+
+        # Edge at the end of the cycle
         if self.output is not None and ready:
             self.delivered.append(self.output)
             self.output = None
         if self.output is None and self.fifo:
             self.output = self.fifo.pop(0)
-        if self.holding is not None and len(self.fifo) < self.depth:
-            self.fifo.append(self.holding)
+        if waiting is not None and not full:
+            self.fifo.append(waiting)
             self.holding = None
-        if beat is None:
-            return
-        full = len(self.fifo) >= self.depth
-        if beat.last:
-            if self.holding is not None:
-                self.dropped_frames += 1
-            elif full:
-                self.holding = beat
-            else:
-                self.fifo.append(beat)
-        elif full or self.holding is not None:
-            self.dropped_records += 1
-        else:
-            self.fifo.append(beat)
+        if entering is not None:
+            self.fifo.append(entering)
+
+
+def frame_drops_field(data):
+    return (data & FRAME_END_DROPS) >> 56
 
 
 def lossy_match(expected, received):
     """Checks received beats against expected under the overflow rules.
 
-    Returns (dropped records, dropped frames) or raises ValueError."""
+    Bits 63:56 of each received frame-end beat must give the record beats
+    found lost since the last expected frame-end beat, up to 255. A marker in
+    received stands for a core reset: matching goes on after the next marker
+    in expected, and the counts start again. Returns (dropped records,
+    dropped frames) since the last core reset, or raises ValueError."""
     position = 0
     frame_seen = False
-    dropped_records = dropped_frames = 0
+    dropped_records = dropped_frames = frame_drops = 0
     for got in received:
+        if got.marker:
+            while position < len(expected) and not expected[position].marker:
+                position += 1
+            if position >= len(expected):
+                raise ValueError("core reset with no marker in the expected beats")
+            position += 1
+            frame_seen = False
+            dropped_records = dropped_frames = frame_drops = 0
+            continue
         while True:
             if position >= len(expected):
                 raise ValueError(f"extra beat {got.data:016x}")
             want = expected[position]
             position += 1
-            if want.data == got.data and want.last == got.last:
+            if want.marker:
+                raise ValueError(f"beat {got.data:016x} where a core reset was due")
+            ignored = FRAME_END_DROPS if got.last else 0
+            if (want.data ^ got.data) & ~ignored & MASK64 == 0 and want.last == got.last:
+                if got.last:
+                    field = frame_drops_field(got.data)
+                    if field != min(frame_drops, 255):
+                        raise ValueError(f"frame-end beat {got.data:016x} gives {field} dropped record beats, "
+                                         f"but {frame_drops} of its frame were lost")
+                    frame_drops = 0
                 frame_seen = not want.last
                 break
             if not want.last:
                 dropped_records += 1
+                frame_drops += 1
             elif frame_seen:
                 raise ValueError(f"frame-end beat {want.data:016x} missing after records of its frame")
             else:
                 dropped_frames += 1
+                frame_drops = 0
     for want in expected[position:]:
+        if want.marker:
+            break
         if not want.last:
             dropped_records += 1
         elif frame_seen:
