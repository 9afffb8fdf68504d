diff --git a/model/arc_model.py b/model/arc_model.py
index 5c02d15..85a3e3f 100644
--- a/model/arc_model.py
+++ b/model/arc_model.py
@@ -17,6 +17,20 @@ DEFECT_MAX = 0x1FFF
 SECTOR_MODULUS = 1 << 15
 OFFSET_EARLY = 12
 OFFSET_LATE = 60
+FIFO_DEPTH = 16
+
+# REGISTERS
+CONTROL = 0x020
+FRAMING_ERRORS = 0x028
+LINE_ERRORS = 0x02C
+HISTORY_MISSES = 0x030
+SUM_DROPS = 0x034
+ALIGN_ERRORS = 0x038
+CLEAR_HISTORY = 1 << 0
+CLEAR_COUNTERS = 1 << 1
+# SUM_DROPS depends on the reader and ALIGN_ERRORS only counts a fault between the lanes, so the
+# model keeps the other three.
+COUNTERS = {FRAMING_ERRORS: "framing_errors", LINE_ERRORS: "line_errors", HISTORY_MISSES: "history_misses"}
 
 # The reference window reaches 8 pixels past the band because the interpolation
 # reads R[p + n + 1] with zero weight at the +HALO end.
@@ -124,6 +138,7 @@ class Stimulus:
         self.line = []
         self.sector = []
         self.data = []
+        self.writes = []
 
     def __len__(self):
         return len(self.valid)
@@ -137,6 +152,10 @@ class Stimulus:
             data = np.zeros((LANES, WORDS), dtype=np.uint8)
         self.data.append(np.asarray(data, dtype=np.uint8).reshape(LANES, WORDS))
 
+    def write(self, address, value, at=None):
+        """A register write that the bench starts at clock at, by default the next clock."""
+        self.writes.append((len(self.valid) if at is None else at, address, value))
+
 
 # MODEL
 
@@ -155,6 +174,8 @@ class Result:
         self.history_misses = 0
         self.status = 0
         self.resets = []
+        self.events = []
+        self.summary_edges = []
 
 
 class Model:
@@ -181,6 +202,7 @@ class Model:
         self.framing_errors = 0
         self.line_errors = 0
         self.history_misses = 0
+        self.clear_pending = False
         self.offsets = np.zeros((LANES, 3), dtype=np.int32)
         self.offset_valid = np.zeros((LANES, 3), dtype=bool)
         self.saturated = np.zeros((LANES, 3), dtype=np.int8)
@@ -207,17 +229,25 @@ class Model:
         self.length = len(stimulus)
         self.reset_lines = np.array(stimulus.reset, dtype=bool)
         self.result.resets = [t for t in range(self.length) if self.reset_lines[t]]
+        writes = {}
+        for t, address, value in stimulus.writes:
+            writes.setdefault(t, []).append((address, value))
         for t in range(self.length):
             if self.reset_lines[t]:
                 self.pixel_reset(t)
                 continue
             if not self.accepted(t):
                 continue
+            if self.clear_pending and not self.inside_line():
+                self.clear_pending = False
+                self.history_clear(t)
             if stimulus.valid[t]:
                 self.word(t, stimulus.line[t], stimulus.sector[t] and stimulus.line[t],
                           stimulus.data[t])
             else:
                 self.gap(t)
+            for address, value in writes.get(t, ()):
+                self.register_write(address, value)
         self.finish()
         return self.result
 
@@ -234,6 +264,27 @@ class Model:
     def seen(self, t):
         return not self.in_reset(t + 1, t + LATENCY)
 
+    # REGISTER WRITES AND COUNTERS
+
+    def register_write(self, address, value):
+        """Applied after the counts of its edge, so that a count at the zeroing edge is lost."""
+        if address == CONTROL:
+            if value & CLEAR_COUNTERS:
+                for name in COUNTERS.values():
+                    setattr(self, name, 0)
+            if value & CLEAR_HISTORY:
+                self.clear_pending = True
+        elif address in COUNTERS:
+            setattr(self, COUNTERS[address], 0)
+
+    def count(self, t, address):
+        name = COUNTERS[address]
+        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))
+        self.result.events.append((t, address))
+
+    def inside_line(self):
+        return self.line_open and self.words < WORDS
+
     # RESET AND CLEAR
 
     def pixel_reset(self, t):
@@ -277,7 +328,7 @@ class Model:
     # LINE FRAMING
 
     def broken(self, t):
-        self.line_errors = min(self.line_errors + 1, COUNTER_MAX)
+        self.count(t, LINE_ERRORS)
         self.flush(intact=False)
         self.line_open = False
         self.history_clear(t)
@@ -296,7 +347,7 @@ class Model:
             self.words = 0
         elif not (self.line_open and self.words < WORDS):
             if not self.orphan:
-                self.line_errors = min(self.line_errors + 1, COUNTER_MAX)
+                self.count(t, LINE_ERRORS)
                 self.line_open = False
                 self.history_clear(t)
                 self.orphan = True
@@ -339,7 +390,7 @@ class Model:
             held = [False, False, False]
         all_held = all(held)
         if self.armed and not all_held:
-            self.history_misses = min(self.history_misses + 1, COUNTER_MAX)
+            self.count(t, HISTORY_MISSES)
         self.line_context = self.prepare_line(store, held, all_held and self.armed)
 
     def sector_mark(self, t):
@@ -349,7 +400,7 @@ class Model:
             if (length < 2 or length > MAX_PERIOD
                     or (self.previous_length is not None and length != self.previous_length)):
                 framing = True
-                self.framing_errors = min(self.framing_errors + 1, COUNTER_MAX)
+                self.count(t, FRAMING_ERRORS)
                 self.history_clear(t, framing=True)
             else:
                 self.period = length
@@ -539,6 +590,7 @@ class Model:
                 if sector is not None and self.push_allowed(record.t):
                     for lane in range(LANES):
                         pushed.append(summary_words(sector, lane, *tally[lane]))
+                        self.result.summary_edges.append(record.t + LATENCY + lane)
                 sector = 0 if sector is None else (sector + 1) % SECTOR_MODULUS
                 tally = [[0, 0, 0, 0] for _ in range(LANES)]
             if tally is None or not record.flags.any():
@@ -616,3 +668,32 @@ def offset_lines(result):
 def counter_lines(result):
     return ["%08x" % value for value in (result.framing_errors, result.line_errors,
                                          result.history_misses, result.status)]
+
+
+def stalled_drops(result):
+    """Edges of the summaries that SUM_DROPS counts when nothing is read from the FIFO."""
+    drops = []
+    resets = list(result.resets)
+    level = 0
+    for t in result.summary_edges:
+        while resets and resets[0] <= t:
+            resets.pop(0)
+            level = 0
+        if level < FIFO_DEPTH:
+            level += 1
+        else:
+            drops.append(t)
+    return drops
+
+
+def counter_events(result):
+    """Every count as (edge of the word that causes it, counter), with SUM_DROPS for an unread FIFO."""
+    return sorted(list(result.events) + [(t, SUM_DROPS) for t in stalled_drops(result)])
+
+
+def event_lines(result):
+    return ["%08x%08x" % event for event in counter_events(result)]
+
+
+def write_lines(writes):
+    return ["%08x%08x%08x%08x" % write for write in writes]
diff --git a/model/make_cases.py b/model/make_cases.py
index b2f5c1b..fce3ec6 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,6 +14,11 @@ LINE_WIDTH = arc.LANES * arc.BAND
 # A reader at full rate needs this long after a push before a reset empties the FIFO.
 DRAIN_CLOCKS = 50
 
+# A pixel-domain write takes about 10 pixel clocks through the handshake, and a count reaches its
+# register up to COUNT_LAG clocks after the edge that the model gives it. The testbench uses the same lag.
+ACCESS_CLOCKS = 16
+COUNT_LAG = 4
+
 
 # TEXTURES
 
@@ -95,6 +100,7 @@ class Traffic:
         self.stimulus = arc.Stimulus()
         self.noise = noise
         self.marks = []
+        self.writes = []
 
     @property
     def now(self):
@@ -134,6 +140,18 @@ class Traffic:
             if line in gaps:
                 self.idle(gaps[line], junk=True)
 
+    def write(self, *accesses, at=None):
+        """Register writes that the bench starts back to back from clock at (by default the next clock),
+        all ended by the deadline."""
+        start = self.now if at is None else at
+        # The bench issues the writes in file order, so a start may never go back in time.
+        if self.writes and start < self.writes[-1][0]:
+            raise SystemExit("a write at %d comes after one at %d" % (start, self.writes[-1][0]))
+        deadline = start + ACCESS_CLOCKS * len(accesses)
+        for address, value in accesses:
+            self.writes.append((start, deadline, address, value))
+            self.stimulus.write(address, value, at=start)
+
     def reset_at(self, t, clocks=5):
         for moment in range(t, t + clocks):
             self.stimulus.reset[moment] = True
@@ -480,6 +498,105 @@ def case_edges():
     return traffic, levels
 
 
+def case_counter_clear():
+    traffic = Traffic(1212)
+    rng = traffic.rng
+    period = 6
+    texture = Texture(rng, period, sigma=2.5, amplitude=45.0)
+    traffic.idle(2)
+
+    def lines(first, last, sector_first=False, defects=None):
+        defects = defects or {}
+        for index in range(first, last):
+            pixels = traffic.render(texture, index, 0.0, defects.get(index, ()))
+            traffic.line(pixels, sector=sector_first and index == first)
+
+    def epoch(sectors=4):
+        for _ in range(sectors):
+            lines(0, period, sector_first=True)
+
+    def sector_with_write(clock, *accesses):
+        """A sector whose writes go out at the given clock after its mark."""
+        for index in range(period):
+            pixels = traffic.render(texture, index, 0.0)
+            split = clock - arc.WORDS * index
+            if 0 < split < arc.WORDS:
+                traffic.words(pixels, count=split, sector=index == 0)
+                traffic.write(*accesses)
+                traffic.words(pixels, first=split, count=arc.WORDS - split, line=False)
+            else:
+                if split == 0:
+                    traffic.write(*accesses)
+                traffic.line(pixels, sector=index == 0)
+
+    # Four lines past the period in the armed sector are history misses, and the mark after them is
+    # a framing error. The sector that it starts breaks at its line 1, which leaves the sequencer
+    # idle until the next mark.
+    def cycle(during_misses=None):
+        epoch()
+        defects = traffic.random_defects(period, 3, low=50, high=90)
+        defects.pop(0, None)
+        lines(0, period, sector_first=True, defects=defects)
+        for index in range(period, period + 4):
+            if index == period + 1 and during_misses:
+                during_misses()
+            lines(index, index + 1)
+        framing_mark = traffic.now
+        broken_sector()
+        return framing_mark
+
+    def broken_sector():
+        lines(0, 1, sector_first=True)
+        traffic.words(traffic.render(texture, 1, 0.0), count=5)
+        lines(2, 4)
+
+    # SUM_DROPS counts from the fifth mark on, since nothing is read.
+    cycle()
+    cycle(during_misses=lambda: traffic.write((arc.CONTROL, arc.CLEAR_COUNTERS)))
+
+    # Both bits in a gap of the armed sector.
+    epoch()
+    lines(0, 3, sector_first=True)
+    traffic.idle(4)
+    traffic.write((arc.CONTROL, arc.CLEAR_HISTORY | arc.CLEAR_COUNTERS))
+    traffic.idle(44)
+    lines(3, period)
+    cycle()
+
+    # Bit 1 at ten phases one clock apart against the drops of a mark, so that some zeroing falls on
+    # a drop. Every other sector goes without a write, which leaves time for the reads.
+    for phase in range(8, 18):
+        sector_with_write(phase, (arc.CONTROL, arc.CLEAR_COUNTERS))
+        lines(0, period, sector_first=True)
+
+    # Bit 1 at phases one clock apart, from 18 clocks before the framing mark of a cycle to 11 after it,
+    # so that some zeroing falls on the clock of the last history miss, the framing error or the broken
+    # line. A one-line sector and a broken line ahead of each cycle leave a count in the framing and
+    # line counters that a zeroing skipped by a coinciding count would keep.
+    # A bus access starts at a bus clock edge, so with a single visit of each phase the zeroing can step
+    # by two pixel clocks and miss a count. Every phase is visited twice, in cycles of 356 clocks, so the
+    # bus edges drift by 5.3 ns from one visit to the next and no pixel clock of the sweep is skipped.
+    for phase in range(-18, 12):
+        for _ in range(2):
+            lines(0, 1, sector_first=True)
+            broken_sector()
+            framing_mark = cycle()
+            traffic.write((arc.CONTROL, arc.CLEAR_COUNTERS), at=framing_mark + phase)
+            traffic.idle(18)
+    traffic.idle(64)
+
+    # Bit 1, then SUM_DROPS alone, between the drops of two marks.
+    sector_with_write(3 * arc.WORDS, (arc.CONTROL, arc.CLEAR_COUNTERS), (arc.SUM_DROPS, 0))
+    lines(0, period, sector_first=True)
+    cycle()
+
+    # A counter written with every bit set zeroes alone.
+    traffic.write((arc.HISTORY_MISSES, 0xFFFFFFFF))
+    traffic.close(texture, 0.0)
+    levels = thresholds(rng, 22, 28)
+    return traffic, levels
+
+
 CASE_LIST = [
     ("workload", case_workload),
     ("back_to_back", case_back_to_back),
@@ -492,6 +609,7 @@ CASE_LIST = [
     ("resets", case_resets),
     ("registers", case_registers),
     ("edges", case_edges),
+    ("counter_clear", case_counter_clear),
 ]
 
 
@@ -510,6 +628,31 @@ def check_drain(name, stimulus, result):
                                  % (name, reset, mark))
 
 
+def check_writes(name, traffic, result):
+    """The last zeroing of each counter, and every history clear, must not depend on the bench's timing.
+
+    No count of the counter may fall near the write, and no word may reach the west ports between a
+    history clear's write and its deadline.
+    """
+    counters = list(arc.COUNTERS) + [arc.SUM_DROPS]
+    events = arc.counter_events(result)
+    last = {}
+    for start, deadline, address, value in traffic.writes:
+        if address == arc.CONTROL and value & arc.CLEAR_COUNTERS:
+            for counter in counters:
+                last[counter] = (start, deadline)
+        elif address in counters:
+            last[address] = (start, deadline)
+        if address == arc.CONTROL and value & arc.CLEAR_HISTORY:
+            if any(traffic.stimulus.valid[start:deadline + 1]):
+                raise SystemExit("%s: words arrive during the history clear written at %d" % (name, start))
+    for counter, (start, deadline) in last.items():
+        for t, address in events:
+            if address == counter and start - COUNT_LAG <= t <= deadline:
+                raise SystemExit("%s: a count of 0x%03x at %d falls in the write at %d"
+                                 % (name, counter, t, start))
+
+
 def write(path, lines):
     with open(path, "w") as handle:
         handle.write("".join(line + "\n" for line in lines))
@@ -520,6 +663,7 @@ def build(name, maker, directory=CASES):
     stimulus = traffic.stimulus
     result = arc.simulate(stimulus, levels)
     check_drain(name, stimulus, result)
+    check_writes(name, traffic, result)
     expected, masks = arc.expected_lines(result)
     base = os.path.join(directory, name)
     write(base + ".stim.hex", arc.stimulus_lines(stimulus))
@@ -529,6 +673,9 @@ def build(name, maker, directory=CASES):
     write(base + ".sum.hex", arc.summary_lines(result))
     write(base + ".off.hex", arc.offset_lines(result))
     write(base + ".cnt.hex", arc.counter_lines(result))
+    if traffic.writes:
+        write(base + ".reg.hex", arc.write_lines(traffic.writes))
+        write(base + ".evt.hex", arc.event_lines(result))
     return stimulus, result
 
 
diff --git a/model/test_model.py b/model/test_model.py
index be89e24..6f7700b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -186,3 +186,76 @@ def test_history_clear_opens_a_window_of_zero_offsets():
     assert cleared["value"] == [0] * arc.LANES
     assert cleared["start"] == 3 * 32 + arc.WORDS + 7 + arc.OFFSET_EARLY
     assert cleared["end"] > cleared["start"]
+
+
+# COUNTER CLEAR
+
+def sectors_with_writes(lengths, writes):
+    """Sectors of 8-word lines, with writes given as {(sector, line): [(address, value), ...]}."""
+    stimulus = arc.Stimulus()
+    for sector, length in enumerate(lengths):
+        pixels = np.full((arc.LANES, arc.WORDS), 100 + sector, dtype=np.uint8)
+        for line in range(length):
+            for address, value in writes.get((sector, line), ()):
+                stimulus.write(address, value)
+            for k in range(arc.WORDS):
+                stimulus.clock(valid=True, line=k == 0, sector=line == 0 and k == 0, data=pixels)
+    for _ in range(20):
+        stimulus.clock()
+    return arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))
+
+
+def test_bit_1_zeroes_every_counter_and_keeps_the_history():
+    # one-line sectors are framing errors, and the sector of 5 gives a history miss
+    lengths = [1, 1, 1, 4, 4, 4, 4, 4, 5, 4, 4]
+    kept = sectors_with_writes(lengths, {})
+    assert kept.framing_errors == 4
+    assert kept.history_misses == 1
+    cleared = sectors_with_writes(lengths, {(8, 2): [(arc.CONTROL, arc.CLEAR_COUNTERS)]})
+    assert cleared.framing_errors == 1
+    assert cleared.history_misses == 1
+    assert cleared.status == kept.status
+    cleared = sectors_with_writes(lengths, {(9, 1): [(arc.CONTROL, arc.CLEAR_COUNTERS)]})
+    assert cleared.framing_errors == 0
+    assert cleared.history_misses == 0
+    assert cleared.status == kept.status
+
+
+def test_count_at_the_clearing_edge_is_lost():
+    # three sectors of one line each, so the marks at 8 and 16 are framing errors
+    pixels = np.full((arc.LANES, arc.WORDS), 100, dtype=np.uint8)
+
+    def run(edge):
+        stimulus = arc.Stimulus()
+        for t in range(3 * arc.WORDS):
+            if t == edge:
+                stimulus.write(arc.CONTROL, arc.CLEAR_COUNTERS)
+            first = t % arc.WORDS == 0
+            stimulus.clock(valid=True, line=first, sector=first, data=pixels)
+        return arc.simulate(stimulus, np.full((arc.LANES, arc.BAND), 255))
+
+    assert run(None).events == [(8, arc.FRAMING_ERRORS), (16, arc.FRAMING_ERRORS)]
+    for edge, expected in ((7, 2), (8, 1), (9, 1), (16, 0), (17, 0)):
+        assert run(edge).framing_errors == expected, edge
+
+
+def test_both_bits_clear_history_and_counters_without_a_count():
+    lengths = [1, 1, 4, 4, 4, 4, 4, 4]
+    result = sectors_with_writes(lengths, {(7, 2): [(arc.CONTROL, arc.CLEAR_HISTORY | arc.CLEAR_COUNTERS)]})
+    assert result.framing_errors == 0
+    assert result.status & 0x7FF == 0
+    only_history = sectors_with_writes(lengths, {(7, 2): [(arc.CONTROL, arc.CLEAR_HISTORY)]})
+    assert only_history.framing_errors == 2
+    assert only_history.status & 0x7FF == 0
+
+
+def test_counter_write_zeroes_only_its_own():
+    lengths = [1, 1, 1, 4, 4, 4, 4, 4, 5, 4]
+    result = sectors_with_writes(lengths, {(9, 1): [(arc.HISTORY_MISSES, 0)]})
+    assert result.framing_errors == 4
+    assert result.history_misses == 0
+    # a counter written after bit 1 zeroes again at its own edge
+    result = sectors_with_writes(lengths, {(8, 3): [(arc.CONTROL, arc.CLEAR_COUNTERS)],
+                                           (9, 1): [(arc.FRAMING_ERRORS, 0)]})
+    assert result.framing_errors == 0
+    assert result.history_misses == 1
