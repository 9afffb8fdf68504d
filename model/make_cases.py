import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arc_model as arc  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MARGIN = 48
LINE_WIDTH = arc.LANES * arc.BAND

# A reader at full rate needs this long after a push before a reset empties the FIFO.
DRAIN_CLOCKS = 50

# A pixel-domain write takes about 10 pixel clocks through the handshake, and a count reaches its
# register up to COUNT_LAG clocks after the edge that the model gives it. The testbench uses the same lag.
ACCESS_CLOCKS = 16
COUNT_LAG = 4


# TEXTURES

def smooth_noise(rng, width, sigma):
    white = rng.normal(size=width + 8 * int(sigma + 1))
    if sigma <= 0:
        return white[:width]
    radius = int(4 * sigma + 1)
    taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    taps /= taps.sum()
    smooth = np.convolve(white, taps, mode="same")[:width]
    return smooth / smooth.std()


class Texture:
    """Axial profiles for the lines of one repeat, sampled at a drift in pixels."""

    def __init__(self, rng, period, sigma=3.0, amplitude=40.0, base=120.0, profiles=None):
        width = LINE_WIDTH + 2 * MARGIN
        self.period = period
        self.grid = np.arange(width, dtype=float) - MARGIN
        if profiles is not None:
            self.profiles = [np.asarray(profile, dtype=float) for profile in profiles]
        else:
            self.profiles = [base + amplitude * smooth_noise(rng, width, sigma) for _ in range(period)]

    def render(self, index, drift, rng, noise):
        drift = np.broadcast_to(np.asarray(drift, dtype=float), (arc.LANES,))
        pixels = np.empty((arc.LANES, arc.BAND))
        for lane in range(arc.LANES):
            x = arc.BAND * lane + np.arange(arc.BAND) + drift[lane]
            pixels[lane] = np.interp(x, self.grid, self.profiles[index % self.period])
        if noise > 0:
            pixels += rng.normal(0.0, noise, pixels.shape)
        return np.clip(np.rint(pixels), 0, 255).astype(np.uint8)


def white_texture(rng, period):
    width = LINE_WIDTH + 2 * MARGIN
    return Texture(rng, period, profiles=[rng.integers(0, 256, width) for _ in range(period)])


def film_bands(rng, period, edges=12):
    width = LINE_WIDTH + 2 * MARGIN
    cuts = np.sort(rng.choice(np.arange(8, width - 8), size=edges, replace=False))
    levels = rng.integers(40, 220, edges + 1)
    profile = np.repeat(levels, np.diff(np.concatenate(([0], cuts, [width])))).astype(float)
    taps = np.exp(-0.5 * (np.arange(-6, 7) / 1.5) ** 2)
    profile = np.convolve(np.pad(profile, 6, mode="edge"), taps / taps.sum(), mode="valid")
    return Texture(rng, period, profiles=[profile] * period)


def flat_texture(period, level):
    width = LINE_WIDTH + 2 * MARGIN
    return Texture(None, period, profiles=[np.full(width, float(level))] * period)


def comb_texture(period, shift, low=0, high=128):
    """Line i is low at every position q with q = i + shift (mod 8) and high elsewhere.

    The pixel sampled on line i sits at p = i (mod 8), so against a flat line of 255 only the
    sum at this shift gathers 255 a word.
    """
    width = LINE_WIDTH + 2 * MARGIN
    q = np.arange(width) - MARGIN
    profiles = [np.where((q - index - shift) % 8 == 0, low, high).astype(float) for index in range(period)]
    return Texture(None, period, profiles=profiles)


def thresholds(rng, low, high):
    return rng.integers(low, high + 1, size=(arc.LANES, arc.BAND))


# TRAFFIC

class Traffic:
    def __init__(self, seed, noise=1.2):
        self.rng = np.random.default_rng(seed)
        self.stimulus = arc.Stimulus()
        self.noise = noise
        self.marks = []
        self.writes = []
        self.cuts = []

    @property
    def now(self):
        return len(self.stimulus)

    def idle(self, clocks, junk=False):
        for _ in range(clocks):
            if junk:
                data = self.rng.integers(0, 256, (arc.LANES, arc.WORDS))
                marks = self.rng.integers(0, 2, 2)
                self.stimulus.clock(valid=False, line=bool(marks[0]), sector=bool(marks[1]), data=data)
            else:
                self.stimulus.clock()

    def words(self, pixels, first=0, count=arc.WORDS, line=True, sector=False):
        if sector and line:
            self.marks.append(self.now)
        for k in range(first, first + count):
            self.stimulus.clock(valid=True, line=line and k == first, sector=sector and k == first,
                                data=pixels[:, 8 * (k % 8):8 * (k % 8) + 8])

    def line(self, pixels, sector=False):
        self.words(pixels, sector=sector)

    def render(self, texture, index, drift, defects=()):
        pixels = texture.render(index, drift, self.rng, self.noise).astype(np.int32)
        for lane, position, width, delta in defects:
            pixels[lane, position:position + width] += delta
        return np.clip(pixels, 0, 255).astype(np.uint8)

    def sector(self, texture, lines, drift, defects=None, first_index=0, mark=True, gaps=None):
        defects = defects or {}
        gaps = gaps or {}
        for line in range(lines):
            pixels = self.render(texture, first_index + line, drift, defects.get(line, ()))
            self.line(pixels, sector=mark and line == 0)
            if line in gaps:
                self.idle(gaps[line], junk=True)

    def write(self, *accesses, at=None):
        """Register writes that the bench starts back to back from clock at (by default the next clock),
        all ended by the deadline."""
        start = self.now if at is None else at
        # The bench issues the writes in file order, so a start may never go back in time.
        if self.writes and start < self.writes[-1][0]:
            raise SystemExit("a write at %d comes after one at %d" % (start, self.writes[-1][0]))
        deadline = start + ACCESS_CLOCKS * len(accesses)
        for address, value in accesses:
            self.writes.append((start, deadline, address, value))
            self.stimulus.write(address, value, at=start)

    def reset_at(self, t, clocks=5):
        for moment in range(t, t + clocks):
            self.stimulus.reset[moment] = True

    def random_defects(self, lines, count, low=40, high=90, runs=True):
        defects = {}
        for _ in range(count):
            line = int(self.rng.integers(0, lines))
            lane = int(self.rng.integers(0, arc.LANES))
            width = int(self.rng.integers(1, 4)) if runs and self.rng.random() < 0.4 else 1
            position = int(self.rng.integers(0, arc.BAND - width + 1))
            size = int(self.rng.integers(low, high + 1))
            sign = 1 if self.rng.random() < 0.5 else -1
            defects.setdefault(line, []).append((lane, position, width, sign * size))
        return defects

    def close(self, texture, drift, lines=2, tail=48):
        """A final mark and short sector so that the last full sector is summarized."""
        for index in range(lines):
            self.line(self.render(texture, index, drift), sector=index == 0)
        self.idle(tail)


def drift_walk(rng, sectors, rate, wander=0.0):
    rate = np.asarray(rate, dtype=float)
    steps = np.tile(rate, (sectors, 1)) + rng.normal(0.0, wander, (sectors, arc.LANES))
    steps[0] = 0.0
    return np.cumsum(steps, axis=0)


# CASES

def case_workload():
    traffic = Traffic(101)
    texture = Texture(traffic.rng, 16, sigma=3.0, amplitude=40.0)
    sectors = 20
    drifts = drift_walk(traffic.rng, sectors + 1, [0.06, -0.09, 0.12, -0.04], 0.02)
    traffic.idle(4)
    for j in range(sectors):
        defects = traffic.random_defects(16, 4) if j >= 4 else {}
        if j == 4:
            defects.pop(0, None)
        traffic.sector(texture, 16, drifts[j], defects)
    traffic.close(texture, drifts[sectors])
    levels = thresholds(traffic.rng, 20, 30)
    return traffic, levels


def case_back_to_back():
    traffic = Traffic(202, noise=0.8)
    traffic.idle(2)
    edges = [0, 1, 7, 8, 55, 56, 62, 63]
    for period in (3, 5, 8):
        texture = white_texture(traffic.rng, period)
        for j in range(10):
            defects = {}
            if j >= 6:
                for line in range(period):
                    lane = int(traffic.rng.integers(0, arc.LANES))
                    position = edges[int(traffic.rng.integers(0, len(edges)))]
                    delta = int(traffic.rng.choice([-70, -45, 45, 70]))
                    defects[line] = [(lane, position, 1, delta)]
            traffic.sector(texture, period, 0.0, defects)
    traffic.close(texture, 0.0)
    levels = thresholds(traffic.rng, 24, 30)
    return traffic, levels


def case_framing():
    traffic = Traffic(303)
    rng = traffic.rng
    texture = Texture(rng, 12, sigma=2.5, amplitude=45.0)
    drift = 0.0
    traffic.idle(3)

    def run(count, lines=12, gaps=None, period_texture=texture):
        for j in range(count):
            defects = {}
            if j >= 5:
                defects = traffic.random_defects(lines, 3, low=50, high=90, runs=False)
            traffic.sector(period_texture, lines, drift, defects, gaps=gaps if j == 2 else None)

    # missing mark
    run(6, gaps={4: 3})
    traffic.sector(texture, 24, drift, {3: [(1, 20, 1, 80)], 14: [(2, 30, 1, 80)]})

    # extra mark
    run(6)
    traffic.sector(texture, 5, drift, {2: [(0, 10, 1, -80)]})
    traffic.sector(texture, 7, drift, first_index=5)

    # sector of 65 lines
    run(7)
    traffic.sector(texture, 65, drift, {6: [(3, 40, 2, 75)], 40: [(0, 5, 1, 75)]})

    # period change
    run(4)
    changed = Texture(rng, 10, sigma=2.5, amplitude=45.0)
    run(7, lines=10, period_texture=changed)
    traffic.close(changed, drift)
    levels = thresholds(rng, 22, 28)
    return traffic, levels


def case_arming():
    traffic = Traffic(404)
    rng = traffic.rng
    traffic.idle(2)

    # memories filled with unrelated data
    for _ in range(3):
        traffic.sector(white_texture(rng, 15), 15, 0.0)
    bands = film_bands(rng, 16)
    rate = 0.375
    for j in range(7):
        defects = {}
        if j == 4:
            defects = {7: [(2, 33, 1, 70)]}
        if j == 5:
            defects = {0: [(1, 20, 1, 70)], 1: [(2, 41, 1, 70)]}
        traffic.sector(bands, 16, rate * j, defects)
    traffic.line(traffic.render(bands, 0, rate * 7), sector=True)

    # pixel reset, then another epoch from the memories as left
    traffic.idle(90)
    traffic.reset_at(traffic.now - 20)
    bands = film_bands(rng, 16)
    rate = -0.5
    for j in range(7):
        defects = {0: [(0, 12, 1, 70)], 1: [(3, 50, 1, 70)]} if j == 4 else {}
        traffic.sector(bands, 16, rate * j, defects)
    traffic.close(bands, rate * 7)
    levels = thresholds(rng, 22, 28)
    return traffic, levels


def fifo_traffic(seed, sectors, close_defects=None):
    traffic = Traffic(seed)
    texture = Texture(traffic.rng, 2, sigma=2.5, amplitude=45.0)
    traffic.idle(2)
    for j in range(sectors):
        defects = traffic.random_defects(2, int(traffic.rng.integers(1, 4))) if j >= 4 else {}
        traffic.sector(texture, 2, 0.02 * j, defects)
    drift = 0.02 * sectors
    if close_defects is None:
        traffic.close(texture, drift)
    else:
        traffic.sector(texture, 2, drift, close_defects)
        traffic.idle(48)
    levels = thresholds(traffic.rng, 22, 28)
    return traffic, levels, texture, drift


def flagged_lanes(set_index):
    """One flag in every lane, at a place that differs between lanes and from one set to the next."""
    defects = {}
    for lane in range(arc.LANES):
        line = (set_index + lane) % 2
        defects.setdefault(line, []).append((lane, (8 * lane + 5 * set_index + 3) % arc.BAND, 1, 70))
    return defects


# The bench finds the pause as the first stretch of this many idle clocks.
PAUSE_CLOCKS = 256


def case_fifo_full_rate():
    # After a pause the reader issues SUM_POP alone in every bus clock, so some pop lands in the
    # clock in which each set's first entry appears. Every summary after the pause has a flag in
    # each lane, so its SUM_POP word is never 0.
    traffic, levels, texture, drift = fifo_traffic(505, 48, close_defects=flagged_lanes(0))
    traffic.idle(PAUSE_CLOCKS + 24)
    for j in range(1, 9):
        traffic.sector(texture, 2, drift, flagged_lanes(j))
        traffic.idle(40 + 3 * j)
    traffic.close(texture, drift)
    return traffic, levels


def case_fifo_stalled():
    # After the pause the sets refill the empty FIFO. The bench then reads it down to 13, 14 and
    # 15 entries ahead of the next three sets, which leaves 3, 2 and 1 of them room.
    traffic, levels, texture, drift = fifo_traffic(606, 28)
    traffic.idle(PAUSE_CLOCKS + 24)
    for _ in range(7):
        traffic.sector(texture, 2, drift)
        traffic.idle(130)
    traffic.close(texture, drift)
    return traffic, levels


def case_offsets():
    traffic = Traffic(707)
    rng = traffic.rng
    texture = Texture(rng, 32, sigma=2.0, amplitude=45.0)
    steps = [0.375, -1.25, 2.0, -0.625, 4.0, -4.0, 1.5, -2.875, 0.125, 3.0, -0.5, 1.0]
    sectors = 12
    drifts = np.zeros((sectors + 1, arc.LANES))
    for lane in range(arc.LANES):
        rotated = steps[3 * lane:] + steps[:3 * lane]
        for j in range(1, sectors + 1):
            drifts[j, lane] = drifts[j - 1, lane] + rotated[(j - 1) % len(rotated)]
    drifts -= drifts.mean(axis=0)
    traffic.idle(2)

    # Line 1 of the third sector comes late, so the offsets of reference 1
    # stay invalid for 120 clocks after its estimate is ready.
    for j in range(sectors):
        traffic.sector(texture, 32, drifts[j], gaps={0: 120} if j == 2 else None)

    # Pixels of 8 to 15 on the same period, so that bit 3 of every pixel
    # weighs on the sums.
    faint = Texture(rng, 32, sigma=2.0, amplitude=1.2, base=11.5)
    noise = traffic.noise
    traffic.noise = 0.4
    faint_steps = [0.375, -0.75, 1.125, -0.25, 0.625, -1.375]
    faint_drift = drifts[sectors].copy()
    for j, step in enumerate(faint_steps):
        traffic.sector(faint, 32, faint_drift)
        faint_drift = faint_drift + step * np.array([1.0, -0.5, 0.75, -1.0])
    traffic.noise = noise

    # A line of 7 words clears the history, and the zeroed offsets are read
    # during a long gap before the next mark.
    for index in range(3):
        traffic.line(traffic.render(faint, index, faint_drift), sector=index == 0)
    traffic.words(traffic.render(faint, 3, faint_drift), count=7)
    traffic.line(traffic.render(faint, 4, faint_drift))
    traffic.idle(150)
    traffic.close(faint, faint_drift, tail=80)
    levels = thresholds(rng, 22, 28)
    history_clears(traffic)
    return traffic, levels


def history_clears(traffic):
    """History clears close to a mark, each after an armed epoch of lines that drift between sectors."""
    rng = traffic.rng
    textures = {period: Texture(rng, period, sigma=2.0, amplitude=45.0) for period in (2, 4, 6)}
    steps = np.array([[0.375, -0.75, 0.625, -0.25], [-0.5, 0.875, -0.375, 0.5]])
    drift = np.zeros(arc.LANES)

    def epoch(sectors, period, gaps=None):
        nonlocal drift
        for j in range(sectors):
            traffic.sector(textures[period], period, drift, gaps=gaps if j == 0 else None)
            drift = drift + steps[j % 2]

    # Two mark lines of one word each, a gap, then sectors of 2 lines. Line 1 of the first comes late,
    # so the offsets in effect from its mark are read.
    for gap in (40, 300):
        epoch(7, 4)
        pixels = traffic.render(textures[4], 0, drift)
        traffic.words(pixels, count=1, sector=True)
        traffic.words(pixels, count=1, sector=True)
        traffic.idle(gap)
        epoch(1, 2, gaps={0: 120})
        epoch(3, 2)

    # A short mark line ended by the next mark. Line 1 of the sector that the second mark starts is
    # followed by a gap, so its offsets are read.
    for words, period in ((1, 4), (3, 4), (7, 6)):
        epoch(6, period)
        traffic.words(traffic.render(textures[period], 0, drift), count=words, sector=True)
        epoch(1, period, gaps={1: 120})
        epoch(2, period)

    # A broken line ended by a gap keeps the offsets until the next line start.
    for words in (1, 5):
        epoch(5, 4)
        for index in range(2):
            traffic.line(traffic.render(textures[4], index, drift), sector=index == 0)
        traffic.words(traffic.render(textures[4], 2, drift), count=words)
        traffic.idle(200)

    epoch(6, 4)
    traffic.close(textures[4], drift)


def case_broken():
    traffic = Traffic(808)
    rng = traffic.rng
    texture = Texture(rng, 8, sigma=2.5, amplitude=45.0)
    traffic.idle(2)

    def epoch():
        for j in range(5):
            defects = traffic.random_defects(8, 2, low=50, high=90) if j == 4 else {}
            defects.pop(0, None)
            traffic.sector(texture, 8, 0.0, defects)

    def lines(first, last, sector_first=False):
        for index in range(first, last):
            traffic.line(traffic.render(texture, index, 0.0), sector=sector_first and index == 0)

    # line of 7 words
    epoch()
    lines(0, 3, sector_first=True)
    traffic.words(traffic.render(texture, 3, 0.0, [(1, 17, 1, 80)]), count=7)
    lines(4, 8)

    # line of 9 words
    epoch()
    lines(0, 2, sector_first=True)
    traffic.words(traffic.render(texture, 2, 0.0), count=8)
    traffic.words(traffic.render(texture, 3, 0.0, [(2, 3, 1, 80)]), count=1, line=False)
    lines(3, 8)

    # gap inside a line
    epoch()
    lines(0, 5, sector_first=True)
    pixels = traffic.render(texture, 5, 0.0, [(0, 10, 1, 80), (3, 50, 1, -80)])
    traffic.words(pixels, count=4)
    traffic.idle(3, junk=True)
    traffic.words(pixels, first=4, count=4, line=False)
    lines(6, 8)

    # words without a line mark
    epoch()
    lines(0, 3, sector_first=True)
    traffic.idle(2)
    traffic.words(traffic.render(texture, 3, 0.0, [(2, 44, 1, 80)]), line=False)
    lines(4, 8)

    epoch()
    traffic.close(texture, 0.0)
    levels = thresholds(rng, 22, 28)
    return traffic, levels


def case_resets():
    traffic = Traffic(909)
    rng = traffic.rng
    texture = Texture(rng, 16, sigma=2.5, amplitude=45.0)
    traffic.idle(2)

    def epoch(count=6):
        for j in range(count):
            defects = traffic.random_defects(16, 3) if j >= 4 else {}
            if j == 4:
                defects.pop(0, None)
            traffic.sector(texture, 16, 0.0, defects)

    # mid-line, at word 1 of line 12
    epoch()
    mark = traffic.now
    traffic.sector(texture, 16, 0.0)
    traffic.reset_at(mark + 12 * 8 + 1)

    # at a sector mark
    epoch()
    mark = traffic.now
    traffic.sector(texture, 16, 0.0)
    traffic.reset_at(mark)

    # the mark one clock before the east ports
    epoch()
    mark = traffic.now
    traffic.sector(texture, 16, 0.0)
    traffic.reset_at(mark + arc.LATENCY - 1)

    epoch()

    # pushes that hresetn meets, six plain ones, then sets abandoned by mark lines of 1 and 3 words
    epoch(count=6)
    for words, checks in ((1, 7), (3, 9)):
        for _ in range(checks):
            traffic.sector(texture, 16, 0.0)
            traffic.words(traffic.render(texture, 0, 0.0), count=words, sector=True)
    traffic.close(texture, 0.0)
    levels = thresholds(rng, 22, 28)
    control_cuts(traffic, levels)
    return traffic, levels


def status_at(stimulus, levels, t):
    """STATUS after the first t clocks of the stimulus, with no register write."""
    head = arc.Stimulus()
    for name in ("reset", "valid", "line", "sector", "data"):
        setattr(head, name, getattr(stimulus, name)[:t])
    return arc.simulate(head, levels).status


def control_cuts(traffic, levels):
    """Lines at which the bench writes 0x3 to CONTROL and asserts hresetn in data-phase cycle 3 of the write.

    The model takes no write, so the results and STATUS are those of a write that does not take effect, and
    every result is the same either way: each cut falls in the first sectors of an epoch, where no line is
    flag-enabled or held by all three references, and a broken line ends that epoch.
    """
    rng = traffic.rng
    textures = {period: Texture(rng, period, sigma=2.5, amplitude=45.0) for period in (2, 3, 4, 6)}
    cuts = []

    def render(period, index):
        return traffic.render(textures[period], index, 0.0)

    # A one-line sector, so that the next mark is a framing error and FRAMING_ERRORS is not 0 at the cut.
    def framing_error(period):
        traffic.line(render(period, 0), sector=True)

    def broken_line(period):
        traffic.words(render(period, 0), count=3)
        traffic.idle(60)

    # 8-word lines. The cut falls in the third sector, which runs long so that the reads fit in it.
    for period, delay in ((2, 9.5), (4, 7.0), (6, 4.0), (4, 1.0)):
        framing_error(period)
        traffic.sector(textures[period], period, 0.0)
        traffic.sector(textures[period], period, 0.0)
        mark = traffic.now
        traffic.sector(textures[period], 32, 0.0)
        cuts.append((mark + 5 * arc.WORDS, mark + 13 * arc.WORDS, delay))
        broken_line(period)

    # A run of single-word lines holds a clear off until word 7 of the mark line after it. Had the
    # history not been cleared there, the next mark would end sector 1 of the epoch that the first starts.
    for period, delay in ((4, 9.5), (3, 5.0)):
        framing_error(period)
        traffic.sector(textures[period], period, 0.0)
        start = traffic.now
        for index in range(40):
            traffic.words(render(period, index), count=1)
        traffic.sector(textures[period], period, 0.0)
        mark = traffic.now
        traffic.sector(textures[period], 32, 0.0)
        cuts.append((start + 2, mark + 3 * arc.WORDS, delay))
        broken_line(period)

    traffic.close(textures[4], 0.0)
    traffic.cuts = [(write, judge, delay, status_at(traffic.stimulus, levels, judge))
                    for write, judge, delay in cuts]


def case_registers():
    traffic = Traffic(1010)
    rng = traffic.rng
    texture = Texture(rng, 4, sigma=2.5, amplitude=45.0)
    traffic.idle(2)
    for j in range(6):
        traffic.sector(texture, 4, 0.0, traffic.random_defects(4, 1) if j == 5 else None)
    traffic.sector(texture, 5, 0.0)
    for j in range(5):
        traffic.sector(texture, 4, 0.0)
    traffic.words(traffic.render(texture, 0, 0.0), count=8, sector=True)
    traffic.words(traffic.render(texture, 1, 0.0), count=7)
    traffic.idle(2)
    for j in range(5):
        traffic.sector(texture, 4, 0.0)
    traffic.close(texture, 0.0)
    levels = thresholds(rng, 22, 28)
    return traffic, levels


def case_edges():
    traffic = Traffic(1111)
    rng = traffic.rng
    traffic.idle(2)
    saturating = [60, 63, 64, 65, 66, 90, 150, 250]

    def heavy_defects(lines):
        defects = {}
        for line in range(1, lines):
            lane = int(rng.integers(0, arc.LANES))
            position = int(rng.integers(0, arc.BAND))
            size = saturating[int(rng.integers(0, len(saturating)))]
            sign = 1 if line % 2 else -1
            defects[line] = [(lane, position, 1, sign * size)]
        return defects

    # out of the band at lane 0, then at lane 3, with a drift of 4/3 pixel a sector
    for period, rate, count in ((8, -4.0 / 3.0, 7), (10, 4.0 / 3.0, 8)):
        texture = Texture(rng, period, sigma=2.0, amplitude=50.0)
        for j in range(count):
            defects = heavy_defects(period) if j >= 5 else {}
            traffic.sector(texture, period, rate * j, defects)

    # In a sector of 70 lines at 255, one sum of each reference saturates:
    # reference 3 at shift -1, reference 2 at +2 and reference 1 at -3.
    noise = traffic.noise
    traffic.noise = 0.0
    for shift in (-1, 2, -3):
        traffic.sector(comb_texture(64, shift), 64, 0.0)
    traffic.sector(flat_texture(70, 255), 70, 0.0)

    # Against the sector at 255, reference 1 saturates over 65 lines at 0. A short line ended by the next
    # mark clears the history first, so that mark is no framing error. It and the marks below are read
    # between line 0 and a late line 1, and the first again after its line 1. A mark line of 7 words is
    # then broken by the next mark, whose clear cancels the first estimate, so the saturation bits hold
    # until line 1 of the second.
    dark = flat_texture(66, 0)
    grey = flat_texture(4, 100)
    traffic.sector(dark, 65, 0.0)
    traffic.words(traffic.render(dark, 65, 0.0), count=3)
    for late in (2, 1, 1):
        for index in range(4):
            traffic.line(traffic.render(grey, index, 0.0), sector=index == 0)
            if index < late:
                traffic.idle(120)
        if late == 2:
            traffic.words(traffic.render(grey, 0, 0.0), count=7, sector=True)

    # Reference 3 just under the limit
    # One more grey sector makes the memory of the sector at 255 reference 3, with rows 0 to 3 at 100
    # from the grey sectors. Against it, 67 lines sum 131080 at every shift, at 0 where its rows hold
    # 255 and at 255 where they hold 100. One sampled pixel 13 lower leaves 131067 (0x1FFFB), which
    # differs from the limit in bit 2 alone, and the mark that ends the sector must not set the
    # saturation bit. The gap after the grey sector keeps its mark's read window open for 56 clocks.
    traffic.sector(grey, 4, 0.0)
    traffic.idle(96)
    rows = [0 if 4 <= index < arc.MAX_PERIOD else 255 for index in range(67)]
    near = Texture(None, 67, profiles=[np.full(LINE_WIDTH + 2 * MARGIN, float(level)) for level in rows])
    notch = {66: [(lane, arc.sample_position(7, 66), 1, -13) for lane in range(arc.LANES)]}
    traffic.sector(near, 67, 0.0, notch)
    traffic.noise = noise
    texture = Texture(rng, 16, sigma=2.0, amplitude=50.0)
    traffic.sector(texture, 16, 0.0)
    traffic.sector(texture, 16, 0.0)
    traffic.close(texture, 0.0)
    levels = thresholds(rng, 22, 28)
    return traffic, levels


def case_counter_clear():
    traffic = Traffic(1212)
    rng = traffic.rng
    period = 6
    texture = Texture(rng, period, sigma=2.5, amplitude=45.0)
    traffic.idle(2)

    def lines(first, last, sector_first=False, defects=None):
        defects = defects or {}
        for index in range(first, last):
            pixels = traffic.render(texture, index, 0.0, defects.get(index, ()))
            traffic.line(pixels, sector=sector_first and index == first)

    def epoch(sectors=4):
        for _ in range(sectors):
            lines(0, period, sector_first=True)

    def sector_with_write(clock, *accesses):
        """A sector whose writes go out at the given clock after its mark."""
        for index in range(period):
            pixels = traffic.render(texture, index, 0.0)
            split = clock - arc.WORDS * index
            if 0 < split < arc.WORDS:
                traffic.words(pixels, count=split, sector=index == 0)
                traffic.write(*accesses)
                traffic.words(pixels, first=split, count=arc.WORDS - split, line=False)
            else:
                if split == 0:
                    traffic.write(*accesses)
                traffic.line(pixels, sector=index == 0)

    # Four lines past the period in the armed sector are history misses, and the mark after them is
    # a framing error. The sector that it starts breaks at its line 1, which leaves the sequencer
    # idle until the next mark.
    def cycle(during_misses=None):
        epoch()
        defects = traffic.random_defects(period, 3, low=50, high=90)
        defects.pop(0, None)
        lines(0, period, sector_first=True, defects=defects)
        for index in range(period, period + 4):
            if index == period + 1 and during_misses:
                during_misses()
            lines(index, index + 1)
        framing_mark = traffic.now
        broken_sector()
        return framing_mark

    def broken_sector():
        lines(0, 1, sector_first=True)
        traffic.words(traffic.render(texture, 1, 0.0), count=5)
        lines(2, 4)

    # SUM_DROPS counts from the fifth mark on, since nothing is read.
    cycle()
    cycle(during_misses=lambda: traffic.write((arc.CONTROL, arc.CLEAR_COUNTERS)))

    # Both bits in a gap of the armed sector.
    epoch()
    lines(0, 3, sector_first=True)
    traffic.idle(4)
    traffic.write((arc.CONTROL, arc.CLEAR_HISTORY | arc.CLEAR_COUNTERS))
    traffic.idle(44)
    lines(3, period)
    cycle()

    # Bit 1 at ten phases one clock apart against the drops of a mark, so that some zeroing falls on
    # a drop. Every other sector goes without a write, which leaves time for the reads.
    for phase in range(8, 18):
        sector_with_write(phase, (arc.CONTROL, arc.CLEAR_COUNTERS))
        lines(0, period, sector_first=True)

    # Bit 1 at phases one clock apart, from 18 clocks before the framing mark of a cycle to 11 after it,
    # so that some zeroing falls on the clock of the last history miss, the framing error or the broken
    # line. A one-line sector and a broken line ahead of each cycle leave a count in the framing and
    # line counters that a zeroing skipped by a coinciding count would keep.
    # A bus access starts at a bus clock edge, so with a single visit of each phase the zeroing can step
    # by two pixel clocks and miss a count. Every phase is visited twice, in cycles of 356 clocks, so the
    # bus edges drift by 5.3 ns from one visit to the next and no pixel clock of the sweep is skipped.
    for phase in range(-18, 12):
        for _ in range(2):
            lines(0, 1, sector_first=True)
            broken_sector()
            framing_mark = cycle()
            traffic.write((arc.CONTROL, arc.CLEAR_COUNTERS), at=framing_mark + phase)
            traffic.idle(18)
    traffic.idle(64)

    # Bit 1, then SUM_DROPS alone, between the drops of two marks.
    sector_with_write(3 * arc.WORDS, (arc.CONTROL, arc.CLEAR_COUNTERS), (arc.SUM_DROPS, 0))
    lines(0, period, sector_first=True)
    cycle()

    # A counter written with every bit set zeroes alone.
    traffic.write((arc.HISTORY_MISSES, 0xFFFFFFFF))
    traffic.close(texture, 0.0)
    levels = thresholds(rng, 22, 28)
    return traffic, levels


def case_short_sets():
    # Seven two-line sectors and a closing mark. From the fifth sector every lane has one defect on
    # line 1, inside threshold word 0, so that a bench writes only the four words that differ from
    # the reset value, and every summary from the fifth set on has a SUM_POP word that is not 0.
    traffic = Traffic(1313)
    texture = Texture(traffic.rng, 2, sigma=2.5, amplitude=20.0)
    traffic.idle(2)
    for j in range(7):
        defects = {1: [(lane, (lane + j) % 4, 1, 70) for lane in range(arc.LANES)]} if j >= 4 else {}
        traffic.sector(texture, 2, 0.0, defects)
    traffic.close(texture, 0.0)
    levels = np.full((arc.LANES, arc.BAND), 255)
    levels[:, 0:4] = 30
    return traffic, levels


CASE_LIST = [
    ("workload", case_workload),
    ("back_to_back", case_back_to_back),
    ("framing", case_framing),
    ("arming", case_arming),
    ("fifo_full_rate", case_fifo_full_rate),
    ("fifo_stalled", case_fifo_stalled),
    ("offsets", case_offsets),
    ("broken", case_broken),
    ("resets", case_resets),
    ("registers", case_registers),
    ("edges", case_edges),
    ("counter_clear", case_counter_clear),
    ("short_sets", case_short_sets),
]


# CHECKS ON THE STIMULUS

def check_drain(name, stimulus, result):
    """A mark that reaches the east ports must leave its summaries time to be read."""
    resets = [t for t in range(len(stimulus)) if stimulus.reset[t]]
    pushes = [record.t for record in result.records if record.sector]
    for mark in pushes:
        first = mark + arc.LATENCY
        last = first + arc.PUSH_CLOCKS + DRAIN_CLOCKS
        for reset in resets:
            if first < reset <= last:
                raise SystemExit("%s: reset at %d follows the summaries of the mark at %d"
                                 % (name, reset, mark))


def check_writes(name, traffic, result):
    """The last zeroing of each counter, and every history clear, must not depend on the bench's timing.

    No count of the counter may fall near the write, and no word may reach the west ports between a
    history clear's write and its deadline.
    """
    counters = list(arc.COUNTERS) + [arc.SUM_DROPS]
    events = arc.counter_events(result)
    last = {}
    for start, deadline, address, value in traffic.writes:
        if address == arc.CONTROL and value & arc.CLEAR_COUNTERS:
            for counter in counters:
                last[counter] = (start, deadline)
        elif address in counters:
            last[address] = (start, deadline)
        if address == arc.CONTROL and value & arc.CLEAR_HISTORY:
            if any(traffic.stimulus.valid[start:deadline + 1]):
                raise SystemExit("%s: words arrive during the history clear written at %d" % (name, start))
    for counter, (start, deadline) in last.items():
        for t, address in events:
            if address == counter and start - COUNT_LAG <= t <= deadline:
                raise SystemExit("%s: a count of 0x%03x at %d falls in the write at %d"
                                 % (name, counter, t, start))


def check_cuts(name, traffic, levels):
    """The outcome of a cut is read from STATUS after its judging line, so STATUS must hold there."""
    for write, judge, delay, status in traffic.cuts:
        if status_at(traffic.stimulus, levels, judge + 6 * arc.WORDS) != status:
            raise SystemExit("%s: STATUS changes after the judging line %d of the cut at %d"
                             % (name, judge, write))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def build(name, maker, directory=CASES):
    traffic, levels = maker()
    stimulus = traffic.stimulus
    result = arc.simulate(stimulus, levels)
    check_drain(name, stimulus, result)
    check_writes(name, traffic, result)
    expected, masks = arc.expected_lines(result)
    base = os.path.join(directory, name)
    write(base + ".stim.hex", arc.stimulus_lines(stimulus))
    write(base + ".exp.hex", expected)
    write(base + ".mask.hex", masks)
    write(base + ".thr.hex", arc.threshold_lines(levels))
    write(base + ".sum.hex", arc.summary_lines(result))
    write(base + ".off.hex", arc.offset_lines(result))
    write(base + ".cnt.hex", arc.counter_lines(result))
    if traffic.writes:
        write(base + ".reg.hex", arc.write_lines(traffic.writes))
    if traffic.cuts:
        check_cuts(name, traffic, levels)
        write(base + ".cut.hex", arc.cut_lines(traffic.cuts))
    if traffic.writes or traffic.cuts:
        write(base + ".evt.hex", arc.event_lines(result))
    return stimulus, result


def describe(name, stimulus, result):
    flags = sum(int(record.flags.sum()) for record in result.records)
    specified = sum(int(record.specified) for record in result.records)
    windows = sum(1 for entry in result.offsets if entry["end"] > entry["start"])
    print("%-15s %6d clocks %6d words %6d specified %5d flags %4d summaries %3d/%-3d offset windows"
          " framing %d line %d misses %d status %04x"
          % (name, len(stimulus), len(result.records), specified, flags, len(result.summaries),
             windows, len(result.offsets), result.framing_errors, result.line_errors,
             result.history_misses, result.status))


def main(argv):
    os.makedirs(CASES, exist_ok=True)
    chosen = set(argv[1:])
    total = 0
    for name, maker in CASE_LIST:
        if chosen and name not in chosen:
            continue
        stimulus, result = build(name, maker)
        describe(name, stimulus, result)
        total += len(stimulus)
    print("total %d clocks" % total)


if __name__ == "__main__":
    main(sys.argv)
