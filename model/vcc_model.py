# Reference model of Lampasas-VCC at its ports and registers (Python 3, standard library only)

import copy
from dataclasses import dataclass

# Lane count of the design (LANES of lampasas_vcc); make_cases.py builds the cases for it
LANES = 3
ONE = 64  # one pixel in 10.6
LINE_BEATS = 128
HISTORY_WORDS = 256
HISTORY_SITES_PER_WORD = 32  # both banks together, 16 of each parity
ORIGIN_LIMIT = 1021 * ONE
POSITION_REACH = 1240 * ONE  # no position that decides placement gets here, so 11.6 never wraps
WINDOW_COLUMNS = 7


def min_step(lanes=LANES):
    return -(-8 * ONE // lanes)


def max_sites(lanes=LANES):
    return 384 if lanes == 3 else 256


def max_repeat(sites):
    """Largest REPEAT whose 2R sister rows fit in the history."""
    return min(16, HISTORY_WORDS // (2 * history_words(sites)))


def history_words(sites):
    return -(-sites // HISTORY_SITES_PER_WORD)


def row_gap_cycles(sites, lanes=LANES):
    """Least cycles from a row's placement line to the next row's."""
    return -(-sites // lanes) + 4


def frame_gap_cycles(sites, lanes=LANES):
    """Least cycles from the last row's placement line (or, for a frame ended early,
    the later of its last begun row's placement line and the ending tuser) to line
    ROW_FIRST + 2 of the next frame."""
    columns = -(-sites // lanes)
    return max(2 * columns + 16, columns + 23)


def least_line_beats(sites, row_pitch, row_first, lanes=LANES):
    """Shortest lines, sent without gaps, that meet the row gap and the frame gap."""
    between_rows = -(-(row_gap_cycles(sites, lanes) - 1) // (row_pitch - 1))
    between_frames = -(-(frame_gap_cycles(sites, lanes) - 1) // (row_first + 2))
    return between_rows, between_frames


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
    0x01C: ("sites", 9),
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
    return 0x4C560400 | lanes


def commit_errors(cfg, lanes=LANES):
    """Names of the commit rules that cfg breaks."""
    broken = []
    if not (min_step(lanes) <= cfg.pitch <= 64 * ONE):
        broken.append("PITCH")
    if cfg.gain > 8 * ONE:
        broken.append("GAIN")
    if not (3 * ONE <= cfg.origin < ORIGIN_LIMIT):
        broken.append("ORIGIN")
    if not (1 <= cfg.sites <= max_sites(lanes)):
        broken.append("SITES")
    if not (1 <= cfg.rows <= 512):
        broken.append("ROWS")
    if cfg.row_first < 2:
        broken.append("ROW_FIRST")
    if cfg.row_pitch < 3:
        broken.append("ROW_PITCH")
    if not (1 <= cfg.repeat <= 16) or 2 * cfg.repeat * history_words(cfg.sites) > HISTORY_WORDS:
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
        self.gap_after = set()   # beats that the line's next beat does not follow at once
        self.tlast_end = False   # ended by tlast on a beat that the block takes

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


def floor_step(lanes=LANES):
    return -(-8 * ONE // (lanes + 1))


def due_beat(position):
    return ((position >> 6) + 3) >> 3


def step(cfg, correction, limited, lanes=LANES):
    if correction >= 0:
        return cfg.pitch + correction
    return max(cfg.pitch + correction, min_step(lanes) if limited else floor_step(lanes))


class Group(tuple):
    """Sites issued in one cycle: unpacks as (columns, order index).

    The order index is the pixel beat in or after whose cycle the sites are
    issued (None for fill sites alone). latency_index is the beat that made the
    placed sites due, and late is set when they were placed a cycle after it."""

    def __new__(cls, cols, index, latency_index=None, late=False):
        group = super().__new__(cls, (cols, index))
        group.latency_index = latency_index
        group.late = late
        return group


def row_positions_free(cfg, corrections, lanes=LANES):
    """Positions X(n) of a row from per-site corrections, with every short step free (for tests)."""
    positions = []
    position = cfg.origin
    for n in range(cfg.sites):
        if n > 0:
            c = corrections[n - 24] if n >= 24 else 0
            position += step(cfg, c, False, lanes)
        positions.append(position)
    return positions


def place_row(cfg, lines, y, lanes=LANES, peaks=None):
    """Sites of the row on line y and the groups in which they are issued.

    Placement runs cycle by cycle over the placement line: a cycle for each
    beat, one more after a beat that the line's next beat does not follow at
    once, and one after the tlast beat. Each cycle places up to LANES of the
    next sites whose due beat has arrived. peaks, if given, sets each site's
    peak in place of the correlator (for tests). Returns (sites, groups)."""
    line = lines[y + 2]
    available = line.beats
    S = cfg.sites
    extent = S + 2 * lanes
    positions = [cfg.origin + j * cfg.pitch for j in range(lanes)]
    ahead = [cfg.pitch] * lanes
    sites = []
    corrections = []
    groups = []
    m = 0

    def make_site(n, beat):
        if peaks is not None:
            corrections.append(cfg.gain * peaks[n])
            return Site(0, n, positions[n], True, beat, 0, True, peaks[n])
        x = positions[n] >> 6
        pixels = window(lines, y, x)
        if any(p is None for row in pixels for p in row):
            corrections.append(None if cfg.gain else 0)
            return Site(0, n, positions[n], True, beat, 0, False, 0)
        _scores, peak, value = correlate(pixels, cfg.template_pos, cfg.template_neg, cfg.mask)
        corrections.append(cfg.gain * peak)
        return Site(0, n, positions[n], True, beat, value, True, peak)

    def cycle(newest, beat_cycle):
        """One placing cycle; returns whether sites are still due after it."""
        nonlocal m, ahead
        count = 0
        while count < lanes and m + count < S and due_beat(positions[m + count]) <= newest:
            count += 1
        if count == 0:
            return False
        placed = list(range(m, m + count))
        first_due = min(due_beat(positions[n]) for n in placed)
        for n in placed:
            sites.append(make_site(n, newest))
        for i in range(count):
            n = m + lanes + i
            if n < extent:
                positions.append(positions[n - 1] + ahead[i])
                if positions[-1] >= POSITION_REACH:
                    raise AssertionError(f"site {n} at {positions[-1] / ONE} px, past the 11.6 reach")
        m += count
        lagging = count == lanes and due_beat(positions[m + lanes - 1]) <= newest
        ahead = []
        for i in range(lanes):
            n = m + lanes + i
            c = 0
            if n >= 24:
                c = corrections[n - 24]
                if c is None:
                    raise UnspecifiedError("correction from an unknown window")
            ahead.append(step(cfg, c, lagging, lanes))
        groups.append(Group(placed, line.beat_index[newest], line.beat_index[first_due],
                            not beat_cycle or first_due < newest))
        if max(newest - due_beat(positions[n]) for n in placed) > 1:
            raise AssertionError(f"site {placed[0]} placed more than a beat after its due beat")
        return count == lanes and m < S and due_beat(positions[m]) <= newest

    behind = False
    for beat in range(available):
        behind = cycle(beat, True)
        if beat in line.gap_after:
            behind = cycle(beat, False)
        if behind and beat in line.gap_after:
            raise AssertionError("sites still due after a cycle without a beat")

    # Sites still due at the tlast beat are placed in the next cycle, and fill
    # sites take the rest of its slots
    drain = None
    if behind and line.tlast_end:
        before = len(groups)
        cycle(available - 1, False)
        if len(groups) > before:
            drain = groups.pop()
        if m < S and due_beat(positions[m]) <= available - 1:
            raise AssertionError("sites still due after the cycle that follows the tlast beat")

    for n in range(m, S):
        sites.append(Site(0, n, positions[n] if n < len(positions) else None, False))
        corrections.append(0)
    fill = list(range(m, S))
    if drain is not None:
        room = lanes - len(drain[0])
        groups.append(Group(drain[0] + fill[:room], drain[1], drain.latency_index, True))
        fill = fill[room:]
    for start in range(0, len(fill), lanes):
        groups.append(Group(fill[start:start + lanes], None))
    return sites, groups


def flush_groups(sites, lanes=LANES):
    return [(list(range(start, min(start + lanes, sites))), None) for start in range(0, sites, lanes)]


# Record beats

CLASS_NORMAL, CLASS_OPEN, CLASS_SHORT, CLASS_UNCLASSIFIED = 0, 1, 2, 3
VALUE_INVALID = 0x1FFF
MASK64 = (1 << 64) - 1


def band(references, k, offset):
    """(v3, v5, v8, m, lower, upper) of a site's ten reference values."""
    ordered = sorted(references)
    v3, v5, v8 = ordered[2], ordered[4], ordered[7]
    spread = (k * (v8 - v3)) >> 2
    lower = max(v5 - spread - offset, 0)
    upper = min(v5 + spread + offset, 65535)
    return v3, v5, v8, spread, lower, upper


def classify(value, references, k, offset):
    """Class of a site whose value and references are all valid."""
    if value == 0:
        return CLASS_UNCLASSIFIED
    _v3, _v5, _v8, _spread, lower, upper = band(references, k, offset)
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
    late: bool = False          # completing site placed a cycle after its due beat


def record_data(row, col, entries):
    data = (row << 55) | (col << 46)
    for slot, (klass, value) in enumerate(entries):
        data |= ((klass << 13) | value) << (15 * slot)
    return data


def record_fields(data):
    """(row, first column, [(class, value)] of the sites present) of a record beat.

    An absent slot reads class 0 and value 0, which no present site can,
    since a site of value 0 is class 3."""
    slots = [((data >> (15 * slot + 13)) & 3, (data >> (15 * slot)) & 0x1FFF) for slot in range(3)]
    while slots and slots[-1] == (0, 0):
        slots.pop()
    return (data >> 55) & 0x1FF, (data >> 46) & 0x1FF, slots


def frame_end_data(number, errors, opens, shorts):
    return (min(errors, 255) << 48) | (min(shorts, 65535) << 32) | (min(opens, 65535) << 16) | (number & 0xFFFF)


FRAME_END_DROPS = 0xFF << 56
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
        self.stopped = False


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

    def beat(self, data, tuser, tlast, index, gap_before=False):
        """One pixel beat; gap_before tells that clk cycles without a beat came before it."""
        if tuser:
            self._frame_start(index, gap_before)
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
        if gap_before and 0 < line.beats <= LINE_BEATS:
            line.gap_after.add(line.beats - 1)
        if line.beats < LINE_BEATS:
            line.pixels += data.to_bytes(8, "little")
            line.beat_index.append(index)
        elif not line.overlong:
            # The block ignores the beat, so its cycle has no beat
            line.overlong = True
            line.gap_after.add(LINE_BEATS - 1)
            self.count_error(frame)
        self._track_line(tlast)
        if tlast:
            line.end_index = index
            line.tlast_end = not line.overlong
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

    def stream_end(self):
        """The stream stops for good: a frame left open sends the records whose trigger beats have arrived."""
        frame = self.frame
        if frame is not None and not frame.complete and not frame.stopped:
            frame.stopped = True
            self.out.extend(finish_frame(frame, None, self.lanes))

    def _track_line(self, tlast):
        self.in_line = not tlast

    def _frame_start(self, index, gap_before=False):
        old = self.frame
        mid_line = self.in_line
        # An error at a frame boundary may be counted in either frame-end
        # beat, so both frames leave that field unchecked
        boundary_error = old is not None and (mid_line or not old.complete)
        if old is not None and not old.complete:
            if old.current is not None:
                if gap_before and 0 < old.current.beats <= LINE_BEATS:
                    old.current.gap_after.add(old.current.beats - 1)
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
    """Beats of a frame closed by the beat at trigger_index.

    With trigger_index None the frame never closes. Each site's record is then
    sent once the group that places its last neighbor has been placed, and
    there is neither a flush row nor a frame-end beat."""
    cfg = frame.cfg
    rows = frame.rows_begun
    S = cfg.sites
    lines = frame.lines
    if trigger_index is None and frame.current is not None:
        # The cycles without a beat after the last one place the sites still
        # waiting. The sites past them are never placed, and are not fill sites.
        partial = copy.copy(frame.current)
        partial.gap_after = frame.current.gap_after | {partial.beats - 1}
        lines = lines + [partial]
    placed = []
    groups = []
    for r in range(rows):
        y = cfg.row_first + r * cfg.row_pitch
        sites, row_groups = place_row(cfg, lines, y, lanes)
        for site in sites:
            site.row = r
        placed.append(sites)
        end_index = lines[y + 2].end_index
        if end_index is None:
            row_groups = [group for group in row_groups if group[1] is not None]
        groups.append([(group[0], group[1] if group[1] is not None else end_index, group.latency_index, group.late)
                       for group in row_groups])
    if trigger_index is not None:
        groups.append([(cols, trigger_index, None, False) for cols, _ in flush_groups(S, lanes)])

    def reference(r, c):
        if r < 0 or r >= rows or c < 0 or c >= S:
            return None
        site = placed[r][c]
        return site if site.placed else None

    out = []
    opens = shorts = 0
    counts_unknown = False
    for r in range(len(groups) - 1):
        R = cfg.repeat
        results = {}
        for c in range(S):
            own = reference(r, c)
            refs = [reference(r + a, c + b) for a in (-1, 0, 1) for b in (-1, 0, 1) if (a, b) != (0, 0)]
            refs += [reference(r - R, c), reference(r - 2 * R, c)]
            if own is None or any(ref is None for ref in refs):
                klass = CLASS_UNCLASSIFIED
            elif own.known and own.value == 0:
                # A zero site is unclassified whatever its references, so
                # references from unknown windows leave its class known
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
        for cols, order_index, latency_index, late in groups[r + 1]:
            classified = [g - 1 for g in cols if g >= 1]
            if classified:
                cycles.append((classified, order_index, latency_index, late, False))
            if S - 1 in cols:
                cycles.append(([S - 1], order_index, latency_index, late, True))
        for classified, order_index, latency_index, late, last_site in cycles:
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
                                   latency_index, last_site, order_index, frame.number, len(classified),
                                   late=late))
    if trigger_index is None:
        return out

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
    """Cycle model of the record FIFO, the output register and the frame-end holding register.

    Each call is one clk cycle. The beat made in it is judged on the FIFO and
    the holding register as they stand at the start of the cycle, and the edge
    that ends the cycle then moves the output register, the FIFO head and the
    waiting frame-end beat."""

    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.delivered = []
        self._clear()

    def reset(self):
        """Core reset: every beat not yet taken is lost uncounted, and a marker goes to delivered."""
        self.delivered.append(OutBeat(0, marker=True))
        self._clear()

    def _clear(self):
        self.fifo = []
        self.output = None
        self.holding = None
        self.dropped_records = 0
        self.dropped_frames = 0
        self.frame_drops = 0

    def cycle(self, ready, beat=None):
        full = len(self.fifo) >= self.depth
        waiting = self.holding
        entering = None
        if beat is not None and beat.last:
            # The frame-end beat takes the count on arrival, whatever becomes of it
            beat = copy.copy(beat)
            beat.data = (beat.data & ~FRAME_END_DROPS) | (self.frame_drops << 56)
            self.frame_drops = 0
            if waiting is not None:
                self.dropped_frames += 1
            elif full:
                self.holding = beat
            else:
                entering = beat
        elif beat is not None:
            if full or waiting is not None:
                self.dropped_records += 1
                self.frame_drops = min(self.frame_drops + 1, 255)
            else:
                entering = beat

        # Edge at the end of the cycle
        if self.output is not None and ready:
            self.delivered.append(self.output)
            self.output = None
        if self.output is None and self.fifo:
            self.output = self.fifo.pop(0)
        if waiting is not None and not full:
            self.fifo.append(waiting)
            self.holding = None
        if entering is not None:
            self.fifo.append(entering)


def frame_drops_field(data):
    return (data & FRAME_END_DROPS) >> 56


def lossy_match(expected, received):
    """Checks received beats against expected under the overflow rules.

    Bits 63:56 of each received frame-end beat must give the record beats
    found lost since the last expected frame-end beat, up to 255. A marker in
    received stands for a core reset: matching goes on after the next marker
    in expected, and the counts start again. Returns (dropped records,
    dropped frames) since the last core reset, or raises ValueError."""
    position = 0
    frame_seen = False
    dropped_records = dropped_frames = frame_drops = 0
    for got in received:
        if got.marker:
            while position < len(expected) and not expected[position].marker:
                position += 1
            if position >= len(expected):
                raise ValueError("core reset with no marker in the expected beats")
            position += 1
            frame_seen = False
            dropped_records = dropped_frames = frame_drops = 0
            continue
        while True:
            if position >= len(expected):
                raise ValueError(f"extra beat {got.data:016x}")
            want = expected[position]
            position += 1
            if want.marker:
                raise ValueError(f"beat {got.data:016x} where a core reset was due")
            ignored = FRAME_END_DROPS if got.last else 0
            if (want.data ^ got.data) & ~ignored & MASK64 == 0 and want.last == got.last:
                if got.last:
                    field = frame_drops_field(got.data)
                    if field != min(frame_drops, 255):
                        raise ValueError(f"frame-end beat {got.data:016x} gives {field} dropped record beats, "
                                         f"but {frame_drops} of its frame were lost")
                    frame_drops = 0
                frame_seen = not want.last
                break
            if not want.last:
                dropped_records += 1
                frame_drops += 1
            elif frame_seen:
                raise ValueError(f"frame-end beat {want.data:016x} missing after records of its frame")
            else:
                dropped_frames += 1
                frame_drops = 0
    for want in expected[position:]:
        if want.marker:
            break
        if not want.last:
            dropped_records += 1
        elif frame_seen:
            raise ValueError(f"frame-end beat {want.data:016x} never arrived")
        else:
            dropped_frames += 1
    return dropped_records, dropped_frames
