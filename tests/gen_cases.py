#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  testbench vector generator
# ---------------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from oboe_model import (Chip, Scenario, pack_coefficient, point_words,  # noqa: E402
                        run_words, twiddle_table)
from oboe_model.link import header_word, link_word  # noqa: E402
from oboe_model.stream import STREAM_SAMPLES, source_index  # noqa: E402
from oboe_model.timeline import (ADDRESS_BAND, ADDRESS_BAND_COMMIT, ADDRESS_CONTROL,  # noqa: E402
                                 ADDRESS_GAIN, ADDRESS_STATUS, ADDRESS_SUPERFRAME,
                                 ADDRESS_TWIDDLE, EXPECTED_DETECTION, LATENCY_UNCERTAINTY,
                                 LINK_LATENCY,
                                 SAMPLE_CYCLES, STATUS_ALL, STATUS_BAND_REJECT,
                                 STATUS_BURST_LATE, STATUS_POINT_DROP, STATUS_STROBE_REALIGN,
                                 STATUS_TRANSFORM_LATE, STROBE_DETECTION_LATENCY,
                                 SYMBOL_CYCLES, AmbiguousCase, active_tones, band_register)

CLOCK_PS = 11322
ID_VALUE = 0x4F425658
BURST_OFFSET = 24
# First burst word after the strobe at the pins: the specified window
BURST_WINDOW = (16, 32)
LOAD_START = 8
LOAD_GAP = 200
STATUS_CLEAR_DELAY = 1500
FIRST_BOUNDARY = 3 - 22075 + 11000 + SYMBOL_CYCLES
SPEC_RING_HALF_PS = 50000
FAST_RING_HALF_PS = 6500
BURST_DEADLINE = 7120
WINDOW_EDGE = 4

KIND_STROBE = 1
KIND_RING_WRITE = 2
KIND_RING_READ = 3
KIND_RESET = 4
KIND_LINK_STOP = 5
KIND_END = 6
KIND_SHIFT = 7

OP_WRITE = 1
OP_READ = 2

# Estimated ring latencies, in ring cycles from the event to the effect.
RING_START = 1
HANDSHAKE_CLOCKS = 6
SOFT_RESET_RING = 3
RESET_RING_EDGES = 3

# Scan shift phase as the testbench plays it (tb/oboe_vtx_tb.sv, shift_phase)
SHIFT_CYCLES = 8704
SHIFT_LEAD = 64
SHIFT_TAIL = 256
SHIFT_GAP = 4
SHIFT_PERIOD_PS = 10000
SHIFT_RESET_CYCLES = 64
CAPTURE_CYCLES = 640
SHIFT_STREAM_CYCLES = 4000

ADDRESS_ID = 0x0000
UNMAPPED = (0x0006, 0x000F, 0x0018, 0x0FFF, 0x1200, 0x4000, 0x4002, 0x4004, 0x4010, 0x5000,
            0x7FFF)


# ---------------------------------------------------------------------------
# Run builder
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed, bands, gain, ring_half_ps=FAST_RING_HALF_PS):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.bands = bands
        self.tones = active_tones(bands)
        self.gain = gain
        self.ring_half_ps = ring_half_ps
        self.twiddles = twiddle_table()
        self.link = []
        self.events = []
        self.ring_mid = []
        self.strobes = []
        self.resets = []
        self.link_stops = []
        self.shift_link = []
        self.shift_ring = []
        self.end = None
        self.flags = 0
        self.expected_status = None
        self.checks = []
        self.notes = []
        self.reset_marks = []
        self.first_strobe = None
        self.ring = self.configuration_ops()

    # -------------------------------------------------------------- ring
    @property
    def ring_cycle(self):
        return 2.0 * self.ring_half_ps / CLOCK_PS

    def configuration_ops(self):
        ops = [(OP_WRITE, ADDRESS_TWIDDLE + row, value) for row, value in enumerate(self.twiddles)]
        ops.append((OP_WRITE, ADDRESS_GAIN, self.gain))
        ops += [(OP_WRITE, ADDRESS_BAND + index, value)
                for index, value in enumerate(self.band_values(self.bands))]
        ops.append((OP_WRITE, ADDRESS_BAND_COMMIT, 1))
        ops.append((OP_READ, ADDRESS_ID, ID_VALUE))
        ops.append((OP_READ, ADDRESS_GAIN, self.gain))
        ops += [(OP_READ, ADDRESS_BAND + index, value)
                for index, value in enumerate(self.band_values(self.bands))]
        ops += [(OP_READ, ADDRESS_TWIDDLE + row, self.twiddles[row]) for row in (0, 1, 2, 3)]
        ops += [(OP_READ, ADDRESS_TWIDDLE + row, self.twiddles[row]) for row in (510, 511)]
        return ops

    @staticmethod
    def band_values(bands):
        values = [band_register(first, last) for first, last in bands]
        return values + [0] * (8 - len(values))

    def ring_op(self, cycle, op, address, value, label=""):
        self.ring_mid.append((op, address, value))
        kind = KIND_RING_WRITE if op == OP_WRITE else KIND_RING_READ
        self.events.append((cycle, kind, len(self.ring_mid) - 1, label))

    def write(self, cycle, address, value, label=""):
        self.ring_op(cycle, OP_WRITE, address, value, label)

    def read(self, cycle, address, value, label=""):
        self.ring_op(cycle, OP_READ, address, value, label)

    def ring_schedule(self):
        """Estimated clk cycle at which each ring event's operation takes effect.

        Mirrors the bench queue: one frame per group of same-kind operations to
        consecutive addresses queued at one cycle, frames 2 ring cycles apart.
        """
        ring = self.ring_cycle
        effects = {}
        free_at = -1e9
        held_until = -1e9
        events = sorted((e for e in self.events if e[1] in (KIND_RING_WRITE, KIND_RING_READ)),
                        key=lambda e: e[0])
        resets = [(e[0], e[0] + e[2]) for e in self.events if e[1] in (KIND_RESET, KIND_SHIFT)]
        index = 0
        while index < len(events):
            cycle, kind, entry, _ = events[index]
            group = [events[index]]
            address = self.ring_mid[entry][1]
            while index + len(group) < len(events):
                following = events[index + len(group)]
                offset = len(group)
                if (following[0] != cycle or following[1] != kind or following[2] != entry + offset
                        or self.ring_mid[entry + offset][1] != address + offset):
                    break
                group.append(following)
            for low, release in resets:
                if low <= cycle <= release:
                    held_until = max(held_until, release + RESET_RING_EDGES * ring)
            start = max(cycle + RING_START * ring, free_at + 2 * ring, held_until)
            slots = 16 + (16 if kind == KIND_RING_READ else 0)
            for offset, item in enumerate(group):
                done = start + (slots + 32 * (offset + 1)) * ring
                effects[id(item)] = (start, done + HANDSHAKE_CLOCKS)
            free_at = start + (slots + 32 * len(group)) * ring
            index += len(group)
        return effects

    def ring_free(self, cycle):
        """Estimated cycle at which the ring is idle again after the events queued so far."""
        effects = self.ring_schedule()
        done = [effect[1] for effect in effects.values()]
        return int(math.ceil(max(done + [cycle])))

    # -------------------------------------------------------------- timeline
    def strobe(self, cycle):
        self.strobes.append(cycle)
        self.events.append((cycle, KIND_STROBE, 0, ""))

    def add_words(self, start, words, spacing=1):
        """Words from a start cycle, spacing cycles apart (rounded); returns the last cycle."""
        cycle = start
        for index, word in enumerate(words):
            cycle = start + int(round(index * spacing))
            self.link.append((cycle, word))
        return cycle

    def add_words_ending(self, start, last, words, tail=8):
        """Words paced from start so that the last tail words run back to back up to last."""
        head, end = words[:-tail], words[-tail:]
        first_tail = last - tail + 1
        if head:
            spacing = (first_tail - 1 - start) / max(1, len(head) - 1)
            if spacing < 1:
                raise AssertionError("%s: burst does not fit before cycle %d" % (self.name, last))
            self.add_words(start, head, spacing)
        return self.add_words(first_tail, end)

    def random_rows(self, count, exponents=(5, 10)):
        rows = []
        for _ in range(count):
            tone_rows = []
            for _line in range(4):
                exponent = int(self.rng.integers(*exponents))
                parts = self.rng.integers(-512, 512, size=(3, 2))
                coefficients = [tuple(int(v) for v in pair) for pair in parts]
                tone_rows.append(pack_coefficient(exponent, coefficients))
            rows.append(tone_rows)
        return rows

    def clipping_rows(self, count):
        """Rows with exponent 0 and full-scale coefficients, which drive sat16 in the precoder."""
        rows = []
        for _ in range(count):
            tone_rows = []
            for _line in range(4):
                parts = self.rng.choice([-512, 511], size=(3, 2))
                tone_rows.append(pack_coefficient(0, [tuple(int(v) for v in pair) for pair in parts]))
            rows.append(tone_rows)
        return rows

    def pilot_rows(self):
        return [[int(v) for v in self.rng.integers(0, 1 << 63, size=4, dtype=np.uint64)
                 | (self.rng.integers(0, 2, size=4, dtype=np.uint64) << np.uint64(63))]
                for _ in range(32)]

    def load_bands(self, start, bands=None):
        """Coefficient runs for every band of a table, back to back; returns the last cycle."""
        cycle = start
        for first, last in bands or self.bands:
            cycle = self.add_words(cycle, run_words(first, self.random_rows(last - first + 1))) + 1
        return cycle - 1

    def random_points(self, limit=700, full_scale=0, hot=()):
        points = {}
        for tone in self.tones:
            parts = self.rng.integers(-limit, limit + 1, size=(4, 2))
            points[tone] = [tuple(int(v) for v in pair) for pair in parts]
        chosen = list(hot)
        if full_scale:
            chosen += [int(t) for t in self.rng.choice(self.tones, size=full_scale, replace=False)]
        for tone in chosen:
            parts = self.rng.choice([-2048, 2047], size=(4, 2))
            points[int(tone)] = [tuple(int(v) for v in pair) for pair in parts]
        return points

    def burst_words(self, full_scale=0, hot=()):
        return point_words(self.tones, self.random_points(full_scale=full_scale, hot=hot))

    def burst(self, start, spacing=1, full_scale=0, drop_last=False, hot=()):
        words = self.burst_words(full_scale, hot)
        if drop_last:
            words = words[:-1]
        return self.add_words(start, words, spacing)

    def burst_spacing(self, span):
        """Spacing that spreads a whole burst over span cycles."""
        return span / (4 * len(self.tones) - 1)

    def finish(self, end):
        self.end = end
        self.events.append((end, KIND_END, 0, ""))

    # -------------------------------------------------------------- model
    def scenario(self):
        effects = self.ring_schedule()
        writes = []
        resets = list(self.resets)
        for event in self.events:
            cycle, kind, entry, _ = event
            if kind == KIND_RING_WRITE:
                _, address, value = self.ring_mid[entry]
                effect = int(math.ceil(effects[id(event)][1]))
                if address == ADDRESS_CONTROL:
                    continue
                writes.append((effect, address, value))
            if kind in (KIND_RESET, KIND_SHIFT):
                resets.append(("chip", cycle, cycle + entry))
        self.effects = effects
        return Scenario(twiddles=self.twiddles, bands=self.bands, gain=self.gain,
                        link=sorted(self.link), strobes=self.strobes, writes=sorted(writes),
                        resets=resets, link_stops=self.link_stops, end=self.end)

    def effect_of(self, label):
        for event in self.events:
            if event[3] == label:
                return self.effects[id(event)]
        raise KeyError(label)

    def simulate(self):
        self.chip = Chip(self.scenario()).run(FIRST_BOUNDARY)
        return self.chip

    def symbol_of_strobe(self, index):
        strobe = self.strobes[index]
        for symbol in self.chip.symbols:
            if strobe <= symbol.start <= strobe + 16:
                return symbol
        raise KeyError("no boundary after strobe %d" % index)

    def symbol_at(self, cycle):
        return [symbol for symbol in self.chip.symbols if symbol.start <= cycle][-1]

    def stream_period(self, index):
        """The period that streams the symbol opened by strobe index."""
        symbol = self.symbol_of_strobe(index) if isinstance(index, int) else index
        for period in self.chip.periods:
            if period.symbol is symbol:
                return period
        raise KeyError("symbol %s is not streamed" % symbol.index)

    def sample_index(self):
        """Output sample index of the first sample of every period that starts after cycle 0.

        The period running at cycle 0 adds the samples it streams from cycle 0 on.
        """
        offsets = {}
        total = 0
        for period in self.chip.periods:
            if period.start < 0:
                if period.end is not None and period.end > 0:
                    total += period.count - (-period.start) // SAMPLE_CYCLES
                continue
            offsets[id(period)] = total
            total += period.count
        return offsets, total

    def check(self, strobe_index, first, last, realign=None):
        """Compare stream indices first..last-1 of the symbol of a strobe (or a symbol)."""
        self.checks.append((strobe_index, first, last, realign))

    # -------------------------------------------------------------- timeline helpers
    def open_traffic(self, load=True, rows_end=None):
        """Coefficient rows before the first strobe; returns the first strobe's cycle."""
        last = self.load_bands(LOAD_START) if load else LOAD_START
        if rows_end is not None:
            last = max(last, rows_end)
        self.first_strobe = 5 * ((last + LOAD_GAP + 4) // 5)
        return self.first_strobe

    def partial_chip(self, end):
        """The model of the stimulus so far, run up to a cycle."""
        scenario = self.scenario()
        scenario.end = end
        scenario.link = [item for item in scenario.link if item[0] < end]
        scenario.strobes = [cycle for cycle in scenario.strobes if cycle < end]
        scenario.writes = [item for item in scenario.writes if item[0] < end]
        scenario.resets = [item for item in scenario.resets if item[2] < end]
        return Chip(scenario).run(FIRST_BOUNDARY)

    def detection_offset(self, pin_cycle):
        """Window offset d of a strobe at a pin cycle, from the model of the strobes so far."""
        chip = self.partial_chip(pin_cycle)
        detection = pin_cycle + STROBE_DETECTION_LATENCY
        counter = detection - (chip.next_boundary - SYMBOL_CYCLES)
        return (counter - EXPECTED_DETECTION + 11039) % SYMBOL_CYCLES - 11039

    def strobe_at_offset(self, nominal, d):
        """Strobe near a nominal cycle whose detection lands at window offset d."""
        pin = nominal - self.detection_offset(nominal) + d
        if self.detection_offset(pin) != d:
            raise AssertionError("%s: strobe offset %d not reached" % (self.name, d))
        self.strobe(pin)
        return pin

    def boundary_of_strobe(self, index):
        """Boundary that strobe index opens, from the model of the events so far."""
        self.chip = self.partial_chip(self.strobes[index] + 40)
        return self.symbol_of_strobe(index).start

    def boundary_after(self, pin_cycle):
        """Boundary that a realigning strobe at a pin cycle opens, from the model."""
        self.strobe(pin_cycle)
        chip = self.partial_chip(pin_cycle + 40)
        self.strobes.pop()
        self.events.pop()
        return chip.symbols[-1].start


# ---------------------------------------------------------------------------
# Expected samples
# ---------------------------------------------------------------------------

def sample_word(values):
    word = 0
    for value in values:
        word = (word << 14) | (int(value) & 0x3FFF)
    return word


def marker(kind, argument):
    return (kind << 56) | (argument & 0xFFFFFFFF)


def expect_entries(run):
    offsets, total = run.sample_index()
    outputs = [p.outputs for p in run.chip.periods if p.start >= 0]
    if np.concatenate(outputs)[:16].any():
        raise AssertionError("%s: first output samples are not zero" % run.name)
    entries = [marker(0xFF, 0)] + [0] * 16
    position = 16
    for strobe_index, first, last, realign in run.checks:
        period = run.stream_period(strobe_index)
        if last > period.count:
            raise AssertionError("%s: check beyond period of %s" % (run.name, strobe_index))
        if first < 16 and not period.tail_known:
            raise AssertionError("%s: check of an unspecified tail" % run.name)
        start = offsets[id(period)] + first
        if start < position:
            raise AssertionError("%s: checks overlap" % run.name)
        if start > position:
            entries.append(marker(0xFE, start - position))
        chunk = period.outputs[first:last]
        if realign is not None:
            if realign and not chunk[:16].any():
                raise AssertionError("%s: realign on zeros" % run.name)
            entries.append(marker(0xFF, realign))
        entries += [sample_word(values) for values in chunk]
        position = start + (last - first)
    return entries


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# Tone counts of the tables are chosen so that together they set every bit of
# the 11-bit count (137, 1604, 1760, 283, 199, 211, 100).
SMALL_BANDS = [(32, 101), (1500, 1566)]


def strobes(run, count, offsets=None):
    for k in range(count):
        run.strobe(run.first_strobe + SYMBOL_CYCLES * k + (offsets or {}).get(k, 0))


def status_clear(run):
    run.write(run.first_strobe + STATUS_CLEAR_DELAY, ADDRESS_STATUS, STATUS_ALL, "clear")


def run_end(run, strobe_index, samples=1100):
    return run.strobes[strobe_index] + 8 + samples * 5 + 200


def workload():
    run = Run("workload", 101, [(32, 1791)], 0x7A35, SPEC_RING_HALF_PS)
    run.flags = 1
    run.open_traffic()
    strobes(run, 5)
    status_clear(run)
    for k in range(4):
        last = run.burst(run.strobes[k] + BURST_OFFSET)
        if k < 3:
            first_tone = 0 if k % 2 == 0 else 1024
            rows = run.random_rows(1024)
            if first_tone == 0:
                rows[:32] = run.pilot_rows()
            run.add_words(last + 200, run_words(first_tone, rows))
    for k in range(3):
        run.check(k, 0, 4416, realign=32 if k == 0 else None)
    run.check(3, 0, 64)
    run.expected_status = 0
    run.finish(run.strobes[4] + 8 + 64 * 5 + 400)
    return run


# Tones whose precoded values clip in the precoder (exponent 0, full-scale
# coefficients and points), chosen with their pair partners and their radix-4
# groups so that pair combining and the passes clip as well.
HOT_TONES = (200, 201, 202, 203, 1845, 1846, 1847, 1848, 712, 1336, 1224, 824, 1736, 312)


def multiband():
    run = Run("multiband", 102, [(32, 869), (1206, 1971)], 0x9E6B)
    rows_end = run.load_bands(LOAD_START)
    hot = sorted(HOT_TONES)
    for tone, rows in zip(hot, run.clipping_rows(len(hot))):
        rows_end = run.add_words(rows_end + 1, run_words(tone, [rows]))
    run.open_traffic(load=False, rows_end=rows_end)
    strobes(run, 4)
    status_clear(run)
    for k in range(2):
        run.burst(run.strobes[k] + BURST_OFFSET, full_scale=4, hot=hot)

    # the last symbol at full-scale points and a gain that clips the output
    words = point_words(run.tones, run.random_points(limit=2047, hot=hot))
    run.add_words(run.strobes[2] + BURST_OFFSET, words)
    run.write(run.strobes[3] - 1500, ADDRESS_GAIN, CLIP_GAIN, "clipping gain")
    run.notes.append("The burst of strobe 2 carries full-scale points, and GAIN is set to 0x%04x "
                     "before it is streamed, so the output clips at both limits." % CLIP_GAIN)
    run.check(0, 0, 4416, realign=32)
    run.check(1, 0, 4000)
    run.check(2, 0, 1100)

    # rst_n after the checked samples, while the lanes hold large samples
    low = held_sample_cycle(run, 2, run_end(run, 3) - 100)
    run.events.append((low, KIND_RESET, STALE_RESET_CYCLES, "rst_n"))
    run.notes.append("At cycle %d rst_n falls for %d cycles while the stream lanes hold samples "
                     "of at least %d on some line, and none of them may reach the outputs after "
                     "the release." % (low, STALE_RESET_CYCLES, STALE_SAMPLE))
    run.expected_status = 0
    run.finish(low + STALE_RESET_CYCLES + 300)
    return run


CLIP_GAIN = 0xF3A5
STALE_RESET_CYCLES = 16
STALE_SAMPLE = 300


def held_sample_cycle(run, strobe_index, earliest):
    """First cycle from earliest at which the samples streamed around it reach STALE_SAMPLE.

    A lane holds an even and an odd sample for two sample periods, so the
    search asks it of the even samples a few periods either side of the cycle.
    """
    run.chip = run.partial_chip(earliest + 2000)
    period = run.stream_period(strobe_index)
    samples = [np.asarray(line, dtype=np.int64) for line in period.symbol.samples]
    first = -(-(earliest - period.start) // SAMPLE_CYCLES)
    for index in range(first, STREAM_SAMPLES - 2):
        around = source_index(np.arange(index - 6, index + 3, 2))
        if all(max(abs(int(line[n])) for line in samples) >= STALE_SAMPLE for n in around):
            return period.start + SAMPLE_CYCLES * index
    raise AssertionError("%s: no large samples to hold over a reset" % run.name)


def coefset():
    run = Run("coefset", 103, [(32, 166), (1900, 2047)], 0xA3C7)
    run.open_traffic()
    strobes(run, 4)
    status_clear(run)
    garbage = run.random_rows(1, exponents=(0, 4))
    spans = []

    # tones 0 to 1023, with a run cut short and two headers that open no run
    last = run.burst(run.strobes[0] + BURST_OFFSET)
    rows = run.random_rows(1024, exponents=(0, 16))
    rows[:32] = run.pilot_rows()
    words = run_words(0, rows)
    cut = 410
    cycle = run.add_words(last + 100, words[:cut]) + 1
    resume = (24 * (cut - 1)) // 256
    spans.append((last + 100, None))
    cycle = run.add_words(cycle, [header_word(40, 1) | (1 << 23)] + payload_of(garbage)) + 1
    cycle = run.add_words(cycle, [link_word(2, (41 << 12) | 0)] + payload_of(garbage)) + 1
    cycle = run.add_words(cycle, run_words(resume, rows[resume:])) + 1
    cycle = run.add_words(cycle, payload_of(garbage))
    spans[-1] = (spans[-1][0], cycle)

    # tones 1024 to 2047, then a run that wraps past 2047 into the pilot rows
    last = run.burst(run.strobes[1] + BURST_OFFSET)
    rows = run.random_rows(876, exponents=(0, 16))
    cycle = run.add_words(last + 100, run_words(1024, rows)) + 1
    rows = run.random_rows(200, exponents=(0, 16))
    rows[148:180] = run.pilot_rows()
    cycle = run.add_words(cycle, run_words(1900, rows))
    spans.append((last + 100, cycle))

    run.notes.append("The full set is sent as tones 0 to 1023 in cycles %d to %d and tones 1024 "
                     "to 2047 in cycles %d to %d. Its exponents cover 0 to 15, so every shift of "
                     "the precoder is used on the bursts that follow." % (spans[0] + spans[1]))
    run.notes.append("The first run is cut after %d payload words by a header with bit 23 set "
                     "(tone 40, one tone) and a header with a count of 0 (tone 41), each "
                     "followed by payload words that open no run, and it resumes at tone %d. "
                     "Payload words after its end are dropped as well. The second half ends with "
                     "a run of 200 tones from tone 1900, which wraps past 2047 into the pilot "
                     "rows." % (cut - 1, resume))
    run.burst(run.strobes[2] + BURST_OFFSET)
    run.check(0, 0, 600, realign=32)
    run.check(1, 0, 600)
    run.check(2, 0, 1100)
    run.expected_status = 0
    run.finish(run_end(run, 3))
    return run


def payload_of(rows):
    return run_words(0, rows)[1:]


# Pin cycles from the last word of a burst to the boundary that cuts it
SWEEP_OFFSETS = (8, 11, 12, 10, 9)


def strobe_run():
    run = Run("strobe", 104, SMALL_BANDS, 0xC1E9)
    run.open_traffic()
    status_clear(run)
    run.strobe(run.first_strobe)
    run.burst(run.first_strobe + BURST_OFFSET)

    # window edges: +4 and -4 kept, +5 and -5 realigned
    # The burst after the -4 strobe starts at the window's first cycle, where
    # the boundary falls latest after the strobe; the one after +4 at its last.
    burst_offsets = (BURST_WINDOW[1], BURST_WINDOW[0], BURST_WINDOW[0])
    for index, d in enumerate((WINDOW_EDGE, -WINDOW_EDGE, WINDOW_EDGE + 1, -WINDOW_EDGE - 1)):
        pin = run.strobe_at_offset(run.first_strobe + SYMBOL_CYCLES * (index + 1), d)
        if index < 3:
            run.burst(pin + burst_offsets[index])
    run.notes.append("Strobes 1 to 4 are detected at window offsets +4 and -4, which keep the "
                     "timer, then +5 and -5, which realign it. The detection at +5 falls in the "
                     "first cycle of a symbol, which the realignment ends after one sample. "
                     "The bursts after strobes 1, 2 and 3 start %d, %d and %d cycles after "
                     "their strobes, the edges of the specified start window."
                     % burst_offsets)
    run.read(run.strobes[2] + 12000, ADDRESS_STATUS, 0, "status kept")
    run.read(run.strobes[3] + 12000, ADDRESS_STATUS, STATUS_STROBE_REALIGN, "status realigned")
    run.write(run.strobes[3] + 12000, ADDRESS_STATUS, STATUS_STROBE_REALIGN, "clear realign")

    # Boundaries that fall on the last tone inside the precoder. Every burst
    # ends a few cycles before the next boundary, which cuts it before its
    # transform can start; the last one leaves the symbol after it intact.
    words = 4 * len(run.tones)
    boundary = run.boundary_after(run.strobes[4] + 3500)
    sweep_from = None
    for offset in SWEEP_OFFSETS:
        pin = boundary - 7
        run.strobe(pin)
        sweep_from = sweep_from or pin
        boundary = boundary + 5 * ((BURST_OFFSET + words + 4) // 5)
        last = boundary - offset
        run.add_words(last - words + 1, run.burst_words())
    pin = boundary - 7
    run.strobe(pin)
    run.notes.append("From cycle %d, %d short symbols each carry a burst whose last word "
                     "reaches the pins %s cycles before the next boundary, so the boundary "
                     "meets the last tone in every stage of the precoder before its transform "
                     "starts." % (sweep_from, len(SWEEP_OFFSETS),
                                  ", ".join(str(o) for o in SWEEP_OFFSETS)))

    # a slow burst whose transform the next strobe, 1,000 cycles early, cuts
    spacing = run.burst_spacing(7000 - BURST_OFFSET)
    last = run.burst(pin + BURST_OFFSET, spacing=spacing)
    run.read(pin + 12000, ADDRESS_STATUS, STATUS_STROBE_REALIGN, "status after sweep")
    late = pin + SYMBOL_CYCLES - 1000
    run.strobe(late)
    run.burst(late + BURST_OFFSET)
    run.strobe(late + SYMBOL_CYCLES)
    run.notes.append("The burst after the sweep is paced at one word every %.2f cycles, with "
                     "its last word at cycle %d, so its transform ends after the early "
                     "boundary." % (spacing, last))

    run.late_checks = strobe_checks
    run.expected_status = STATUS_STROBE_REALIGN | STATUS_TRANSFORM_LATE
    run.finish(late + SYMBOL_CYCLES + 8 + 1100 * 5 + 200)
    return run



def strobe_checks(run):
    """Every period from the first data symbol on: the first whole, the last for 1,100
    samples and the others for up to 600, without the tail that a cut period leaves."""
    first = run.stream_period(0)
    periods = [p for p in run.chip.periods if p.start >= first.start and p.count > 0]
    for index, period in enumerate(periods):
        if index == 0:
            run.check(period.symbol, 0, 4416, realign=32)
            continue
        stop = 1100 if index == len(periods) - 1 else min(period.count, 600)
        run.check(period.symbol, 0 if period.tail_known else 16, stop)


def burst_late():
    run = Run("burst_late", 105, SMALL_BANDS, 0xB5A3)
    run.open_traffic()
    strobes(run, 6)
    status_clear(run)
    run.burst(run.strobes[0] + BURST_OFFSET)

    # last word reaching the precoder in symbol cycle 7,119, then 7,120
    # The last word of the first burst ends a run of words sent back to back, and
    # the last word of the second follows an idle gap, so it may arrive one cycle
    # sooner; both clear the deadline by the model's latency uncertainty.
    link = LINK_LATENCY
    for k, arrival in ((1, BURST_DEADLINE - 1 - LATENCY_UNCERTAINTY),
                       (2, BURST_DEADLINE + 1 + LATENCY_UNCERTAINTY)):
        boundary = run.boundary_of_strobe(k)
        start = run.strobes[k] + BURST_OFFSET + (600 if k == 2 else 0)
        words = run.burst_words()
        if k == 1:
            last = run.add_words_ending(start, boundary + arrival - link, words)
        else:
            last = boundary + arrival - link
            run.add_words_ending(start, last - 8, words[:-1])
            run.add_words(last, words[-1:])
        run.notes.append("The burst of strobe %d runs from cycle %d to cycle %d, so its last "
                         "word reaches the precoder in symbol cycle %d%s." %
                         (k, start, last, arrival,
                          ", after the deadline, and the burst is abandoned" if k == 2
                          else ", before the deadline"))
    run.read(run.strobes[3] + 1000, ADDRESS_STATUS, STATUS_BURST_LATE | STATUS_POINT_DROP,
             "status late")
    run.write(run.strobes[3] + 1000, ADDRESS_STATUS, STATUS_BURST_LATE, "clear late")
    run.read(run.strobes[3] + 1000, ADDRESS_STATUS, STATUS_POINT_DROP, "status drop")
    run.write(run.strobes[3] + 1000, ADDRESS_STATUS, STATUS_POINT_DROP | 0xFFFFFF80, "clear drop")
    run.read(run.strobes[3] + 1000, ADDRESS_STATUS, 0, "status clear")
    run.burst(run.strobes[4] + BURST_OFFSET)
    run.check(0, 0, 4416, realign=32)
    run.check(1, 0, 600)
    run.check(2, 0, 600)
    run.check(3, 0, 600)
    run.check(4, 0, 1100)
    run.expected_status = STATUS_BURST_LATE
    run.finish(run_end(run, 5))
    return run


def sync():
    bands = [(40 + 250 * i, 63 + 250 * i) for i in range(7)] + [(2017, 2047)]
    run = Run("sync", 106, bands, 0x8D71)
    rows_end = run.add_words(LOAD_START, run_words(0, run.pilot_rows()))
    rows_end = run.load_bands(rows_end + 1)
    run.open_traffic(load=False, rows_end=rows_end)
    strobes(run, 6)
    status_clear(run)
    base = run.strobes[0]
    empty = [0] * 8
    last = run.burst(base + BURST_OFFSET)

    # a run from tone 2040 that wraps into pilot rows 0 to 7
    rows = run.random_rows(8) + run.pilot_rows()[:8]
    wrap_end = run.add_words(last + 100, run_words(2040, rows))

    # symbol of strobe 1: sync with an empty table
    run.write(base + 4000, ADDRESS_SUPERFRAME, 256, "superframe 256")
    for index, value in enumerate(empty):
        run.write(base + 4000, ADDRESS_BAND + index, value, "empty band %d" % index)
    run.write(base + 4000, ADDRESS_BAND_COMMIT, 1, "empty commit")
    run.read(base + 6000, ADDRESS_BAND_COMMIT, len(run.tones), "count before boundary")

    # symbol of strobe 2 at position 255, strobe 3 the sync symbol with pilots
    base = run.strobes[1]
    run.read(base + 2000, ADDRESS_SUPERFRAME, 256, "empty sync position")
    run.read(base + 2000, ADDRESS_BAND_COMMIT, 0, "empty count")
    for index, value in enumerate(run.band_values(bands)):
        run.write(base + 4000, ADDRESS_BAND + index, value, "band %d" % index)
    run.write(base + 4000, ADDRESS_BAND_COMMIT, 1, "commit")
    run.write(base + 4000, ADDRESS_SUPERFRAME, 255, "superframe 255")
    run.burst(run.strobes[2] + BURST_OFFSET)
    run.read(run.strobes[3] + 12000, ADDRESS_SUPERFRAME, 256, "sync position")
    run.burst(run.strobes[4] + BURST_OFFSET)
    run.notes.append("A run of 16 tones from tone 2040 ends at cycle %d. It rewrites the rows "
                     "of tones 2040 to 2047 and the pilot rows 0 to 7, which tones 40 to 63 and "
                     "1040 to 1063 use." % wrap_end)
    run.notes.append("The symbol of strobe 1 is a sync symbol with an empty band table, and the "
                     "symbol of strobe 3 a sync symbol with pilots.")
    run.check(0, 0, 4416, realign=32)
    run.check(1, 0, 600)
    run.check(2, 0, 600)
    run.check(3, 0, 4416)
    run.check(4, 0, 1100)
    run.expected_status = 0
    run.finish(run_end(run, 5))
    return run


def reset_link():
    run = Run("reset_link", 107, SMALL_BANDS, 0xBD4F)
    run.open_traffic()
    strobes(run, 4)
    status_clear(run)
    run.burst(run.strobes[0] + BURST_OFFSET)
    base = run.strobes[1]
    last = run.burst(base + BURST_OFFSET, drop_last=True)
    run.write(base + 700, ADDRESS_CONTROL, 2, "link reset on")
    run.write(base + 1600, ADDRESS_CONTROL, 0, "link reset off")
    effects = run.ring_schedule()
    on_done = effects[id(run.events[-2])][1]
    off_done = effects[id(run.events[-1])][1]
    applied = int(on_done + SOFT_RESET_RING * run.ring_cycle)
    released = int(off_done + SOFT_RESET_RING * run.ring_cycle) + 12
    stray = (applied + released) // 2 - 200
    words = point_words(run.tones[-1:], run.random_points())[-1:]
    run.add_words(stray, words)
    run.resets.append(("link", applied, released))
    rows = run.random_rows(16)
    headers = [header_word(run.tones[0], 16)] * 121
    run.add_words(released - 40, headers)
    run.add_words(released + 81, run_words(run.tones[0], rows)[1:])
    run.reset_marks.append(("link reset applied (model estimate)", applied))
    run.reset_marks.append(("link reset released (model estimate)", released))
    run.notes.append("The burst of strobe 1 stops one word short at cycle %d. Its last point "
                     "word is sent at cycle %d, while the link is in reset, and completes the "
                     "burst if it is wrongly accepted." % (last, stray))
    run.notes.append("The first cycle after the link reset is taken as cycle %d (end of the "
                     "CONTROL write frame, plus 3 ring_clk cycles for the acknowledge, plus 12 "
                     "clk cycles for the link_clk synchronizer and the FIFO handshake). "
                     "Identical run headers are sent in every cycle from %d to %d and the "
                     "payload follows from %d, so the first accepted word is a header even if "
                     "the FIFO takes the full 16 link_clk cycles to leave reset. The run "
                     "rewrites the rows of the first 16 active tones, which the burst of strobe "
                     "2 uses." % (released, released - 40, released + 80, released + 81))
    run.burst(run.strobes[2] + BURST_OFFSET)
    run.check(0, 0, 4416, realign=32)
    run.check(1, 0, 600)
    run.check(2, 0, 1100, realign=32)
    run.expected_status = STATUS_BURST_LATE
    run.finish(run_end(run, 3))
    return run


def soft_core_reset(run, on_cycle, off_cycle, read=None):
    """CONTROL writes of one core soft reset; returns the estimated (applied, released)."""
    run.write(on_cycle, ADDRESS_CONTROL, 1, "core reset on")
    on_event = run.events[-1]
    run.write(off_cycle, ADDRESS_CONTROL, 0, "core reset off")
    off_event = run.events[-1]
    if read is not None:
        run.read(off_cycle, *read)
    effects = run.ring_schedule()
    applied = int(effects[id(on_event)][1] + SOFT_RESET_RING * run.ring_cycle)
    released = int(effects[id(off_event)][1] + SOFT_RESET_RING * run.ring_cycle)
    run.resets.append(("core", applied, released))
    run.reset_marks.append(("core reset applied (model estimate)", applied))
    run.reset_marks.append(("core reset released (model estimate)", released))
    return applied, released


def reset_core():
    run = Run("reset_core", 108, SMALL_BANDS, 0xC6A9)
    rows_end = run.add_words(LOAD_START, run_words(0, run.pilot_rows()))
    rows_end = run.load_bands(rows_end + 1)
    run.open_traffic(load=False, rows_end=rows_end)
    strobes(run, 5)
    status_clear(run)
    run.burst(run.strobes[0] + BURST_OFFSET)
    run.write(run.strobes[0] + 4000, ADDRESS_SUPERFRAME, 256, "superframe 256")

    # first reset inside the sync symbol of strobe 1, after its pilots
    base = run.strobes[1]
    _, released = soft_core_reset(run, base + 1000, base + 1400)
    run.burst(released + 100)
    run.release_start = released
    run.notes.append("The symbol of strobe 1 is a sync symbol, and the first core reset falls "
                     "in it after its pilot tones. The symbol that starts at the release, at "
                     "position 0, carries a burst from cycle %d and is streamed after the next "
                     "strobe." % (released + 100))

    # second reset in mid-burst, with link_clk stopped
    base = run.strobes[2]
    run.burst(base + BURST_OFFSET, spacing=4)
    stop_at = base + BURST_OFFSET + 4 * 300
    run.link = [(c, w) for c, w in run.link if c < stop_at]
    _, released = soft_core_reset(run, stop_at + 100, stop_at + 1100,
                                  read=(ADDRESS_GAIN, run.gain, "gain after reset"))
    read_done = run.ring_schedule()[id(run.events[-1])][1]
    restart = int(read_done) + 200
    run.events.append((stop_at, KIND_LINK_STOP, restart - stop_at, "link stop"))
    run.link_stops.append((stop_at, restart - stop_at))
    after = point_words(run.tones[:48], run.random_points())
    run.add_words(restart, after)
    run.notes.append("The link_clk is stopped in cycles %d to %d. From cycle %d, 192 point words "
                     "of a burst follow in the symbol that starts at the release, which is "
                     "abandoned (burst_late), and the next strobe realigns the timer "
                     "(strobe_realign)." % (stop_at, restart - 1, restart))
    run.burst(run.strobes[3] + BURST_OFFSET)
    run.check(0, 0, 200, realign=32)
    run.late_checks = reset_core_checks
    run.expected_status = STATUS_BURST_LATE | STATUS_STROBE_REALIGN
    run.finish(run_end(run, 4))
    return run


def reset_core_checks(run):
    run.check(run.symbol_at(run.release_start + 10), 0, 250, realign=256)
    run.check(3, 0, 1100, realign=256)


def reset_chip():
    run = Run("reset_chip", 109, SMALL_BANDS, 0xA9D3)
    run.open_traffic()
    strobes(run, 2)
    status_clear(run)
    run.burst(run.strobes[0] + BURST_OFFSET)
    base = run.strobes[1]
    low = base + BURST_OFFSET + 4 * 300
    length = 200
    run.burst(base + BURST_OFFSET, spacing=4)
    run.link = [(c, w) for c, w in run.link if c < low + length - 60]
    run.events.append((low, KIND_RESET, length, "rst_n"))
    release = low + length
    run.read(release, ADDRESS_ID, ID_VALUE, "id after reset")
    run.read(release, ADDRESS_GAIN, 0x1000, "gain after reset")
    for index, value in enumerate(run.band_values(run.bands)):
        run.write(release, ADDRESS_BAND + index, value, "band %d" % index)
    run.write(release, ADDRESS_BAND_COMMIT, 1, "commit")
    run.write(release, ADDRESS_GAIN, run.gain, "gain")

    # the next strobe cuts the transform that an empty band table still runs
    cut = release + 5000
    run.strobe(cut)
    run.strobe(cut + SYMBOL_CYCLES)
    both = STATUS_TRANSFORM_LATE | STATUS_STROBE_REALIGN
    run.read(cut + 3000, ADDRESS_STATUS, both, "status after realign")
    run.write(cut + 3000, ADDRESS_STATUS, STATUS_TRANSFORM_LATE, "clear late")
    run.read(cut + 3000, ADDRESS_STATUS, STATUS_STROBE_REALIGN, "status realign")
    run.write(cut + 3000, ADDRESS_STATUS, STATUS_STROBE_REALIGN, "clear realign")
    run.read(cut + 3000, ADDRESS_STATUS, 0, "status clear")
    run.notes.append("After the release the band table, BAND_COMMIT and GAIN are written "
                     "again. The symbol that starts at the release has an empty table, and the "
                     "strobe at cycle %d cuts the transform that it runs on zeros "
                     "(transform_late)." % cut)
    run.burst(cut + BURST_OFFSET)
    run.check(0, 0, 200, realign=32)
    run.check(2, 0, 1100, realign=256)
    run.expected_status = 0
    run.finish(run_end(run, 3))
    return run


def ring():
    wider = [(32, 101), (1500, 1640)]
    run = Run("ring", 110, SMALL_BANDS, 0xC3D1)
    rows_end = run.load_bands(LOAD_START, wider)
    run.open_traffic(load=False, rows_end=rows_end)
    strobes(run, 5)
    status_clear(run)
    base = run.strobes[0]
    words = 4 * len(run.tones)
    run.burst(base + BURST_OFFSET)
    run.write(base + 2500, ADDRESS_SUPERFRAME, 100 | 0xFFFFFE00, "superframe")
    stray = point_words(run.tones[:1], run.random_points())[:1]
    run.add_words(base + 3500, stray)
    for row in range(4):
        run.read(base + 3000, ADDRESS_TWIDDLE + 200 + row, run.twiddles[200 + row],
                 "twiddle %d" % row)

    # decode: unmapped addresses, address bit 14, read-only and unused bits
    at = base + 5000
    run.write(at, ADDRESS_ID, 0x12345678, "write to ID")
    run.write(at, 0x4004, 0x0000ABCD, "alias of GAIN")
    run.write(at, 0x4010, band_register(200, 300), "alias of BAND0")
    run.write(at, 0x4005, 1, "alias of BAND_COMMIT")
    run.write(at, ADDRESS_STATUS, 0xFFFFFF80, "STATUS bits above 6")
    run.read(at, ADDRESS_ID, ID_VALUE, "id")
    run.read(at, ADDRESS_CONTROL, 0, "control")
    run.read(at, ADDRESS_STATUS, STATUS_POINT_DROP, "status stray word")
    run.read(at, ADDRESS_GAIN, run.gain, "gain kept")
    run.read(at, ADDRESS_BAND, band_register(*SMALL_BANDS[0]), "band 0 kept")
    for address in UNMAPPED:
        run.read(at, address, 0, "unmapped 0x%04x" % address)
    run.read(base + 10000, ADDRESS_BAND_COMMIT, len(run.tones), "tone count")

    # symbol of strobe 1: gain change, then commits that pass and fail
    base = run.strobes[1]
    run.burst(base + BURST_OFFSET)
    run.read(base + 10000, ADDRESS_SUPERFRAME, 100, "position")
    run.write(base + 11000, ADDRESS_GAIN, 0xFFFF0000 | 0x5E35, "gain change")
    run.read(base + 11500, ADDRESS_GAIN, 0x5E35, "gain read")
    at = base + 12000
    commits = [
        ("1,760 tones", [band_register(32, 1791)] + [0] * 7, True),
        ("1,761 tones", [band_register(32, 1792)] + [0] * 7, False),
        ("first tone 31", [band_register(31, 101)] + [0] * 7, False),
        ("touching bands", [band_register(32, 101), band_register(101, 1640)] + [0] * 6, False),
        ("descending bands", [band_register(1500, 1640), band_register(32, 101)] + [0] * 6,
         False),
        ("first above last", [band_register(200, 150)] + [0] * 7, False),
        ("last tone 2047", [band_register(32, 101), 0x07FF0005, band_register(1500, 2047)]
         + [0] * 5, True),
        ("gap of a disabled band", [band_register(32, 101), 0x07FF0005,
                                    band_register(1500, 1640)] + [0] * 5, True),
    ]
    status = STATUS_POINT_DROP
    for label, values, passes in commits:
        for index, value in enumerate(values):
            run.write(at, ADDRESS_BAND + index, value, "%s band %d" % (label, index))
        run.write(at, ADDRESS_BAND_COMMIT, 1, "%s commit" % label)
        if passes:
            run.read(at, ADDRESS_BAND_COMMIT, len(run.tones), "%s count kept" % label)
        else:
            run.read(at, ADDRESS_STATUS, status | STATUS_BAND_REJECT, "%s reject" % label)
            run.write(at, ADDRESS_STATUS, STATUS_BAND_REJECT, "%s clear" % label)
            run.read(at, ADDRESS_STATUS, status, "%s cleared" % label)
            if status:
                run.write(at, ADDRESS_STATUS, status, "%s clear drop" % label)
                status = 0
        at = run.ring_free(at) + 20
    for index, value in enumerate(commits[-1][1][:3]):
        run.read(at, ADDRESS_BAND + index, value & 0x87FF07FF, "shadow band %d" % index)
    if at > run.strobes[2] - 2000:
        raise AssertionError("ring: commit sequence runs into the next boundary")
    run.notes.append("From cycle %d of the symbol of strobe 1, band tables are committed in "
                     "turn: %s. Only the last one passing before the boundary, the wider table, "
                     "applies." % (base + 12000, ", ".join("%s (%s)" % (label, "passes" if p
                                                                       else "rejected")
                                                        for label, _, p in commits)))

    # symbol of strobe 2: the wider table, with a commit in mid-burst
    run.tones = active_tones(wider)
    base = run.strobes[2]
    run.burst(base + BURST_OFFSET, spacing=4)
    for index, value in enumerate(run.band_values(SMALL_BANDS)):
        run.write(base + 1500, ADDRESS_BAND + index, value, "band %d back" % index)
    run.write(base + 1500, ADDRESS_BAND_COMMIT, 1, "commit in burst")
    run.read(base + 1500, ADDRESS_BAND_COMMIT, len(run.tones), "count in burst")
    run.write(base + 14000, ADDRESS_BAND + 1, band_register(90, 200), "bad band 1")
    run.write(base + 14000, ADDRESS_BAND_COMMIT, 1, "bad commit")
    run.read(base + 16000, ADDRESS_BAND_COMMIT, len(run.tones), "tone count")
    run.notes.append("The burst of strobe 2 uses the wider table at one word every 4 cycles, "
                     "and the small table is committed again in its middle, for strobe 3. A "
                     "commit that overlaps two bands is rejected later in that symbol.")
    run.tones = active_tones(SMALL_BANDS)
    run.burst(run.strobes[3] + BURST_OFFSET)
    run.late_checks = ring_checks
    run.expected_status = STATUS_BAND_REJECT
    run.finish(run_end(run, 4))
    return run


def ring_checks(run):
    effect = run.effect_of("gain change")
    period = run.stream_period(0)
    switch = int((effect[1] - period.start) // 5)
    run.check(0, 0, switch - 100, realign=32)
    run.check(0, switch + 100, 4416)
    run.check(1, 0, 4416)
    run.check(2, 0, 4416)
    run.check(3, 0, 1100)
    run.notes.append("GAIN changes near stream index %d of the symbol of strobe 0, and 200 "
                     "samples around that point are skipped." % switch)


def shift_cycles(run):
    """clk cycles of the bench's shift phase for the run's activity."""
    slots = 0
    index = 0
    while index < len(run.shift_ring):
        n = 1
        while (index + n < len(run.shift_ring)
               and run.shift_ring[index + n][1] == run.shift_ring[index][1] + n):
            n += 1
        slots += 16 + 32 * n + SHIFT_GAP
        index += n
    activity = SHIFT_LEAD + 4 * max(slots, len(run.shift_link)) + SHIFT_TAIL
    return CAPTURE_CYCLES + 8 + 1 + activity + SHIFT_CYCLES + 2


def shift():
    run = Run("shift", 111, [(32, 131)], 0xB2E7)
    run.open_traffic()
    strobes(run, 2)
    words = run.burst_words()
    run.add_words(run.strobes[0] + BURST_OFFSET, words)

    # test mode starts while symbol 0 streams, so that the output pipeline
    # holds samples when the capture-mode reset arrives
    at = run.strobes[1] + SHIFT_STREAM_CYCLES

    # activity in the shift phase: a run over the first four active tones and
    # inverted twiddle rows, which must both miss the disabled memories
    run.shift_link = run_words(run.tones[0], run.random_rows(4))
    run.shift_ring = [(OP_WRITE, ADDRESS_TWIDDLE + row, ~run.twiddles[row] & 0xFFFFFFFF)
                      for row in (0, 1, 2, 3, 508, 509, 510, 511)]
    length = shift_cycles(run) + SHIFT_RESET_CYCLES
    run.events.append((at, KIND_SHIFT, length, "shift"))
    release = at + length
    for index, value in enumerate(run.band_values(run.bands)):
        run.write(release, ADDRESS_BAND + index, value, "band %d" % index)
    run.write(release, ADDRESS_BAND_COMMIT, 1, "commit")
    run.write(release, ADDRESS_GAIN, run.gain, "gain")

    # the same burst again, so the checked symbol is also the one streamed
    # when test mode began
    run.first_strobe = 5 * ((release + 2000) // 5)
    strobes(run, 2)
    status_clear(run)
    run.add_words(run.strobes[2] + BURST_OFFSET, words)
    run.notes.append("The coefficient rows and the burst of strobe 0 are sent before the scan "
                     "shift phase, which starts at cycle %d, while that symbol streams. The "
                     "phase holds the chip in test mode and then in reset up to cycle %d. During "
                     "the shift the link pins carry a coefficient run over tones %d to %d and the "
                     "ring pins write inverted values to twiddle rows 0 to 3 and 508 to 511. After "
                     "the release the band table and GAIN are written again, and neither the "
                     "twiddle table nor the coefficient rows. The burst of strobe 2 repeats the "
                     "points of strobe 0."
                     % (at, release, run.tones[0], run.tones[3]))
    run.check(2, 0, 1100, realign=256)
    run.expected_status = 0
    run.finish(run_end(run, 3))
    return run


PURPOSE = {
    "workload": "full load with coefficient updates in every gap, three whole symbols "
                "checked, workload figure",
    "multiband": "two-band table, positions outside the table must not leak old samples, "
                 "clipping in the precoder, the first two passes and the output, rst_n while "
                 "the stream lanes hold large samples",
    "coefset": "full coefficient set within two symbols, then bursts on the new set; runs cut "
               "short, headers that open no run, a run that wraps past 2047",
    "strobe": "strobes at the window edges, boundaries on the last tone in the precoder, one "
              "strobe 1,000 cycles early",
    "burst_late": "bursts whose last word reaches the precoder just before and just after the "
                  "deadline, a missing burst, partial STATUS clears",
    "sync": "sync symbol with an empty band table, then one with pilots after a run that "
            "rewrites pilot rows",
    "reset_link": "link soft reset in mid-burst",
    "reset_core": "core soft reset in a sync symbol, then in mid-burst with link_clk stopped",
    "reset_chip": "rst_n pulse in mid-burst, reconfiguration, a cut transform of an empty table",
    "ring": "ring reads and writes during traffic, decode, band commits that pass and fail, a "
            "commit in mid-burst",
    "shift": "test mode entered while a symbol streams, resets in capture mode with clk "
             "stopped, then single-band traffic after a scan shift phase with link and ring "
             "activity",
}

RUNS = {
    "workload": workload,
    "multiband": multiband,
    "coefset": coefset,
    "strobe": strobe_run,
    "burst_late": burst_late,
    "sync": sync,
    "reset_link": reset_link,
    "reset_core": reset_core,
    "reset_chip": reset_chip,
    "ring": ring,
    "shift": shift,
}


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def hex_lines(values):
    return "".join("%016x\n" % value for value in values)


def ring_entry(op, address, value):
    return (op << 56) | ((address & 0x7FFF) << 32) | (value & 0xFFFFFFFF)


def build(name):
    run = RUNS[name]()
    run.link.sort()
    cycles = [c for c, _ in run.link]
    if len(set(cycles)) != len(cycles):
        raise AssertionError("%s: two link words in one cycle" % name)
    run.events.sort(key=lambda e: e[0])
    run.simulate()
    late_checks = getattr(run, "late_checks", None)
    if late_checks is not None:
        late_checks(run)
    entries = expect_entries(run)
    status, unsure = run.chip.status_at(run.end)
    if unsure:
        raise AmbiguousCase("%s: STATUS bits 0x%02x are not determined" % (name, unsure))
    if status != run.expected_status:
        raise AssertionError("%s: model STATUS 0x%02x, planned 0x%02x" % (name, status,
                                                                        run.expected_status))
    for event in run.events:
        if event[1] == KIND_RING_READ:
            check_read(run, event)
    run.entries = entries
    return run


def register_at(run, address, at):
    """Value of a written register (BAND0..7 or CONTROL) at a cycle, from the writes before it."""
    value = 0
    if ADDRESS_BAND <= address < ADDRESS_BAND + 8:
        value = run.band_values(run.bands)[address - ADDRESS_BAND]
    for event in sorted((e for e in run.events if e[1] in (KIND_RING_WRITE, KIND_RESET, KIND_SHIFT)),
                        key=lambda e: e[0]):
        if event[1] in (KIND_RESET, KIND_SHIFT):
            if event[0] <= at:
                value = 0
            continue
        _, target, written = run.ring_mid[event[2]]
        if target == address and run.effects[id(event)][1] <= at:
            value = written
    return value


def check_read(run, event):
    """Compare a mid-run read-compare with the model when its command has ended."""
    _, address, wanted = run.ring_mid[event[2]]
    at = run.effects[id(event)][0] + 16 * run.ring_cycle + HANDSHAKE_CLOCKS
    symbol = [item for item in run.chip.symbols if item.start <= at][-1]
    if address == ADDRESS_STATUS:
        value, unsure = run.chip.status_at(at)
        if unsure:
            raise AmbiguousCase("%s: STATUS read at %d is not determined" % (run.name, event[0]))
    elif address == ADDRESS_SUPERFRAME:
        value = symbol.position
    elif address == ADDRESS_BAND_COMMIT:
        value = len(symbol.tones)
    elif address == ADDRESS_GAIN:
        value = int(run.chip.gain_at([at])[0])
    elif address == ADDRESS_ID:
        value = ID_VALUE
    elif ADDRESS_TWIDDLE <= address < ADDRESS_TWIDDLE + 512:
        value = run.twiddles[address - ADDRESS_TWIDDLE]
    elif ADDRESS_BAND <= address < ADDRESS_BAND + 8:
        value = register_at(run, address, at) & 0x87FF07FF
    elif address == ADDRESS_CONTROL:
        value = register_at(run, address, at) & 3
    elif address in UNMAPPED:
        value = 0
    else:
        raise AssertionError("%s: no model value for a read of 0x%04x" % (run.name, address))
    if value != wanted:
        raise AssertionError("%s: read of 0x%04x at %d expects 0x%08x, model 0x%08x"
                             % (run.name, address, event[0], wanted, value))


def write_run(run, folder):
    folder.mkdir(parents=True, exist_ok=True)
    link = [((cycle & 0xFFFFFFFF) << 32) | word for cycle, word in run.link]
    events = [((cycle & 0xFFFFFFFF) << 32) | (kind << 24) | (entry & 0xFFFFFF)
              for cycle, kind, entry, _ in run.events]
    ring = [ring_entry(*op) for op in run.ring]
    params = [len(link), len(events), len(run.entries), run.ring_half_ps,
              run.expected_status, run.end, run.flags, len(ring)]
    (folder / "params.hex").write_text("".join("%08x\n" % value for value in params))
    (folder / "ring.hex").write_text(hex_lines(ring))
    (folder / "link.hex").write_text(hex_lines(link))
    (folder / "events.hex").write_text(hex_lines(events))
    (folder / "expect.hex").write_text(hex_lines(run.entries))
    optional = {"ring_mid.hex": [ring_entry(*op) for op in run.ring_mid],
                "shift_link.hex": list(run.shift_link),
                "shift_ring.hex": [ring_entry(*op) for op in run.shift_ring]}
    for name, values in optional.items():
        path = folder / name
        if values:
            path.write_text(hex_lines(values))
        elif path.exists():
            path.unlink()


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every run.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--plan", type=Path, help="also write the event plan to this file")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error("unknown run: %s" % ", ".join(unknown))
    runs = []
    for name in arguments.runs:
        run = build(name)
        write_run(run, arguments.out / name)
        runs.append(run)
        print("%-10s link %6d  events %3d  expect %6d  status 0x%02x  end %d"
              % (name, len(run.link), len(run.events), len(run.entries),
                 run.expected_status, run.end))
    if arguments.plan:
        arguments.plan.parent.mkdir(parents=True, exist_ok=True)
        arguments.plan.write_text(plan_text(runs))
    if len(runs) == len(RUNS):
        (arguments.out / "README.rst").write_text(readme_text(runs))


def plan_text(runs):
    kinds = {1: "strobe", 2: "ring write", 3: "ring read", 4: "rst_n low", 5: "link_clk stop",
             6: "end", 7: "scan shift"}
    lines = []
    for run in runs:
        lines.append("%s (ring half period %d ps, STATUS at end 0x%08x, run length %d)"
                     % (run.name, run.ring_half_ps, run.expected_status, run.end))
        for cycle, kind, entry, label in run.events:
            if kind in (KIND_RING_WRITE, KIND_RING_READ):
                op, address, value = run.ring_mid[entry]
                detail = "0x%04x %s 0x%08x" % (address, "=" if op == OP_WRITE else "==", value)
            elif kind in (KIND_RESET, KIND_LINK_STOP, KIND_SHIFT):
                detail = "%d cycles" % entry
            else:
                detail = ""
            lines.append("  %8d  %-13s %s" % (cycle, kinds[kind], detail))
        for label, cycle in run.reset_marks:
            lines.append("  %8d  %s" % (cycle, label))
        for note in run.notes:
            lines.append("  note: %s" % note)
        lines.append("")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Documentation of the generated runs
# ---------------------------------------------------------------------------

EVENT_NAMES = {KIND_STROBE: "strobe", KIND_RING_WRITE: "ring write", KIND_RING_READ: "ring read",
               KIND_RESET: "rst_n low", KIND_LINK_STOP: "link_clk stop", KIND_END: "end of run",
               KIND_SHIFT: "scan shift"}


def event_detail(run, kind, entry):
    if kind in (KIND_RING_WRITE, KIND_RING_READ):
        op, address, value = run.ring_mid[entry]
        return "0x%04x %s 0x%08x" % (address, "<-" if op == OP_WRITE else "==", value)
    if kind in (KIND_RESET, KIND_LINK_STOP, KIND_SHIFT):
        return "%d cycles" % entry
    return ""


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def band_text(bands):
    return ", ".join("%d-%d" % band for band in bands)


def readme_text(runs):
    parts = [README_HEAD]
    rows = []
    for run in runs:
        rows.append((run.name, band_text(run.bands), len(run.tones), "0x%04x" % run.gain,
                     run.ring_half_ps, "0x%02x" % run.expected_status, run.end))
    parts.append(rst_table(("Run", "Bands", "Tones", "Gain", "Ring half period (ps)",
                            "STATUS", "Length"), rows))
    parts.append(README_RUNS)
    rows = [(run.name, PURPOSE[run.name]) for run in runs]
    parts.append(rst_table(("Run", "Purpose"), rows))
    parts.append(README_EVENTS)
    for run in runs:
        parts.append(run.name + "\n" + "^" * len(run.name))
        rows = [(cycle, EVENT_NAMES[kind], event_detail(run, kind, entry))
                for cycle, kind, entry, _ in run.events if kind != KIND_STROBE]
        strobes = ", ".join(str(cycle) for cycle in run.strobes)
        text = "Strobes at cycles %s. The other events are listed below.\n\n" % strobes
        text += rst_table(("Cycle", "Event", "Operation"), rows)
        extra = ["Cycle %d: %s." % (cycle, label) for label, cycle in run.reset_marks]
        extra += run.notes
        if extra:
            text += "\n\n" + "\n".join("- " + line for line in extra)
        parts.append(text)
    parts.append(README_MODEL)
    return "\n\n".join(part.strip("\n") for part in parts) + "\n"


README_HEAD = """\
Testbench vectors
=================

Each folder holds the stimulus and the expected output of one testbench run, named as
the run's ``+test=`` argument. Every file here, this one included, is written by
``tests/gen_cases.py`` from the reference model in ``model/`` and is never edited by
hand. From the repository root, all runs are regenerated with::

    python3 tests/gen_cases.py

The random content of each run comes from a fixed seed, so regeneration gives the same
files. The model's self-checks (``tests/test_model.py``) regenerate every run and compare
it with these files.

1 Files
-------

The formats are those of the Oboe-VTX Interface Specification (test vectors). Every file
holds one hexadecimal value per line and no comments, so that ``$readmemh`` reads it.

==============  =====  ========================================================
File            Bits   Contents
==============  =====  ========================================================
params.hex      32     counts, ring_clk half period, STATUS at the end, length, flags
ring.hex        64     configuration before cycle 0
link.hex        64     non-idle link words with their clk cycle
events.hex      64     strobes, ring operations, resets, link_clk stops, scan shift, end
ring_mid.hex    64     ring operations referred to by events
shift_link.hex  64     link words sent during a scan shift phase, one per group 0 pulse
shift_ring.hex  64     ring writes sent during a scan shift phase, one bit per group 3 pulse
expect.hex      64     output samples and alignment markers
==============  =====  ========================================================

Event kind 7 starts a test mode phase at its cycle, with clk at 10 ns. Just before
test_mode rises the testbench sends the run header of shift_link.hex, followed by link
cycles that carry a point word first and a payload word second. Only two payload words
reach the precoder in functional mode, and the same pair is held on the link for 40 more
cycles in capture mode, so the run's coefficient writes all fall in test mode and must
miss the disabled memories. The testbench then pulses rst_n with clk stopped and requires
a clear STATUS, because the FIFO must deliver no word after the reset. Next it leaves
three point words in the link FIFO and pulses rst_n again, and requires that the ring
reads ID and a clear STATUS. From the first of these resets to the end of the check
out_data[13:4] must stay zero. Then it sets scan_en, sends the words of shift_link.hex and
the writes of shift_ring.hex on the pins that the group clocks sample in shift, follows
them with a ring read of ID on the group 3 pulses, shifts 8,704 more pulses with
scan_in at 0, returns to functional mode and holds rst_n low until the cycle given by the
argument. The read must return ID unless scan_out shows chain data, as it does on a
netlist with scan chains.

2 Timeline
----------

Every run configures the chip the same way before cycle 0: the twiddle table (one
auto-increment frame), GAIN, BAND0 to BAND7 and BAND_COMMIT, then read-compares of ID,
GAIN, BAND0 to BAND7 and six twiddle rows. The timer has run freely since the reset, so
its phase at cycle 0 is not known.

The coefficient rows of the active tones are sent from cycle 8, and the first strobe
follows 200 cycles after them. It realigns the timer, and its symbol carries the first
burst. Strobes follow every 22,080 cycles unless a run moves one. A burst starts 24
cycles after its strobe and sends one word per cycle unless a run paces it slower. A ring
write of 0x7F to STATUS 1,500 cycles after the first strobe clears the bits left by the
unaligned start, so the STATUS value checked at the end of a run counts from there.

A run ends before the burst deadline of the symbol after its last burst, so no burst is
missing unless the run intends it. The last streamed symbol is then checked only in part.

The table below gives each run's settings. Together the tone counts set every bit of the
11-bit count, and no gain is a multiple of 0x2000, so the output rounding is exercised.

"""

README_RUNS = """\
3 Expected samples
------------------

A sample entry holds the four lines as ``{line0, line1, line2, line3}``, 14 bits each,
in bits 55 to 0. The output sample index counts the rising edges of out_clk0 after
cycle 0. The markers are used as follows:

- Every file starts with a realign marker of range 0 followed by 16 zero samples, which
  match the idle output at the start of the run.
- A skip marker (0xFE) advances the output index by its argument. The skipped samples
  have no entries in the file.
- A realign marker (0xFF) of range W is placed at stream index 0 of a symbol, whose
  first 16 samples carry the window and are distinct. The testbench searches W samples
  either side of the expected position. It is used once at the start of a run, where
  the phase of the timer is not known, and after a reset with W = 256, because the
  output clock stops while the core is in reset. Elsewhere the sample positions follow
  from the model, across realignments too.

Symbols sent as zeros (an abandoned burst or a late transform) are compared for their
first 600 samples, which include the fade of the previous symbol's tail. After a period
that a realignment cuts before stream index 336 the tail is not specified, so the check
of the next period starts at stream index 16. The testbench also requires out_data0 and
out_data1 to stay zero for 2,000 cycles after every reset, rst_n or core soft reset,
because the first symbol periods after a reset stream zeros. The run's purpose is listed
in the table below.

"""

README_EVENTS = """\
4 Event cycles
--------------

The cycles below are those written to events.hex. Ring operations queued at one cycle
are sent in the order listed. Estimated cycles are the model's, from a ring frame that
starts one ring_clk period after its event."""

README_MODEL = """\
5 Model assumptions
-------------------

The model works on symbols, but places each decision that depends on timing at a
latency of the implementation. The testbench raises sym_strobe 0.4 T after a clk edge, so
the strobe is detected exactly two cycles later and the edges of the strobe window are
tested exactly. The link and precoder latencies were measured on the RTL in this
testbench. The model takes them as uncertain by two cycles either way, and it refuses to
generate a case whose outcome would change within that span or within the guard band of
another decision. If the RTL is retimed by more than that, the values below must be
measured again. They are assumptions of the testbench, not requirements on the design.

""" + rst_table(("Quantity", "Value (clk cycles)", "Uncertainty or guard band"), [
    ("Strobe pin to detection", "2", "none, exact"),
    ("Link pin to precoder, word after a word", "5", "2"),
    ("Link pin to precoder, word after an idle cycle", "4 or 5", "2"),
    ("Last point word at the precoder to transform start", "9", "2"),
    ("Last sync tone slot to transform start", "10", "2"),
    ("Transform start of an empty table (symbol cycle)", "65", "2"),
    ("Seven passes and drains", "14,504", "250 at the boundary"),
    ("rst_n pin to the boundary after release", "3", ""),
    ("Ring write effect after its frame", "6", ""),
    ("Soft reset after its frame (ring_clk cycles)", "3", ""),
    ("Link FIFO release after the reset", "12", "40, then 80 cycles of headers"),
])



if __name__ == "__main__":
    main()