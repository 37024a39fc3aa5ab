#!/usr/bin/env python3
"""Writes the bench cases in tests/cases/ from the reference model."""

import argparse
import dataclasses
import decimal
import importlib
import math
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import ddp_model as model  # noqa: E402

LINE_IDLE = 64
FIRST_LINE = 64
RESET_NS = 200.0
POWER_UP_NS = 240.0

FRONT = 0
RETURN = 5
HOP_OF_TAP = {tap: hop for hop, tap in model.TAP_OF_HOP.items()}
HOLE = (0x02, 0x03, 0x04)
SPOT = (0x05, 0x06, 0x07)
FAINT = (0x08, 0x09, 0x0A)
LINES_LOW = 0x15
WINDOW = 0x17
SNAPSHOT = range(0x11, 0x18)
FILTERED = (0x18, 0x19)
LOST = (0x11, 0x12)

# The cases written for release 1.0 keep their frames, so they read and write release 1.0's settings only.
SETTINGS_1_0 = [address for address in model.FRONT_SETTINGS if address != model.EV_MIN]

# Clocks of the run as the bench makes them: each half period rounded to 1 ps, half up, and the ring's phase
# drawn from the seed.


@dataclasses.dataclass(frozen=True)
class Clocks:
    period_ns: float
    ring_ns: float
    phase_ns: float
    seed: int


def simulated_ps(ns):
    half = (decimal.Decimal(str(ns)) * 500).quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP)
    return 2 * int(half)


def clocks_of(period_ns=8.0, ring_ns=40.0, seed=1):
    period_ps = simulated_ps(period_ns)
    ring_ps = simulated_ps(ring_ns)
    phase_ps = ring_ps * ((seed * 2654435761) % (1 << 32)) // (1 << 32)
    return Clocks(period_ps / 1000, ring_ps / 1000, phase_ps / 1000, seed)


CLOCKS = clocks_of()


def set_clocks(clocks):
    global CLOCKS
    CLOCKS = clocks


# Cycles from one word of a line to the next: 1 at full rate, 2 at half rate
WORD_CYCLES = 1


def set_word_cycles(cycles):
    global WORD_CYCLES
    WORD_CYCLES = cycles


def words_cycles(count):
    """Cycles from a line's first word to the word slot after its `count`-th word."""
    return WORD_CYCLES * count


def line_cycles():
    """The nominal line: 256 words and 64 idle cycles."""
    return words_cycles(model.WORDS) + LINE_IDLE


def flat_pitch():
    """A line of 256 words and 4 idle cycles."""
    return words_cycles(model.WORDS) + 4


def map_offset():
    """Stimulus lines from pixel word k of line L+1 to the cycle of map word k of line L."""
    return model.MAP_DELAY + WORD_CYCLES


def last_map_cycle(start):
    """Cycle of the last map word that the line starting on stimulus line `start` produces."""
    return start + words_cycles(model.WORDS - 1) + map_offset()


def cycles_of(ns):
    """Whole clk cycles that last at least `ns`."""
    return math.ceil(ns / CLOCKS.period_ns - 1e-9)


def ring_cycles(count):
    """Whole clk cycles that last at least `count` ring_clk periods."""
    return cycles_of(count * CLOCKS.ring_ns)


def pending_cycles():
    """Lower and upper bound of COMMIT_PENDING after a line start edge, in whole clk cycles inward."""
    low, high = model.pending_bounds(CLOCKS.period_ns, CLOCKS.ring_ns)
    return math.floor(low / CLOCKS.period_ns + 1e-9), cycles_of(high)


def settled(start):
    """First stimulus cycle from which a frame sent alone reaches the front node after COMMIT_PENDING has cleared
    for a commit applied by the line whose first word is on stimulus line `start`."""
    return start + 1 + pending_cycles()[1]


def travel_cycles(count, hop=5):
    """Whole clk cycles from a send to the data byte of the last of `count` frames at node `hop`, at least."""
    return math.floor((3 * (count - 1) + 3 + hop) * CLOCKS.ring_ns / CLOCKS.period_ns)


def commit_send(target, count):
    """Send cycle of `count` frames ending in a commit that then reaches the core at `target` or up to three
    ring_clk periods and three clk cycles later."""
    return target - travel_cycles(count)


def line_starts(lines, count, pitch=None, first=FIRST_LINE):
    """Line starts with the first line made longer where needed, so that `count` frames ending in a commit, sent
    once line 0 has applied the power-up's default commit, apply at line 1."""
    pitch = pitch or line_cycles()
    arrival = settled(first) + ring_cycles(3 * count + 7) + 3 + ring_cycles(1) + 4
    second = max(first + pitch, arrival + 1)
    return [first] + [second + pitch * index for index in range(lines - 1)]


def reset_cycles():
    """The specified minimum of 200 ns and 5 ring_clk periods, and one clk cycle more."""
    return cycles_of(max(RESET_NS, 5 * CLOCKS.ring_ns)) + 1


# Timing left free by the specification. Every case must give the same expected files under each of these, at
# the run's clocks. A phase is a fraction of the ring period, and a stimulus delay a fraction of the clk period;
# variant 0 takes the run's own phase. The commit extremes clear COMMIT_PENDING at the ends of its bound.
VARIANTS = [
    {},
    dict(phase=0.0125, core_sync=3, ring_sync=3, event_delay=3, snapshot_delay=1, stim=0.5,
         default_commit="release", commit_clear="late"),
    dict(phase=0.25, event_delay=0, commit_clear="early"),
    dict(phase=0.5, event_delay=5, core_sync=3, snapshot_delay=2, commit_clear="early"),
    dict(phase=0.75, stim=0.75, ring_sync=3, default_commit="release", commit_clear="late"),
    dict(phase=0.9975, event_delay=2, commit_clear="late"),
    dict(phase=0.625, ring_sync=3, event_delay=4, default_commit="release", snapshot_delay=1),
    dict(phase=0.125, core_sync=3, event_delay=1, stim=0.875),
]


def timing_of(overrides, keep_phase=False):
    """Model timing of a variant at the run's clocks."""
    settings = dict(overrides)
    phase = settings.pop("phase", None)
    stim = settings.pop("stim", 0.125)
    if phase is None or keep_phase:
        phase_ns = CLOCKS.phase_ns
    else:
        phase_ns = round(phase * CLOCKS.ring_ns, 3)
    return model.Timing(clk_ns=CLOCKS.period_ns, ring_ns=CLOCKS.ring_ns, ring_phase_ns=phase_ns,
                        stim_delay_ns=round(stim * CLOCKS.period_ns, 3), **settings)


def write_frame(hop, address, value):
    return (0x80 | hop, address, value)


def read_frame(hop, address):
    return (hop, address, None)


class Web:
    """Pixels of a web with per-tap levels, per-column offsets, noise and defects."""

    def __init__(self, rng, levels, column_spread=1.5, noise=1.5):
        self.rng = rng
        taps = model.column_tap(np.arange(model.COLUMNS))
        self.profile = np.asarray(levels, dtype=float)[taps] + rng.normal(0.0, column_spread, model.COLUMNS)
        self.noise = noise
        self.defects = []

    def add(self, lines, columns, delta):
        self.defects.append((lines, columns, delta))

    def pixels(self, index):
        values = self.profile + self.rng.normal(0.0, self.noise, model.COLUMNS)
        for lines, columns, delta in self.defects:
            if index in lines:
                values[columns] += delta
        return np.clip(np.rint(values), 0, 255).astype(np.uint8)


def pack_words(pixels):
    return [int(word) for word in np.ascontiguousarray(pixels, dtype=np.uint8).view("<u8")]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.pix = []
        self.rst_n = []
        self.ring_rst_n = []
        self.ev_ready = []
        self.valid = []
        self.sol = []
        self.frames = []
        self.junk = False

    def grow(self, end):
        while len(self.valid) < end:
            self.pix.append(self.random_word() if self.junk else 0)
            self.rst_n.append(1)
            self.ring_rst_n.append(1)
            self.ev_ready.append(1)
            self.valid.append(0)
            self.sol.append(0)

    def random_word(self):
        return int(self.rng.integers(0, 1 << 64, dtype=np.uint64))

    @property
    def end(self):
        return len(self.valid)

    def word(self, cycle, data, sol=False):
        self.grow(cycle + 1)
        self.pix[cycle] = data
        self.valid[cycle] = 1
        self.sol[cycle] = int(sol)

    def line(self, cycle, pixels, words=model.WORDS, extra=0):
        data = pack_words(pixels)
        for k in range(words):
            self.word(cycle + words_cycles(k), data[k], sol=k == 0)
        for k in range(extra):
            self.word(cycle + words_cycles(words + k), self.random_word())
        end = cycle + words_cycles(words + extra)
        self.grow(end + 1)
        return end

    def low(self, signal, start, length=None):
        length = reset_cycles() if length is None else length
        self.grow(start + length + 1)
        values = getattr(self, signal)
        for cycle in range(start, start + length):
            values[cycle] = 0

    def ready(self, start, end, values=0):
        self.grow(end + 1)
        for cycle in range(start, end):
            self.ev_ready[cycle] = values(cycle) if callable(values) else values

    def send(self, cycle, frames):
        """Queue frames from `cycle` on; returns a cycle by which they have surely been sent."""
        for header, address, data in frames:
            if data is None:
                data = int(self.rng.integers(0, 256))
            self.frames.append(model.Frame(cycle, header, address, data))
        return cycle + ring_cycles(3 * len(frames) + 2) + 1

    def ring_free(self, cycle):
        """First cycle, at or after `cycle`, by which every frame queued up to `cycle` has surely been sent."""
        end = 0.0
        for frame in sorted(self.frames, key=lambda frame: frame.cycle):
            if frame.cycle > cycle:
                break
            end = max(frame.cycle * CLOCKS.period_ns + 2 * CLOCKS.ring_ns, end) + 3 * CLOCKS.ring_ns
        return max(cycle, cycles_of(end))

    def place_commit(self, cycle, count, starts):
        """Send cycle, at or after `cycle` and behind the frames queued by then, of `count` frames ending in a
        commit, such that the commit reaches the core away from every line start in `starts` (stimulus lines)."""
        cycle = self.ring_free(cycle)
        margin = ring_cycles(1) + 4
        while True:
            low = cycle + travel_cycles(count)
            high = cycle + ring_cycles(3 * count + 7) + 3
            clash = [start + 1 for start in starts if low - margin <= start + 1 <= high + margin]
            if not clash:
                return cycle
            cycle = max(clash) + margin + 1 - travel_cycles(count)

    def stimulus(self):
        self.frames.sort(key=lambda frame: frame.cycle)
        return model.Stimulus(self.pix, self.rst_n, self.ring_rst_n, self.ev_ready, self.valid, self.sol,
                              list(self.frames))


def configure(case, cycle, bases=None, shifts=None, front=None, commit=1, starts=None):
    """Settings and a commit from `cycle` on; with the line starts given, the commit is kept away from them."""
    frames = []
    for tap in range(model.TAPS):
        if bases is not None:
            frames.append(write_frame(HOP_OF_TAP[tap], model.BASE, bases[tap]))
        if shifts is not None:
            frames.append(write_frame(HOP_OF_TAP[tap], model.SHIFT, shifts[tap]))
    for address, value in (front or {}).items():
        frames.append(write_frame(FRONT, address, value))
    if commit is not None:
        frames.append(write_frame(RETURN, model.COMMIT, commit))
        if starts is not None:
            cycle = case.place_commit(cycle, len(frames), starts)
    return case.send(cycle, frames)


def thresholds(hole=None, spot=None, faint=None, period=None):
    values = {}
    for addresses, levels in ((HOLE, hole), (SPOT, spot), (FAINT, faint)):
        if levels is not None:
            values.update(zip(addresses, levels))
    if period is not None:
        values[model.PERIOD] = period
    return values


def status_request(case, cycle):
    return case.send(cycle, [write_frame(FRONT, model.STATUS, 0x01)])


def snapshot_between(case, first, last):
    """A snapshot request that the core serves between cycles `first` and `last`, where no counter moves."""
    cycle = first - travel_cycles(1, hop=0)
    if cycle + ring_cycles(5) + 8 > last:
        raise SystemExit(f"{case.name}: no room for a snapshot between cycles {first} and {last}")
    status_request(case, cycle)
    return cycle + ring_cycles(5) + 8


def status_reads(case, cycle):
    return case.send(cycle, [read_frame(FRONT, model.STATUS)] + [read_frame(FRONT, a) for a in SNAPSHOT])


def power_up(case):
    case.low("rst_n", 0, cycles_of(POWER_UP_NS))
    case.low("ring_rst_n", 0, cycles_of(POWER_UP_NS))


def bases_for(levels, below=16):
    return [int(level) - below for level in levels]


# Expected outputs


def frame_line(frame, result):
    if result.lost:
        expected, flags = 0, 0x04
    else:
        expected, flags = result.data, 0x01 | (0x02 if result.void else 0)
    return (frame.cycle << 40 | frame.header << 32 | frame.address << 24 | frame.data << 16
            | expected << 8 | flags)


def expected_files(case, outcome):
    stim = []
    for cycle in range(case.end):
        value = (case.pix[cycle] | case.rst_n[cycle] << 64 | case.ring_rst_n[cycle] << 65
                 | case.ev_ready[cycle] << 66 | case.valid[cycle] << 67 | case.sol[cycle] << 68)
        stim.append(f"{value:018x}")
    maps = [f"{cycle << 40 | int(sol) << 32 | data:016x}" for cycle, sol, data in outcome.map_words]
    events = [f"{data:016x}" for data in outcome.events]
    ring = [f"{frame_line(frame, result):016x}" for frame, result in zip(case.frames, outcome.frames)]
    return {"stim.hex": stim, "map.hex": maps, "events.hex": events, "ring.hex": ring}


def evaluate(case, variants=VARIANTS):
    stimulus = case.stimulus()
    reference = None
    outcome = None
    for index, overrides in enumerate(variants):
        timing = timing_of(overrides, getattr(case, "phase_bound", False))
        try:
            result = model.run(stimulus, timing, WORD_CYCLES)
        except model.ModelError as error:
            raise SystemExit(f"{case.name}: variant {index}: {error}")
        files = expected_files(case, result)
        if reference is None:
            reference, outcome = files, result
            continue
        for name in ("map.hex", "events.hex", "ring.hex"):
            if files[name] != reference[name]:
                difference = next((i for i, (a, b) in enumerate(zip(files[name], reference[name])) if a != b),
                                  min(len(files[name]), len(reference[name])))
                raise SystemExit(f"{case.name}: {name} depends on free timing (variant {index}, "
                                 f"entry {difference}: {reference[name][difference:difference + 1]} "
                                 f"against {files[name][difference:difference + 1]})")
    check_reset_margins(case, outcome)
    return reference, outcome


def check_reset_margins(case, outcome):
    """No map word within 4 cycles of a core reset, since the cycle that map_valid drops in is not fixed."""
    falls = [i for i in range(1, case.end) if case.rst_n[i - 1] and not case.rst_n[i]]
    cycles = np.array([cycle for cycle, sol, data in outcome.map_words])
    for fall in falls:
        if np.any(np.abs(cycles - fall) <= 4):
            raise SystemExit(f"{case.name}: a map word is due within 4 cycles of the core reset at {fall}")


# Cases


def case_workload():
    case = Case("workload", 101)
    levels = (118, 124, 131, 113)
    web = Web(case.rng, levels, column_spread=2.0, noise=2.5)
    lines = 41
    for index, (first, size, delta) in enumerate([
            (20, 1, 60), (22, 1, 12), (24, 1, 9), (26, 1, 7), (29, 1, 40), (33, 1, 10), (37, 1, 80)]):
        for copy in range(6):
            column = 37 + 331 * copy + 53 * index
            web.add(range(first, first + size), [column], delta)
    for index, (first, rows, width, delta) in enumerate([
            (21, 3, 3, -14), (25, 3, 3, -9), (30, 2, 4, -20), (35, 3, 3, -7)]):
        for copy in range(5):
            column = 190 + 397 * copy + 29 * index
            web.add(range(first, first + rows), list(range(column, column + width)), delta)
    for index, (first, rows, width, delta) in enumerate([
            (23, 4, 30, -3), (28, 3, 60, -5), (32, 4, 40, 7), (36, 3, 25, -8)]):
        column = 60 + 230 * index
        web.add(range(first, first + rows), list(range(column, column + width)), delta)
        web.add(range(first, first + rows), list(range(column + 1200, column + 1200 + width)), -delta)

    power_up(case)
    start = FIRST_LINE
    starts = line_starts(lines, 9)
    configure(case, settled(start), bases=bases_for(levels), shifts=[1] * 4, starts=starts)
    for index in range(lines):
        case.line(starts[index], web.pixels(index))
    start = starts[-1] + line_cycles()
    pattern = case.rng.random(case.end) < 0.85
    case.ready(FIRST_LINE, case.end, lambda cycle: int(pattern[cycle]))
    case.ready(start - 20, start, 1)
    snapshot_between(case, start - 6 * line_cycles() + 150, start - 5 * line_cycles() - 2)
    status_reads(case, start - 5 * line_cycles() + 100)
    return case


def defect_web(case, levels, first, lines, noise=1.5, column_spread=1.5, hole=60, spot=-14, faint=-4):
    """A web with holes, spots and faint areas on `lines` lines from line index `first`."""
    web = Web(case.rng, levels, column_spread=column_spread, noise=noise)
    for index in range(lines):
        line = first + index
        for copy in range(4):
            column = int(case.rng.integers(8 + 500 * copy, 480 + 500 * copy))
            web.add([line], [column], hole if index % 3 else hole // 4)
        column = int(case.rng.integers(20, 1900))
        web.add([line, line + 1, line + 2], list(range(column, column + 3)), spot)
        column = int(case.rng.integers(20, 1900))
        web.add([line, line + 1, line + 2], list(range(column, column + 40)), faint if index % 2 else -faint)
    return web


def case_config(levels=(129, 136, 90, 200)):
    case = Case("config", 202)
    web = Web(case.rng, levels, column_spread=0.5, noise=0.8)
    for index in range(17, 25):
        for copy in range(5):
            web.add([index], [61 + 397 * copy + 11 * index], 30)
        web.add([index, index + 1, index + 2], list(range(300 + 50 * index, 303 + 50 * index)), -8)
        web.add([index, index + 1], list(range(1000 + 40 * index, 1030 + 40 * index)), -3 if index % 2 else 3)
    bases = bases_for(levels, 32)
    power_up(case)
    start = FIRST_LINE
    case.line(start, web.pixels(0))

    # partition registers, then the first commit
    cycle = start + 80
    for tap in range(model.TAPS):
        hop = HOP_OF_TAP[tap]
        cycle = case.send(cycle, [
            write_frame(hop, model.BASE, 0xA5 ^ tap), read_frame(hop, model.BASE),
            write_frame(hop, model.SHIFT, 7), read_frame(hop, model.SHIFT),
            write_frame(hop, 0x02, 0x55), read_frame(hop, 0x02),
            write_frame(hop, model.SHIFT, 1), write_frame(hop, model.BASE, 0x64 | tap),
            read_frame(hop, model.SHIFT), read_frame(hop, model.BASE),
            write_frame(hop, model.BASE, bases[tap]), write_frame(hop, model.SHIFT, 2)])
    cycle = case.send(cycle, [read_frame(HOP_OF_TAP[t], a) for t in range(model.TAPS) for a in (0, 1)])
    cycle = case.send(cycle, [read_frame(RETURN, model.COMMIT), read_frame(RETURN, 0x01),
                              write_frame(RETURN, 0x01, 0x33), write_frame(RETURN, model.COMMIT, 0x00)])
    cycle = case.send(cycle, [read_frame(FRONT, model.STATUS), write_frame(RETURN, model.COMMIT, 0x01)])
    start = cycle + ring_cycles(24)

    # fill, with the front registers exercised once the first commit has applied
    tests = []
    for address in SETTINGS_1_0:
        mask = model.FRONT_SETTINGS[address][0]
        tests += [write_frame(FRONT, address, 0xFF), read_frame(FRONT, address),
                  write_frame(FRONT, address, 0x5A & mask | 0x80), read_frame(FRONT, address)]
    tests += [read_frame(FRONT, a) for a in (0x00, 0x0B, 0x0F, 0x18, 0x7F, 0xFF)]
    tests += [write_frame(FRONT, 0x0B, 0x12), read_frame(FRONT, 0x0B), write_frame(FRONT, 0x15, 0x77)]
    tests += [(0xC1, model.BASE, 0x3C), read_frame(1, model.BASE), (0x87, model.BASE, 0x44),
              (0x06, 0x01, 0x99), (0x38 | 3, model.SHIFT, None), (0x80 | 0x28 | 4, 0x09, 0x01)]
    restore = thresholds(hole=(5, 6, 7), spot=(20, 30, 40), faint=(60, 90, 120), period=0)
    tests += [write_frame(FRONT, a, v) for a, v in restore.items()]
    tests += [read_frame(FRONT, a) for a in restore]
    chunks = [tests[i:i + 6] for i in range(0, len(tests), 6)]
    for index in range(1, 17):
        case.line(start, web.pixels(index))
        if index == 9:
            status_request(case, settled(start))
        if index - 1 < len(chunks):
            case.send(settled(start), chunks[index - 1])
        if index == 9:
            status_reads(case, settled(start) + ring_cycles(3 * len(chunks[index - 1]) + 12))
        start += line_cycles()

    # Threshold commits that reach the core at several offsets in a line, each sent once the one before has
    # applied. A line is made longer where the ring cannot bring the set in time at a fast clk.
    commits = {
        17: (250, thresholds(hole=(3, 5, 7), spot=(15, 25, 35), faint=(40, 60, 80))),
        19: (75, thresholds(hole=(0, 6, 7), spot=(0, 0, 30), faint=(0, 0, 0))),
        21: (150, thresholds(hole=(4, 0, 0), spot=(20, 40, 63), faint=(50, 100, 150))),
        22: (280, thresholds(hole=(5, 6, 7), spot=(20, 30, 40), faint=(60, 90, 120))),
    }
    applied = 0
    for index in range(17, 26):
        case.line(start, web.pixels(index))
        pitch = line_cycles()
        if index in (18, 20, 22, 23, 24):
            applied = start
        free = settled(applied) if applied else start
        if index in commits:
            offset, values = commits[index]
            count = len(values) + 1
            target = max(start + offset, free + travel_cycles(count) + ring_cycles(2))
            cycle = commit_send(target, count)
            configure(case, cycle, front=values)
            pitch = max(pitch, target - start + ring_cycles(3) + 23)
            if index == 19:
                # a partition write right behind the commit is voided while the commit is pending
                case.send(cycle, [write_frame(HOP_OF_TAP[2], model.BASE, 0x11)])
                case.send(target + ring_cycles(6), [read_frame(FRONT, model.STATUS), read_frame(RETURN, model.COMMIT)])
            if index == 22:
                status_request(case, cycle)
                status_reads(case, target + ring_cycles(6))
        if index == 20:
            case.send(settled(start), [read_frame(FRONT, model.STATUS), read_frame(HOP_OF_TAP[2], model.BASE),
                                       write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS)])
        if index == 23:
            case.send(settled(start), [write_frame(RETURN, model.COMMIT, 0x03)])
        if index == 24:
            status_request(case, settled(start))
            status_reads(case, settled(start) + ring_cycles(10))
        start += pitch
    return case


def check_one_level():
    """R1: the config web at four grey levels, each with its own BASE, maps like one at a single level."""
    spread = model.run(case_config().stimulus(), timing_of({}), WORD_CYCLES)
    single = model.run(case_config((136, 136, 136, 136)).stimulus(), timing_of({}), WORD_CYCLES)
    if spread.map_words != single.map_words or spread.events != single.events:
        raise SystemExit("config: the map depends on the grey level")


def case_malformed():
    case = Case("malformed", 303)
    case.junk = True
    web = defect_web(case, (135, 137, 136, 134), 20, 22, noise=1.2, column_spread=1.0, hole=45, spot=-12, faint=-5)
    power_up(case)
    start = FIRST_LINE
    index = 0

    def put(words=model.WORDS, extra=0, gap=None):
        """A line and the next start `gap` word slots later, or a nominal line later."""
        nonlocal start, index
        case.line(start, web.pixels(index), words=words, extra=extra)
        index += 1
        start += line_cycles() if gap is None else words_cycles(gap)

    put(words=100, gap=100)
    put(words=3, gap=3)
    put(extra=8)
    put()
    put(words=180, gap=180)
    for fill in range(16):
        put(extra=3 if fill == 4 else 0)
    put()
    put(words=100)
    for cycle in (start - 200, start - 199, start - 150):
        case.word(cycle, 0x0123456789ABCDEF)
    put()
    put(words=60, gap=150)
    put(words=200, gap=200)
    put(extra=5)
    for _ in range(13):
        put()
    put(words=2, gap=2)
    put()
    put()
    snapshot_between(case, start - 250, start - 20)
    status_reads(case, start - 150)
    return case


def case_events():
    case = Case("events", 404)
    levels = (121, 127, 116, 124)
    web = defect_web(case, levels, 21, 6, noise=1.2, hole=50, spot=-12, faint=-4)
    for index, offset in ((18, 2), (19, 5), (20, 8)):
        web.add([index], list(range(offset, model.COLUMNS, 9)), 70)
    power_up(case)
    starts = line_starts(27, 9)
    configure(case, settled(starts[0]), bases=bases_for(levels), shifts=[1] * 4, starts=starts)
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))
    case.ready(starts[18], starts[22] + 300, 0)

    # between the last event of map line 20 and the first word of map line 21
    served = snapshot_between(case, last_map_cycle(starts[21]) + 5, starts[22] + map_offset() - 2)
    status_reads(case, served + ring_cycles(3))
    pattern = case.rng.random(case.end) < 0.5
    case.ready(starts[22] + 300, starts[26] + 100, lambda cycle: int(pattern[cycle]))
    status_request(case, starts[25] + 150)
    status_reads(case, starts[25] + 240)
    return case


def full_window_prefix(case, levels, web, lines, front):
    """Power-up, per-tap settings on line 0, thresholds on line 3; returns the line starts."""
    power_up(case)
    starts = line_starts(lines, 9)
    configure(case, settled(starts[0]), bases=bases_for(levels), shifts=[1] * 4, starts=starts)
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))
        if index == 3:
            configure(case, start + 1, front=front, starts=starts)
    return starts


def settings_reads():
    frames = [read_frame(FRONT, a) for a in SETTINGS_1_0]
    frames += [read_frame(HOP_OF_TAP[t], a) for t in range(model.TAPS) for a in (model.BASE, model.SHIFT)]
    return frames + [read_frame(FRONT, model.STATUS), read_frame(RETURN, model.COMMIT)]


def case_core_reset():
    case = Case("core_reset", 505)
    levels = (118, 124, 131, 113)
    web = defect_web(case, levels, 17, 60)
    first = thresholds(hole=(3, 5, 7), spot=(15, 25, 35), faint=(40, 60, 80))
    starts = full_window_prefix(case, levels, web, 21, first)
    configure(case, settled(starts[18]), front=thresholds(hole=(4, 6, 7), period=0), starts=starts)
    cycle = case.place_commit(settled(starts[19]), 4, starts)
    configure(case, cycle, front=thresholds(hole=(3, 5, 7)))
    case.send(cycle, [read_frame(FRONT, HOLE[0]), read_frame(FRONT, model.STATUS),
                      read_frame(HOP_OF_TAP[0], model.BASE)])
    case.ready(starts[19], starts[20] + 40, 0)

    # reset in the first cycles of a line, with a frame in flight
    reset = starts[20] + 5
    case.send(reset - ring_cycles(4), [read_frame(HOP_OF_TAP[3], model.BASE)])
    case.low("rst_n", reset)
    start = reset + reset_cycles()
    case.line(start, web.pixels(21))
    start += line_cycles()
    index = 22
    for line in range(19):
        case.line(start, web.pixels(index))
        if line == 0:
            case.send(settled(start), settings_reads())
        if line == 2:
            status_request(case, start + 60)
            status_reads(case, start + 60 + ring_cycles(10))
        index += 1
        start += line_cycles()

    # reset with a line start on the first accepted edge
    reset = start - line_cycles() + words_cycles(model.WORDS) + 24
    case.send(reset - ring_cycles(4), [read_frame(FRONT, model.PERIOD)])
    case.low("rst_n", reset)
    start = reset + reset_cycles() + 4
    case.line(start, web.pixels(index), words=200)
    for line in range(3):
        start += line_cycles()
        index += 1
        case.line(start, web.pixels(index))
        if line == 0:
            case.send(settled(start), settings_reads())
    return case


def case_ring_reset():
    case = Case("ring_reset", 606)
    levels = (126, 119, 122, 130)
    web = defect_web(case, levels, 17, 60)
    first = thresholds(hole=(3, 5, 7), spot=(15, 25, 35), faint=(40, 60, 80), period=0)
    starts = full_window_prefix(case, levels, web, 21, first)
    configure(case, settled(starts[17]), front=thresholds(hole=(4, 6, 7)), starts=starts)
    cycle = configure(case, settled(starts[18]), front=thresholds(hole=(3, 5, 7)), starts=starts)
    reads = settings_reads()
    case.send(cycle, reads[:-2])
    case.send(settled(starts[19]), reads[-2:])

    # Ring reset alone in mid-line, once the reads are back, with a frame in flight. The frame after the release
    # is sent so that its header reaches the front node on the first or second cycle that takes a byte.
    reset = max(starts[20] + 100, case.ring_free(starts[20] + 100) + ring_cycles(12))
    if reset > starts[20] + 200:
        raise SystemExit("ring_reset: the ring reset would leave the middle of line 20")
    case.send(reset - ring_cycles(4), [read_frame(HOP_OF_TAP[1], model.SHIFT)])
    case.low("ring_rst_n", reset)
    release = reset + reset_cycles()
    case.send(release + ring_cycles(2) + 1, [read_frame(HOP_OF_TAP[0], model.BASE),
                                             write_frame(HOP_OF_TAP[0], model.BASE, 0x42),
                                             read_frame(FRONT, model.STATUS)])

    # The next line start applies the default commit that the reset left pending. Where the STATUS and COMMIT
    # reads at the end of the defaults would come back while COMMIT_PENDING may be clearing, they go first and
    # find it still set.
    reads = settings_reads()
    cycle = release + ring_cycles(12)
    start = starts[20] + line_cycles()
    earliest_clear = start + 1 + pending_cycles()[0]
    back = case.ring_free(cycle) + ring_cycles(3 * len(reads) + 6)
    if back >= earliest_clear and cycle + travel_cycles(len(reads) - 1, hop=FRONT) <= settled(start):
        reads = reads[-2:] + reads[:-2]
        if case.ring_free(cycle) + ring_cycles(12) >= earliest_clear:
            raise SystemExit("ring_reset: the STATUS and COMMIT reads after the release meet the default commit")
    case.send(cycle, reads)
    index = 21
    for line in range(20):
        case.line(start, web.pixels(index))
        if line == 0:
            case.send(settled(start), settings_reads() + [write_frame(FRONT, model.STATUS, 0x04),
                                                          read_frame(FRONT, model.STATUS)])
        if line == 3:
            status_request(case, start + 60)
            status_reads(case, start + 60 + ring_cycles(10))
        index += 1
        start += line_cycles()
    return case


def case_both_resets():
    case = Case("both_resets", 707)
    levels = (123, 128, 117, 121)
    web = defect_web(case, levels, 17, 60)
    starts = full_window_prefix(case, levels, web, 22, thresholds(hole=(3, 5, 7), period=0))
    case.ready(starts[20], starts[21] + 40, 0)
    reset = starts[21] + 6
    case.send(reset - ring_cycles(4), [read_frame(FRONT, 0x02)])
    case.low("rst_n", reset)
    case.low("ring_rst_n", reset)
    start = reset + reset_cycles() + max(40, ring_cycles(4) + 4)
    for line in range(4):
        case.line(start, web.pixels(22 + line))
        if line == 0:
            case.send(settled(start), settings_reads())
        if line == 2:
            status_request(case, start + 60)
            status_reads(case, start + 60 + ring_cycles(10))
        start += line_cycles()
    return case


def case_restart():
    case = Case("restart", 808)
    levels = (120, 125, 119, 127)
    web = defect_web(case, levels, 16, 8, hole=70, spot=-16)
    for copy in range(8):
        web.add([19], [90 + 250 * copy], 80)
        web.add([20], [170 + 250 * copy], 80)
    starts = full_window_prefix(case, levels, web, 24, thresholds(hole=(3, 5, 7)))
    case.send(case.place_commit(starts[19] + 120, 1, starts), [write_frame(RETURN, model.COMMIT, 0x03)])
    for index in (20, 21, 23):
        status_request(case, starts[index] + 60)
        status_reads(case, settled(starts[index]) + ring_cycles(10))
    return case


def case_sampling():
    case = Case("sampling", 909)
    levels = (117, 122, 128, 125)
    web = defect_web(case, levels, 47, 4)
    web.add([2, 3, 5, 6], list(range(300, 420)), 25)
    web.add([8, 9], list(range(1200, 1300)), -20)
    power_up(case)
    starts = line_starts(51, 10)
    configure(case, settled(starts[0]), bases=bases_for(levels), shifts=[1] * 4, front=thresholds(period=2),
              starts=starts)
    for index, start in enumerate(starts):
        words = 120 if index == 5 else model.WORDS
        case.line(start, web.pixels(index), words=words)
        if index == 11:
            served = snapshot_between(case, start + 60, start + line_cycles() - 20)
            cycle = status_reads(case, served + ring_cycles(3))
            case.send(cycle, [read_frame(FRONT, model.PERIOD)])
    return case


class SpreadWeb:
    """Columns spread over all 16 bins of their tap, whose bins change from line to line."""

    def __init__(self, rng, bases, shifts):
        self.rng = rng
        taps = model.column_tap(np.arange(model.COLUMNS))
        base = np.asarray(bases, dtype=float)[taps]
        width = np.exp2(np.asarray(shifts, dtype=float))[taps]
        # broad, bright (bin 15), dark (bin 0), wide, and narrow within one bin
        kind = rng.choice(5, model.COLUMNS, p=[0.42, 0.12, 0.12, 0.18, 0.16])
        position = np.select(
            [kind == 0, kind == 1, kind == 2, kind == 3],
            [rng.uniform(-1.5, 16.5, model.COLUMNS), rng.uniform(15.2, 17.0, model.COLUMNS),
             rng.uniform(-2.0, 0.3, model.COLUMNS), rng.uniform(1.0, 15.0, model.COLUMNS)],
            rng.integers(0, model.BINS, model.COLUMNS) + 0.5)
        spread = np.select(
            [kind == 0, kind == 1, kind == 2, kind == 3],
            [rng.uniform(0.3, 2.5, model.COLUMNS), rng.uniform(0.1, 0.6, model.COLUMNS),
             np.full(model.COLUMNS, 0.5), rng.uniform(3.0, 6.0, model.COLUMNS)],
            np.full(model.COLUMNS, 0.25))
        self.centre = base + width * position
        self.spread = width * spread
        self.wide = np.nonzero(kind == 3)[0]

    def pixels(self):
        values = self.centre + self.spread * self.rng.normal(0.0, 1.0, model.COLUMNS)
        # Far-off pixels in wide columns, 128 grey levels or more from a median with a wide IQR
        columns = self.rng.choice(self.wide, 12, replace=False)
        values[columns] = np.where(self.centre[columns] < 128, 255, 0)
        return np.clip(np.rint(values), 0, 255).astype(np.uint8)


SCORE_THRESHOLDS = [
    thresholds(hole=(1, 2, 3), spot=(1, 2, 3), faint=(1, 2, 3)),
    thresholds(hole=(4, 5, 6), spot=(2, 4, 6), faint=(3, 6, 9)),
    thresholds(hole=(2, 3, 7), spot=(1, 3, 5), faint=(2, 5, 12)),
    thresholds(hole=(1, 4, 6), spot=(3, 5, 8), faint=(1, 4, 20)),
    thresholds(hole=(3, 5, 7), spot=(1, 2, 6), faint=(8, 16, 30)),
]


def case_scores():
    case = Case("scores", 1111)
    power_up(case)

    # Line starts: the fill, 14 lines that end at every word offset in a group with 0 to 3 idle cycles after
    # them, then 18 lines that remove their samples; then 58 lines of the second settings.
    endings = [(203, 0), (61, 0), (130, 1), (77, 2), (5, 0), (150, 3), (38, 2), (256, 0), (8, 1), (4, 0),
               (199, 2), (96, 0), (255, 1), (17, 3)]
    first_ending = 19
    first_lines = first_ending + len(endings) + 18
    second_lines = 58
    starts = line_starts(2, 18)[:1]
    lengths = []
    start = line_starts(2, 18)[1]
    for line in range(1, first_lines + second_lines + 1):
        ending = line - first_ending
        starts.append(start)
        if 0 <= ending < len(endings):
            words, idle = endings[ending]
            lengths.append(words)
            start += words_cycles(words) + idle
        else:
            lengths.append(model.WORDS)
            start += line_cycles()
    starts, end = starts[:-1], starts[-1]
    lengths = [model.WORDS] + lengths[:-1]
    applied = [starts[0]]
    rotation = 0

    def commit(line, **settings):
        """Settings sent once the last commit has applied, kept away from line starts."""
        count = sum(len(values) for values in settings.values() if values) + 1
        cycle = case.place_commit(max(settled(applied[-1]), starts[line] + 1), count, starts)
        configure(case, cycle, starts=starts, **settings)
        high = cycle + ring_cycles(3 * count + 7) + 3
        applied.append(min(start for start in starts + [end] if start > high))

    def commit_thresholds(line):
        nonlocal rotation
        rotation += 1
        commit(line, front=SCORE_THRESHOLDS[rotation % len(SCORE_THRESHOLDS)])

    # Low thresholds change every few lines, so that a score one step off changes the map.
    bases, shifts = (20, 60, 0, 96), (3, 2, 4, 1)
    web = SpreadWeb(case.rng, bases, shifts)
    commit(0, bases=bases, shifts=shifts, front=SCORE_THRESHOLDS[0])
    for line in range(first_lines):
        ending = line - first_ending
        case.line(starts[line], web.pixels(), words=lengths[line])
        if not 0 <= ending < len(endings) and line % 3 == 2 and not -3 <= ending < len(endings) \
                and ending < len(endings) + 15:
            commit_thresholds(line)

    # Second settings with PERIOD 1, sent so that they reach the core in the last line of the first: the fill
    # over 30 lines, then 13 sampled lines with removals
    bases, shifts = (0, 30, 100, 8), (4, 3, 0, 2)
    web = SpreadWeb(case.rng, bases, shifts)
    second = {**SCORE_THRESHOLDS[0], model.PERIOD: 1}
    count = 4 + 4 + len(second) + 1
    cycle = commit_send(starts[first_lines - 1] + 40, count)
    if cycle < settled(applied[-1]):
        raise SystemExit("scores: the second settings cannot follow the last threshold commit")
    configure(case, cycle, bases=bases, shifts=shifts, front=second, starts=starts)
    applied.append(starts[first_lines])
    for line in range(first_lines, first_lines + second_lines):
        case.line(starts[line], web.pixels())
        if (line - first_lines) % 4 == 3:
            commit_thresholds(line)
    status_request(case, starts[-1] + 60)
    status_reads(case, starts[-1] + 60 + ring_cycles(10))
    return case


# Offsets of the reset sweep. A commit or status request is sent the given number of ring_clk periods before the
# reset; the reset against an applied commit's acknowledge falls at the given fraction of the latest end of
# COMMIT_PENDING (and one ring period) after the line start, or for the core reset, which must keep 4 cycles from
# the first map word of the line, the given number of clk cycles after it. A frame starts up to two ring periods
# after it is sent (one of them for a start edge that meets a clk edge), so each ring offset keeps a quarter of a
# ring period from the edges at which the outcome would change: the reset falls either after a frame's header is
# taken and before its header leaves the ring (3.25 to 6.75 periods), or after the frame is back (from 11.25 for
# one frame and 14.25 for two).
SWEEP_KINDS = {
    "commit": np.arange(1.5, 22.0, 1.0),
    "ack": np.arange(0.0, 1.01, 1 / 7),
    "status": np.arange(1.5, 16.0, 1.0),
}
DENSE_VARIANTS = [dict(base, phase=phase) for phase in np.arange(0.0, 1.0, 0.125)
                  for base in (VARIANTS[0], VARIANTS[1], VARIANTS[4], VARIANTS[5])]


def sweep_pitch():
    """Line pitch of the sweep: the check reads, then the next trial's frames, within one line."""
    return max(line_cycles(), 1 + pending_cycles()[1] + ring_cycles(52) + 24)


def sweep_trial(case, kind, signal, offset, start):
    """One reset pulse against a handshake of the line at `start`, checked on the line after it.

    A core reset is placed just before the line start, away from map words, since the cycle in which an
    asynchronous reset removes map_valid is not fixed. A ring reset is placed in mid-line, away from line starts.
    """
    if kind == "ack":
        send = start - ring_cycles(15) - 4
        frames = [write_frame(FRONT, model.PERIOD, 3), write_frame(RETURN, model.COMMIT, 0x01)]
        if signal == "ring_rst_n":
            pulse = start + cycles_of(offset * (model.pending_bounds(CLOCKS.period_ns, CLOCKS.ring_ns)[1]
                                                + CLOCKS.ring_ns))
        else:
            pulse = start + int(offset)
    else:
        lead = round(offset * CLOCKS.ring_ns / CLOCKS.period_ns)
        pulse = start + 40 + lead if signal == "ring_rst_n" else start - 20
        send = pulse - lead
        if kind == "commit":
            frames = [write_frame(FRONT, model.PERIOD, 3), write_frame(RETURN, model.COMMIT, 0x01)]
        else:
            frames = [write_frame(FRONT, model.STATUS, 0x01)]
    if case.ring_free(send) > send:
        raise SystemExit(f"{case.name}: the frames of a {kind} trial would wait behind others")
    case.send(send, frames)
    case.low(signal, pulse)
    check = start + sweep_pitch()
    if pulse + reset_cycles() + 20 > check:
        raise SystemExit(f"{case.name}: a {kind} trial's reset runs into the next line start")
    cycle = case.send(settled(check), [read_frame(FRONT, model.PERIOD), read_frame(FRONT, model.STATUS),
                                       read_frame(FRONT, LINES_LOW)])
    cycle = status_request(case, cycle)
    case.send(cycle + ring_cycles(8), [read_frame(FRONT, WINDOW), read_frame(FRONT, LINES_LOW)])


def sweep_case(trials, name="reset_sweep"):
    case = Case(name, 1010)
    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
    power_up(case)
    start = FIRST_LINE
    lines = 4 + 2 * len(trials)
    starts = [start + sweep_pitch() * index for index in range(lines)]
    for index, line_start in enumerate(starts):
        case.line(line_start, web.pixels(index))
    for index, (kind, signal, offset) in enumerate(trials):
        sweep_trial(case, kind, signal, offset, starts[2 + 2 * index])
    return case


def deterministic(trial):
    try:
        evaluate(sweep_case([trial], "sweep_probe"), DENSE_VARIANTS)
    except SystemExit:
        return False
    return True


# Offsets by kind and reset, in the units of SWEEP_KINDS
SWEEP_TRIALS = {
    ("commit", "ring_rst_n"): (3.5, 4.0, 4.5, 5.0, 5.5, 6.5, 15.5, 17.5, 19.5),
    ("commit", "rst_n"): (3.5, 4.0, 4.5, 5.0, 5.5, 6.5, 15.5, 17.5, 19.5),
    ("ack", "ring_rst_n"): tuple(k / 7 for k in range(8)),
    ("ack", "rst_n"): (0, 2, 4, 6, 8, 10, 12),
    ("status", "ring_rst_n"): (3.5, 4.0, 4.5, 5.0, 5.5, 6.5, 12.5, 14.5),
    ("status", "rst_n"): (3.5, 4.0, 4.5, 5.0, 5.5, 6.5, 12.5, 14.5),
}


def search_sweep():
    """Offsets of each kind and reset whose outcome is the same under every dense timing variant."""
    for kind, offsets in SWEEP_KINDS.items():
        for signal in ("ring_rst_n", "rst_n"):
            if kind == "ack" and signal == "rst_n":
                offsets = range(0, 14, 2)
            found = [round(float(offset), 3) for offset in offsets if deterministic((kind, signal, offset))]
            print(kind, signal, found, flush=True)


def case_reset_sweep():
    trials = [(kind, signal, offset) for (kind, signal), offsets in SWEEP_TRIALS.items() for offset in offsets]
    return sweep_case(trials)


# A commit that raises HOLE_TH1 from 3 to 6 applies at the start of line 17. Lines 0 to 15 fill the window, so
# line 16 is the first scored line. Grey 155 scores 5 and grey 159 scores 6 on a window of grey 136.
THRESHOLD_LEVEL = 136
THRESHOLD_LINE = 17
THRESHOLD_MARKS = {16: {17: 155}, 17: {84: 155, 166: 159}, 18: {99: 155}}


def threshold_commit_starts():
    starts = line_starts(THRESHOLD_LINE, 4, flat_pitch())
    return starts + [starts[-1] + 200, starts[-1] + 264, starts[-1] + 328]


def case_threshold_commit():
    case = Case("threshold_commit", 1212)
    starts = threshold_commit_starts()
    power_up(case)
    configure(case, settled(starts[0]), front=thresholds(hole=(3, 6, 7)), starts=starts)
    for line, start in enumerate(starts):
        pixels = np.full(model.COLUMNS, THRESHOLD_LEVEL, dtype=np.uint8)
        for column, value in THRESHOLD_MARKS.get(line, {}).items():
            pixels[column] = value
        case.line(start, pixels, words=model.WORDS if line < 16 else 32)

    # The new threshold waits in the shadow, and only the commit is timed against line 16.
    case.send(starts[15] + 100, [write_frame(FRONT, HOLE[0], 6), read_frame(FRONT, HOLE[0])])
    case.send(case.place_commit(starts[16] + 30, 1, starts), [write_frame(RETURN, model.COMMIT, 0x01)])
    case.send(settled(starts[17]), [read_frame(FRONT, HOLE[0]), read_frame(FRONT, model.STATUS),
                                 read_frame(RETURN, model.COMMIT)])
    return case


def check_threshold_commit(outcome):
    """C5: map line 16 keeps the hole thresholds that line 16 was binned with; the commit acts from map line 17."""
    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if applied != [0, 1, THRESHOLD_LINE]:
        raise SystemExit(f"threshold_commit: commits applied at lines {applied}, not at 0, 1 and {THRESHOLD_LINE}")
    starts = threshold_commit_starts()
    words = {cycle: data for cycle, sol, data in outcome.map_words}

    # Holes (3, 6, 7) on map line 16, (6, 6, 7) after it. A lone score of 5 or 6 stays below every spot and
    # faint threshold.
    for line, column, code in ((16, 17, 0b0101), (17, 84, 0), (17, 166, 0b0110), (18, 99, 0)):
        cycle = starts[line + 1] + words_cycles(column // 8) + map_offset()
        if cycle not in words:
            raise SystemExit(f"threshold_commit: no map word of line {line} at cycle {cycle}")
        found = words[cycle] >> 4 * (column % 8) & 0xF
        if found != code:
            raise SystemExit(f"threshold_commit: map line {line} column {column} has code {found:04b}, "
                             f"not {code:04b}; the case is not written")


# Minimum event size
# A flat web of grey 136 fills the window with every sample in bin 8 (BASE 0 and SHIFT 4, the defaults). A pixel
# of 200 then scores 7, a hole of severity 3, and with the spot and faint classes disabled the pixel count of an
# event is the number of marked columns in its run. A column marked in more than four lines of the window would
# move its quartiles, so the runs of different lines keep to different columns where they can.
FLAT_LEVEL = 136
HOLE_PIXEL = 200
NO_CLUSTERS = thresholds(spot=(0, 0, 0), faint=(0, 0, 0))


class HoleRuns:
    """Runs of hole pixels, (first column, pixels, column step), on the lines of a flat web."""

    def __init__(self):
        self.runs = {}

    def add(self, line, first, pixels, step=1):
        self.runs.setdefault(line, []).append((first, pixels, step))

    def pixels(self, line):
        pixels = np.full(model.COLUMNS, FLAT_LEVEL, dtype=np.uint8)
        for first, count, step in self.runs.get(line, []):
            pixels[first:first + step * (count - 1) + 1:step] = HOLE_PIXEL
        return pixels

    def events(self, ev_min_of_line):
        """(map line, first column, pixels) of every run, and whether the filter keeps it."""
        listed = []
        for line in sorted(self.runs):
            for first, count, step in sorted(self.runs[line]):
                listed.append(((line, first, count), count >= ev_min_of_line(line)))
        return listed


def event_fields(data):
    return (data >> 48, (data >> 37) & 0x7FF, (data >> 9) & 0xFFF)


def flat_prefix(case, runs, lines, front, pitch=None):
    """Power-up, settings committed on line 0 and the lines of a flat web; returns the line starts."""
    pitch = pitch or flat_pitch()
    power_up(case)
    settings = {**NO_CLUSTERS, **front}
    starts = line_starts(lines, len(settings) + 1, pitch)
    configure(case, settled(starts[0]), front=settings, starts=starts)
    for line, start in enumerate(starts):
        case.line(start, runs.pixels(line))
    return starts


def ev_min_commit_frames(case, cycle, value):
    """EV_MIN written, read back and committed; the commit applies at the next line start."""
    return case.send(cycle, [write_frame(FRONT, model.EV_MIN, value), read_frame(FRONT, model.EV_MIN),
                             write_frame(RETURN, model.COMMIT, 0x01)])


def counter_reads(case, cycle):
    """A snapshot request, then LOST_EVENTS, FILTERED_EVENTS and STATUS read once the snapshot is loaded."""
    status_request(case, cycle)
    return case.send(cycle + ring_cycles(10),
                     [read_frame(FRONT, a) for a in LOST + FILTERED] + [read_frame(FRONT, model.STATUS)])


def read_results(case, outcome, address):
    return [result.data for frame, result in zip(case.frames, outcome.frames)
            if frame.header == FRONT and frame.address == address and not result.lost]


def counter_values(case, outcome, addresses):
    low, high = (read_results(case, outcome, address) for address in addresses)
    return [a | b << 8 for a, b in zip(low, high)]


def check_runs(case, outcome, runs, ev_min_of_line):
    """The model delivers exactly the runs that the filter keeps, in order, and counts the others."""
    listed = runs.events(ev_min_of_line)
    kept = [fields for fields, keep in listed if keep]
    found = [event_fields(data) for data in outcome.events]
    if found != kept:
        raise SystemExit(f"{case.name}: events {found} delivered, {kept} expected; the case is not written")
    filtered = sum(1 for fields, keep in listed if not keep)
    if outcome.filtered_events != min(0xFFFF, filtered):
        raise SystemExit(f"{case.name}: {outcome.filtered_events} events filtered, {filtered} expected")
    return filtered


def check_no_voids(case, outcome):
    voided = [frame for frame, result in zip(case.frames, outcome.frames) if result.void]
    if voided:
        raise SystemExit(f"{case.name}: a write is voided by a pending commit (cycle {voided[0].cycle})")


def case_ev_min_off():
    """The workload with EV_MIN 1 from line 3, 0 from line 27 and 1 again from line 33."""
    case = case_workload()
    case.name = "ev_min_off"
    starts = line_starts(41, 9)
    for line, value in ((2, 1), (26, 0), (32, 1)):
        ev_min_commit_frames(case, case.place_commit(settled(starts[line]), 3, starts), value)
    counter_reads(case, starts[40] + 120)
    return case


def check_ev_min_off(case, files, outcome):
    workload = case_workload()
    reference = expected_files(workload, model.run(workload.stimulus(), timing_of({}), WORD_CYCLES))
    for name in ("stim.hex", "map.hex", "events.hex"):
        if files[name] != reference[name]:
            raise SystemExit(f"ev_min_off: {name} is not the workload's; the case is not written")
    applied = [line.settings.ev_min for line in outcome.lines]
    if applied != [0] * 3 + [1] * 24 + [0] * 6 + [1] * 8:
        raise SystemExit(f"ev_min_off: EV_MIN by line {applied}")
    if counter_values(case, outcome, FILTERED) != [0] or read_results(case, outcome, model.EV_MIN) != [1, 0, 1]:
        raise SystemExit("ev_min_off: EV_MIN or FILTERED_EVENTS does not read back as written")
    check_no_voids(case, outcome)


# EV_MIN by scored line: 1, 2, 4 and 8 set one bit each, and 15 all four. Runs of N-1, N and N+1 pixels
# surround each value, contiguous and with gaps of up to 7 columns; with 15, runs of 16 to 2048 pixels set each
# higher bit of the pixel count alone.
EDGE_VALUES = {16: 1, 17: 2, 18: 4, 19: 8, 20: 15}


def ev_min_edges_runs():
    runs = HoleRuns()
    runs.add(16, 1300, 1)
    runs.add(16, 1320, 2)
    runs.add(16, 1340, 2, 7)
    runs.add(16, 1370, 1)
    column = 1400
    for line, value in ((17, 2), (18, 4), (19, 8)):
        for pixels, step in ((value - 1, 1), (value, 1), (value + 1, 1), (value - 1, 8), (value, 3), (value + 1, 2)):
            if pixels:
                runs.add(line, column, pixels, step)
                column += step * (pixels - 1) + 10
    column = 0
    for pixels in (14, 15, 16, 17, 32, 64, 128, 256, 512):
        runs.add(20, column, pixels)
        column += pixels + 9
    runs.add(20, column, 14, 8)
    for first, pixels, step in ((0, 14, 1), (30, 15, 1), (60, 16, 1), (90, 1024, 1), (1130, 15, 8)):
        runs.add(21, first, pixels, step)
    runs.add(22, 0, model.COLUMNS)
    return runs


def ev_min_of_edges_line(line):
    return EDGE_VALUES.get(line, 15)


def case_ev_min_edges():
    case = Case("ev_min_edges", 1313)
    runs = ev_min_edges_runs()
    starts = flat_prefix(case, runs, 24, {model.EV_MIN: EDGE_VALUES[16]})
    for line, value in EDGE_VALUES.items():
        if line > 16:
            ev_min_commit_frames(case, case.place_commit(settled(starts[line - 1]), 3, starts), value)
    case.send(settled(starts[21]), [write_frame(FRONT, model.EV_MIN, 0xF7), read_frame(FRONT, model.EV_MIN),
                                write_frame(FRONT, model.EV_MIN, 0x0F)])
    counter_reads(case, starts[23] + line_cycles())
    return case


def check_ev_min_edges(case, files, outcome):
    filtered = check_runs(case, outcome, ev_min_edges_runs(), ev_min_of_edges_line)
    if counter_values(case, outcome, FILTERED) != [filtered] or counter_values(case, outcome, LOST) != [0]:
        raise SystemExit("ev_min_edges: the snapshot does not hold the filtered count")
    if read_results(case, outcome, model.EV_MIN) != [2, 4, 8, 15, 7]:
        raise SystemExit("ev_min_edges: EV_MIN does not read back as written")
    check_no_voids(case, outcome)


# EV_MIN 5 from line 1, 2 from line 18, 5 from line 20, and the default after a ring reset in line 21. Runs of
# 3 pixels tell the two values apart. Each map line has runs that close early and late in the next line, and
# those of map line 16 that close late do so after the commit for line 18 has reached the core.
COMMIT_VALUES = {16: 5, 17: 5, 18: 2, 19: 2, 20: 5, 21: 5}


def ev_min_commit_runs():
    runs = HoleRuns()
    layout = {
        16: ((50, 3, 1), (200, 5, 1), (1800, 3, 1), (1900, 5, 2), (2040, 3, 2)),
        17: ((60, 3, 1), (400, 5, 1), (900, 1, 1), (1700, 3, 3), (2020, 2, 1)),
        18: ((80, 3, 1), (500, 1, 1), (1500, 2, 1), (2000, 3, 1)),
        19: ((100, 3, 2), (600, 2, 1), (1300, 1, 1), (1950, 3, 1)),
        20: ((120, 3, 1), (700, 4, 1), (1100, 5, 1), (1600, 6, 1), (2030, 1, 1)),
        21: ((140, 3, 1), (800, 5, 1), (2010, 3, 1)),
    }
    for line, line_runs in layout.items():
        for first, pixels, step in line_runs:
            runs.add(line, first, pixels, step)
    return runs


def case_ev_min_commit():
    case = Case("ev_min_commit", 1414)
    runs = ev_min_commit_runs()
    starts = flat_prefix(case, runs, 23, {model.EV_MIN: COMMIT_VALUES[16]})
    ev_min_commit_frames(case, case.place_commit(settled(starts[17]), 3, starts), 2)
    ev_min_commit_frames(case, case.place_commit(settled(starts[19]), 3, starts), 5)

    # ring reset alone in mid-line 21: the default commit, with a window restart, applies at line 22
    reset = starts[21] + 100
    case.low("ring_rst_n", reset)
    case.send(reset + reset_cycles() + ring_cycles(3), [read_frame(FRONT, model.EV_MIN),
                                                        read_frame(FRONT, model.STATUS)])
    counter_reads(case, starts[22] + line_cycles())
    return case


def check_ev_min_commit(case, files, outcome):
    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if applied != [0, 1, 18, 20, 22]:
        raise SystemExit(f"ev_min_commit: commits applied at lines {applied}")
    filtered = check_runs(case, outcome, ev_min_commit_runs(), COMMIT_VALUES.get)
    if counter_values(case, outcome, FILTERED) != [filtered]:
        raise SystemExit("ev_min_commit: the snapshot does not hold the filtered count")
    if read_results(case, outcome, model.EV_MIN) != [2, 5, 0]:
        raise SystemExit("ev_min_commit: EV_MIN does not read back as written, and as 0 after the ring reset")
    check_no_voids(case, outcome)


# EV_MIN 3. With ev_ready low, 16 runs of 3 pixels fill the FIFO; then runs below EV_MIN (filtered) and of
# EV_MIN or more (lost) alternate, each closing while the FIFO is full. Map line 17 is clean, so the counters
# stand still while the snapshot is taken in line 18. Map line 18 then runs with a toggling ev_ready.
FULL_EV_MIN = 3


def ev_min_full_runs():
    runs = HoleRuns()
    for k in range(16):
        runs.add(16, 20 * k, 3, 1 + k % 3)
    for k, pixels in enumerate((2, 3, 1, 4, 2, 2, 3, 1, 5, 2, 3)):
        runs.add(16, 400 + 40 * k, pixels)
    for k, pixels in enumerate((1, 3, 2, 4, 3, 2, 1, 6)):
        runs.add(18, 1000 + 100 * k, pixels)
    return runs


def case_ev_min_full():
    case = Case("ev_min_full", 1515)
    runs = ev_min_full_runs()
    starts = flat_prefix(case, runs, 20, {model.EV_MIN: FULL_EV_MIN})
    case.ready(starts[16], starts[18] + 200, 0)
    counter_reads(case, starts[18] + 40)
    pattern = case.rng.random(case.end) < 0.5
    case.ready(starts[18] + 200, case.end, lambda cycle: int(pattern[cycle]))
    case.ready(starts[19] + words_cycles(200), case.end, 1)
    counter_reads(case, starts[19] + line_cycles())
    return case


def check_ev_min_full(case, files, outcome):
    listed = ev_min_full_runs().events(lambda line: FULL_EV_MIN)
    first = [fields for fields, keep in listed if fields[0] == 16]
    lost = [fields for fields, keep in listed if fields[0] == 16 and keep][16:]
    filtered = sum(1 for fields, keep in listed if not keep)
    found = [event_fields(data) for data in outcome.events]
    kept = [fields for fields, keep in listed if keep and fields not in lost]
    if found != kept or outcome.lost_events != len(lost) or outcome.filtered_events != filtered:
        raise SystemExit(f"ev_min_full: events {found}, lost {outcome.lost_events}, filtered "
                         f"{outcome.filtered_events}; expected {kept}, {len(lost)} and {filtered}")
    filtered_in_flood = sum(1 for fields, keep in listed if fields in first and not keep)
    if counter_values(case, outcome, LOST) != [len(lost)] * 2 or \
            counter_values(case, outcome, FILTERED) != [filtered_in_flood, filtered]:
        raise SystemExit("ev_min_full: the snapshots do not hold the lost and filtered counts")
    check_no_voids(case, outcome)


# Single holes every 9 columns are the densest events: 227 of them per line below EV_MIN 2, with one run of 2
# pixels kept. After the fill, PERIOD 255 keeps the marked lines out of the window. 292 lines filter 66,284
# events, past 65,535, in about 80,000 cycles; no shorter run reaches the bound, since at most one event
# closes in 9 columns. Snapshots are taken after 200 and 288 marked lines and at the end, each in the gap of a
# longer line, and after a core reset at the end.
SATURATE_LINES = 292
SATURATE_SNAPSHOTS = (200, 288)
SATURATE_IDLE = 1


def saturate_runs():
    runs = HoleRuns()
    for line in range(16, 16 + SATURATE_LINES):
        for k in range(226):
            runs.add(line, 9 * k, 1)
        runs.add(line, 2034, 2)
        runs.add(line, 2044, 1)
    return runs


def case_filtered_saturate():
    case = Case("filtered_saturate", 1616)
    runs = saturate_runs()
    power_up(case)
    settings = {**NO_CLUSTERS, model.EV_MIN: 2}
    first = line_starts(2, len(settings) + 1, flat_pitch())
    configure(case, settled(FIRST_LINE), front=settings, starts=first)
    start = FIRST_LINE
    for line in range(16 + SATURATE_LINES + 1):
        case.line(start, runs.pixels(line))
        pitch = words_cycles(model.WORDS) + SATURATE_IDLE + (100 if line - 16 in SATURATE_SNAPSHOTS else 0)
        if line == 14:
            configure(case, settled(start), front=thresholds(period=255), starts=[start, start + flat_pitch()])
        if line - 16 in SATURATE_SNAPSHOTS:
            snapshot_between(case, last_map_cycle(start) + 5, start + pitch + map_offset() - 2)
        if line - 17 in SATURATE_SNAPSHOTS:
            case.send(start + 60, [read_frame(FRONT, a) for a in FILTERED + LOST])
        if line == 0:
            start = first[1]
        else:
            start += flat_pitch() if line < 16 else pitch
    done = counter_reads(case, start + 40)

    # core reset; the default commit applies at the next line start, and a new snapshot reads 0
    reset = done + ring_cycles(10)
    case.low("rst_n", reset)
    start = reset + reset_cycles() + ring_cycles(4) + 4
    case.line(start, runs.pixels(0))
    counter_reads(case, start + 100)
    case.send(start + 300, [read_frame(FRONT, model.EV_MIN)])
    return case


def check_filtered_saturate(case, files, outcome):
    listed = saturate_runs().events(lambda line: 2)
    kept = [fields for fields, keep in listed if keep]
    found = [event_fields(data) for data in outcome.events]
    if found != kept or outcome.lost_events != 0:
        raise SystemExit("filtered_saturate: the kept events do not pass")
    expected = [227 * lines for lines in SATURATE_SNAPSHOTS] + [0xFFFF, 0]
    if counter_values(case, outcome, FILTERED) != expected:
        raise SystemExit(f"filtered_saturate: FILTERED_EVENTS reads {counter_values(case, outcome, FILTERED)}, "
                         f"expected {expected}")
    if read_results(case, outcome, model.EV_MIN) != [0]:
        raise SystemExit("filtered_saturate: EV_MIN does not read 0 after the core reset")


# STATUS while a commit is pending: first the default commit of the power-up, held by the absence of line starts,
# then a commit sent in a pause between lines. STATUS writes act, a write to a front setting is dropped with
# WRITE_DROPPED set and its header back with V clear, and a partition write is voided.
PENDING_LINES = (0, 1, 2, 3, 8, 9, 10)
DROPPED_VALUE = 9


def case_status_pending():
    case = Case("status_pending", 1717)
    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
    power_up(case)

    # default commit pending until line 0
    cycle = case.send(FIRST_LINE, [read_frame(FRONT, model.STATUS), write_frame(FRONT, model.STATUS, 0x01)])
    cycle = case.send(cycle + ring_cycles(8), [
        read_frame(FRONT, model.STATUS), read_frame(FRONT, LINES_LOW), write_frame(FRONT, model.PERIOD, 0x03),
        read_frame(FRONT, model.PERIOD), read_frame(FRONT, model.STATUS), write_frame(FRONT, model.STATUS, 0x04),
        read_frame(FRONT, model.STATUS), write_frame(FRONT, model.EV_MIN, 0x05),
        write_frame(HOP_OF_TAP[2], model.BASE, 0x33), read_frame(FRONT, model.STATUS),
        write_frame(FRONT, model.STATUS, 0x05)])
    cycle = case.send(cycle + ring_cycles(8), [read_frame(FRONT, model.STATUS), read_frame(FRONT, model.EV_MIN),
                                               read_frame(HOP_OF_TAP[2], model.BASE)])
    first = max(FIRST_LINE + 700, cycle + ring_cycles(12))
    starts = [first + line_cycles() * line for line in PENDING_LINES]
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))

    # a commit waits over the pause after line 3
    pause = starts[3] + words_cycles(model.WORDS) + 40
    case.send(starts[1] + 60, [read_frame(FRONT, model.STATUS), write_frame(FRONT, HOLE[0], 3),
                               read_frame(FRONT, HOLE[0])])
    cycle = case.send(pause, [write_frame(RETURN, model.COMMIT, 0x01), read_frame(FRONT, model.STATUS),
                              write_frame(FRONT, HOLE[0], 6), read_frame(FRONT, HOLE[0]),
                              write_frame(FRONT, model.STATUS, 0x01)])
    case.send(cycle + ring_cycles(8), [read_frame(FRONT, model.STATUS), read_frame(FRONT, LINES_LOW),
                                       write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS),
                                       write_frame(FRONT, model.STATUS, 0x00), read_frame(FRONT, model.STATUS)])

    # Line 4 applies the commit. A write whose header reaches the front node after that line start but before
    # the earliest end of COMMIT_PENDING is dropped and sets WRITE_DROPPED; one that reaches it after the latest
    # end lands.
    case.send(starts[4] + 1, [write_frame(FRONT, HOLE[0], DROPPED_VALUE)])
    case.send(settled(starts[4]), [write_frame(FRONT, HOLE[0], 6), read_frame(FRONT, HOLE[0]),
                                   read_frame(FRONT, model.STATUS), write_frame(FRONT, model.STATUS, 0x04),
                                   read_frame(FRONT, model.STATUS)])
    case.pending_line = starts[4]
    return case


def check_status_pending(case, files, outcome):
    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if applied != [0, 4]:
        raise SystemExit(f"status_pending: commits applied at lines {applied}, not at 0 and 4")
    expected = [0x02, 0x03, 0x07, 0x03, 0x07, 0x03, 0x01, 0x03, 0x07, 0x03, 0x03, 0x05, 0x01]
    if read_results(case, outcome, model.STATUS) != expected:
        raise SystemExit(f"status_pending: STATUS reads {read_results(case, outcome, model.STATUS)}, "
                         f"expected {expected}")
    if read_results(case, outcome, LINES_LOW) != [0, 4]:
        raise SystemExit("status_pending: the snapshots taken while a commit is pending do not count the lines")
    settings = [read_results(case, outcome, address) for address in (model.PERIOD, model.EV_MIN, HOLE[0])]
    if settings != [[0], [0], [3, 3, 6]]:
        raise SystemExit(f"status_pending: settings read {settings}; a write while pending was not dropped")
    voided = [frame.header for frame, result in zip(case.frames, outcome.frames) if result.void]
    if voided != [0x80 | HOP_OF_TAP[2]]:
        raise SystemExit(f"status_pending: voided headers {voided}; only the partition write is voided")

    # both sides of the bound on COMMIT_PENDING, from the line start edge of line 4
    line_edge = case.pending_line + 1
    low, high = model.pending_bounds(CLOCKS.period_ns, CLOCKS.ring_ns)
    index = {(frame.address, frame.data): i for i, frame in enumerate(case.frames)
             if frame.header == 0x80 and frame.address == HOLE[0]}
    for value, side in ((DROPPED_VALUE, "before"), (6, "after")):
        frame = case.frames[index[(HOLE[0], value)]]
        result = outcome.frames[index[(HOLE[0], value)]]
        header = (CLOCKS.phase_ns + (result.start_edge + 1) * CLOCKS.ring_ns) - line_edge * CLOCKS.period_ns
        inside = 0 < header <= low if side == "before" else header > high
        if not inside:
            raise SystemExit(f"status_pending: the write of {value} reaches the front node {header:.1f} ns after "
                             f"the line start, not {side} the bound ({low:.1f} to {high:.1f} ns)")
    line_time = line_edge * model.picoseconds(CLOCKS.period_ns)
    clears = [clear - line for line, clear in outcome.pending_clears if line == line_time]
    if len(clears) != 1 or not low * 1000 - 1 <= clears[0] <= high * 1000 + 1:
        raise SystemExit(f"status_pending: COMMIT_PENDING clears {clears} ps after the line start, outside the bound")


# Front-node writes to addresses without a writable register set WRITE_DROPPED. After the default commit of line
# 0, each class of address is written, STATUS read and the flag cleared; then a mapped write right behind an
# unmapped one, reads and writes that leave the flag alone, and an unmapped write while a commit waits over a pause.
UNMAPPED_ADDRESSES = (0x00, 0x0C, 0x0F, 0x11, 0x19, 0x1A, 0xFF)
UNMAPPED_LINES = (0, 1, 2, 3, 6, 7)


def unmapped_starts():
    return [FIRST_LINE + line_cycles() * line for line in UNMAPPED_LINES]


def case_unmapped_writes():
    case = Case("unmapped_writes", 1818)
    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
    power_up(case)
    starts = unmapped_starts()
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))

    # each class of address, and the other nodes' unused addresses
    cycle = status_request(case, settled(starts[0]))
    frames = []
    for address in UNMAPPED_ADDRESSES:
        frames += [write_frame(FRONT, address, 0xA5), read_frame(FRONT, model.STATUS),
                   write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS)]
    frames += [write_frame(HOP_OF_TAP[0], 0x02, 0xA5), write_frame(RETURN, 0x01, 0xA5), read_frame(FRONT, model.STATUS)]
    frames += [read_frame(FRONT, a) for a in (0x11, LINES_LOW, 0x19)]
    cycle = case.send(cycle, frames)

    # a mapped write right behind an unmapped one; reads and mapped writes alone
    case.send(starts[2] + 60, [write_frame(FRONT, 0x0C, 0x03), write_frame(FRONT, HOLE[0], 0x03),
                               read_frame(FRONT, model.STATUS), read_frame(FRONT, HOLE[0]),
                               read_frame(FRONT, 0x0C), write_frame(FRONT, model.STATUS, 0x04),
                               read_frame(FRONT, 0x00), read_frame(FRONT, 0xFF), write_frame(FRONT, model.EV_MIN, 0x00),
                               write_frame(FRONT, model.PERIOD, 0x00), write_frame(FRONT, model.STATUS, 0x00),
                               read_frame(FRONT, model.STATUS)])

    # an unmapped write while a commit waits for the line start after the pause
    pause = starts[3] + words_cycles(model.WORDS) + 40
    case.send(pause, [write_frame(RETURN, model.COMMIT, 0x01), write_frame(FRONT, 0x1A, 0x01),
                      read_frame(FRONT, model.STATUS), write_frame(FRONT, model.STATUS, 0x04),
                      read_frame(FRONT, model.STATUS)])
    case.send(settled(starts[4]), [read_frame(FRONT, model.STATUS), write_frame(FRONT, 0x0D, 0x01),
                                read_frame(FRONT, model.STATUS), read_frame(FRONT, HOLE[0])])
    return case


def check_unmapped_writes(case, files, outcome):
    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if applied != [0, 4]:
        raise SystemExit(f"unmapped_writes: commits applied at lines {applied}, not at 0 and 4")
    expected = [0x05, 0x01] * len(UNMAPPED_ADDRESSES) + [0x01, 0x05, 0x01, 0x07, 0x03, 0x01, 0x05]
    if read_results(case, outcome, model.STATUS) != expected:
        raise SystemExit(f"unmapped_writes: STATUS reads {read_results(case, outcome, model.STATUS)}, "
                         f"expected {expected}")
    if read_results(case, outcome, HOLE[0]) != [3, 3] or read_results(case, outcome, LINES_LOW) != [1]:
        raise SystemExit("unmapped_writes: the mapped write or the snapshot was disturbed")
    check_no_voids(case, outcome)


# Ring resets around unmapped writes, in a pause between lines 1 and 2. Reset A starts between the header and the
# data byte of an unmapped write, which is lost; the first read after it finds WRITE_DROPPED clear. Reset B is
# followed by an unmapped write whose header is the first byte that the ring side takes, on the third ring_clk
# edge after the release, which meets the pending default commit and is dropped. Both are placed by the ring edges
# of the run, so this case follows the ring's phase: every clk edge and stimulus change that matters is kept at
# least 1 ns from a ring edge.
# cycles after the end of line 1's words
RESET_CUT_FRAME = 160
RESET_SECOND = 463
RESET_LINES = (0, 1, 8, 9)
EDGE_MARGIN_NS = 1.0


def ring_edge_time(edge):
    return CLOCKS.phase_ns + edge * CLOCKS.ring_ns


def first_ring_edge_after(time):
    return max(0, math.floor((time - CLOCKS.phase_ns) / CLOCKS.ring_ns) + 1)


def clear_of_ring_edges(cycle, span):
    """First cycle from `cycle` on whose interval [t, t + span] keeps EDGE_MARGIN_NS from every ring edge."""
    while True:
        time = cycle * CLOCKS.period_ns
        edge = first_ring_edge_after(time - EDGE_MARGIN_NS)
        if ring_edge_time(edge) > time + span + EDGE_MARGIN_NS:
            return cycle
        cycle += 1


def case_unmapped_reset():
    case = Case("unmapped_reset", 1919)
    case.phase_bound = True
    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
    power_up(case)
    starts = [FIRST_LINE + line_cycles() * line for line in RESET_LINES]
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))
    case.send(starts[1] + 300, [write_frame(FRONT, 0x00, 0x01), read_frame(FRONT, model.STATUS)])
    pause = starts[1] + words_cycles(model.WORDS)

    # Reset A: the frame starts on ring edge s, its header is taken at s+1 and the reset falls before s+2.
    cut = pause + RESET_CUT_FRAME
    cycle = clear_of_ring_edges(max(cut, case.ring_free(cut) + ring_cycles(8)), 0.0)
    start = first_ring_edge_after(cycle * CLOCKS.period_ns)
    case.send(cycle, [write_frame(FRONT, 0xFF, 0x01)])
    reset = math.ceil((ring_edge_time(start + 1) + EDGE_MARGIN_NS) / CLOCKS.period_ns - 1e-9)
    reset = clear_of_ring_edges(reset, CLOCKS.period_ns)
    case.low("ring_rst_n", reset)
    case.cut = (cycle, reset)
    release = reset + reset_cycles()
    case.send(release + ring_cycles(3) + 1, [read_frame(FRONT, model.STATUS)])

    # Reset B: the release keeps clear of ring edges, so the ring side takes its first byte on the third ring edge
    # after it, and the write starts on the second.
    reset = max(pause + RESET_SECOND, case.ring_free(release) + ring_cycles(9))
    release = clear_of_ring_edges(reset + reset_cycles(), CLOCKS.period_ns)
    case.low("ring_rst_n", reset, release - reset)
    first = first_ring_edge_after(release * CLOCKS.period_ns)
    cycle = clear_of_ring_edges(math.ceil(ring_edge_time(first) / CLOCKS.period_ns), 0.0)
    case.send(cycle, [write_frame(FRONT, 0x0C, 0x01), read_frame(FRONT, model.STATUS),
                      write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS)])
    case.first_taken = (cycle, first + 2)

    # the default commit applies at line 8
    case.send(settled(starts[2]), [read_frame(FRONT, model.STATUS), write_frame(FRONT, 0x00, 0x01),
                                   read_frame(FRONT, model.STATUS)])
    return case


def check_unmapped_reset(case, files, outcome):
    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if applied != [0, 2]:
        raise SystemExit(f"unmapped_reset: commits applied at lines {applied}, not at 0 and 2")
    expected = [0x04, 0x02, 0x06, 0x02, 0x00, 0x04]
    if read_results(case, outcome, model.STATUS) != expected:
        raise SystemExit(f"unmapped_reset: STATUS reads {read_results(case, outcome, model.STATUS)}, "
                         f"expected {expected}")
    lost = [frame.address for frame, result in zip(case.frames, outcome.frames) if result.lost]
    if lost != [0xFF]:
        raise SystemExit(f"unmapped_reset: frames lost to the resets {lost}; only the cut write is lost")
    check_no_voids(case, outcome)

    # the cut falls between the header and the data byte; the write after reset B starts on the second ring edge
    # after the release, so that its header is the first byte taken
    starts = {}
    for frame, result in zip(case.frames, outcome.frames):
        starts.setdefault(frame.cycle, result.start_edge)
    cycle, reset = case.cut
    header = ring_edge_time(starts[cycle] + 1)
    if not header < reset * CLOCKS.period_ns < ring_edge_time(starts[cycle] + 2) - CLOCKS.period_ns:
        raise SystemExit("unmapped_reset: reset A does not fall between the header and the data byte")
    cycle, taken = case.first_taken
    if starts[cycle] + 1 != taken:
        raise SystemExit("unmapped_reset: the write after reset B misses the first ring cycle that takes a frame")


CASES = {
    "workload": case_workload,
    "config": case_config,
    "malformed": case_malformed,
    "events": case_events,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "both_resets": case_both_resets,
    "restart": case_restart,
    "sampling": case_sampling,
    "reset_sweep": case_reset_sweep,
    "scores": case_scores,
    "threshold_commit": case_threshold_commit,
    "ev_min_off": case_ev_min_off,
    "ev_min_edges": case_ev_min_edges,
    "ev_min_commit": case_ev_min_commit,
    "ev_min_full": case_ev_min_full,
    "filtered_saturate": case_filtered_saturate,
    "status_pending": case_status_pending,
    "unmapped_writes": case_unmapped_writes,
    "unmapped_reset": case_unmapped_reset,
}

# Lines that apply a commit, as (core reset count, line number); a schedule that lets a commit slip to another line
# at the run's clocks refuses the case
SCORE_APPLIES = [0, 1, 3, 6, 9, 12, 15] + list(range(36, 52, 3)) + list(range(55, 108, 4))
APPLIES = {
    "workload": [(0, 0), (0, 1)],
    "config": [(0, line) for line in (0, 1, 18, 20, 22, 23, 24)],
    "malformed": [(0, 0)],
    "events": [(0, 0), (0, 1)],
    "core_reset": [(0, 0), (0, 1), (0, 4), (0, 19), (0, 20), (1, 0), (2, 0)],
    "ring_reset": [(0, 0), (0, 1), (0, 4), (0, 18), (0, 19), (0, 21)],
    "both_resets": [(0, 0), (0, 1), (0, 4), (1, 0)],
    "restart": [(0, 0), (0, 1), (0, 4), (0, 20)],
    "sampling": [(0, 0), (0, 1)],
    "scores": [(0, line) for line in SCORE_APPLIES],
    "threshold_commit": [(0, 0), (0, 1), (0, 17)],
    "ev_min_off": [(0, 0), (0, 1), (0, 3), (0, 27), (0, 33)],
    "ev_min_edges": [(0, line) for line in (0, 1, 17, 18, 19, 20)],
    "ev_min_commit": [(0, line) for line in (0, 1, 18, 20, 22)],
    "ev_min_full": [(0, 0), (0, 1)],
    "filtered_saturate": [(0, 0), (0, 1), (0, 15), (1, 0)],
    "status_pending": [(0, 0), (0, 4)],
    "unmapped_writes": [(0, 0), (0, 4)],
    "unmapped_reset": [(0, 0), (0, 2)],
}


def check_applies(case, outcome):
    applied = [(line.epoch, line.number) for line in outcome.lines if line.ctrl["apply"]]
    if case.name in APPLIES and applied != APPLIES[case.name]:
        raise SystemExit(f"{case.name}: commits applied at {applied}, expected {APPLIES[case.name]}")


# Checks that refuse to write a case unless the model's outcome shows what the case is for
CHECKS = {
    "ev_min_off": check_ev_min_off,
    "ev_min_edges": check_ev_min_edges,
    "ev_min_commit": check_ev_min_commit,
    "ev_min_full": check_ev_min_full,
    "filtered_saturate": check_filtered_saturate,
    "status_pending": check_status_pending,
    "unmapped_writes": check_unmapped_writes,
    "unmapped_reset": check_unmapped_reset,
}


# Cases of the half-rate derivative alone
HALF_RATE_CASES = {}


def load_more_cases():
    """Cases of the modules NAME_cases.py beside this file, each with CASES and CHECKS of its own."""
    if str(HERE) not in sys.path:
        sys.path.insert(0, str(HERE))
    for path in sorted(HERE.glob("*_cases.py")):
        module = importlib.import_module(path.stem)
        CASES.update(module.CASES)
        CHECKS.update(getattr(module, "CHECKS", {}))
        HALF_RATE_CASES.update(getattr(module, "HALF_RATE_CASES", {}))
        CHECKS.update(getattr(module, "HALF_RATE_CHECKS", {}))


def cases_of_run():
    return {**CASES, **HALF_RATE_CASES} if WORD_CYCLES == 2 else CASES


def main():
    load_more_cases()
    parser = argparse.ArgumentParser()
    parser.add_argument("--search-sweep", action="store_true", help="list the deterministic sweep offsets")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    parser.add_argument("--dense", action="store_true", help="also sweep the ring clock phase")
    parser.add_argument("--period-ns", type=float, default=8.0, help="clk period of the run")
    parser.add_argument("--ring-ns", type=float, default=40.0, help="ring_clk period of the run")
    parser.add_argument("--ring-seed", type=int, default=1, help="seed of the ring's phase")
    parser.add_argument("--out", type=Path, default=HERE, help="folder of the case folders")
    parser.add_argument("--word-cycles", type=int, choices=(1, 2), default=1,
                        help="cycles from one word of a line to the next (2: the half-rate derivative)")
    arguments = parser.parse_args()
    set_clocks(clocks_of(arguments.period_ns, arguments.ring_ns, arguments.ring_seed))
    set_word_cycles(arguments.word_cycles)
    print(f"RING period_ns={CLOCKS.period_ns:.3f} ring_ns={CLOCKS.ring_ns:.3f} phase_ns={CLOCKS.phase_ns:.3f} "
          f"seed={CLOCKS.seed}")
    if arguments.search_sweep:
        search_sweep()
        return 0
    cases = cases_of_run()
    names = arguments.names or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        parser.error(f"no case {', '.join(unknown)}")
    mismatch = False
    refused = []
    for name in names:
        try:
            case = cases[name]()
            files, outcome = evaluate(case, VARIANTS + DENSE_VARIANTS if arguments.dense else VARIANTS)
            check_applies(case, outcome)
            if name == "threshold_commit":
                check_threshold_commit(outcome)
            if name in CHECKS:
                CHECKS[name](case, files, outcome)
            if name == "config":
                check_one_level()
        except SystemExit as refusal:
            print(f"REFUSED {refusal}", flush=True)
            refused.append(name)
            continue
        folder = arguments.out / name
        if not arguments.check:
            folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in files.items():
            text = "".join(line + "\n" for line in lines)
            path = folder / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print(f"{name}/{file_name} differs from the model")
                    mismatch = True
            else:
                path.write_text(text)
        summary = (f"{name}: {case.end} cycles, {len(outcome.lines)} lines, {len(outcome.map_words)} map words, "
                   f"{len(outcome.events)} events, {outcome.lost_events} lost, {outcome.filtered_events} filtered, "
                   f"{len(case.frames)} ring frames")
        print(summary, flush=True)
    if refused:
        print(f"{len(refused)} of {len(names)} cases refused: {', '.join(refused)}")
    return 1 if mismatch or refused else 0


if __name__ == "__main__":
    sys.exit(main())
