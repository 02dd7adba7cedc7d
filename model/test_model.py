#!/usr/bin/env python3
# Self-test of the reference model against the interface specification

import argparse
import copy
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vcc_model as vm  # noqa: E402

TESTS = []
KNOWN_MISSES = set()
LANE_COUNTS = (2, 3)


def test(function):
    TESTS.append(function)
    return function


def known_miss(function):
    KNOWN_MISSES.add(function.__name__)
    return function


# Stream helpers

def lattice_line(width, first, pitch, bright=200, dark=20):
    """Contacts at first + k * pitch pixels, rounded down."""
    columns = set()
    contact = 0
    while first + int(contact * pitch) < width:
        columns.add(first + int(contact * pitch))
        contact += 1
    return bytes(bright if column in columns else dark for column in range(width))


def run_frame(cfg, lines, lanes, core=None, start_index=0, beats_sent=None):
    """Feeds one frame of whole lines, or only its first beats_sent beats; returns the core and the next beat index."""
    core = core or vm.Core(lanes)
    if core.cfg is None:
        core.commit(cfg)
    index = start_index
    for number, pixels in enumerate(lines):
        beats = len(pixels) // 8
        for j in range(beats):
            if index - start_index == beats_sent:
                return core, index
            data = int.from_bytes(pixels[8 * j:8 * j + 8], "little")
            core.beat(data, number == 0 and j == 0, j == beats - 1, index)
            index += 1
    return core, index


def frame_lines(cfg, line_pixels):
    count = cfg.row_first + (cfg.rows - 1) * cfg.row_pitch + 3
    return [line_pixels] * count


def decode_record(data):
    return vm.record_fields(data)


def _record_sites(beats):
    """(class, value) by (row, column) from the record beats among beats."""
    sites = {}
    for beat in beats:
        if not beat.last:
            row, col, entries = decode_record(beat.data)
            for offset, entry in enumerate(entries):
                sites[(row, col + offset)] = entry
    return sites


CENTRE_TEMPLATE = dict(template_pos=(1 << 7) | (1 << 12) | (1 << 17),
                       template_neg=(1 << 5) | (1 << 9) | (1 << 10) | (1 << 14) | (1 << 15) | (1 << 19))


# Fixed point, reset values and limits

@test
def fixed_point_and_min_step(lanes):
    assert 4 * vm.ONE == 0x0100
    assert vm.min_step(2) == 0x0100
    assert vm.min_step(1) == 8 * vm.ONE
    assert vm.min_step(3) == 0x00AB
    assert lanes * vm.min_step(lanes) >= 8 * vm.ONE > lanes * (vm.min_step(lanes) - 1)


@test
def reset_values(lanes):
    cfg = vm.Config()
    centre = sum(1 << (5 * i + j) for i in (1, 2, 3) for j in (1, 2, 3))
    assert cfg.mask == centre == 0x000739C0
    regs = vm.ApbRegisters(lanes)
    assert regs.read(0x000) == {2: 0x4C560402, 3: 0x4C560403}[lanes]
    assert regs.read(0x010) == 0x00C0 and regs.read(0x014) == 0x0200 and regs.read(0x01C) == 64


@test
def largest_value(lanes):
    pixels = [[255] * 7 for _ in range(5)]
    _scores, peak, value = vm.correlate(pixels, 0, 0, (1 << 25) - 1)
    assert peak == 0 and value == 25 * 255 == 6375


@test
def peak_ties_leave_centre(lanes):
    centre_column = 1 << 12
    flat = [[10] * 7 for _ in range(5)]
    assert vm.correlate(flat, centre_column, 0, 0)[1] == 0
    right = [row[:] for row in flat]
    right[2][4] = 50
    assert vm.correlate(right, centre_column, 0, 0)[1] == 1
    left = [row[:] for row in flat]
    left[2][2] = 50
    assert vm.correlate(left, centre_column, 0, 0)[1] == -1
    both = [row[:] for row in flat]
    both[2][2] = both[2][4] = 50
    assert vm.correlate(both, centre_column, 0, 0)[1] == 0


# Tracker

@test
def corrections_wait_24_sites(lanes):
    cfg = vm.Config(pitch=0x200, gain=0x10, sites=40)
    corrections = [cfg.gain] + [0] * 39
    positions = vm.row_positions_free(cfg, corrections, lanes)
    steps = [b - a for a, b in zip(positions, positions[1:])]
    assert all(step == 0x200 for n, step in enumerate(steps, 1) if n != 24)
    assert steps[23] == 0x210


@test
def short_steps_floor_and_limit(lanes):
    cfg = vm.Config(pitch=vm.min_step(lanes), gain=0x80, sites=30)
    assert vm.step(cfg, -cfg.gain, True, lanes) == vm.min_step(lanes)
    assert vm.step(cfg, -cfg.gain, False, lanes) == vm.floor_step(lanes)
    assert vm.step(cfg, cfg.gain, True, lanes) == cfg.pitch + cfg.gain
    assert (lanes + 1) * vm.floor_step(lanes) >= 8 * vm.ONE
    positions = vm.row_positions_free(cfg, [-cfg.gain] * 30, lanes)
    steps = [b - a for a, b in zip(positions, positions[1:])]
    assert steps[:23] == [cfg.pitch] * 23 and steps[23:] == [vm.floor_step(lanes)] * 6


@test
def placement_lags_one_cycle_and_limits(lanes):
    # Contacts a pixel left of the sites at the least pitch and a gain of half
    # a pixel: the -1 peaks shorten steps until LANES sites wait, and the
    # steps chosen then are limited
    pitch = vm.min_step(lanes)
    cfg = vm.Config(enable=1, report_all=1, origin=4 * vm.ONE, pitch=pitch, gain=0x20, sites=vm.max_sites(lanes) - 8,
                    rows=1, row_first=2, row_pitch=3, repeat=1, **CENTRE_TEMPLATE)
    lines = [_line(lattice_line(1024, 3, pitch / vm.ONE)) for _ in range(5)]
    sites, groups = vm.place_row(cfg, lines, 2, lanes)
    assert all(site.placed for site in sites)
    assert all(len(cols) <= lanes for cols, _index in groups)
    assert any(group.late for group in groups)
    for group in groups:
        for n in group[0]:
            assert vm.due_beat(sites[n].position) in (group[1], group[1] - 1)
    free = vm.row_positions_free(cfg, [cfg.gain * site.peak for site in sites], lanes)
    assert free != [site.position for site in sites], "no step was limited"


@test
def placement_beat_and_fill(lanes):
    cfg = vm.Config(enable=1, report_all=1, origin=0x00C0, pitch=0x0400, gain=0, sites=10,
                    rows=2, row_first=2, row_pitch=3, repeat=1)
    line = bytes(48)
    # 48 px: sites at 3, 19 and 35 lie in the line; the fourth, at 51, needs beat 6
    sites, groups = vm.place_row(cfg, [_line(line)] * 10, 2, lanes)
    assert [s.placed for s in sites] == [True, True, True] + [False] * 7
    assert [s.beat for s in sites[:3]] == [0, 2, 4]
    fill = {2: [[3, 4], [5, 6], [7, 8], [9]], 3: [[3, 4, 5], [6, 7, 8], [9]]}[lanes]
    assert [cols for cols, _ in groups] == [[0], [1], [2]] + fill
    core, _ = run_frame(cfg, frame_lines(cfg, line), lanes)
    assert core.out[-1].last and sum(1 for beat in core.out if beat.last) == 1


def _line(pixels):
    line = vm.Line()
    line.pixels = bytearray(pixels)
    line.beat_index = list(range(len(pixels) // 8))
    line.end_index = line.beat_index[-1]
    return line


@test
def min_step_places_lanes_sites_a_beat(lanes):
    cfg = vm.Config(enable=1, origin=0x00C0, pitch=vm.min_step(lanes), gain=0, sites=vm.max_sites(lanes),
                    row_first=2, row_pitch=3)
    sites, groups = vm.place_row(cfg, [_line(bytes(512))] * 10, 2, lanes)
    sizes = [len(cols) for cols, index in groups if index is not None]
    assert max(sizes) == lanes
    # placing stops at the last x <= 508, whose window ends at pixel 511
    last = max(site.col for site in sites if site.placed)
    assert (sites[last].position >> 6) <= 508 < (sites[last].position + cfg.pitch) >> 6
    assert sum(sizes) == last + 1


@test
def line_of_1024_pixels_at_min_step(lanes):
    # 384 sites from 3.0 at 171/64 reach x = 1020 at site 381, due on beat
    # 127; sites 382 and 383 fall past the line end and are fill sites
    cfg = vm.Config(enable=1, origin=3 * vm.ONE, pitch=vm.min_step(lanes), gain=0, sites=vm.max_sites(lanes),
                    row_first=2, row_pitch=3)
    sites, groups = vm.place_row(cfg, [_line(bytes(1024))] * 10, 2, lanes)
    placed = [site for site in sites if site.placed]
    last = placed[-1]
    assert (last.position >> 6) <= 1020 < (last.position + cfg.pitch) >> 6
    assert last.beat == 127 and vm.due_beat(last.position) == 127
    if lanes == 3:
        assert len(placed) == 382 and [site.col for site in sites if not site.placed] == [382, 383]
    sizes = [len(cols) for cols, index in groups if index is not None]
    assert sum(sizes) == len(placed) and max(sizes) == lanes


@test
def lines_of_65_to_129_beats(lanes):
    # Lines of up to 128 beats are whole; from the 129th beat on the line is
    # cut, counted once, and its last sites become fill sites
    cfg = vm.Config(enable=1, report_all=1, origin=3 * vm.ONE, pitch=8 * vm.ONE, gain=0, sites=128,
                    rows=1, row_first=2, row_pitch=3, repeat=1)
    placed = {}
    for beats in (64, 65, 127, 128, 129, 140):
        core = vm.Core(lanes)
        core.commit(cfg)
        index = 0
        for number in range(5):
            for j in range(beats):
                core.beat(0x0101010101010101 * (1 + j % 200), number == 0 and j == 0, j == beats - 1, index)
                index += 1
        assert core.framing_total == (5 if beats > 128 else 0), (beats, core.framing_total)
        records = [vm.record_fields(beat.data) for beat in core.out if not beat.last]
        placed[beats] = sum(1 for row, _col, entries in records if row == 0
                            for klass, value in entries if value != vm.VALUE_INVALID)
    # x = 3 + 8n is due on beat n + 0 (x + 3 = 8n + 6), so a line of B beats places min(B, 128) sites
    assert placed == {64: 64, 65: 65, 127: 127, 128: 128, 129: 128, 140: 128}, placed


@test
def origin_near_line_end(lanes):
    # Site 0 below 1,021.0 lies in a 1,024-pixel line; the next site is past
    # it and is a fill site, not a site near pixel 0 as a 10-bit position
    # would make it
    line = _line(bytes(1024))
    line.tlast_end = True
    for origin, pitch in ((0xFF3F, vm.min_step(lanes)), (1016 * vm.ONE, 8 * vm.ONE), (1020 * vm.ONE, 64 * vm.ONE)):
        cfg = vm.Config(origin=origin, pitch=pitch, gain=0, sites=6)
        sites, groups = vm.place_row(cfg, [line] * 5, 2, lanes)
        assert sites[0].placed and sites[0].beat == 127
        assert not any(site.placed for site in sites[1:]), (origin, pitch)
        assert sites[1].position == origin + pitch >= 1023 * vm.ONE
        assert groups[0] == ([0], 127)
    assert vm.commit_errors(vm.Config(origin=0xFF3F)) == []
    assert vm.commit_errors(vm.Config(origin=1021 * vm.ONE)) == ["ORIGIN"]


@test
def positions_stay_within_reach(lanes):
    # The longest steps (PITCH 64.0 plus GAIN 8.0) from sites near the line
    # end pass 1,024 pixels but stay below 1,240
    line = _line(bytes(1024))
    line.tlast_end = True
    cfg = vm.Config(origin=3 * vm.ONE, pitch=40 * vm.ONE, gain=8 * vm.ONE, sites=40)
    sites, _groups = vm.place_row(cfg, [line] * 5, 2, lanes, peaks=[1] * 40)
    known = [site.position for site in sites if site.position is not None]
    assert max(known) >= 1024 * vm.ONE and max(known) < vm.POSITION_REACH
    assert sites[24].position - sites[23].position == 48 * vm.ONE
    assert [site.placed for site in sites].index(False) == 26


# Classification

@test
def threshold_formula(lanes):
    refs = [100, 110, 120, 130, 140, 150, 160, 170, 180, 190]
    # v3 = 120, v5 = 140, v8 = 170, m = (4 * 50) >> 2 = 50
    assert vm.classify(140 - 50 - 64, refs, 4, 64) == vm.CLASS_NORMAL
    assert vm.classify(140 - 50 - 65, refs, 4, 64) == vm.CLASS_OPEN
    assert vm.classify(140 + 50 + 64, refs, 4, 64) == vm.CLASS_NORMAL
    assert vm.classify(140 + 50 + 65, refs, 4, 64) == vm.CLASS_SHORT
    assert vm.classify(1, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
    assert vm.classify(6375, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
    assert vm.classify(0, [0] * 10, 0, 0) == vm.CLASS_UNCLASSIFIED


@test
def unclassified_edges(lanes):
    cfg = vm.Config(enable=1, report_all=1, origin=0x00C0, pitch=0x0200, gain=0, sites=20,
                    rows=8, row_first=2, row_pitch=3, repeat=2)
    core, _ = run_frame(cfg, frame_lines(cfg, lattice_line(512, 3, 8)), lanes)
    classes = {}
    for beat in core.out[:-1]:
        row, col, sites = decode_record(beat.data)
        for offset, (klass, _value) in enumerate(sites):
            classes[(row, col + offset)] = klass
    assert len(classes) == 8 * 20
    for (row, col), klass in classes.items():
        edge = col in (0, 19) or row in (0, 7) or row < 4
        assert (klass == vm.CLASS_UNCLASSIFIED) == edge, (row, col, klass)


@test
def record_grouping(lanes):
    cfg = vm.Config(enable=1, report_all=1, origin=0x00C0, pitch=vm.min_step(lanes), gain=0, sites=9,
                    rows=2, row_first=2, row_pitch=3, repeat=1)
    core, _ = run_frame(cfg, frame_lines(cfg, bytes(512)), lanes)
    layout = [(decode_record(b.data)[0], decode_record(b.data)[1], len(decode_record(b.data)[2]), b.last_site)
              for b in core.out[:-1]]
    if lanes == 2:
        # x = 3, 7, 11, ...: beat 0 holds site 0, later beats two sites each
        placed = [(0, 0, 2, False), (0, 2, 2, False), (0, 4, 2, False), (0, 6, 2, False), (0, 8, 1, True)]
        # the flush row is fill, two a cycle from site 0
        flush = [(1, 0, 1, False), (1, 1, 2, False), (1, 3, 2, False), (1, 5, 2, False), (1, 7, 1, False),
                 (1, 8, 1, True)]
    else:
        # x = 3, 5, 8, 11, 13, 16, 19, 21, 24: beats of 1, 3, 3 and 2 sites
        placed = [(0, 0, 3, False), (0, 3, 3, False), (0, 6, 2, False), (0, 8, 1, True)]
        flush = [(1, 0, 2, False), (1, 2, 3, False), (1, 5, 3, False), (1, 8, 1, True)]
    assert layout == placed + flush, layout
    assert core.out[-1].last and core.out[-1].data == 0


@test
def record_layout(lanes):
    data = vm.record_data(511, 200, [(3, 0x1FFF), (2, 6375)])
    assert data >> 55 == 511 and (data >> 46) & 0x1FF == 200 and (data >> 45) & 1 == 0
    assert data & 0x7FFF == (3 << 13) | 0x1FFF
    assert (data >> 15) & 0x7FFF == (2 << 13) | 6375
    assert (data >> 30) & 0x7FFF == 0
    three = vm.record_data(3, 189, [(0, 1), (1, 2), (2, 0x1FFF)])
    assert (three >> 45) & 1 == 0 and (three >> 30) & 0x7FFF == (2 << 13) | 0x1FFF
    assert vm.record_fields(three) == (3, 189, [(0, 1), (1, 2), (2, 0x1FFF)])
    end = vm.frame_end_data(0x1_0005, 300, 70000, 12)
    assert end == (255 << 48) | (12 << 32) | (65535 << 16) | 5


@test
def record_column_above_255(lanes):
    # The column takes nine bits from 46 up, so column 256 sets bit 54 and
    # column 383 reads back whole; bit 45 stays zero
    for column in (255, 256, 300, 383):
        data = vm.record_data(7, column, [(1, 40)])
        assert (data >> 46) & 0x1FF == column and (data >> 45) & 1 == 0
        assert data >> 55 == 7
        assert vm.record_fields(data) == (7, column, [(1, 40)])
    assert vm.record_data(0, 256, [(0, 1)]) == (1 << 54) | 1
    assert vm.record_data(0, 1, [(0, 1)]) == (1 << 46) | 1


@test
def record_sites_from_slots(lanes):
    # No count field: absent slots read zero, and a present site never does,
    # so the number of sites is the highest slot that is not zero, plus one
    one = vm.record_data(9, 30, [(1, 500)])
    assert (one >> 15) == 9 << 40 | 30 << 31
    assert vm.record_fields(one)[2] == [(1, 500)]
    two = vm.record_data(9, 30, [(3, 0), (1, 500)])
    assert (two >> 30) & 0x7FFF == 0 and vm.record_fields(two)[2] == [(3, 0), (1, 500)]
    assert vm.record_fields(vm.record_data(9, 30, [(0, 1), (0, 2), (3, 0x1FFF)]))[2] == [(0, 1), (0, 2), (3, 0x1FFF)]
    cfg = vm.Config(enable=1, report_all=1, origin=0x00C0, pitch=vm.min_step(lanes), gain=0, sites=9,
                    rows=2, row_first=2, row_pitch=3, repeat=1)
    core, _ = run_frame(cfg, frame_lines(cfg, bytes(512)), lanes)
    for beat in core.out[:-1]:
        assert beat.data >> 45 & 1 == 0
        assert len(vm.record_fields(beat.data)[2]) == beat.sites, hex(beat.data)




@test
def report_all_off_writes_flagged_only(lanes):
    cfg = vm.Config(enable=1, report_all=0, origin=0x00C0, pitch=0x0200, gain=0, sites=12,
                    rows=6, row_first=2, row_pitch=3, repeat=1, **CENTRE_TEMPLATE)
    lines = [bytearray(lattice_line(512, 3, 8)) for _ in frame_lines(cfg, b"")]
    lines[2 + 3 * 3][3 + 8 * 5] = 20   # dark contact: row 3, site 5
    core, _ = run_frame(cfg, [bytes(line) for line in lines], lanes)
    flagged = [decode_record(b.data) for b in core.out[:-1]]
    assert any(row == 3 and any(klass == vm.CLASS_OPEN for klass, _ in sites) for row, _col, sites in flagged)
    assert all(any(klass in (1, 2) for klass, _ in sites) for _row, _col, sites in flagged)


# Zero sites

@test
def zero_site_table(lanes):
    # The examples of the interface's table, at K = 4 and OFFSET = 64
    k, offset = 4, 64
    field = [1000] * 10
    one_zero = [0] + [1000] * 9
    three_zeros = [0] * 3 + [1000] * 7
    assert vm.band(field, k, offset) == (1000, 1000, 1000, 0, 936, 1064)
    assert vm.band(one_zero, k, offset) == (1000, 1000, 1000, 0, 936, 1064)
    assert vm.classify(0, one_zero, k, offset) == vm.CLASS_UNCLASSIFIED

    # A blank row beside the site
    assert vm.band(three_zeros, k, offset) == (0, 1000, 1000, 1000, 0, 2064)
    assert vm.classify(1, three_zeros, k, offset) == vm.CLASS_NORMAL
    assert vm.classify(2064, three_zeros, k, offset) == vm.CLASS_NORMAL
    assert vm.classify(2065, three_zeros, k, offset) == vm.CLASS_SHORT

    # Opens and shorts with no zero, one zero and three zeros among the references
    for references in (field, one_zero):
        assert vm.classify(500, references, k, offset) == vm.CLASS_OPEN
        assert vm.classify(2000, references, k, offset) == vm.CLASS_SHORT
    assert vm.classify(500, three_zeros, k, offset) == vm.CLASS_NORMAL
    assert vm.classify(2000, three_zeros, k, offset) == vm.CLASS_NORMAL

    # A zero that makes a short
    rising = list(range(50, 150, 10))
    assert vm.band(rising, k, offset) == (70, 90, 120, 50, 0, 204)
    assert vm.classify(200, rising, k, offset) == vm.CLASS_NORMAL
    rising[-1] = 0
    assert vm.band(rising, k, offset) == (60, 80, 110, 50, 0, 194)
    assert vm.classify(200, rising, k, offset) == vm.CLASS_SHORT

    # A zero that makes an open
    split = [100] * 7 + [300] * 3
    assert vm.band(split, k, offset) == (100, 100, 300, 200, 0, 364)
    assert vm.classify(20, split, k, offset) == vm.CLASS_NORMAL
    split[-1] = 0
    assert vm.band(split, k, offset) == (100, 100, 100, 0, 36, 164)
    assert vm.classify(20, split, k, offset) == vm.CLASS_OPEN

    # MASK = 0: release 1.2 found these normal, below an upper bound of 64
    assert vm.band([0] * 10, k, offset) == (0, 0, 0, 0, 0, 64)
    assert vm.classify(0, [0] * 10, k, offset) == vm.CLASS_UNCLASSIFIED


@test
def zero_reference_lowers_ranks(lanes):
    # A zero in place of any reference leaves v3, v5 and v8 as they were or
    # one rank lower, and three zeros give v3 = 0 and m = (K * v8) >> 2
    rng = random.Random(lanes)
    for _ in range(2000):
        references = [rng.randrange(1, 6376) for _ in range(10)]
        k = rng.randrange(16)
        before = sorted(references)
        at = rng.randrange(10)
        after = sorted(references[:at] + [0] + references[at + 1:])
        for rank in (2, 4, 7):
            assert after[rank] in (before[rank], before[rank - 1]), (references, at, rank)
        for zeros in range(3, 8):
            blanked = [0] * zeros + references[zeros:]
            v3, _v5, v8, spread, _lower, _upper = vm.band(blanked, k, 64)
            assert v3 == 0 and spread == (k * v8) >> 2


@test
def zero_site_in_frame(lanes):
    # Site (3, 5) reads a blank in a lattice of 720s: no record beat without
    # REPORT_ALL and no open counted, class 3 and value 0 with it
    cfg = vm.Config(enable=1, report_all=0, origin=0x00C0, pitch=0x0200, gain=0, sites=12,
                    rows=6, row_first=2, row_pitch=3, repeat=1)
    lines = [bytearray(lattice_line(512, 3, 8)) for _ in frame_lines(cfg, b"")]
    for line in lines[10:13]:
        line[42:45] = bytes(3)
    lines = [bytes(line) for line in lines]
    core, _ = run_frame(cfg, lines, lanes)
    assert len(core.out) == 1 and core.out[0].last and core.out[0].data == 0
    assert core.snapshots[-1].opens == core.snapshots[-1].shorts == 0

    core, _ = run_frame(cfg.copy(report_all=1), lines, lanes)
    sites = _record_sites(core.out)
    assert sites[(3, 5)] == (vm.CLASS_UNCLASSIFIED, 0)
    assert all(sites[(r, c)] == (vm.CLASS_NORMAL, 720) for r in (2, 3, 4) for c in range(1, 11) if (r, c) != (3, 5))
    assert core.out[-1].data == 0


# Registers and commits

@test
def commit_rule_limits(lanes):
    base = vm.Config()
    step = {2: 0x0100, 3: 0x00AB}[lanes]
    most = {2: 256, 3: 384}[lanes]
    assert vm.commit_errors(base, lanes) == []
    cases = [
        (dict(pitch=step - 1), "PITCH"), (dict(pitch=0x1001), "PITCH"),
        (dict(gain=0x0201), "GAIN"), (dict(origin=0x00BF), "ORIGIN"), (dict(origin=0xFF40), "ORIGIN"),
        (dict(sites=0), "SITES"), (dict(sites=most + 1, repeat=1), "SITES"), (dict(rows=0), "ROWS"),
        (dict(rows=513), "ROWS"), (dict(row_first=1), "ROW_FIRST"), (dict(row_pitch=2), "ROW_PITCH"),
        (dict(repeat=0), "REPEAT"), (dict(repeat=17, sites=16), "REPEAT"),
        (dict(template_pos=1 << 12, template_neg=1 << 12), "TEMPLATE"),
    ]
    for changes, rule in cases:
        assert rule in vm.commit_errors(base.copy(**changes), lanes), (changes, rule)
    good = [dict(pitch=step), dict(pitch=0x1000), dict(gain=0x0200), dict(origin=0x00C0),
            dict(origin=0xFF3F), dict(origin=0x7F40), dict(sites=most, repeat=1), dict(sites=256, repeat=16),
            dict(sites=193, repeat=1), dict(rows=512),
            dict(row_first=2), dict(row_pitch=3)]
    for changes in good:
        assert vm.commit_errors(base.copy(**changes), lanes) == [], changes


@test
def history_limit(lanes):
    # 2 * R * ceil(S / 32) <= 256: R reaches 16 at 256 sites and 10 at 384
    assert vm.commit_errors(vm.Config(sites=256, repeat=16), lanes) == []
    assert "REPEAT" in vm.commit_errors(vm.Config(sites=256, repeat=17), lanes)
    assert "REPEAT" in vm.commit_errors(vm.Config(sites=257, repeat=16), lanes)
    assert vm.commit_errors(vm.Config(sites=192, repeat=16), lanes) == []
    assert vm.commit_errors(vm.Config(sites=128, repeat=16), lanes) == []
    most = {2: 256, 3: 384}[lanes]
    repeat = {2: 16, 3: 10}[lanes]
    assert vm.max_repeat(most) == repeat
    assert vm.commit_errors(vm.Config(sites=most, repeat=repeat), lanes) == []
    assert "REPEAT" in vm.commit_errors(vm.Config(sites=most, repeat=repeat + 1), lanes)
    if lanes == 3:
        assert vm.max_repeat(352) == 11 and vm.max_repeat(353) == 10
        assert vm.commit_errors(vm.Config(sites=352, repeat=11), lanes) == []
        assert "REPEAT" in vm.commit_errors(vm.Config(sites=353, repeat=11), lanes)
        assert "SITES" in vm.commit_errors(vm.Config(sites=385, repeat=1), lanes)


@test
def sites_field_nine_bits(lanes):
    regs = vm.ApbRegisters(lanes)
    regs.write(0x01C, 0xFFFFFFFF)
    assert regs.read(0x01C) == 0x1FF
    regs.write(0x01C, 0x200 | 384)
    assert regs.read(0x01C) == 384
    regs.write(0x02C, 1)
    error, committed = regs.write(0x008, 1)
    assert (error, committed is None) == ((False, False) if lanes == 3 else (True, True))
    regs = vm.ApbRegisters(lanes)
    regs.write(0x01C, vm.max_sites(lanes) + 1)
    regs.write(0x02C, 1)
    assert regs.write(0x008, 1) == (True, None) and regs.read(0x008) == 2


@test
def register_access_rules(lanes):
    regs = vm.ApbRegisters(lanes)
    assert regs.write(0x000, 1) == (True, None)
    assert regs.write(0x080, 1) == (True, None)
    assert regs.write(0x044, 1) == (True, None)
    assert regs.read(0x044) == 0 and regs.read(0xFFC) == 0
    assert regs.write(0x011, 0xFFFFFFFF) == (False, None)
    assert regs.read(0x010) == 0xFFFF
    assert regs.write(0x008, 1)[0] and regs.read(0x008) == 2
    regs.write(0x010, 0x100)
    error, committed = regs.write(0x008, 1)
    assert not error and committed.origin == 0x100 and regs.read(0x008) == 1
    assert regs.write(0x014, 0x300) == (True, None) and regs.read(0x014) == 0x200
    assert regs.write(0x008, 1) == (True, None)
    regs.core_took()
    assert regs.read(0x008) == 0
    regs.reset()
    assert regs.read(0x010) == 0xC0 and regs.committed.origin == 0x100


# Framing

@test
def one_beat_first_line_is_no_error(lanes):
    cfg = vm.Config(enable=1, report_all=1, gain=0, sites=4, rows=1, row_first=2, row_pitch=3)
    core = vm.Core(lanes)
    core.commit(cfg)
    core.beat(0, True, True, 0)
    index = 1
    for _line in range(4):
        for j in range(64):
            core.beat(0, False, j == 63, index)
            index += 1
    assert core.out[-1].last and core.framing_total == 0


@test
def framing_errors(lanes):
    cfg = vm.Config(enable=1, report_all=1, gain=0, sites=4, rows=4, row_first=2, row_pitch=3)
    core = vm.Core(lanes)
    core.commit(cfg)
    index = 0
    for line in range(6):
        beats = {1: 129, 2: 128, 3: 65}.get(line, 64)
        for j in range(beats):
            core.beat(0, line == 0 and j == 0, j == beats - 1, index)
            index += 1
    assert core.framing_total == 1
    for j in range(10):
        core.beat(0, j == 5, False, index)     # tuser in mid-line: ends the frame early
        index += 1
    assert core.framing_total == 2 and core.out[-1].last and core.out[-1].data & 0xFFFF == 0
    assert core.snapshots[-1].framing_errors == 2
    core.beat(0, True, True, index)           # frame 1 with no row begun
    assert core.out[-1].data & 0xFFFF == 1 and core.framing_total == 3
    assert sum(1 for b in core.out if b.last) == 2


# Streams that stop in mid-frame

def _stopping_frame(lanes):
    """Settings and lines of 16 beats on which rows of 48 sites end in fill sites."""
    cfg = vm.Config(enable=1, report_all=1, origin=3 * vm.ONE, pitch=vm.min_step(lanes), gain=0, sites=48,
                    rows=5, row_first=2, row_pitch=3, repeat=1, **CENTRE_TEMPLATE)
    lines = frame_lines(cfg, lattice_line(128, 3, cfg.pitch / vm.ONE))
    placement = cfg.row_first + 2 * cfg.row_pitch + 2
    return cfg, lines, placement


@test
def stream_stops_at_line_end(lanes):
    # The stream stops after the tlast beat of row 2's placement line. Rows 0
    # and 1 are sent whole, including the records that row 2's fill sites
    # complete, row 2 waits for row 3, and the frame never closes.
    cfg, lines, placement = _stopping_frame(lanes)
    whole, _ = run_frame(cfg, lines, lanes)
    core, index = run_frame(cfg, lines, lanes, beats_sent=16 * (placement + 1))
    core.stream_end()
    sent = len(core.out)
    core.stream_end()
    assert len(core.out) == sent
    assert not any(beat.last for beat in core.out) and not core.snapshots
    sites = _record_sites(core.out)
    assert set(sites) == {(r, c) for r in (0, 1) for c in range(cfg.sites)}
    assert sites == {site: entry for site, entry in _record_sites(whole.out).items() if site[0] < 2}
    assert any(beat.latency_index is None for beat in core.out), "no record from a fill site"
    assert all(beat.latency_index < index for beat in core.out if beat.latency_index is not None)


@test
def stream_stops_inside_placement_line(lanes):
    # The stream stops on beat 9 of row 2's placement line. Site (1, c) is due
    # once row 2 has placed site c + 1, or site S - 1 for the last site, so
    # row 1 is sent in part. Row 2's sites past the stop are not fill sites
    # and complete nothing.
    cfg, lines, placement = _stopping_frame(lanes)
    stop_beat = 9
    whole, _ = run_frame(cfg, lines, lanes)
    core, index = run_frame(cfg, lines, lanes, beats_sent=16 * placement + stop_beat + 1)
    core.stream_end()
    placed = {n for n in range(cfg.sites) if vm.due_beat(cfg.origin + n * cfg.pitch) <= stop_beat}
    due = {c for c in range(cfg.sites) if min(c + 1, cfg.sites - 1) in placed}
    assert 0 < len(due) < cfg.sites
    sites = _record_sites(core.out)
    assert set(sites) == {(0, c) for c in range(cfg.sites)} | {(1, c) for c in due}
    assert sites == {site: entry for site, entry in _record_sites(whole.out).items() if site in sites}
    assert not any(beat.last for beat in core.out)
    row_1 = [beat for beat in core.out if decode_record(beat.data)[0] == 1]
    assert all(beat.latency_index is not None and beat.latency_index < index for beat in row_1)


# Record FIFO

def _beats(frames, records):
    beats = []
    for frame in range(frames):
        beats += _frame_beats(frame, records)
    return beats


def _frame_beats(frame, records, tag=None):
    """A frame's record beats and its frame-end beat; tag keeps records apart across core resets."""
    tag = frame if tag is None else tag
    return [vm.OutBeat((tag << 32) | record) for record in range(records)] + [vm.OutBeat(frame, True)]


def _stamped(beat, drops):
    beat = copy.copy(beat)
    beat.data = (beat.data & ~vm.FRAME_END_DROPS) | (drops << 56)
    return beat


def _feed(fifo, beats, ready=False):
    for beat in beats:
        fifo.cycle(ready, beat)


def _drain(fifo, cycles=80):
    for _ in range(cycles):
        fifo.cycle(True)


def _fields(received):
    """(bits 63:56, frame number) of each frame-end beat received."""
    return [(vm.frame_drops_field(beat.data), beat.data & 0xFFFF) for beat in received if beat.last]


def _missing(frame, received):
    """Record beats of one frame that never arrived."""
    arrived = {beat.data for beat in received if not beat.last}
    return sum(1 for beat in frame if not beat.last and beat.data not in arrived)


def _rejected(expected, received):
    try:
        vm.lossy_match(expected, received)
    except ValueError:
        return True
    return False


def _with_field(received, frame, drops):
    """received with the frame-end beat of one frame carrying another count."""
    return [_stamped(beat, drops) if beat.last and beat.data & 0xFFFF == frame else beat for beat in received]


@test
def fifo_holding_register_and_dropped_frame(lanes):
    expected = _beats(3, 30)
    fifo = vm.RecordFifo()
    for beat in expected:
        fifo.cycle(False, beat)
    for _ in range(40):
        fifo.cycle(True)
    received = fifo.delivered
    assert [b.last for b in received].count(True) == 1 and received[-1].last
    assert len(received) == 17 + 1
    assert fifo.dropped_frames == 2
    assert _fields(received) == [(13, 0)]
    assert vm.lossy_match(expected, received) == (fifo.dropped_records, fifo.dropped_frames)


@test
def fifo_drops_behind_waiting_frame_end(lanes):
    # Frame 1 loses ten records while frame 0's end waits, then two more once
    # tready rises: the first cycle starts full, and in the next one the
    # waiting beat moves into the free entry and still counts as waiting
    first, second = _frame_beats(0, 30), _frame_beats(1, 30)
    fifo = vm.RecordFifo()
    _feed(fifo, first)
    assert vm.frame_drops_field(fifo.holding.data) == 13
    _feed(fifo, second[:10])
    assert fifo.holding is not None and fifo.frame_drops == 10
    _feed(fifo, second[10:], ready=True)
    _drain(fifo)
    received = fifo.delivered
    assert _fields(received) == [(13, 0), (12, 1)]
    assert _missing(first, received) == 13 and _missing(second, received) == 12
    assert vm.lossy_match(first + second, received) == (25, 0) == (fifo.dropped_records, fifo.dropped_frames)
    assert _rejected(first + second, _with_field(received, 0, 25))
    assert _rejected(first + second, _with_field(received, 1, 11))


@test
def fifo_lost_frame_restarts_count(lanes):
    frames = [_frame_beats(n, 30) for n in range(3)]
    fifo = vm.RecordFifo()
    _feed(fifo, frames[0])
    _feed(fifo, frames[1])
    assert fifo.dropped_frames == 1 and fifo.frame_drops == 0
    _feed(fifo, frames[2][:5])
    _drain(fifo, 40)
    _feed(fifo, frames[2][5:], ready=True)
    _drain(fifo)
    received = fifo.delivered
    expected = frames[0] + frames[1] + frames[2]
    assert _fields(received) == [(13, 0), (5, 2)]
    assert vm.lossy_match(expected, received) == (13 + 30 + 5, 1) == (fifo.dropped_records, fifo.dropped_frames)
    assert _rejected(expected, _with_field(received, 2, 35))
    assert _rejected(expected, _with_field(received, 2, 0))


@test
def fifo_whole_frame_dropped_and_saturation(lanes):
    # A cycle of tready moves each waiting frame-end beat into the FIFO, which
    # is then full again, so every record of the next frame is dropped
    frames = [_frame_beats(0, 30), _frame_beats(1, 40), _frame_beats(2, 300)]
    fifo = vm.RecordFifo()
    _feed(fifo, frames[0])
    for frame in frames[1:]:
        fifo.cycle(True)
        fifo.cycle(False)
        assert fifo.holding is None and len(fifo.fifo) == 16
        _feed(fifo, frame)
    assert fifo.frame_drops == 0 and fifo.dropped_records == 13 + 40 + 300
    _drain(fifo)
    received = fifo.delivered
    expected = [beat for frame in frames for beat in frame]
    assert _fields(received) == [(13, 0), (40, 1), (255, 2)]
    assert _missing(frames[1], received) == 40 and _missing(frames[2], received) == 300
    assert vm.lossy_match(expected, received) == (353, 0)
    assert _rejected(expected, _with_field(received, 2, 300 & 0xFF))
    assert _rejected(expected, _with_field(received, 1, 0))


@test
def fifo_core_reset_clears_count(lanes):
    # Frame 1 loses ten records, then a core reset loses the rest of it; the
    # first frame after the reset, numbered 0 again, counts its own drops only
    first, cut = _frame_beats(0, 30), _frame_beats(1, 30)[:10]
    after = _frame_beats(0, 30, tag=2)
    fifo = vm.RecordFifo()
    _feed(fifo, first)
    _feed(fifo, cut)
    assert fifo.frame_drops == 10
    fifo.reset()
    assert fifo.frame_drops == 0 and fifo.holding is None and fifo.output is None
    _feed(fifo, after)
    _drain(fifo)
    received = fifo.delivered
    expected = first + cut + [vm.OutBeat(0, marker=True)] + after
    assert received[0].marker and _fields(received) == [(13, 0)]
    assert vm.lossy_match(expected, received) == (13, 0) == (fifo.dropped_records, fifo.dropped_frames)
    assert _rejected(expected, _with_field(received, 0, 23))
    assert _rejected(expected, received[1:])


@test
def fifo_ready_low_across_frame_end(lanes):
    first, second = _frame_beats(0, 40), _frame_beats(1, 40)
    fifo = vm.RecordFifo()
    _feed(fifo, first[:10], ready=True)
    _feed(fifo, first[10:])
    _feed(fifo, second[:20])
    _feed(fifo, second[20:], ready=True)
    _drain(fifo)
    received = fifo.delivered
    lost = (_missing(first, received), _missing(second, received))
    assert all(lost), lost
    assert _fields(received) == [(lost[0], 0), (lost[1], 1)]
    assert vm.lossy_match(first + second, received) == (sum(lost), 0)
    assert _rejected(first + second, _with_field(received, 0, sum(lost)))


@test
def lossy_match_keeps_framing(lanes):
    expected = _beats(2, 4)
    assert vm.lossy_match(expected, [expected[1], _stamped(expected[4], 3), _stamped(expected[9], 4)]) == (7, 0)
    assert vm.lossy_match(expected, [_stamped(expected[9], 4)]) == (8, 1)
    for bad in ([expected[1], expected[9]], [expected[4], expected[3]], [expected[4], expected[4]],
                [_stamped(expected[9], 8)], [expected[1], expected[4], _stamped(expected[9], 4)]):
        try:
            vm.lossy_match(expected, bad)
        except ValueError:
            continue
        raise AssertionError("accepted a broken packet")


# Stream rule

@test
def stream_rule_line_lengths(lanes):
    # Lines sent without gaps at the least ROW_PITCH and ROW_FIRST: 384 sites
    # at three lanes need 66 and 68 beats, 192 need 34 and 36. A short row
    # is held by the frame gap's C + 23 term.
    assert vm.least_line_beats(384, 3, 2, 3) == (66, 68)
    assert vm.least_line_beats(192, 3, 2, 3) == (34, 36)
    assert vm.least_line_beats(256, 3, 2, 2) == (66, 68)
    assert vm.least_line_beats(6, 3, 2, 3) == (3, 6)
    for sites in range(1, vm.max_sites(lanes) + 1):
        columns = -(-sites // lanes)
        for row_pitch, row_first in ((3, 2), (4, 2), (3, 5), (8, 2)):
            rows, frames = vm.least_line_beats(sites, row_pitch, row_first, lanes)
            assert (row_pitch - 1) * rows + 1 >= columns + 4 > (row_pitch - 1) * (rows - 1) + 1
            frame_gap = max(2 * columns + 16, columns + 23)
            assert (row_first + 2) * frames + 1 >= frame_gap > (row_first + 2) * (frames - 1) + 1
    assert vm.least_line_beats(vm.max_sites(lanes), 3, 2, lanes)[1] <= vm.LINE_BEATS


@test
def placement_never_two_cycles_late(lanes):
    # Runs of peaks against every step near the least pitch, over gains and
    # origin phases; place_row fails on a site placed two cycles late
    rng = random.Random(lanes)
    line = _line(bytes(1024))
    line.tlast_end = True
    pitches = [vm.min_step(lanes) + d for d in (0, 1, 3, 8, 21, 64)]
    gains = [1, 2, 4, 8, 16, 24, 32, 43, 64, 85, 100, 128, 171, 256, 512]
    for pitch in pitches:
        sites = min(vm.max_sites(lanes), 1012 * vm.ONE // pitch)
        for gain in gains:
            for origin in range(3 * vm.ONE, 11 * vm.ONE, 37):
                runs = []
                while len(runs) < sites:
                    runs += [rng.choice((-1, -1, 0, 1))] * rng.randrange(1, 40)
                for peaks in ([-1] * sites, [1] * 8 + [-1] * sites, runs):
                    cfg = vm.Config(origin=origin, pitch=pitch, gain=gain, sites=sites)
                    line.gap_after = set(rng.sample(range(128), rng.choice((0, 0, 8, 32))))
                    placed, _groups = vm.place_row(cfg, [line] * 5, 2, lanes, peaks=peaks)
                    for site in placed:
                        assert site.placed or site.position is None or vm.due_beat(site.position) >= line.beats, \
                            f"site {site.col} lost at pitch {pitch}, gain {gain}, origin {origin}"


@test
def first_limited_step_at_three_lanes(lanes):
    # The figures of the interface's example: pixels of -1 corrections that a
    # row takes at the least pitch before its first limited step, over every
    # origin phase in a word
    line = _line(bytes(512))
    line.tlast_end = True
    sites = 186
    for gain, least, most in ((0x20, 5.5, 9.5), (0x08, 5.625, 8.625)):
        reach = []
        for origin in range(3 * vm.ONE, 11 * vm.ONE):
            cfg = vm.Config(origin=origin, pitch=vm.min_step(3), gain=gain, sites=sites)
            placed, _groups = vm.place_row(cfg, [line] * 5, 2, 3, peaks=[-1] * sites)
            free = vm.row_positions_free(cfg, [-gain] * sites, 3)
            first = next(n for n in range(sites) if placed[n].position != free[n])
            reach.append((first - 24) * gain / vm.ONE)
        assert (min(reach), max(reach)) == (least, most), (gain, min(reach), max(reach))


# Tracker at the least pitch

def _tracker_at_min_step(lanes, origin_offset, gain, sites):
    """A lattice at the least pitch with its first contact at pixel 8; returns sites and site errors in pixels."""
    pitch = vm.min_step(lanes)
    cfg = vm.Config(enable=1, report_all=1, origin=(8 + origin_offset) * vm.ONE, pitch=pitch, gain=gain,
                    sites=sites, rows=1, row_first=2, row_pitch=3, repeat=1, **CENTRE_TEMPLATE)
    lines = [_line(lattice_line(512, 8, pitch / vm.ONE)) for _ in range(5)]
    placed, _groups = vm.place_row(cfg, lines, 2, lanes)
    assert all(site.placed for site in placed)
    free = vm.row_positions_free(cfg, [gain * site.peak for site in placed], lanes)
    assert free == [site.position for site in placed], "a correction was limited"
    errors = [site.position / vm.ONE - (8 + site.col * pitch / vm.ONE) for site in placed]
    return placed, errors


@test
def tracker_recovers_from_own_overshoot(lanes):
    # Origin a pixel left of the lattice, gain 1/8: the corrections still in
    # the queue carry the sites past the lattice, and the -1 peaks must bring
    # them back through it
    _sites, errors = _tracker_at_min_step(lanes, -1, 0x0008, 496 * vm.ONE // vm.min_step(lanes))
    peak = errors.index(max(errors))
    assert max(errors) > 1.0
    assert min(errors[peak:]) < 0, f"the sites stay {min(errors[peak:]):.2f} px right of the lattice"


@test
def tracker_shortens_steps_at_min_step(lanes):
    # Origin a pixel right of the lattice, gain 1/64: every -1 peak shortens a step
    _sites, errors = _tracker_at_min_step(lanes, 1, 0x0001, 496 * vm.ONE // vm.min_step(lanes))
    assert errors[0] == 1.0
    assert all(b <= a for a, b in zip(errors, errors[1:]))
    assert errors[-1] < 0.75, f"the last site is {errors[-1]:.2f} px from its contact"


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, action="append",
                        help="lane count to test (default: all of %(choices)s)")
    parser.add_argument("--test", action="append", help="test to run (default: all)")
    args = parser.parse_args()
    chosen = [function for function in TESTS if not args.test or function.__name__ in args.test]
    if args.test and len(chosen) != len(set(args.test)):
        parser.error("unknown test name")
    passed = failed = missed = 0
    for lanes in args.lanes or LANE_COUNTS:
        for function in chosen:
            name = f"{function.__name__} ({lanes} lanes)"
            try:
                function(lanes)
            except Exception as error:  # noqa: BLE001
                detail = str(error) or type(error).__name__
                if function.__name__ in KNOWN_MISSES:
                    missed += 1
                    print(f"FAIL {name} (known miss): {detail}")
                else:
                    failed += 1
                    print(f"FAIL {name}: {detail}")
                    traceback.print_exc()
            else:
                passed += 1
                print(f"PASS {name}" + (" (known miss now passes)" if function.__name__ in KNOWN_MISSES else ""))
    print(f"{missed} known miss")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
