#!/usr/bin/env python3
# Self-test of the reference model against the interface specification

import argparse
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


def run_frame(cfg, lines, lanes, core=None, start_index=0):
    """Feeds one frame of whole lines; returns the core and the next beat index."""
    core = core or vm.Core(lanes)
    if core.cfg is None:
        core.commit(cfg)
    index = start_index
    for number, pixels in enumerate(lines):
        beats = len(pixels) // 8
        for j in range(beats):
            data = int.from_bytes(pixels[8 * j:8 * j + 8], "little")
            core.beat(data, number == 0 and j == 0, j == beats - 1, index)
            index += 1
    return core, index


def frame_lines(cfg, line_pixels):
    count = cfg.row_first + (cfg.rows - 1) * cfg.row_pitch + 3
    return [line_pixels] * count


def decode_record(data):
    count = (data >> 45) & 3
    sites = [((data >> (15 * slot + 13)) & 3, (data >> (15 * slot)) & 0x1FFF) for slot in range(count)]
    return (data >> 55) & 0x1FF, (data >> 47) & 0xFF, sites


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
    assert regs.read(0x000) == {2: 0x4C560102, 3: 0x4C560103}[lanes]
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
    lines = [_line(lattice_line(512, 3, pitch / vm.ONE)) for _ in range(5)]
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


# Classification

@test
def threshold_formula(lanes):
    refs = [100, 110, 120, 130, 140, 150, 160, 170, 180, 190]
    # v3 = 120, v5 = 140, v8 = 170, m = (4 * 50) >> 2 = 50
    assert vm.classify(140 - 50 - 64, refs, 4, 64) == vm.CLASS_NORMAL
    assert vm.classify(140 - 50 - 65, refs, 4, 64) == vm.CLASS_OPEN
    assert vm.classify(140 + 50 + 64, refs, 4, 64) == vm.CLASS_NORMAL
    assert vm.classify(140 + 50 + 65, refs, 4, 64) == vm.CLASS_SHORT
    assert vm.classify(0, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
    assert vm.classify(6375, refs, 15, 0xFFFF) == vm.CLASS_NORMAL
    assert vm.classify(0, [0] * 10, 0, 0) == vm.CLASS_NORMAL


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
    assert data >> 55 == 511 and (data >> 47) & 0xFF == 200 and (data >> 45) & 3 == 2
    assert data & 0x7FFF == (3 << 13) | 0x1FFF
    assert (data >> 15) & 0x7FFF == (2 << 13) | 6375
    assert (data >> 30) & 0x7FFF == 0
    three = vm.record_data(3, 189, [(0, 1), (1, 2), (2, 0x1FFF)])
    assert (three >> 45) & 3 == 3 and (three >> 30) & 0x7FFF == (2 << 13) | 0x1FFF
    end = vm.frame_end_data(0x1_0005, 300, 70000, 12)
    assert end == (255 << 48) | (12 << 32) | (65535 << 16) | 5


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


# Registers and commits

@test
def commit_rule_limits(lanes):
    base = vm.Config()
    step = {2: 0x0100, 3: 0x00AB}[lanes]
    most = {2: 128, 3: 192}[lanes]
    assert vm.commit_errors(base, lanes) == []
    cases = [
        (dict(pitch=step - 1), "PITCH"), (dict(pitch=0x1001), "PITCH"),
        (dict(gain=0x0201), "GAIN"), (dict(origin=0x00BF), "ORIGIN"), (dict(origin=0x7F40), "ORIGIN"),
        (dict(sites=0), "SITES"), (dict(sites=most + 1, repeat=1), "SITES"), (dict(rows=0), "ROWS"),
        (dict(rows=513), "ROWS"), (dict(row_first=1), "ROW_FIRST"), (dict(row_pitch=2), "ROW_PITCH"),
        (dict(repeat=0), "REPEAT"), (dict(repeat=17, sites=16), "REPEAT"),
        (dict(template_pos=1 << 12, template_neg=1 << 12), "TEMPLATE"),
    ]
    for changes, rule in cases:
        assert rule in vm.commit_errors(base.copy(**changes), lanes), (changes, rule)
    good = [dict(pitch=step), dict(pitch=0x1000), dict(gain=0x0200), dict(origin=0x00C0),
            dict(origin=0x7F3F), dict(sites=most, repeat=1), dict(sites=128, repeat=16), dict(rows=512),
            dict(row_first=2), dict(row_pitch=3)]
    for changes in good:
        assert vm.commit_errors(base.copy(**changes), lanes) == [], changes


@test
def history_limit(lanes):
    assert vm.commit_errors(vm.Config(sites=128, repeat=16), lanes) == []
    assert "REPEAT" in vm.commit_errors(vm.Config(sites=128, repeat=17), lanes)
    assert vm.commit_errors(vm.Config(sites=48, repeat=16), lanes) == []
    most = {2: 128, 3: 192}[lanes]
    repeat = {2: 16, 3: 10}[lanes]
    assert vm.max_repeat(most) == repeat
    assert vm.commit_errors(vm.Config(sites=most, repeat=repeat), lanes) == []
    assert "REPEAT" in vm.commit_errors(vm.Config(sites=most, repeat=repeat + 1), lanes)
    if lanes == 3:
        assert "REPEAT" in vm.commit_errors(vm.Config(sites=144, repeat=15), lanes)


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
        beats = 70 if line == 1 else 64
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


# Record FIFO

def _beats(frames, records):
    beats = []
    for frame in range(frames):
        beats += [vm.OutBeat((frame << 32) | record) for record in range(records)]
        beats.append(vm.OutBeat(frame, True))
    return beats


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
    assert vm.lossy_match(expected, received) == (fifo.dropped_records, fifo.dropped_frames)


@test
def lossy_match_keeps_framing(lanes):
    expected = _beats(2, 4)
    assert vm.lossy_match(expected, [expected[1], expected[4], expected[9]]) == (7, 0)
    assert vm.lossy_match(expected, [expected[9]]) == (8, 1)
    for bad in ([expected[1], expected[9]], [expected[4], expected[3]], [expected[4], expected[4]]):
        try:
            vm.lossy_match(expected, bad)
        except ValueError:
            continue
        raise AssertionError("accepted a broken packet")


# Stream rule

@test
def forty_beat_lines_give_row_time(lanes):
    for sites in range(1, vm.max_sites(lanes) + 1):
        between_rows = (3 - 1) * 40
        between_frames = 4 * 40
        assert between_rows >= -(-sites // lanes) + 4
        assert between_frames >= 2 * -(-sites // lanes) + 16


@test
def placement_never_two_cycles_late(lanes):
    # Runs of peaks against every step near the least pitch, over gains and
    # origin phases; place_row fails on a site placed two cycles late
    rng = random.Random(lanes)
    line = _line(bytes(512))
    line.tlast_end = True
    pitches = [vm.min_step(lanes) + d for d in (0, 1, 3, 8, 21, 64)]
    gains = [1, 2, 4, 8, 16, 24, 32, 43, 64, 85, 100, 128, 171, 256, 512]
    for pitch in pitches:
        sites = min(vm.max_sites(lanes), 500 * vm.ONE // pitch)
        for gain in gains:
            for origin in range(3 * vm.ONE, 11 * vm.ONE, 37):
                runs = []
                while len(runs) < sites:
                    runs += [rng.choice((-1, -1, 0, 1))] * rng.randrange(1, 40)
                for peaks in ([-1] * sites, [1] * 8 + [-1] * sites, runs):
                    cfg = vm.Config(origin=origin, pitch=pitch, gain=gain, sites=sites)
                    line.gap_after = set(rng.sample(range(64), rng.choice((0, 0, 4, 16))))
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
    args = parser.parse_args()
    passed = failed = missed = 0
    for lanes in args.lanes or LANE_COUNTS:
        for function in TESTS:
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
