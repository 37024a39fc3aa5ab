#!/usr/bin/env python3
"""Writes the bench cases in tests/cases/ from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import ddp_model as model  # noqa: E402

LINE_CYCLES = 320
RESET_CYCLES = 25
FIRST_LINE = 64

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

# Timing left free by the specification. Every case must give the same expected files under each of these.
VARIANTS = [
    {},
    dict(ring_phase_ns=0.5, core_sync=3, ring_sync=3, event_delay=3, core_accept=4, ring_accept=2,
         snapshot_delay=1, stim_delay_ns=4.0, default_commit="release"),
    dict(ring_phase_ns=10.0, frame_lag=1, event_delay=0),
    dict(ring_phase_ns=20.0, event_delay=5, core_sync=3, snapshot_delay=2),
    dict(ring_phase_ns=30.0, stim_delay_ns=6.0, ring_sync=3, core_accept=4, default_commit="release"),
    dict(ring_phase_ns=39.9, event_delay=2, ring_accept=2, frame_lag=1),
    dict(ring_phase_ns=25.0, ring_sync=3, event_delay=4, default_commit="release", snapshot_delay=1),
    dict(ring_phase_ns=5.0, ring_ns=39.9, core_sync=3, event_delay=1, stim_delay_ns=7.0),
]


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
            self.word(cycle + k, data[k], sol=k == 0)
        for k in range(extra):
            self.word(cycle + words + k, self.random_word())
        self.grow(cycle + words + extra + 1)
        return cycle + words + extra

    def low(self, signal, start, length=RESET_CYCLES):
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
        return cycle + 16 * len(frames) + 8

    def stimulus(self):
        self.frames.sort(key=lambda frame: frame.cycle)
        return model.Stimulus(self.pix, self.rst_n, self.ring_rst_n, self.ev_ready, self.valid, self.sol,
                              list(self.frames))


def configure(case, cycle, bases=None, shifts=None, front=None, commit=1):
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


def status_reads(case, cycle):
    return case.send(cycle, [read_frame(FRONT, model.STATUS)] + [read_frame(FRONT, a) for a in SNAPSHOT])


def power_up(case):
    case.low("rst_n", 0, 30)
    case.low("ring_rst_n", 0, 30)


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
        timing = model.Timing(**overrides)
        try:
            result = model.run(stimulus, timing)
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
    configure(case, start + 80, bases=bases_for(levels), shifts=[1] * 4)
    for index in range(lines):
        case.line(start, web.pixels(index))
        start += LINE_CYCLES
    pattern = case.rng.random(case.end) < 0.85
    case.ready(FIRST_LINE, case.end, lambda cycle: int(pattern[cycle]))
    case.ready(start - 20, start, 1)
    status_request(case, start - 6 * LINE_CYCLES + 150)
    status_reads(case, start - 5 * LINE_CYCLES + 100)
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
    start = cycle + 120

    # fill, with the front registers exercised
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
    chunks = [tests[i:i + 12] for i in range(0, len(tests), 12)]
    for index in range(1, 17):
        case.line(start, web.pixels(index))
        if index - 1 < len(chunks):
            case.send(start + 40, chunks[index - 1])
        if index == 9:
            status_request(case, start + 40)
            status_reads(case, start + 150)
        start += LINE_CYCLES

    # threshold commits at several offsets in the line
    commits = {
        17: (250, thresholds(hole=(3, 5, 7), spot=(15, 25, 35), faint=(40, 60, 80))),
        19: (75, thresholds(hole=(0, 6, 7), spot=(0, 0, 30), faint=(0, 0, 0))),
        21: (150, thresholds(hole=(4, 0, 0), spot=(20, 40, 63), faint=(50, 100, 150))),
        22: (280, thresholds(hole=(5, 6, 7), spot=(20, 30, 40), faint=(60, 90, 120))),
    }
    for index in range(17, 26):
        case.line(start, web.pixels(index))
        if index in commits:
            offset, values = commits[index]
            configure(case, start + offset - 200, front=values)
        if index == 18:
            case.send(start + LINE_CYCLES + 75 - 200 + 16 * 10, [write_frame(HOP_OF_TAP[2], model.BASE, 0x11)])
            case.send(start + LINE_CYCLES + 170, [read_frame(FRONT, model.STATUS), read_frame(RETURN, model.COMMIT)])
        if index == 20:
            case.send(start + 100, [read_frame(FRONT, model.STATUS), read_frame(HOP_OF_TAP[2], model.BASE),
                                    write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS)])
        if index == 22:
            status_request(case, start + 60)
            status_reads(case, start + 100)
        if index == 23:
            case.send(start + 100, [write_frame(RETURN, model.COMMIT, 0x03)])
        if index == 24:
            status_request(case, start + 100)
            status_reads(case, start + 180)
        start += LINE_CYCLES
    return case


def check_one_level():
    """R1: the config web at four grey levels, each with its own BASE, maps like one at a single level."""
    spread = model.run(case_config().stimulus())
    single = model.run(case_config((136, 136, 136, 136)).stimulus())
    if spread.map_words != single.map_words or spread.events != single.events:
        raise SystemExit("config: the map depends on the grey level")


def case_malformed():
    case = Case("malformed", 303)
    case.junk = True
    web = defect_web(case, (135, 137, 136, 134), 20, 22, noise=1.2, column_spread=1.0, hole=45, spot=-12, faint=-5)
    power_up(case)
    start = FIRST_LINE
    index = 0

    def put(words=model.WORDS, extra=0, gap=LINE_CYCLES):
        nonlocal start, index
        case.line(start, web.pixels(index), words=words, extra=extra)
        index += 1
        start += gap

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
    status_request(case, start - 250)
    status_reads(case, start - 150)
    return case


def case_events():
    case = Case("events", 404)
    levels = (121, 127, 116, 124)
    web = defect_web(case, levels, 21, 6, noise=1.2, hole=50, spot=-12, faint=-4)
    for index, offset in ((18, 2), (19, 5), (20, 8)):
        web.add([index], list(range(offset, model.COLUMNS, 9)), 70)
    power_up(case)
    start = FIRST_LINE
    configure(case, start + 80, bases=bases_for(levels), shifts=[1] * 4)
    starts = []
    for index in range(27):
        starts.append(start)
        case.line(start, web.pixels(index))
        start += LINE_CYCLES
    case.ready(starts[18], starts[22] + 300, 0)
    status_request(case, starts[21] + 277)
    status_reads(case, starts[21] + 330)
    pattern = case.rng.random(case.end) < 0.5
    case.ready(starts[22] + 300, starts[26] + 100, lambda cycle: int(pattern[cycle]))
    status_request(case, starts[25] + 150)
    status_reads(case, starts[25] + 240)
    return case


def full_window_prefix(case, levels, web, lines, front):
    """Power-up, per-tap settings on line 0, thresholds on line 3; returns the line starts."""
    power_up(case)
    start = FIRST_LINE
    configure(case, start + 80, bases=bases_for(levels), shifts=[1] * 4)
    starts = []
    for index in range(lines):
        starts.append(start)
        case.line(start, web.pixels(index))
        if index == 3:
            configure(case, start + 80, front=front)
        start += LINE_CYCLES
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
    configure(case, starts[18] + 60, front=thresholds(hole=(4, 6, 7), period=0))
    configure(case, starts[19] + 60, front=thresholds(hole=(3, 5, 7)))
    case.send(starts[19] + 170, [read_frame(FRONT, HOLE[0]), read_frame(FRONT, model.STATUS),
                                 read_frame(HOP_OF_TAP[0], model.BASE)])
    case.ready(starts[19], starts[20] + 40, 0)

    # reset in the first cycles of a line, with a frame in flight
    reset = starts[20] + 5
    case.send(reset - 12, [read_frame(HOP_OF_TAP[3], model.BASE)])
    case.low("rst_n", reset)
    start = reset + RESET_CYCLES
    case.line(start, web.pixels(21))
    start += LINE_CYCLES
    index = 22
    for line in range(19):
        case.line(start, web.pixels(index))
        if line == 0:
            case.send(start + 100, settings_reads())
        if line == 2:
            status_request(case, start + 60)
            status_reads(case, start + 140)
        index += 1
        start += LINE_CYCLES

    # reset with a line start on the first accepted edge
    reset = start - LINE_CYCLES + 280
    case.send(reset - 20, [read_frame(FRONT, model.PERIOD)])
    case.low("rst_n", reset)
    start = reset + RESET_CYCLES + 4
    case.line(start, web.pixels(index), words=200)
    for line in range(3):
        start += LINE_CYCLES
        index += 1
        case.line(start, web.pixels(index))
        if line == 0:
            case.send(start + 100, settings_reads())
    return case


def case_ring_reset():
    case = Case("ring_reset", 606)
    levels = (126, 119, 122, 130)
    web = defect_web(case, levels, 17, 60)
    first = thresholds(hole=(3, 5, 7), spot=(15, 25, 35), faint=(40, 60, 80), period=0)
    starts = full_window_prefix(case, levels, web, 21, first)
    configure(case, starts[17] + 60, front=thresholds(hole=(4, 6, 7)))
    configure(case, starts[18] + 60, front=thresholds(hole=(3, 5, 7)))
    case.send(starts[19] + 60, settings_reads())

    # ring reset alone in mid-line, with a frame in flight
    reset = starts[20] + 100
    case.send(reset - 12, [read_frame(HOP_OF_TAP[1], model.SHIFT)])
    case.low("ring_rst_n", reset)
    release = reset + RESET_CYCLES
    case.send(release + 6, [read_frame(HOP_OF_TAP[0], model.BASE), write_frame(HOP_OF_TAP[0], model.BASE, 0x42),
                            read_frame(FRONT, model.STATUS)])
    case.send(release + 60, settings_reads())
    start = starts[20] + LINE_CYCLES
    index = 21
    for line in range(20):
        case.line(start, web.pixels(index))
        if line == 0:
            case.send(start + 100, settings_reads() + [write_frame(FRONT, model.STATUS, 0x04),
                                                       read_frame(FRONT, model.STATUS)])
        if line == 3:
            status_request(case, start + 60)
            status_reads(case, start + 140)
        index += 1
        start += LINE_CYCLES
    return case


def case_both_resets():
    case = Case("both_resets", 707)
    levels = (123, 128, 117, 121)
    web = defect_web(case, levels, 17, 60)
    starts = full_window_prefix(case, levels, web, 22, thresholds(hole=(3, 5, 7), period=0))
    case.ready(starts[20], starts[21] + 40, 0)
    reset = starts[21] + 6
    case.send(reset - 10, [read_frame(FRONT, 0x02)])
    case.low("rst_n", reset)
    case.low("ring_rst_n", reset)
    start = reset + RESET_CYCLES + 40
    for line in range(4):
        case.line(start, web.pixels(22 + line))
        if line == 0:
            case.send(start + 100, settings_reads())
        if line == 2:
            status_request(case, start + 60)
            status_reads(case, start + 140)
        start += LINE_CYCLES
    return case


def case_restart():
    case = Case("restart", 808)
    levels = (120, 125, 119, 127)
    web = defect_web(case, levels, 16, 8, hole=70, spot=-16)
    for copy in range(8):
        web.add([19], [90 + 250 * copy], 80)
        web.add([20], [170 + 250 * copy], 80)
    starts = full_window_prefix(case, levels, web, 24, thresholds(hole=(3, 5, 7)))
    case.send(starts[19] + 120, [write_frame(RETURN, model.COMMIT, 0x03)])
    for index in (20, 21, 23):
        status_request(case, starts[index] + 60)
        status_reads(case, starts[index] + 140)
    return case


def case_sampling():
    case = Case("sampling", 909)
    levels = (117, 122, 128, 125)
    web = defect_web(case, levels, 47, 4)
    web.add([2, 3, 5, 6], list(range(300, 420)), 25)
    web.add([8, 9], list(range(1200, 1300)), -20)
    power_up(case)
    start = FIRST_LINE
    configure(case, start + 80, bases=bases_for(levels), shifts=[1] * 4, front=thresholds(period=2))
    for index in range(51):
        words = 120 if index == 5 else model.WORDS
        case.line(start, web.pixels(index), words=words)
        if index == 11:
            status_request(case, start + 60)
            status_reads(case, start + 140)
            case.send(start + 250, [read_frame(FRONT, model.PERIOD)])
        start += LINE_CYCLES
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
    start = FIRST_LINE
    rotation = 0

    def commit_thresholds(line_start):
        nonlocal rotation
        rotation += 1
        configure(case, line_start + 60, front=SCORE_THRESHOLDS[rotation % len(SCORE_THRESHOLDS)])

    # Low thresholds change every few lines, so that a score one step off changes the map.
    # First settings: the fill, 14 lines that end at every word offset in a group with 0 to 3 idle cycles
    # after them, then 18 lines that remove their samples.
    bases, shifts = (20, 60, 0, 96), (3, 2, 4, 1)
    web = SpreadWeb(case.rng, bases, shifts)
    configure(case, start + 80, bases=bases, shifts=shifts, front=SCORE_THRESHOLDS[0])
    endings = [(203, 0), (61, 0), (130, 1), (77, 2), (5, 0), (150, 3), (38, 2), (256, 0), (8, 1), (4, 0),
               (199, 2), (96, 0), (255, 1), (17, 3)]
    first_ending = 19
    for line in range(first_ending + len(endings) + 18):
        ending = line - first_ending
        if 0 <= ending < len(endings):
            words, idle = endings[ending]
            case.line(start, web.pixels(), words=words)
            start += words + idle
        else:
            case.line(start, web.pixels())
            if line % 3 == 2 and not -3 <= ending < len(endings) and ending < len(endings) + 15:
                commit_thresholds(start)
            start += LINE_CYCLES

    # Second settings with PERIOD 1: the fill over 30 lines, then 13 sampled lines with removals
    bases, shifts = (0, 30, 100, 8), (4, 3, 0, 2)
    web = SpreadWeb(case.rng, bases, shifts)
    configure(case, start - LINE_CYCLES + 60, bases=bases, shifts=shifts,
              front={**SCORE_THRESHOLDS[0], model.PERIOD: 1})
    for line in range(58):
        case.line(start, web.pixels())
        if line % 4 == 3:
            commit_thresholds(start)
        start += LINE_CYCLES
    status_request(case, start - LINE_CYCLES + 60)
    status_reads(case, start - LINE_CYCLES + 140)
    return case


SWEEP_KINDS = {
    "commit": range(-40, 100, 4),
    "ack": range(0, 26, 2),
    "status": range(-20, 64, 3),
}
DENSE_VARIANTS = [dict(base, ring_phase_ns=phase) for phase in np.arange(0.0, 40.2, 5.0)
                  for base in (VARIANTS[0], VARIANTS[1], VARIANTS[4], VARIANTS[5])]


def sweep_trial(case, kind, signal, offset, start):
    """One reset pulse against a handshake of the line at `start`, checked on the line after it.

    A core reset is placed just before the line start, away from map words, since the cycle in which an
    asynchronous reset removes map_valid is not fixed. A ring reset is placed in mid-line, away from line starts.
    """
    if kind == "ack":
        case.send(start - 115, [write_frame(FRONT, model.PERIOD, 3), write_frame(RETURN, model.COMMIT, 0x01)])
        case.low(signal, start + offset)
    else:
        pulse = start + 40 + offset if signal == "ring_rst_n" else start - 20
        if kind == "commit":
            case.send(pulse - offset, [write_frame(FRONT, model.PERIOD, 3), write_frame(RETURN, model.COMMIT, 0x01)])
        else:
            status_request(case, pulse - offset)
        case.low(signal, pulse)
    check = start + LINE_CYCLES
    case.send(check + 50, [read_frame(FRONT, model.PERIOD), read_frame(FRONT, model.STATUS),
                           read_frame(FRONT, LINES_LOW)])
    status_request(case, check + 100)
    case.send(check + 150, [read_frame(FRONT, WINDOW), read_frame(FRONT, LINES_LOW)])


def sweep_case(trials, name="reset_sweep"):
    case = Case(name, 1010)
    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
    power_up(case)
    start = FIRST_LINE
    lines = 4 + 2 * len(trials)
    starts = [start + LINE_CYCLES * index for index in range(lines)]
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


# Offsets found by --search-sweep. A core reset stays 4 cycles ahead of the first map word of the line.
SWEEP_TRIALS = {
    ("commit", "ring_rst_n"): (12, 16, 20, 24, 28, 32, 72, 80, 88),
    ("commit", "rst_n"): (12, 16, 20, 24, 28, 32, 72, 80, 88),
    ("ack", "ring_rst_n"): (0, 2, 4, 6, 8, 10, 12, 14),
    ("ack", "rst_n"): (0, 2, 4, 6, 8, 10, 12),
    ("status", "ring_rst_n"): (-5, 1, 7, 13, 19, 25, 31, 58),
    ("status", "rst_n"): (-5, 1, 7, 13, 19, 25, 31, 58),
}


def search_sweep():
    """Offsets of each kind and reset whose outcome is the same under every dense timing variant."""
    for kind, offsets in SWEEP_KINDS.items():
        for signal in ("ring_rst_n", "rst_n"):
            print(kind, signal, [offset for offset in offsets if deterministic((kind, signal, offset))], flush=True)


def case_reset_sweep():
    trials = [(kind, signal, offset) for (kind, signal), offsets in SWEEP_TRIALS.items() for offset in offsets]
    return sweep_case(trials)


# A commit that raises HOLE_TH1 from 3 to 6 applies at the start of line 17. Lines 0 to 15 fill the window, so
# line 16 is the first scored line. Grey 155 scores 5 and grey 159 scores 6 on a window of grey 136.
THRESHOLD_LEVEL = 136
THRESHOLD_LINE = 17
THRESHOLD_MARKS = {16: {17: 155}, 17: {84: 155, 166: 159}, 18: {99: 155}}


def threshold_commit_starts():
    starts = [FIRST_LINE + 260 * line for line in range(THRESHOLD_LINE)]
    return starts + [starts[-1] + 200, starts[-1] + 264, starts[-1] + 328]


def case_threshold_commit():
    case = Case("threshold_commit", 1212)
    starts = threshold_commit_starts()
    power_up(case)
    configure(case, starts[0] + 80, front=thresholds(hole=(3, 6, 7)))
    for line, start in enumerate(starts):
        pixels = np.full(model.COLUMNS, THRESHOLD_LEVEL, dtype=np.uint8)
        for column, value in THRESHOLD_MARKS.get(line, {}).items():
            pixels[column] = value
        case.line(start, pixels, words=model.WORDS if line < 16 else 32)

    # The new threshold waits in the shadow, and only the commit is timed against line 16.
    case.send(starts[15] + 100, [write_frame(FRONT, HOLE[0], 6), read_frame(FRONT, HOLE[0])])
    case.send(starts[16] + 30, [write_frame(RETURN, model.COMMIT, 0x01)])
    case.send(starts[17] + 100, [read_frame(FRONT, HOLE[0]), read_frame(FRONT, model.STATUS),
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
        cycle = starts[line + 1] + column // 8 + 17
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
FLAT_PITCH = 260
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


def flat_prefix(case, runs, lines, front, pitch=FLAT_PITCH):
    """Power-up, settings committed on line 0 and the lines of a flat web; returns the line starts."""
    power_up(case)
    starts = [FIRST_LINE + pitch * line for line in range(lines)]
    configure(case, starts[0] + 80, front={**NO_CLUSTERS, **front})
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
    return case.send(cycle + 80, [read_frame(FRONT, a) for a in LOST + FILTERED] + [read_frame(FRONT, model.STATUS)])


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
    for line, value in ((2, 1), (26, 0), (32, 1)):
        ev_min_commit_frames(case, FIRST_LINE + LINE_CYCLES * line + 60, value)
    counter_reads(case, FIRST_LINE + LINE_CYCLES * 40 + 120)
    return case


def check_ev_min_off(case, files, outcome):
    workload = case_workload()
    reference = expected_files(workload, model.run(workload.stimulus()))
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
            ev_min_commit_frames(case, starts[line - 1] + 60, value)
    case.send(starts[21] + 60, [write_frame(FRONT, model.EV_MIN, 0xF7), read_frame(FRONT, model.EV_MIN),
                                write_frame(FRONT, model.EV_MIN, 0x0F)])
    counter_reads(case, starts[23] + 320)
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
    ev_min_commit_frames(case, starts[17] + 60, 2)
    ev_min_commit_frames(case, starts[19] + 60, 5)

    # ring reset alone in mid-line 21: the default commit, with a window restart, applies at line 22
    reset = starts[21] + 100
    case.low("ring_rst_n", reset)
    case.send(reset + RESET_CYCLES + 60, [read_frame(FRONT, model.EV_MIN), read_frame(FRONT, model.STATUS)])
    counter_reads(case, starts[22] + 320)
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
    case.ready(starts[19] + 200, case.end, 1)
    counter_reads(case, starts[19] + 320)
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
SATURATE_PITCH = 257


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
    configure(case, FIRST_LINE + 80, front={**NO_CLUSTERS, model.EV_MIN: 2})
    start = FIRST_LINE
    for line in range(16 + SATURATE_LINES + 1):
        case.line(start, runs.pixels(line))
        if line == 14:
            configure(case, start + 60, front=thresholds(period=255))
        if line - 16 in SATURATE_SNAPSHOTS:
            status_request(case, start + SATURATE_PITCH + 30)
        if line - 17 in SATURATE_SNAPSHOTS:
            case.send(start + 60, [read_frame(FRONT, a) for a in FILTERED + LOST])
        pitch = SATURATE_PITCH + (100 if line - 16 in SATURATE_SNAPSHOTS else 0)
        start += FLAT_PITCH if line < 16 else pitch
    done = counter_reads(case, start + 40)

    # core reset; the default commit applies at the next line start, and a new snapshot reads 0
    reset = done + 100
    case.low("rst_n", reset)
    start = reset + RESET_CYCLES + 20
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
}

# Checks that refuse to write a case unless the model's outcome shows what the case is for
CHECKS = {
    "ev_min_off": check_ev_min_off,
    "ev_min_edges": check_ev_min_edges,
    "ev_min_commit": check_ev_min_commit,
    "ev_min_full": check_ev_min_full,
    "filtered_saturate": check_filtered_saturate,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search-sweep", action="store_true", help="list the deterministic sweep offsets")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk")
    parser.add_argument("--dense", action="store_true", help="also sweep the ring clock phase")
    arguments = parser.parse_args()
    if arguments.search_sweep:
        search_sweep()
        return 0
    names = arguments.names or list(CASES)
    mismatch = False
    for name in names:
        case = CASES[name]()
        files, outcome = evaluate(case, VARIANTS + DENSE_VARIANTS if arguments.dense else VARIANTS)
        if name == "threshold_commit":
            check_threshold_commit(outcome)
        if name in CHECKS:
            CHECKS[name](case, files, outcome)
        folder = HERE / name
        folder.mkdir(exist_ok=True)
        for file_name, lines in files.items():
            text = "".join(line + "\n" for line in lines)
            path = folder / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print(f"{name}/{file_name} differs from the model")
                    mismatch = True
            else:
                path.write_text(text)
        if name == "config":
            check_one_level()
        summary = (f"{name}: {case.end} cycles, {len(outcome.lines)} lines, {len(outcome.map_words)} map words, "
                   f"{len(outcome.events)} events, {outcome.lost_events} lost, {outcome.filtered_events} filtered, "
                   f"{len(case.frames)} ring frames")
        print(summary)
    return 1 if mismatch else 0


if __name__ == "__main__":
    sys.exit(main())
