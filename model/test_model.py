import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arc_model as arc  # noqa: E402
import make_cases  # noqa: E402


def sums_with(values):
    sums = [1000] * arc.SHIFTS
    for shift, value in values.items():
        sums[shift + arc.HALO] = value
    return sums


# OFFSET ESTIMATOR

def test_tie_goes_to_smaller_shift():
    assert arc.estimate_offset(sums_with({0: 10, 1: 10, -1: 40})) == 4
    assert arc.estimate_offset(sums_with({2: 10, -3: 10, 1: 30, 3: 30})) == 16


def test_tie_between_signs_goes_negative():
    assert arc.estimate_offset(sums_with({-1: 10, 1: 10, 0: 50, -2: 50})) == -8


def test_parabola_fraction():
    assert arc.estimate_offset(sums_with({-1: 30, 0: 10, 1: 20})) == 1
    assert arc.estimate_offset(sums_with({-1: 20, 0: 10, 1: 30})) == -1
    assert arc.estimate_offset(sums_with({1: 100, 2: 0, 3: 400})) == 14


def test_flat_sums_give_zero():
    assert arc.estimate_offset([500] * arc.SHIFTS) == 0
    assert arc.estimate_offset([arc.SUM_MAX] * arc.SHIFTS) == 0


def test_ends_of_the_range():
    assert arc.estimate_offset(sums_with({arc.HALO: 5, arc.HALO - 1: 6})) == arc.OFFSET_LIMIT
    assert arc.estimate_offset(sums_with({-arc.HALO: 5, 1 - arc.HALO: 900})) == -arc.OFFSET_LIMIT


def test_sums_saturate_before_the_estimate():
    over = arc.SUM_MAX + 5000
    assert arc.estimate_offset(sums_with({-1: over, 0: 10, 1: arc.SUM_MAX})) == 0


# INTERPOLATION

def band_lines(seed=1):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, (arc.LANES, arc.BAND)), np.ones((arc.LANES, arc.BAND), dtype=bool)


def test_whole_pixel_offset_copies_the_reference():
    lines, known = band_lines()
    window, _ = arc.reference_window(lines, known, 1)
    assert (arc.interpolate(window, 0) == lines[1]).all()
    aligned = arc.interpolate(window, 8)
    assert (aligned[:63] == lines[1][1:]).all()
    assert aligned[63] == lines[2][0]


def test_halo_comes_from_the_neighbours():
    lines, known = band_lines()
    window, _ = arc.reference_window(lines, known, 2)
    aligned = arc.interpolate(window, -arc.OFFSET_LIMIT)
    assert (aligned[:arc.HALO] == lines[1][arc.BAND - arc.HALO:]).all()
    aligned = arc.interpolate(window, arc.OFFSET_LIMIT)
    assert (aligned[arc.BAND - arc.HALO:] == lines[3][:arc.HALO]).all()


def test_outer_lanes_replicate_their_edge_pixel():
    lines, known = band_lines()
    north, _ = arc.reference_window(lines, known, 0)
    south, _ = arc.reference_window(lines, known, arc.LANES - 1)
    assert (arc.interpolate(north, -arc.OFFSET_LIMIT)[:arc.HALO + 1] == lines[0][0]).all()
    assert (arc.interpolate(south, arc.OFFSET_LIMIT)[arc.BAND - arc.HALO - 1:] == lines[3][63]).all()
    assert arc.interpolate(south, arc.OFFSET_LIMIT - 1)[63] == lines[3][63]


def test_fraction_rounds_half_up():
    window = np.zeros(arc.BAND + 2 * arc.PAD, dtype=np.int32)
    window[arc.PAD] = 10
    window[arc.PAD + 1] = 13
    assert arc.interpolate(window, 4)[0] == (4 * 10 + 4 * 13 + 4) >> 3
    assert arc.interpolate(window, -3)[1] == (3 * 10 + 5 * 13 + 4) >> 3


# MEDIAN AND RESIDUAL

@pytest.mark.parametrize("values", [(1, 2, 3), (3, 1, 2), (2, 3, 1), (5, 5, 1), (7, 0, 7)])
def test_median_of_three(values):
    a, b, c = (np.array([v]) for v in values)
    assert arc.median3(a, b, c)[0] == sorted(values)[1]


def test_residual_saturates_both_ways():
    difference = np.array([-255, -65, -64, -63, 0, 62, 63, 64, 255])
    assert arc.clamp_residual(difference).tolist() == [-64, -64, -64, -63, 0, 62, 63, 63, 63]
    assert arc.result_byte(1, np.array([-200]))[0] == 0xC0
    assert arc.result_byte(0, np.array([200]))[0] == 0x3F


# FRAMING

def run_sectors(lengths, thresholds=255):
    stimulus = arc.Stimulus()
    for sector, length in enumerate(lengths):
        pixels = np.full((arc.LANES, arc.WORDS), 100 + sector, dtype=np.uint8)
        for line in range(length):
            for k in range(arc.WORDS):
                stimulus.clock(valid=True, line=k == 0, sector=line == 0 and k == 0, data=pixels)
    for _ in range(20):
        stimulus.clock()
    return arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), thresholds))


def test_period_and_arming():
    result = run_sectors([3] * 5 + [2])
    assert result.framing_errors == 0
    assert result.status & 0x7F == 3
    assert (result.status >> 8) & 7 == 5
    assert result.status & 0x80


def test_length_change_is_a_framing_error():
    result = run_sectors([4] * 6 + [5, 4, 4])
    assert result.framing_errors == 1
    assert result.history_misses == 1
    assert result.status & 0x7F == 4
    assert (result.status >> 8) & 7 == 1
    assert not result.status & 0x80


def test_long_sector_is_a_framing_error():
    result = run_sectors([arc.MAX_PERIOD + 1, 3, 3])
    assert result.framing_errors == 1
    assert result.status & 0x7F == 3


def test_flags_start_at_line_one_of_sector_five():
    result = run_sectors([4] * 6, thresholds=0)
    stored = [record.t for record in result.records if record.specified]
    flagged = [record.t for record in result.records if record.flags.any()]
    assert stored[0] == 3 * 32
    assert flagged[0] == 4 * 32 + arc.WORDS


def test_broken_line_forces_flags_and_clears():
    stimulus = arc.Stimulus()
    current = np.full((arc.LANES, arc.WORDS), 100, dtype=np.uint8)
    bright = np.full((arc.LANES, arc.WORDS), 200, dtype=np.uint8)
    for sector in range(6):
        for line in range(4):
            pixels = bright if sector == 5 and line == 1 else current
            words = 7 if sector == 5 and line == 1 else arc.WORDS
            for k in range(words):
                stimulus.clock(valid=True, line=k == 0, sector=line == 0 and k == 0, data=pixels)
    for _ in range(20):
        stimulus.clock()
    result = arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 20))
    assert result.line_errors == 1
    assert not any(record.flags.any() for record in result.records)
    assert result.status & 0x7F == 0


# OFFSET READ WINDOWS

def test_history_clear_opens_a_window_of_zero_offsets():
    stimulus = arc.Stimulus()
    pixels = np.full((arc.LANES, arc.WORDS), 100, dtype=np.uint8)
    for sector in range(4):
        for line in range(4):
            words = 7 if sector == 3 and line == 1 else arc.WORDS
            for k in range(words):
                stimulus.clock(valid=True, line=k == 0, sector=line == 0 and k == 0, data=pixels)
        if sector == 3:
            for _ in range(200):
                stimulus.clock()
    result = arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))
    marked, cleared = result.offsets[-2:]
    assert marked["value"][0] >> 24 & 7 == 3
    assert cleared["value"] == [0] * arc.LANES
    assert cleared["start"] == 3 * 32 + arc.WORDS + 7 + arc.OFFSET_EARLY
    assert cleared["end"] > cleared["start"]


def clocks_of(stimulus, words, sector=False, pixels=None):
    if pixels is None:
        pixels = np.full((arc.LANES, arc.WORDS), 100, dtype=np.uint8)
    for k in range(words):
        stimulus.clock(valid=True, line=k == 0, sector=sector and k == 0, data=pixels)


def test_gap_after_a_broken_line_keeps_the_offsets_until_the_next_line():
    stimulus = arc.Stimulus()
    for sector in range(4):
        for line in range(4):
            words = 3 if sector == 3 and line == 2 else arc.WORDS
            clocks_of(stimulus, words, sector=line == 0)
            if words < arc.WORDS:
                for _ in range(200):
                    stimulus.clock()
    result = arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))
    next_line = 3 * 32 + 2 * arc.WORDS + 3 + 200
    marked = [entry for entry in result.offsets if entry["mark"] == 3 * 32][0]
    assert marked["value"][0] >> 24 & 7 == 3
    assert marked["start"] == 3 * 32 + arc.WORDS + arc.OFFSET_EARLY
    assert marked["end"] == next_line - arc.OFFSET_LATE
    cleared = result.offsets[-1]
    assert cleared["value"] == [0] * arc.LANES
    assert cleared["start"] == next_line + arc.OFFSET_EARLY


def test_mark_after_a_short_mark_line_shows_zero_offsets_until_its_line_1():
    stimulus = arc.Stimulus()
    for sector in range(4):
        for line in range(4):
            clocks_of(stimulus, arc.WORDS, sector=line == 0)
    clocks_of(stimulus, 3, sector=True)
    mark = len(stimulus)
    clocks_of(stimulus, arc.WORDS, sector=True)
    for _ in range(120):
        stimulus.clock()
    line_1 = len(stimulus)
    clocks_of(stimulus, arc.WORDS)
    result = arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))
    zeroed = [entry for entry in result.offsets if entry["start"] == mark + arc.OFFSET_EARLY]
    assert len(zeroed) == 1
    assert zeroed[0]["value"] == [0] * arc.LANES
    assert zeroed[0]["end"] == line_1 - arc.OFFSET_LATE


# SUMMARIES

def test_mark_soon_after_a_mark_abandons_the_rest_of_its_set():
    stimulus = arc.Stimulus()
    for sector in range(3):
        for line in range(2):
            clocks_of(stimulus, arc.WORDS, sector=line == 0)
    clocks_of(stimulus, 1, sector=True)
    clocks_of(stimulus, 3, sector=True)
    for sector in range(2):
        for line in range(2):
            clocks_of(stimulus, arc.WORDS, sector=line == 0)
    for _ in range(20):
        stimulus.clock()
    result = arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))
    sets = [(head >> 16 & 0x7FFF, head >> 14 & 3) for head, _ in result.summaries]
    full = [0, 1, 2, 3]
    assert [lane for _, lane in sets] == full + full + [0] + [0, 1, 2] + full + full
    assert [sector for sector, _ in sets] == [0] * 4 + [1] * 4 + [2] + [3] * 3 + [4] * 4 + [5] * 4
    assert len(result.summary_edges) == len(sets)


# COUNTER CLEAR

def sectors_with_writes(lengths, writes):
    """Sectors of 8-word lines, with writes given as {(sector, line): [(address, value), ...]}."""
    stimulus = arc.Stimulus()
    for sector, length in enumerate(lengths):
        pixels = np.full((arc.LANES, arc.WORDS), 100 + sector, dtype=np.uint8)
        for line in range(length):
            for address, value in writes.get((sector, line), ()):
                stimulus.write(address, value)
            for k in range(arc.WORDS):
                stimulus.clock(valid=True, line=k == 0, sector=line == 0 and k == 0, data=pixels)
    for _ in range(20):
        stimulus.clock()
    return arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))


def test_bit_1_zeroes_every_counter_and_keeps_the_history():
    # one-line sectors are framing errors, and the sector of 5 gives a history miss
    lengths = [1, 1, 1, 4, 4, 4, 4, 4, 5, 4, 4]
    kept = sectors_with_writes(lengths, {})
    assert kept.framing_errors == 4
    assert kept.history_misses == 1
    cleared = sectors_with_writes(lengths, {(8, 2): [(arc.CONTROL, arc.CLEAR_COUNTERS)]})
    assert cleared.framing_errors == 1
    assert cleared.history_misses == 1
    assert cleared.status == kept.status
    cleared = sectors_with_writes(lengths, {(9, 1): [(arc.CONTROL, arc.CLEAR_COUNTERS)]})
    assert cleared.framing_errors == 0
    assert cleared.history_misses == 0
    assert cleared.status == kept.status


def test_count_at_the_clearing_edge_is_lost():
    # three sectors of one line each, so the marks at 8 and 16 are framing errors
    pixels = np.full((arc.LANES, arc.WORDS), 100, dtype=np.uint8)

    def run(edge):
        stimulus = arc.Stimulus()
        for t in range(3 * arc.WORDS):
            if t == edge:
                stimulus.write(arc.CONTROL, arc.CLEAR_COUNTERS)
            first = t % arc.WORDS == 0
            stimulus.clock(valid=True, line=first, sector=first, data=pixels)
        return arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))

    assert run(None).events == [(8, arc.FRAMING_ERRORS), (16, arc.FRAMING_ERRORS)]
    for edge, expected in ((7, 2), (8, 1), (9, 1), (16, 0), (17, 0)):
        assert run(edge).framing_errors == expected, edge


def test_both_bits_clear_history_and_counters_without_a_count():
    lengths = [1, 1, 4, 4, 4, 4, 4, 4]
    result = sectors_with_writes(lengths, {(7, 2): [(arc.CONTROL, arc.CLEAR_HISTORY | arc.CLEAR_COUNTERS)]})
    assert result.framing_errors == 0
    assert result.status & 0x7FF == 0
    only_history = sectors_with_writes(lengths, {(7, 2): [(arc.CONTROL, arc.CLEAR_HISTORY)]})
    assert only_history.framing_errors == 2
    assert only_history.status & 0x7FF == 0


def test_counter_write_zeroes_only_its_own():
    lengths = [1, 1, 1, 4, 4, 4, 4, 4, 5, 4]
    result = sectors_with_writes(lengths, {(9, 1): [(arc.HISTORY_MISSES, 0)]})
    assert result.framing_errors == 4
    assert result.history_misses == 0
    # a counter written after bit 1 zeroes again at its own edge
    result = sectors_with_writes(lengths, {(8, 3): [(arc.CONTROL, arc.CLEAR_COUNTERS)],
                                           (9, 1): [(arc.FRAMING_ERRORS, 0)]})
    assert result.framing_errors == 0
    assert result.history_misses == 1


# CASES

class SnapshotModel(arc.Model):
    def __init__(self, stimulus, thresholds):
        super().__init__(stimulus, thresholds)
        self.snapshots = []

    def snapshot(self, t):
        self.snapshots.append((t, self.sum_known.copy(), self.sum_unknown.copy()))
        super().snapshot(t)


def test_edges_holds_reference_3_in_lane_0_at_bit_2_under_the_limit():
    traffic, levels = make_cases.case_edges()
    model = SnapshotModel(traffic.stimulus, levels)
    result = model.run()
    near = [snapshot for snapshot in model.snapshots if snapshot[1][0, 2, 5] == arc.SUM_MAX - 4]
    assert len(near) == 1
    mark, known, unknown = near[0]
    assert (known[0, 2] < arc.SUM_MAX).all()
    assert unknown[0, 2] == 0
    previous = max(t for t, _, _ in model.snapshots if t < mark)
    assert sum(traffic.stimulus.valid[previous:mark]) > 512
    windows = [entry for entry in result.offsets if entry["mark"] == mark]
    assert len(windows) == 1 and windows[0]["end"] > windows[0]["start"]
    assert windows[0]["value"][0] >> 30 & 1 == 0
