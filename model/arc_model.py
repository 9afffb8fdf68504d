import numpy as np

# SIZES
LANES = 4
BAND = 64
WORDS = 8
HALO = 3
SHIFTS = 2 * HALO + 1
OFFSET_LIMIT = 8 * HALO
SUM_MAX = (1 << 17) - 1
MAX_PERIOD = 64
LATENCY = 14
PUSH_CLOCKS = 5
# From release 2.1 a summary refused by a full FIFO is taken into one flop of the writer and reaches the
# drop count one pixel clock later than the other counts of its edge.
DROP_DELAY = 1
RESET_SYNC = 2
COUNTER_MAX = 0xFFFF
DEFECT_MAX = 0x1FFF
SECTOR_MODULUS = 1 << 15
OFFSET_EARLY = 12
OFFSET_LATE = 60
FIFO_DEPTH = 16

# REGISTERS
CONTROL = 0x020
FRAMING_ERRORS = 0x028
LINE_ERRORS = 0x02C
HISTORY_MISSES = 0x030
SUM_DROPS = 0x034
ALIGN_ERRORS = 0x038
CLEAR_HISTORY = 1 << 0
CLEAR_COUNTERS = 1 << 1
# SUM_DROPS depends on the reader and ALIGN_ERRORS only counts a fault between the lanes, so the
# model keeps the other three.
COUNTERS = {FRAMING_ERRORS: "framing_errors", LINE_ERRORS: "line_errors", HISTORY_MISSES: "history_misses"}

# The reference window reaches 8 pixels past the band because the interpolation
# reads R[p + n + 1] with zero weight at the +HALO end.
PAD = 8


# ARITHMETIC

def estimate_offset(sums):
    """Offset in eighths of a pixel from SHIFTS sums, index 0 at shift -HALO."""
    sums = [min(int(value), SUM_MAX) for value in sums]
    order = sorted(range(-HALO, HALO + 1), key=lambda s: (sums[s + HALO], abs(s), s))
    best = order[0]
    if abs(best) == HALO:
        return 8 * best
    below = sums[best - 1 + HALO]
    centre = sums[best + HALO]
    above = sums[best + 1 + HALO]
    num = below - above
    den = below - 2 * centre + above
    if den == 0 or num == 0:
        return 8 * best
    fraction = min(4, (8 * abs(num) + den) // (2 * den))
    return 8 * best + (fraction if num > 0 else -fraction)


def split_offset(offset):
    whole = offset // 8
    return whole, offset - 8 * whole


def interpolate(window, offset):
    """Aligned reference for positions 0..63 from a window that starts at q = -PAD."""
    whole, fraction = split_offset(offset)
    window = np.asarray(window, dtype=np.int32)
    start = PAD + whole
    left = window[..., start:start + BAND]
    right = window[..., start + 1:start + 1 + BAND]
    return ((8 - fraction) * left + fraction * right + 4) >> 3


def median3(a, b, c):
    return np.maximum(np.minimum(a, b), np.minimum(np.maximum(a, b), c))


def clamp_residual(difference):
    return np.clip(difference, -64, 63)


def result_byte(flag, difference):
    return (np.asarray(flag, dtype=np.int32) << 7) | (clamp_residual(difference) & 0x7F)


def reference_window(lines, known, lane):
    """Window q = -PAD .. 63 + PAD of one lane's reference, with halos and edge replication.

    lines is (LANES, BAND) of the reference line in every lane, known the same shape of bool.
    """
    values = np.empty(BAND + 2 * PAD, dtype=np.int32)
    valid = np.empty(BAND + 2 * PAD, dtype=bool)
    values[PAD:PAD + BAND] = lines[lane]
    valid[PAD:PAD + BAND] = known[lane]
    if lane == 0:
        values[:PAD] = lines[lane][0]
        valid[:PAD] = known[lane][0]
    else:
        values[:PAD] = lines[lane - 1][BAND - PAD:]
        valid[:PAD] = known[lane - 1][BAND - PAD:]
    if lane == LANES - 1:
        values[PAD + BAND:] = lines[lane][BAND - 1]
        valid[PAD + BAND:] = known[lane][BAND - 1]
    else:
        values[PAD + BAND:] = lines[lane + 1][:PAD]
        valid[PAD + BAND:] = known[lane + 1][:PAD]
    return values, valid


def sample_position(word, index):
    return 8 * word + (index % 8)


def offset_register(offsets, valid, saturated):
    value = 0
    for r in range(3):
        value |= (offsets[r] & 0x7F) << (8 * r)
        value |= int(bool(valid[r])) << (24 + r)
        value |= int(bool(saturated[r])) << (28 + r)
    return value


def summary_words(sector, lane, defects, index, position, magnitude):
    head = (1 << 31) | ((sector % SECTOR_MODULUS) << 16) | (lane << 14) | min(defects, DEFECT_MAX)
    pop = (index << 13) | (position << 7) | magnitude
    return head, pop


# STIMULUS

class Stimulus:
    """Per pixel clock: reset, valid, line, sector and the four words (LANES x WORDS bytes)."""

    def __init__(self):
        self.reset = []
        self.valid = []
        self.line = []
        self.sector = []
        self.data = []
        self.writes = []

    def __len__(self):
        return len(self.valid)

    def clock(self, valid=False, line=False, sector=False, data=None, reset=False):
        self.reset.append(bool(reset))
        self.valid.append(bool(valid))
        self.line.append(bool(line))
        self.sector.append(bool(sector))
        if data is None:
            data = np.zeros((LANES, WORDS), dtype=np.uint8)
        self.data.append(np.asarray(data, dtype=np.uint8).reshape(LANES, WORDS))

    def write(self, address, value, at=None):
        """A register write that the bench starts at clock at, by default the next clock."""
        self.writes.append((len(self.valid) if at is None else at, address, value))


# MODEL

class Record:
    __slots__ = ("t", "line", "sector", "residual", "magnitude", "specified",
                 "enabled", "threshold", "index", "word", "flags", "seen")


class Result:
    def __init__(self):
        self.records = []
        self.summaries = []
        self.offsets = []
        self.framing_errors = 0
        self.line_errors = 0
        self.history_misses = 0
        self.status = 0
        self.resets = []
        self.events = []
        self.summary_edges = []


class Model:
    def __init__(self, stimulus, thresholds):
        self.stimulus = stimulus
        self.written_thresholds = np.array(thresholds, dtype=np.int32).reshape(LANES, BAND)
        self.memory = np.zeros((LANES, 4, MAX_PERIOD, BAND), dtype=np.uint8)
        self.written = np.zeros((LANES, 4, MAX_PERIOD, BAND), dtype=bool)
        self.result = Result()
        self.thresholds = self.written_thresholds.copy()
        self.initial_state()

    # pixel-domain reset values
    def initial_state(self):
        self.epoch = False
        self.memory_number = 0
        self.counts = [0, 0, 0, 0]
        self.complete = 0
        self.period = 0
        self.armed = False
        self.previous_length = None
        self.sector_length = 0
        self.index = 0
        self.framing_errors = 0
        self.line_errors = 0
        self.history_misses = 0
        self.clear_pending = False
        self.offsets = np.zeros((LANES, 3), dtype=np.int32)
        self.offset_valid = np.zeros((LANES, 3), dtype=bool)
        self.saturated = np.zeros((LANES, 3), dtype=np.int8)
        self.saturation_known = np.ones((LANES, 3), dtype=bool)
        self.pending_load = None
        self.pending_arm = False
        self.restart_sums(valid=False)
        self.line_open = False
        self.words = 0
        # words before the first line start after a reset are not a line error
        self.orphan = True
        self.buffer = []
        self.line_context = None
        self.window = None
        self.waiting = None

    def restart_sums(self, valid=True):
        self.sum_known = np.zeros((LANES, 3, SHIFTS), dtype=np.int64)
        self.sum_unknown = np.zeros((LANES, 3), dtype=np.int64)
        self.sum_valid = np.array([valid] * 3)

    def run(self):
        stimulus = self.stimulus
        self.length = len(stimulus)
        self.reset_lines = np.array(stimulus.reset, dtype=bool)
        self.result.resets = [t for t in range(self.length) if self.reset_lines[t]]
        writes = {}
        for t, address, value in stimulus.writes:
            writes.setdefault(t, []).append((address, value))
        for t in range(self.length):
            if self.reset_lines[t]:
                self.pixel_reset(t)
                continue
            if not self.accepted(t):
                continue
            if self.clear_pending and not self.inside_line():
                self.clear_pending = False
                self.history_clear(t)
            if stimulus.valid[t]:
                self.word(t, stimulus.line[t], stimulus.sector[t] and stimulus.line[t],
                          stimulus.data[t])
            else:
                self.gap(t)
            for address, value in writes.get(t, ()):
                self.register_write(address, value)
        self.finish()
        return self.result

    def in_reset(self, first, last):
        first = max(first, 0)
        last = min(last, self.length - 1)
        if last < first:
            return False
        return bool(self.reset_lines[first:last + 1].any())

    def accepted(self, t):
        return not self.in_reset(t - RESET_SYNC, t)

    def seen(self, t):
        return not self.in_reset(t + 1, t + LATENCY)

    # REGISTER WRITES AND COUNTERS

    def register_write(self, address, value):
        """Applied after the counts of its edge, so that a count at the zeroing edge is lost."""
        if address == CONTROL:
            if value & CLEAR_COUNTERS:
                for name in COUNTERS.values():
                    setattr(self, name, 0)
            if value & CLEAR_HISTORY:
                self.clear_pending = True
        elif address in COUNTERS:
            setattr(self, COUNTERS[address], 0)

    def count(self, t, address):
        name = COUNTERS[address]
        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))
        self.result.events.append((t, address))

    def inside_line(self):
        return self.line_open and self.words < WORDS

    # RESET AND CLEAR

    def pixel_reset(self, t):
        self.offset_change(t)
        self.waiting = None
        self.buffer = []
        self.initial_state()
        self.thresholds = np.full((LANES, BAND), 255, dtype=np.int32)

    def history_clear(self, t, framing=False):
        self.counts = [0, 0, 0, 0]
        self.complete = 0
        self.period = 0
        self.armed = False
        self.pending_arm = False
        self.previous_length = None
        self.sum_valid[:] = False
        # The offsets in effect stay until the next line start, where the zero load closes the read window.
        if not framing:
            self.epoch = False
            self.pending_load = ("zero", None)

    def open_window(self, t, entry=None):
        """Registers loaded at the line start t can be read from t + OFFSET_EARLY on."""
        self.offset_change(t)
        if entry is None:
            entry = {"mark": t}
            self.result.offsets.append(entry)
        entry["value"] = self.register_values()
        entry["start"] = t + OFFSET_EARLY
        entry["end"] = entry["start"]
        self.window = entry if self.saturation_known.all() else None

    def offset_change(self, t):
        """The registers in effect may change at t, so the open read window ends."""
        if self.window is not None:
            entry = self.window
            entry["end"] = max(entry["start"], t - OFFSET_LATE)
            self.window = None

    # LINE FRAMING

    def broken(self, t):
        self.count(t, LINE_ERRORS)
        self.flush(intact=False)
        self.line_open = False
        self.history_clear(t)

    def gap(self, t):
        if self.line_open and self.words < WORDS:
            self.broken(t)

    def word(self, t, line, sector, data):
        if line:
            if self.line_open and self.words < WORDS:
                self.broken(t)
            self.orphan = False
            self.line_start(t, sector)
            self.line_open = True
            self.words = 0
        elif not (self.line_open and self.words < WORDS):
            if not self.orphan:
                self.count(t, LINE_ERRORS)
                self.line_open = False
                self.history_clear(t)
                self.orphan = True
            self.idle_word(t, data)
            return
        self.line_word(t, line, sector, data)
        self.words += 1
        if self.words == WORDS:
            self.flush(intact=True)
            self.line_open = False

    # SEQUENCER

    def line_start(self, t, sector):
        if self.pending_load is not None:
            zeroed = self.pending_load[0] == "zero"
            self.load_offsets(t)
            if zeroed and (sector or self.waiting is None):
                self.open_window(t)
        if sector:
            self.sector_mark(t)
        elif self.epoch:
            self.index += 1
            self.sector_length += 1
        if self.pending_arm and not sector:
            self.armed = True
            self.pending_arm = False
        if self.waiting is not None and not sector:
            entry = self.waiting
            self.waiting = None
            self.open_window(t, entry)

        if self.epoch:
            store = self.index < MAX_PERIOD
            if store:
                self.counts[self.memory_number] += 1
            held = [self.index < self.counts[(self.memory_number - r) % 4] for r in (1, 2, 3)]
        else:
            store = False
            held = [False, False, False]
        all_held = all(held)
        if self.armed and not all_held:
            self.count(t, HISTORY_MISSES)
        self.line_context = self.prepare_line(store, held, all_held and self.armed)

    def sector_mark(self, t):
        framing = False
        if self.epoch:
            length = self.sector_length
            if (length < 2 or length > MAX_PERIOD
                    or (self.previous_length is not None and length != self.previous_length)):
                framing = True
                self.count(t, FRAMING_ERRORS)
                self.history_clear(t, framing=True)
            else:
                self.period = length
                self.complete = min(self.complete + 1, 7)
                self.previous_length = length
        else:
            self.previous_length = None
        self.epoch = True
        self.memory_number = (self.memory_number + 1) % 4
        self.counts[self.memory_number] = 0
        self.snapshot(t)
        self.pending_arm = self.complete >= 4
        self.index = 0
        self.sector_length = 1
        self.waiting = {"mark": t, "start": t, "end": t, "value": [0] * LANES}
        self.result.offsets.append(self.waiting)

    def snapshot(self, t):
        sums = np.minimum(self.sum_known, SUM_MAX)
        upper = self.sum_known + 255 * self.sum_unknown[:, :, None]
        saturated = np.zeros((LANES, 3), dtype=np.int8)
        known = np.ones((LANES, 3), dtype=bool)
        offsets = np.zeros((LANES, 3), dtype=np.int32)
        valid = np.zeros((LANES, 3), dtype=bool)
        for lane in range(LANES):
            for r in range(3):
                certain = self.sum_unknown[lane, r] == 0
                if (self.sum_known[lane, r] >= SUM_MAX).any():
                    saturated[lane, r] = 1
                elif (upper[lane, r] < SUM_MAX).all():
                    saturated[lane, r] = 0
                else:
                    known[lane, r] = False
                if self.sum_valid[r]:
                    assert certain
                    offsets[lane, r] = estimate_offset(sums[lane, r])
                    valid[lane, r] = True
        self.pending_load = ("snapshot", (offsets, valid, saturated, known))
        self.restart_sums(valid=True)

    def load_offsets(self, t):
        kind, payload = self.pending_load
        self.pending_load = None
        if kind == "zero":
            self.offsets[:] = 0
            self.offset_valid[:] = False
            return
        offsets, valid, saturated, known = payload
        self.offsets = offsets
        self.offset_valid = valid
        self.saturated = saturated
        self.saturation_known = known

    def register_values(self):
        return [offset_register(self.offsets[lane], self.offset_valid[lane], self.saturated[lane])
                for lane in range(LANES)]

    # LANES

    def prepare_line(self, store, held, enabled):
        context = {"store": store, "held": held, "all_held": all(held), "enabled": enabled,
                   "epoch": self.epoch, "index": self.index, "memory": self.memory_number}
        if not self.epoch:
            return context
        address = self.index % MAX_PERIOD
        windows = np.zeros((LANES, 3, BAND + 2 * PAD), dtype=np.int32)
        known = np.zeros((LANES, 3, BAND + 2 * PAD), dtype=bool)
        for r in range(3):
            number = (self.memory_number - r - 1) % 4
            lines = self.memory[:, number, address, :]
            written = self.written[:, number, address, :]
            for lane in range(LANES):
                windows[lane, r], known[lane, r] = reference_window(lines, written, lane)
        context["windows"] = windows
        context["known"] = known
        if context["all_held"]:
            offsets = np.where(self.offset_valid, self.offsets, 0)
            aligned = np.zeros((LANES, 3, BAND), dtype=np.int32)
            for lane in range(LANES):
                for r in range(3):
                    aligned[lane, r] = interpolate(windows[lane, r], int(offsets[lane, r]))
                    used = known[lane, r, PAD - HALO:PAD + BAND + HALO]
                    assert used.all(), "held reference is not stored"
            context["median"] = median3(aligned[:, 0], aligned[:, 1], aligned[:, 2])
        return context

    def line_word(self, t, line, sector, data):
        context = self.line_context
        k = self.words
        current = np.asarray(data, dtype=np.int32)
        if context["store"]:
            address = context["index"] % MAX_PERIOD
            self.memory[:, context["memory"], address, 8 * k:8 * k + 8] = data
            self.written[:, context["memory"], address, 8 * k:8 * k + 8] = True

        if context["epoch"]:
            p = sample_position(k, context["index"])
            pixel = current[:, p % 8]
            span = slice(PAD + p - HALO, PAD + p + HALO + 1)
            reference = context["windows"][:, :, span]
            known = context["known"][:, :, span].all(axis=2)
            difference = np.abs(pixel[:, None, None] - reference)
            self.sum_known += np.where(known[:, :, None], difference, 0)
            self.sum_unknown += ~known
            for r in range(3):
                if not context["held"][r]:
                    self.sum_valid[r] = False
        else:
            self.sum_unknown += 1
            self.sum_valid[:] = False

        record = Record()
        record.t = t
        record.line = line
        record.sector = sector
        record.index = context["index"]
        record.word = k
        record.enabled = context["enabled"]
        record.specified = context["all_held"]
        record.threshold = self.thresholds[:, 8 * k:8 * k + 8].copy()
        if record.specified:
            difference = current - context["median"][:, 8 * k:8 * k + 8]
            record.residual = clamp_residual(difference)
            record.magnitude = np.abs(difference)
        else:
            record.residual = np.zeros((LANES, WORDS), dtype=np.int32)
            record.magnitude = np.zeros((LANES, WORDS), dtype=np.int32)
        record.seen = self.seen(t)
        self.buffer.append(record)

    def idle_word(self, t, data):
        self.sum_unknown += 1
        self.sum_valid[:] = False
        record = Record()
        record.t = t
        record.line = False
        record.sector = False
        record.index = 0
        record.word = 0
        record.enabled = False
        record.specified = False
        record.threshold = self.thresholds[:, :WORDS].copy()
        record.residual = np.zeros((LANES, WORDS), dtype=np.int32)
        record.magnitude = np.zeros((LANES, WORDS), dtype=np.int32)
        record.seen = self.seen(t)
        record.flags = np.zeros((LANES, WORDS), dtype=bool)
        if record.seen:
            self.result.records.append(record)

    def flush(self, intact):
        for record in self.buffer:
            if not intact:
                record.specified = False
                record.residual = np.zeros((LANES, WORDS), dtype=np.int32)
                record.magnitude = np.zeros((LANES, WORDS), dtype=np.int32)
            record.flags = (record.enabled and intact) & (record.magnitude > record.threshold)
            if record.seen:
                self.result.records.append(record)
        self.buffer = []

    # END OF CASE

    def finish(self):
        self.offset_change(self.length)
        result = self.result
        result.framing_errors = self.framing_errors
        result.line_errors = self.line_errors
        result.history_misses = self.history_misses
        result.status = (self.period | (int(self.armed) << 7) | (self.complete << 8)
                         | (self.memory_number << 12))
        result.summaries = self.summaries()

    def push_allowed(self, t):
        return not self.in_reset(t + 1, t + LATENCY + PUSH_CLOCKS)

    def summaries(self):
        pushed = []
        edges = self.result.summary_edges
        resets = list(self.result.resets)
        sector = None
        tally = None
        offered = None
        for record in self.result.records:
            while resets and resets[0] < record.t:
                resets.pop(0)
                sector = None
                tally = None
                offered = None
            if record.sector:
                # A mark 1 to 3 clocks after the one before abandons the lanes of its set not yet offered.
                if offered is not None and record.t - offered[0] < LANES:
                    first = offered[1] + record.t - offered[0]
                    del pushed[first:offered[1] + LANES]
                    del edges[first:offered[1] + LANES]
                offered = None
                if sector is not None and self.push_allowed(record.t):
                    offered = (record.t, len(pushed))
                    for lane in range(LANES):
                        pushed.append(summary_words(sector, lane, *tally[lane]))
                        edges.append(record.t + LATENCY + lane)
                sector = 0 if sector is None else (sector + 1) % SECTOR_MODULUS
                tally = [[0, 0, 0, 0] for _ in range(LANES)]
            if tally is None or not record.flags.any():
                continue
            for lane in range(LANES):
                for j in np.nonzero(record.flags[lane])[0]:
                    entry = tally[lane]
                    entry[0] += 1
                    size = abs(int(record.residual[lane, j]))
                    if size > entry[3]:
                        entry[1] = record.index
                        entry[2] = 8 * record.word + int(j)
                        entry[3] = size
        return pushed


def simulate(stimulus, thresholds):
    return Model(stimulus, thresholds).run()


# FILE FORMATS

def word_hex(lanes):
    """256-bit bus {lane 3 .. lane 0} from LANES x WORDS bytes, as 64 hex digits."""
    return bytes(np.asarray(lanes, dtype=np.uint8).reshape(-1)[::-1]).hex()


def stimulus_lines(stimulus):
    lines = []
    for t in range(len(stimulus)):
        control = (int(stimulus.reset[t]) << 3 | int(stimulus.valid[t]) << 2
                   | int(stimulus.line[t]) << 1 | int(stimulus.sector[t]))
        lines.append("0%x%s" % (control, word_hex(stimulus.data[t])))
    return lines


def expected_lines(result):
    expected = []
    masks = []
    for record in result.records:
        flags = np.asarray(record.flags, dtype=np.int32)
        data = result_byte(flags, record.residual) if record.specified else flags << 7
        mask = np.full((LANES, WORDS), 0xFF if record.specified else 0x80)
        control = 4 | int(record.line) << 1 | int(record.sector)
        expected.append("%08x0%x%s" % (record.t, control, word_hex(data & 0xFF)))
        masks.append(word_hex(mask))
    return expected, masks


def threshold_lines(thresholds):
    thresholds = np.asarray(thresholds, dtype=np.int64).reshape(LANES, BAND)
    lines = []
    for lane in range(LANES):
        for a in range(16):
            value = 0
            for j in range(4):
                value |= int(thresholds[lane, 4 * a + j]) << (8 * j)
            lines.append("%08x" % value)
    return lines


def summary_lines(result):
    return ["%08x%08x" % pair for pair in result.summaries]


def offset_lines(result):
    lines = []
    for entry in result.offsets:
        start, end, values = entry["start"], entry["end"], entry["value"]
        lines.append("%08x%08x" % (start & 0xFFFFFFFF, end & 0xFFFFFFFF)
                     + "".join("%08x" % values[lane] for lane in reversed(range(LANES))))
    return lines


def counter_lines(result):
    return ["%08x" % value for value in (result.framing_errors, result.line_errors,
                                         result.history_misses, result.status)]


def stalled_drops(result):
    """Edges at which SUM_DROPS counts the summaries that find the FIFO full when nothing is read from it,
    one clock after the edge of each such summary, since the drop decision passes one flop of the writer."""
    drops = []
    resets = list(result.resets)
    level = 0
    for t in result.summary_edges:
        while resets and resets[0] <= t:
            resets.pop(0)
            level = 0
        if level < FIFO_DEPTH:
            level += 1
        else:
            drops.append(t + DROP_DELAY)
    return drops


def counter_events(result):
    """Every count as (edge of the word that causes it, counter), with SUM_DROPS for an unread FIFO."""
    return sorted(list(result.events) + [(t, SUM_DROPS) for t in stalled_drops(result)])


def event_lines(result):
    return ["%08x%08x" % event for event in counter_events(result)]


def write_lines(writes):
    return ["%08x%08x%08x%08x" % write for write in writes]


def cut_lines(cuts):
    """A cut write's line, the line after which its outcome is read, the cut in ps after the request rises,
    and STATUS at that line if the write is not taken."""
    return ["%08x%08x%08x%08x" % (write, judge, int(round(1000 * delay)), status)
            for write, judge, delay, status in cuts]
