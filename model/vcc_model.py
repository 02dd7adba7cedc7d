# Reference model of Lampasas-VCC at its ports and registers (Python 3, standard library only)

import copy
from dataclasses import dataclass

# Lane count of the design (LANES of lampasas_vcc); make_cases.py builds the cases for it
LANES = 3
ONE = 64  # one pixel in 10.6
LINE_BEATS = 64
HISTORY_WORDS = 256
WINDOW_COLUMNS = 7


def min_step(lanes=LANES):
    return -(-8 * ONE // lanes)


def max_sites(lanes=LANES):
    return 192 if lanes == 3 else 128


def max_repeat(sites):
    """Largest REPEAT whose 2R sister rows fit in the history."""
    return min(16, HISTORY_WORDS // (2 * -(-sites // 16)))


class UnspecifiedError(Exception):
    """The stream leaves something undefined that the case would need to check."""


# Configuration and registers

@dataclass
class Config:
    enable: int = 0
    report_all: int = 0
    origin: int = 0x00C0
    pitch: int = 0x0200
    gain: int = 0x0008
    sites: int = 64
    rows: int = 16
    row_first: int = 2
    row_pitch: int = 8
    repeat: int = 4
    k: int = 4
    offset: int = 0x0040
    template_pos: int = 0
    template_neg: int = 0
    mask: int = 0x000739C0

    def copy(self, **changes):
        fresh = copy.copy(self)
        for name, value in changes.items():
            if not hasattr(fresh, name):
                raise KeyError(name)
            setattr(fresh, name, value)
        return fresh


# address: (field, width in bits)
CONFIG_REGISTERS = {
    0x010: ("origin", 16),
    0x014: ("pitch", 16),
    0x018: ("gain", 16),
    0x01C: ("sites", 8),
    0x020: ("rows", 10),
    0x024: ("row_first", 8),
    0x028: ("row_pitch", 8),
    0x02C: ("repeat", 5),
    0x030: ("k", 4),
    0x034: ("offset", 16),
    0x038: ("template_pos", 25),
    0x03C: ("template_neg", 25),
    0x040: ("mask", 25),
}
STATUS_REGISTERS = {
    0x080: "frame",
    0x084: "opens",
    0x088: "shorts",
    0x08C: "framing_errors",
    0x090: "dropped_records",
    0x094: "dropped_frames",
}
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_COMMIT = 0x008


def id_value(lanes=LANES):
    return 0x4C560100 | lanes


def commit_errors(cfg, lanes=LANES):
    """Names of the commit rules that cfg breaks."""
    broken = []
    if not (min_step(lanes) <= cfg.pitch <= 64 * ONE):
        broken.append("PITCH")
    if cfg.gain > 8 * ONE:
        broken.append("GAIN")
    if not (3 * ONE <= cfg.origin < 509 * ONE):
        broken.append("ORIGIN")
    if not (1 <= cfg.sites <= max_sites(lanes)):
        broken.append("SITES")
    if not (1 <= cfg.rows <= 512):
        broken.append("ROWS")
    if cfg.row_first < 2:
        broken.append("ROW_FIRST")
    if cfg.row_pitch < 3:
        broken.append("ROW_PITCH")
    words = -(-cfg.sites // 16)
    if not (1 <= cfg.repeat <= 16) or 2 * cfg.repeat * words > HISTORY_WORDS:
        broken.append("REPEAT")
    if cfg.template_pos & cfg.template_neg:
        broken.append("TEMPLATE")
    return broken


def config_writes(cfg):
    """Register writes that set up cfg, CTRL first."""
    writes = [(ADDR_CTRL, cfg.enable | (cfg.report_all << 1))]
    for address, (name, _width) in CONFIG_REGISTERS.items():
        writes.append((address, getattr(cfg, name)))
    return writes


@dataclass
class Status:
    frame: int = 0
    opens: int = 0
    shorts: int = 0
    framing_errors: int = 0
    dropped_records: int = 0
    dropped_frames: int = 0


class ApbRegisters:
    """The APB side: registers, commit rules and the status copy."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.committed = Config()
        self.reset()

    def reset(self):
        self.fields = Config()
        self.pending = False
        self.refused = False
        self.status = Status()

    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return id_value(self.lanes)
        if address == ADDR_CTRL:
            return self.fields.enable | (self.fields.report_all << 1)
        if address == ADDR_COMMIT:
            return int(self.pending) | (int(self.refused) << 1)
        if address in CONFIG_REGISTERS:
            return getattr(self.fields, CONFIG_REGISTERS[address][0])
        if address in STATUS_REGISTERS:
            return getattr(self.status, STATUS_REGISTERS[address])
        return 0

    def write(self, address, data):
        """Returns (pslverr, committed Config or None)."""
        address &= 0xFFC
        if address == ADDR_CTRL or address in CONFIG_REGISTERS:
            if self.pending:
                return True, None
            if address == ADDR_CTRL:
                self.fields.enable = data & 1
                self.fields.report_all = (data >> 1) & 1
            else:
                name, width = CONFIG_REGISTERS[address]
                setattr(self.fields, name, data & ((1 << width) - 1))
            return False, None
        if address == ADDR_COMMIT:
            if self.pending:
                return True, None
            if not data & 1:
                return False, None
            if commit_errors(self.fields, self.lanes):
                self.refused = True
                return True, None
            self.refused = False
            self.pending = True
            self.committed = self.fields.copy()
            return False, self.committed
        return True, None

    def core_took(self):
        self.pending = False


# Pixel lines and the site window

class Line:
    def __init__(self):
        self.pixels = bytearray()
        self.beat_index = []
        self.overlong = False
        self.end_index = None

    @property
    def beats(self):
        return len(self.beat_index)


@dataclass
class Site:
    row: int
    col: int
    position: int
    placed: bool
    beat: int = -1
    value: int = 0
    known: bool = True
    peak: int = 0


def window(lines, y, x):
    """Pixels p[i][k] of lines y-2..y+2, columns x-3..x+3, with None where unknown.

    A column past the end of a short line still holds whatever the line
    buffer kept from an older line, so its pixel is unknown."""
    rows = []
    for i in range(5):
        line = lines[y - 2 + i]
        row = []
        for k in range(WINDOW_COLUMNS):
            column = x - 3 + k
            row.append(line.pixels[column] if 0 <= column < len(line.pixels) else None)
        rows.append(row)
    return rows


def correlate(pixels, template_pos, template_neg, mask):
    """Scores, peak offset and footprint value of one window of known pixels."""
    scores = {}
    for d in (-1, 0, 1):
        total = 0
        for i in range(5):
            for j in range(5):
                t = 5 * i + j
                if template_pos >> t & 1:
                    total += pixels[i][j + 1 + d]
                elif template_neg >> t & 1:
                    total -= pixels[i][j + 1 + d]
        scores[d] = total
    if scores[1] > scores[0] and scores[1] > scores[-1]:
        peak = 1
    elif scores[-1] > scores[0] and scores[-1] > scores[1]:
        peak = -1
    else:
        peak = 0
    value = 0
    for i in range(5):
        for j in range(5):
            if mask >> (5 * i + j) & 1:
                value += pixels[i][j + 1 + peak]
    return scores, peak, value


def row_positions_free(cfg, corrections, lanes=LANES):
    """Positions X(n) of a row from a list of per-site corrections (for tests)."""
    positions = []
    position = cfg.origin
    for n in range(cfg.sites):
        if n > 0:
            c = corrections[n - 24] if n >= 24 else 0
            position += max(cfg.pitch + c, min_step(lanes))
        positions.append(position)
    return positions


def place_row(cfg, lines, y, lanes=LANES):
    """Sites of the row on line y and their placement groups.

    Returns (sites, groups); a group is (site numbers, placement beat index or
    None for fill sites)."""
    line = lines[y + 2]
    available = line.beats
    sites = []
    corrections = []
    position = cfg.origin
    filling = False
    for n in range(cfg.sites):
        if n > 0:
            c = corrections[n - 24] if n >= 24 else 0
            if c is None:
                raise UnspecifiedError("correction from an unknown window")
            position += max(cfg.pitch + c, min_step(lanes))
        x = position >> 6
        beat = (x + 3) >> 3
        if not filling and beat < available:
            pixels = window(lines, y, x)
            if any(p is None for row in pixels for p in row):
                site = Site(0, n, position, True, beat, 0, False, 0)
                corrections.append(None if cfg.gain else 0)
            else:
                _scores, peak, value = correlate(pixels, cfg.template_pos, cfg.template_neg, cfg.mask)
                site = Site(0, n, position, True, beat, value, True, peak)
                corrections.append(cfg.gain * peak)
        else:
            filling = True
            site = Site(0, n, position, False)
            corrections.append(0)
        sites.append(site)

    groups = []
    for site in sites:
        if site.placed:
            if groups and groups[-1][2] == site.beat:
                groups[-1][0].append(site.col)
            else:
                groups.append(([site.col], line.beat_index[site.beat], site.beat))
    fill = [site.col for site in sites if not site.placed]
    for start in range(0, len(fill), lanes):
        groups.append((fill[start:start + lanes], None, None))
    return sites, [(cols, index) for cols, index, _beat in groups]


def flush_groups(sites, lanes=LANES):
    return [(list(range(start, min(start + lanes, sites))), None) for start in range(0, sites, lanes)]


# Record beats

CLASS_NORMAL, CLASS_OPEN, CLASS_SHORT, CLASS_UNCLASSIFIED = 0, 1, 2, 3
VALUE_INVALID = 0x1FFF
MASK64 = (1 << 64) - 1


def classify(value, references, k, offset):
    ordered = sorted(references)
    v3, v5, v8 = ordered[2], ordered[4], ordered[7]
    spread = (k * (v8 - v3)) >> 2
    lower = max(v5 - spread - offset, 0)
    upper = min(v5 + spread + offset, 65535)
    if value < lower:
        return CLASS_OPEN
    if value > upper:
        return CLASS_SHORT
    return CLASS_NORMAL


@dataclass
class OutBeat:
    data: int
    last: bool = False
    dontcare: int = 0
    latency_index: int = None   # pixel beat that completes the record, if any
    last_site: bool = False     # the row's last site, one cycle after the others
    order_index: int = None     # beat after which the record is formed
    frame: int = 0
    sites: int = 0
    world: int = 0              # 0 both, 1 old configuration only, 2 new only
    marker: bool = False        # core reset: the bench skips the rest up to here


def record_data(row, col, entries):
    data = (row << 55) | (col << 47) | (len(entries) << 45)
    for slot, (klass, value) in enumerate(entries):
        data |= ((klass << 13) | value) << (15 * slot)
    return data


def frame_end_data(number, errors, opens, shorts):
    return (min(errors, 255) << 48) | (min(shorts, 65535) << 32) | (min(opens, 65535) << 16) | (number & 0xFFFF)


FRAME_END_ERRORS = 0xFF << 48
FRAME_END_SHORTS = 0xFFFF << 32
FRAME_END_OPENS = 0xFFFF << 16


# Frames and the core

class Frame:
    def __init__(self, cfg, number):
        self.cfg = cfg
        self.number = number
        self.lines = []
        self.current = None
        self.rows_begun = 0
        self.complete = False
        self.errors = 0
        self.errors_unsure = False


class Core:
    """The core domain: frames in, record and frame-end beats out."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.out = []
        self.snapshots = []
        self.reset()

    def reset(self):
        self.cfg = None
        self.pending = None
        self.frame_number = 0
        self.framing_total = 0
        self.frame = None
        self.in_line = False

    @property
    def enabled(self):
        return self.cfg is not None and self.cfg.enable

    def commit(self, cfg):
        """A commit reaches the core: taken at once while disabled, else at the next frame start."""
        if self.enabled:
            self.pending = cfg
            return False
        self.cfg = cfg
        return True

    def count_error(self, frame, unsure=False):
        self.framing_total = min(self.framing_total + 1, 65535)
        if frame is not None:
            frame.errors += 1
            frame.errors_unsure |= unsure

    def beat(self, data, tuser, tlast, index):
        if tuser:
            self._frame_start(index)
        if not self.enabled or self.frame is None:
            self._track_line(tlast)
            return
        frame = self.frame
        if frame.complete:
            self._track_line(tlast)
            return
        if frame.current is None:
            frame.current = Line()
            line_number = len(frame.lines)
            cfg = frame.cfg
            if frame.rows_begun < cfg.rows and line_number == cfg.row_first + frame.rows_begun * cfg.row_pitch + 2:
                frame.rows_begun += 1
        line = frame.current
        if line.beats < LINE_BEATS:
            line.pixels += data.to_bytes(8, "little")
            line.beat_index.append(index)
        elif not line.overlong:
            line.overlong = True
            self.count_error(frame)
        self._track_line(tlast)
        if tlast:
            line.end_index = index
            frame.lines.append(line)
            frame.current = None
            cfg = frame.cfg
            if len(frame.lines) - 1 == cfg.row_first + (cfg.rows - 1) * cfg.row_pitch + 2:
                frame.complete = True
                self._finish(frame, index)

    def close_frame(self, index):
        """Ends the frame in progress as a tuser at index would (for shadow copies)."""
        frame = self.frame
        if frame is not None and not frame.complete:
            if frame.current is not None:
                frame.current.end_index = index
                frame.lines.append(frame.current)
                frame.current = None
            self._finish(frame, index, early=True)
            frame.complete = True

    def _track_line(self, tlast):
        self.in_line = not tlast

    def _frame_start(self, index):
        old = self.frame
        mid_line = self.in_line
        # An error at a frame boundary may be counted in either frame-end
        # beat, so both frames leave that field unchecked
        boundary_error = old is not None and (mid_line or not old.complete)
        if old is not None and not old.complete:
            if old.current is not None:
                old.current.end_index = index
                old.lines.append(old.current)
                old.current = None
            self.count_error(old, unsure=True)
            self._finish(old, index, early=True)
            mid_line = False
            self.frame = None
        if self.pending is not None:
            self.cfg = self.pending
            self.pending = None
        self.in_line = False
        if not self.enabled:
            self.frame = None
            return
        self.frame = Frame(self.cfg, self.frame_number)
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        if mid_line and old is not None:
            # tuser in mid-line after the old frame had closed: counted, but
            # which frame-end beat carries it is not fixed
            self.count_error(self.frame, unsure=True)
        self.frame.errors_unsure = boundary_error

    def _finish(self, frame, trigger_index, early=False):
        if early:
            frame.errors_unsure = True
        beats = finish_frame(frame, trigger_index, self.lanes)
        self.out.extend(beats)
        end = beats[-1]
        known = not end.dontcare & FRAME_END_OPENS
        self.snapshots.append(Status(frame.number, end.opens if known else None,
                                     end.shorts if known else None, self.framing_total))


def finish_frame(frame, trigger_index, lanes=LANES):
    cfg = frame.cfg
    rows = frame.rows_begun
    S = cfg.sites
    placed = []
    groups = []
    for r in range(rows):
        y = cfg.row_first + r * cfg.row_pitch
        sites, row_groups = place_row(cfg, frame.lines, y, lanes)
        for site in sites:
            site.row = r
        placed.append(sites)
        end_index = frame.lines[y + 2].end_index
        groups.append([(cols, index if index is not None else end_index) + (index,) for cols, index in row_groups])
    groups.append([(cols, trigger_index, None) for cols, _ in flush_groups(S, lanes)])

    def reference(r, c):
        if r < 0 or r >= rows or c < 0 or c >= S:
            return None
        site = placed[r][c]
        return site if site.placed else None

    out = []
    opens = shorts = 0
    counts_unknown = False
    for r in range(rows):
        R = cfg.repeat
        results = {}
        for c in range(S):
            own = reference(r, c)
            refs = [reference(r + a, c + b) for a in (-1, 0, 1) for b in (-1, 0, 1) if (a, b) != (0, 0)]
            refs += [reference(r - R, c), reference(r - 2 * R, c)]
            if own is None or any(ref is None for ref in refs):
                klass = CLASS_UNCLASSIFIED
            elif not own.known or not all(ref.known for ref in refs):
                klass = None
            else:
                klass = classify(own.value, [ref.value for ref in refs], cfg.k, cfg.offset)
            site = placed[r][c]
            value = site.value if site.placed else VALUE_INVALID
            value_known = site.known or not site.placed
            results[c] = (klass, value, value_known)
            if klass is None:
                counts_unknown = True
            elif klass == CLASS_OPEN:
                opens += 1
            elif klass == CLASS_SHORT:
                shorts += 1

        cycles = []
        for cols, order_index, latency_index in groups[r + 1]:
            classified = [g - 1 for g in cols if g >= 1]
            if classified:
                cycles.append((classified, order_index, latency_index, False))
            if S - 1 in cols:
                cycles.append(([S - 1], order_index, latency_index, True))
        for classified, order_index, latency_index, last_site in cycles:
            entries = []
            dontcare = 0
            for slot, c in enumerate(classified):
                klass, value, value_known = results[c]
                entries.append((CLASS_NORMAL if klass is None else klass, value))
                if not value_known:
                    dontcare |= 0x1FFF << (15 * slot)
                if klass is None:
                    dontcare |= 0x3 << (15 * slot + 13)
            classes = [results[c][0] for c in classified]
            flagged = any(k in (CLASS_OPEN, CLASS_SHORT) for k in classes)
            if not cfg.report_all and not flagged and any(k is None for k in classes):
                raise UnspecifiedError(f"record of row {r} column {classified[0]} may or may not be written")
            if cfg.report_all or flagged:
                out.append(OutBeat(record_data(r, classified[0], entries), False, dontcare,
                                   latency_index, last_site, order_index, frame.number, len(classified)))

    dontcare = 0
    if frame.errors_unsure:
        dontcare |= FRAME_END_ERRORS
    if counts_unknown:
        dontcare |= FRAME_END_OPENS | FRAME_END_SHORTS
    end = OutBeat(frame_end_data(frame.number, frame.errors, opens, shorts), True, dontcare,
                  None, False, trigger_index, frame.number)
    end.opens, end.shorts = opens, shorts
    out.append(end)
    return out


# Record FIFO

FIFO_DEPTH = 16


class RecordFifo:
    """Cycle model of the record FIFO, the output register and the frame-end holding register."""

    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.fifo = []
        self.output = None
        self.holding = None
        self.dropped_records = 0
        self.dropped_frames = 0
        self.delivered = []
        self.frame_dropping = False

    def cycle(self, ready, beat=None):
        if self.output is not None and ready:
            self.delivered.append(self.output)
            self.output = None
        if self.output is None and self.fifo:
            self.output = self.fifo.pop(0)
        if self.holding is not None and len(self.fifo) < self.depth:
            self.fifo.append(self.holding)
            self.holding = None
        if beat is None:
            return
        full = len(self.fifo) >= self.depth
        if beat.last:
            if self.holding is not None:
                self.dropped_frames += 1
            elif full:
                self.holding = beat
            else:
                self.fifo.append(beat)
        elif full or self.holding is not None:
            self.dropped_records += 1
        else:
            self.fifo.append(beat)


def lossy_match(expected, received):
    """Checks received beats against expected under the overflow rules.

    Returns (dropped records, dropped frames) or raises ValueError."""
    position = 0
    frame_seen = False
    dropped_records = dropped_frames = 0
    for got in received:
        while True:
            if position >= len(expected):
                raise ValueError(f"extra beat {got.data:016x}")
            want = expected[position]
            position += 1
            if want.data == got.data and want.last == got.last:
                frame_seen = not want.last
                break
            if not want.last:
                dropped_records += 1
            elif frame_seen:
                raise ValueError(f"frame-end beat {want.data:016x} missing after records of its frame")
            else:
                dropped_frames += 1
    for want in expected[position:]:
        if not want.last:
            dropped_records += 1
        elif frame_seen:
            raise ValueError(f"frame-end beat {want.data:016x} never arrived")
        else:
            dropped_frames += 1
    return dropped_records, dropped_frames
