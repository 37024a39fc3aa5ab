"""Reference model of ostia_ddp at the map, event and ring ports."""

from __future__ import annotations

import collections
import dataclasses
import math

import numpy as np

COLUMNS = 2048
WORDS = 256
TAPS = 4
BINS = 16
WINDOW = 16
FIFO_DEPTH = 16
MAP_DELAY = 16
DRAIN = 1000
RING_NODES = 6
GROUP_COLUMNS = 64

TAP_OF_HOP = {1: 0, 2: 2, 3: 3, 4: 1}

PERIOD = 0x01
EV_MIN = 0x0B
STATUS = 0x10
SNAPSHOT_FIRST = 0x11
SNAPSHOT_LAST = 0x19
BASE = 0x00
SHIFT = 0x01
COMMIT = 0x00

# address: (mask, default)
FRONT_SETTINGS = {
    0x01: (0xFF, 0),
    0x02: (0x07, 5),
    0x03: (0x07, 6),
    0x04: (0x07, 7),
    0x05: (0x3F, 20),
    0x06: (0x3F, 30),
    0x07: (0x3F, 40),
    0x08: (0xFF, 60),
    0x09: (0xFF, 90),
    0x0A: (0xFF, 120),
    EV_MIN: (0x0F, 0),
}
TAP_DEFAULTS = {BASE: 0, SHIFT: 4}

# Commit handshake: the classifier acknowledges 15 clk cycles after the line start edge that applies a commit,
# and COMMIT_PENDING clears at a ring_clk edge between these bounds after that line start edge.
COMMIT_ACK_CYCLES = 15
PENDING_CLK_LOW, PENDING_RING_LOW = 17, 4
PENDING_CLK_HIGH, PENDING_RING_HIGH = 19, 8

CODE_HOLE = 0b0100
CODE_SPOT = 0b1000
CODE_FAINT = 0b1100


def pending_bounds(clk_ns, ring_ns):
    """Earliest and latest clearing of COMMIT_PENDING, in ns after the line start edge that applies the commit."""
    return (PENDING_CLK_LOW * clk_ns + PENDING_RING_LOW * ring_ns,
            PENDING_CLK_HIGH * clk_ns + PENDING_RING_HIGH * ring_ns)


def picoseconds(ns):
    return int(round(ns * 1000))


class ModelError(Exception):
    """The stimulus reaches a case that the specification leaves open."""


class UnknownStateError(ModelError):
    """Undefined memory contents would reach an output."""


# Settings


@dataclasses.dataclass(frozen=True)
class Settings:
    period: int = 0
    hole: tuple = (5, 6, 7)
    spot: tuple = (20, 30, 40)
    faint: tuple = (60, 90, 120)
    base: tuple = (0, 0, 0, 0)
    shift: tuple = (4, 4, 4, 4)
    ev_min: int = 0

    @staticmethod
    def from_shadows(front, taps):
        return Settings(
            period=front[0x01],
            hole=(front[0x02], front[0x03], front[0x04]),
            spot=(front[0x05], front[0x06], front[0x07]),
            faint=(front[0x08], front[0x09], front[0x0A]),
            base=tuple(taps[t][BASE] for t in range(TAPS)),
            shift=tuple(taps[t][SHIFT] for t in range(TAPS)),
            ev_min=front[EV_MIN],
        )


# Partition arithmetic


def column_tap(columns):
    return (np.asarray(columns) % 8) // 2


def bin_index(pixel, base, shift):
    pixel = np.asarray(pixel, dtype=np.int64)
    return np.minimum(15, np.maximum(0, pixel - base) >> shift)


def quartiles(counts, base, shift):
    """Q(4), Q(8), Q(12) in 1/16 grey level for each row of 16 bin counts."""
    counts = np.atleast_2d(np.asarray(counts, dtype=np.int64))
    base = np.broadcast_to(np.asarray(base, dtype=np.int64), counts.shape[:1])
    shift = np.broadcast_to(np.asarray(shift, dtype=np.int64), counts.shape[:1])
    rows = np.arange(counts.shape[0])
    cumulative = np.cumsum(counts, axis=1)
    result = []
    for rank in (4, 8, 12):
        if not np.all(cumulative[:, -1] >= rank):
            raise ModelError("rank search on a window of fewer than 12 samples")
        bin_found = np.argmax(cumulative >= rank, axis=1)
        in_bin = counts[rows, bin_found]
        below = cumulative[rows, bin_found] - in_bin
        fraction = (16 * (rank - below)) // in_bin
        result.append(16 * base + ((16 * bin_found + fraction) << shift))
    return tuple(result)


def score(pixel, q4, q8, q12):
    deviation = 16 * np.asarray(pixel, dtype=np.int64) - q8
    spread = q12 - q4
    if np.any(spread < 1):
        raise ModelError("interquartile range below 1 on a full window")
    steps = np.zeros_like(deviation)
    for k in range(1, 8):
        steps += (4 * np.abs(deviation) >= (2 * k - 1) * spread).astype(np.int64)
    return np.sign(deviation) * steps


# Kernel, classification, events


def kernel_sums(above, centre, below):
    """P, S3 and S27 of one map line from its three score rows."""
    centre = np.asarray(centre, dtype=np.int64)
    column_sum = np.asarray(above, dtype=np.int64) + centre + np.asarray(below, dtype=np.int64)
    padded = np.concatenate([np.zeros(4, np.int64), column_sum, np.zeros(4, np.int64)])
    prefix = np.concatenate([[0], np.cumsum(padded)])
    index = np.arange(len(centre))
    sum3 = prefix[index + 6] - prefix[index + 3]
    sum27 = prefix[index + 9] - prefix[index]
    return centre.copy(), sum3, sum27


def severity(values, thresholds):
    level = np.zeros(len(values), dtype=np.int64)
    for threshold in thresholds:
        if threshold:
            level += (values >= threshold).astype(np.int64)
    return level


def classify(point, sum3, sum27, settings):
    hole = severity(point, settings.hole)
    spot = severity(-sum3, settings.spot)
    faint = severity(np.abs(sum27), settings.faint)
    code = np.where(faint > 0, CODE_FAINT | faint, 0)
    code = np.where(spot > 0, CODE_SPOT | spot, code)
    code = np.where(hole > 0, CODE_HOLE | hole, code)
    return code


def pack_map_word(codes, word):
    value = 0
    for p in range(8):
        value |= int(codes[8 * word + p]) << (4 * p)
    return value


@dataclasses.dataclass
class Event:
    first: int
    last: int
    classes: int
    severity: int
    count: int
    peak: int
    close_column: int | None = None  # None: closed by the end of the map line

    def pack(self, line):
        return ((line & 0xFFFF) << 48 | self.first << 37 | self.last << 26 | self.classes << 23
                | self.severity << 21 | self.count << 9 | (self.peak & 0x1FF))


def merge_events(codes, sum27, columns):
    """Events of one map line whose first `columns` columns were produced."""
    events = []
    current = None
    for column in np.nonzero(np.asarray(codes[:columns]))[0]:
        column = int(column)
        code = int(codes[column])
        value = int(sum27[column])
        if current is not None and column - current.last <= 8:
            current.last = column
            current.count += 1
        else:
            if current is not None:
                current.close_column = current.last + 8
                events.append(current)
            current = Event(column, column, 0, 0, 1, value)
        current.classes |= 1 << ((code >> 2) - 1)
        current.severity = max(current.severity, code & 3)
        if abs(value) > abs(current.peak):
            current.peak = value
    if current is not None:
        if current.last + 8 < columns:
            current.close_column = current.last + 8
        events.append(current)
    return events


# Stimulus and results


@dataclasses.dataclass
class Frame:
    cycle: int
    header: int
    address: int
    data: int


@dataclasses.dataclass
class FrameResult:
    header: int
    address: int
    data: int
    void: bool
    lost: bool
    start_edge: int | None = None


@dataclasses.dataclass
class Stimulus:
    pix_data: list
    rst_n: list
    ring_rst_n: list
    ev_ready: list
    pix_valid: list
    pix_sol: list
    frames: list


@dataclasses.dataclass
class Timing:
    """Timing that the specification leaves free; the cases must not depend on it."""
    clk_ns: float = 8.0
    ring_ns: float = 40.0
    ring_phase_ns: float = 24.721
    stim_delay_ns: float = 1.0
    frame_lag: int = 0
    core_sync: int = 2
    ring_sync: int = 2
    snapshot_delay: int = 0
    event_delay: int = 1
    core_accept: int = 5
    ring_accept: int = 3
    # A ring reset less than two clk periods after the ring side has left the reset before it, or after the core
    # has left that reset where the core leaves later: "reset" gives it a default commit of its own, "release"
    # counts it as part of the reset before.
    default_commit: str = "reset"
    commit_clear: str = "handshake"  # or "early", "late": the ends of the specified bound


@dataclasses.dataclass
class Line:
    number: int
    start: int
    epoch: int
    ctrl: dict
    settings: Settings
    words: list = dataclasses.field(default_factory=list)
    short: bool = False
    long: bool = False
    closed: bool = False
    next_start: int | None = None
    kill: int | None = None
    scores: np.ndarray | None = None
    produced: int = 0


@dataclasses.dataclass
class Snapshot:
    edge: int
    lines: int = 0
    malformed: int = 0
    lost: int = 0
    window: int = 0
    filtered: int = 0


@dataclasses.dataclass
class Outcome:
    map_words: list
    events: list
    frames: list
    lines: list
    snapshots: list
    lost_events: int
    cycles: int
    filtered_events: int = 0
    pending_clears: list = dataclasses.field(default_factory=list)  # (line start, clearing edge) in ps


class _Timeline:
    def __init__(self):
        self.edges = [0]
        self.values = [0]

    def set(self, edge, value):
        if self.edges[-1] == edge:
            self.values[-1] = value
        else:
            self.edges.append(edge)
            self.values.append(value)

    def before(self, edge):
        index = np.searchsorted(self.edges, edge, side="left") - 1
        return self.values[max(index, 0)]


# Ring side


class _RingSide:
    def __init__(self):
        self.reset()

    def reset(self):
        self.front = {address: default for address, (mask, default) in FRONT_SETTINGS.items()}
        self.taps = [dict(TAP_DEFAULTS) for _ in range(TAPS)]
        self.snap_ready = 0
        self.pending = 1
        self.write_dropped = 0
        self.base_shift_written = 0
        self.request_id = None
        self.snapshot = None
        self.first_ack = None


class _Simulation:
    def __init__(self, stimulus, timing, word_cycles=1):
        if word_cycles not in (1, 2):
            raise ValueError(f"word_cycles {word_cycles}")
        self.timing = timing
        self.word_cycles = word_cycles
        # The wait for word k+1 grows with the word spacing.
        self.map_delay = MAP_DELAY + word_cycles - 1
        self.cycles = len(stimulus.pix_valid) + DRAIN
        self.pix = list(stimulus.pix_data) + [0] * DRAIN
        self.rst_n = self.held(stimulus.rst_n)
        self.ring_rst_n = self.held(stimulus.ring_rst_n)
        self.ev_ready = self.held(stimulus.ev_ready)
        self.valid = list(stimulus.pix_valid) + [0] * DRAIN
        self.sol = list(stimulus.pix_sol) + [0] * DRAIN
        self.frames = list(stimulus.frames)
        self.combined = [a & b for a, b in zip(self.rst_n, self.ring_rst_n)]
        # Times are whole picoseconds, as in the bench, so that coinciding edges compare exactly.
        self.clk_ps = picoseconds(timing.clk_ns)
        self.ring_ps = picoseconds(timing.ring_ns)
        self.phase_ps = picoseconds(timing.ring_phase_ns)
        self.stim_delay_ps = picoseconds(timing.stim_delay_ns)

    @staticmethod
    def held(values):
        return list(values) + [values[-1]] * DRAIN

    # Clock arithmetic

    def clk_time(self, edge):
        return edge * self.clk_ps

    def ring_time(self, edge):
        return self.phase_ps + edge * self.ring_ps

    def first_clk_edge_after(self, time):
        return time // self.clk_ps + 1

    def first_ring_edge_after(self, time):
        return max(0, (time - self.phase_ps) // self.ring_ps + 1)

    def last_ring_edge_at(self, time):
        return (time - self.phase_ps) // self.ring_ps

    def line_at(self, time):
        return (time - self.stim_delay_ps) // self.clk_ps

    def signal(self, values, line):
        if line < 0:
            return 0
        return values[min(line, len(values) - 1)]

    # Reset views

    def prepare_core_activity(self):
        self.active = [False] * (self.cycles + 2)
        run = 0
        for edge in range(1, self.cycles + 2):
            run = run + 1 if self.signal(self.rst_n, edge - 1) else 0
            self.active[edge] = run >= self.timing.core_accept
        # The core leaves reset on the edge before the first one on which it takes a word.
        self.core_releases = [self.clk_time(edge - 1) for edge in range(2, self.cycles + 2)
                              if self.active[edge] and not self.active[edge - 1]]

    def core_active(self, edge):
        return self.active[edge]

    def core_release_after(self, time):
        """Time of the core's release in the five clk periods after `time`, that of the reset which the ring side
        left at `time`, or `time` where the core left that reset earlier."""
        later = [release for release in self.core_releases if time < release <= time + 5 * self.clk_ps]
        return later[0] if later else time

    def core_sees_ring_reset(self, edge):
        return not self.signal(self.ring_rst_n, edge - self.timing.core_sync)

    def prepare_ring_activity(self):
        count = self.first_ring_edge_after(self.clk_time(self.cycles)) + 1
        self.ring_edges = count
        self.ring_active = [False] * count
        self.ring_falls = [-math.inf] + [self.clk_time(line) + self.stim_delay_ps
                                         for line in range(1, len(self.combined))
                                         if self.combined[line - 1] and not self.combined[line]]
        if self.timing.default_commit not in ("reset", "release"):
            raise ValueError(f"default_commit {self.timing.default_commit}")
        run = 0
        for n in range(count):
            low_from = self.line_at(self.ring_time(n - 1)) if n else -1
            low_to = self.line_at(self.ring_time(n))
            if not self.signal(self.combined, low_to):
                run = 0
            elif any(not self.signal(self.combined, line) for line in range(low_from, low_to)):
                run = 1
            else:
                run += 1
            self.ring_active[n] = run >= self.timing.ring_accept

    def ring_is_active(self, edge):
        if edge < 0 or edge >= self.ring_edges:
            return False
        return self.ring_active[edge]

    # Bench frame schedule and fate

    def schedule_frames(self):
        self.frame_start = []
        self.frame_fate = []
        earliest = 0
        for frame in self.frames:
            start = self.first_ring_edge_after(self.clk_time(frame.cycle) - 1)
            start = max(start + self.timing.frame_lag, earliest)
            self.frame_start.append(start)
            earliest = start + 3
            self.frame_fate.append(self.frame_fate_of(start))

    def frame_fate_of(self, start):
        active = [self.ring_is_active(start + k) for k in range(1, 10)]
        if all(active):
            return ("intact", None)
        accepted = active[0:3]
        if not any(accepted):
            return ("lost", start + 1)
        if accepted[0]:
            for k in range(1, 7):
                if not active[k]:
                    later = [self.ring_is_active(start + j) for j in range(k + 1, 4)]
                    if not any(later):
                        return ("lost", start + 1 + k)
                    break
        cycle = self.ring_time(start) // self.clk_ps
        raise ModelError(f"ring frame starting near cycle {cycle} is cut by a reset part-way")

    # Main loop

    def run(self):
        self.prepare_core_activity()
        self.prepare_ring_activity()
        self.schedule_frames()

        self.ring = _RingSide()
        self.ring_was_active = False
        self.ring_started = -math.inf
        # ring-side resets as the core counts them
        self.generation = 0
        self.started_generation = 0
        self.ring_deferred_acks = []
        self.pending_clears = []
        self.to_core = collections.defaultdict(list)
        self.to_ring = collections.defaultdict(list)
        self.request_counter = 0
        self.snapshots = {}

        self.node_actions = collections.defaultdict(list)
        self.void_checks = collections.defaultdict(list)
        self.dropped = set()
        self.results = []
        for index, frame in enumerate(self.frames):
            start = self.frame_start[index]
            fate, kill = self.frame_fate[index]
            result = FrameResult(((frame.header & 0xF8) | ((frame.header - RING_NODES) & 7)),
                                 frame.address, frame.data, bool(frame.header & 0x40), fate == "lost", start)
            self.results.append(result)
            if self.ring_is_active(start + 1) and (kill is None or kill > start + 1):
                self.void_checks[start + 1].append(index)
            for node in range(RING_NODES):
                edge = start + 3 + node
                if kill is None or edge < kill:
                    self.node_actions[edge].append((node, index))

        self.core_reset_state()
        self.epoch = 0
        self.epoch_kill = {}
        self.lines = []
        self.lines_timeline = _Timeline()
        self.malformed_timeline = _Timeline()
        self.fill_timeline = _Timeline()

        ring_edge = 0
        core_was_active = False
        for edge in range(1, self.cycles + 1):
            while ring_edge < self.ring_edges and self.ring_time(ring_edge) < self.clk_time(edge):
                self.ring_step(ring_edge)
                ring_edge += 1
            active = self.core_active(edge)
            if not active:
                if core_was_active:
                    self.core_kill(edge)
                core_was_active = False
                continue
            if not core_was_active:
                self.core_leave_reset(edge)
            core_was_active = True
            self.core_step(edge)
        while ring_edge < self.ring_edges:
            self.ring_step(ring_edge)
            ring_edge += 1

        for index, result in enumerate(self.results):
            if not result.lost and self.frame_start[index] + 9 > self.ring_edges:
                raise ModelError("ring frame does not return before the end of the run")

        self.finish_lines()
        map_words, pushes = self.process_lines()
        events, lost, filtered = self.event_fifo(pushes)
        snapshots = self.resolve_snapshots()
        return Outcome(map_words, events, self.results, self.lines, snapshots, lost, self.cycles, filtered,
                       self.pending_clears)

    # Core side

    def core_reset_state(self):
        self.settings = Settings()
        self.fill = 0
        self.phase = 0
        self.line_number = 0
        self.open_line = None
        self.previous_line = None
        self.last_word_edge = None
        self.commit_seen = None
        self.default_seen = None
        self.reset_default = False
        self.covered = None
        self.switch_end = -1
        self.lines_started = 0
        self.malformed = 0
        self.pending_snapshots = collections.defaultdict(list)

    def core_kill(self, edge):
        self.epoch_kill[self.epoch] = edge - 1
        self.epoch += 1
        self.core_reset_state()
        self.lines_timeline.set(edge, 0)
        self.malformed_timeline.set(edge, 0)
        self.fill_timeline.set(edge, 0)

    def core_leave_reset(self, edge):
        # The first line start after a core reset applies the defaults without waiting for a request. It stands
        # for the default commit of the ring side's own reset, which is still in reset here, so the request of
        # that reset adds no second application.
        self.reset_default = True
        self.covered = self.generation
        release = self.clk_time(edge - 1)
        if release - 5 * self.clk_ps <= self.ring_started <= release:
            # The ring side left this reset before the core did, and a ring reset since then is one that the core
            # may see (or not, by the default_commit variant).
            self.covered = self.started_generation

    def core_step(self, edge):
        # A ring reset withdraws the request that the core sees, a default commit's included.
        if self.core_sees_ring_reset(edge):
            self.commit_seen = None
            self.default_seen = None
            self.pending_snapshots.clear()
        for kind, payload in self.to_core.pop(edge, []):
            if self.core_sees_ring_reset(edge):
                continue
            if kind == "commit":
                self.commit_seen = (edge, payload)
            elif kind == "status":
                self.pending_snapshots[edge + 1 + self.timing.snapshot_delay].append(payload)
            elif kind == "release" and payload != self.covered:
                self.default_seen = (edge, payload)

        for request in self.pending_snapshots.pop(edge, []):
            self.snapshots[request] = Snapshot(edge)
            self.launch_to_ring(edge, "snapshot", request)

        line = edge - 1
        if self.word_cycles == 1:
            self.frame_full_rate(edge, self.valid[line], self.sol[line], self.pix[line])
        else:
            self.frame_half_rate(edge, self.valid[line], self.sol[line], self.pix[line])

    def frame_full_rate(self, edge, valid, sol, data):
        current = self.open_line
        if valid and sol:
            if current is not None and not current.closed and len(current.words) < WORDS:
                self.end_short(current, edge)
            self.start_line(edge)
            self.open_line.words.append(data)
        elif valid:
            if current is not None and not current.closed:
                if len(current.words) < WORDS:
                    current.words.append(data)
                elif not current.long:
                    self.mark_long(current, edge)
        elif current is not None and not current.closed and len(current.words) < WORDS:
            self.end_short(current, edge)

    def frame_half_rate(self, edge, valid, sol, data):
        current = self.open_line
        is_open = current is not None and not current.closed
        open_short = is_open and len(current.words) < WORDS
        after = None if self.last_word_edge is None else edge - self.last_word_edge
        if not valid:
            if open_short and after == 2:
                self.end_short(current, edge)
            return

        # A word one cycle after an accepted word is not taken. A line start there is lost and counted; any other
        # word ends the open line, short or long.
        if after == 1:
            if sol:
                self.count_malformed(edge)
            elif open_short:
                self.end_short(current, edge)
            elif is_open and not current.long:
                self.mark_long(current, edge)
            return

        if sol:
            if open_short:
                self.end_short(current, edge)
            self.start_line(edge)
            self.open_line.words.append(data)
            self.last_word_edge = edge
        elif open_short:
            # a gap would have closed the line, so this word comes two cycles after the last
            current.words.append(data)
            self.last_word_edge = edge
        elif is_open and not current.long:
            self.mark_long(current, edge)

    def mark_long(self, line, edge):
        line.long = True
        self.count_malformed(edge)

    def end_short(self, line, edge):
        line.short = True
        line.closed = True
        self.count_malformed(edge)

    def count_malformed(self, edge):
        self.malformed = min(0xFFFF, self.malformed + 1)
        self.malformed_timeline.set(edge, self.malformed)

    def start_line(self, edge):
        # A request seen while the core switches to the set it has taken waits for the first line start on the
        # switching edge, the COMMIT_ACK_CYCLES-th edge after the line start edge of that set, or after it. Line 0
        # after a core reset serves a default commit whose request it has seen, or else the one it stands for.
        apply = None
        default = self.default_seen is not None and self.default_seen[0] < edge
        if self.reset_default:
            served = self.default_seen[1] if default else self.covered
            apply = ("default", Settings(), True, served)
            self.reset_default = False
        elif edge < self.switch_end:
            pass
        elif default:
            apply = ("default", Settings(), True, self.default_seen[1])
        elif self.commit_seen is not None and self.commit_seen[0] < edge:
            settings, restart, served = self.commit_seen[1]
            apply = ("commit", settings, restart, served)
        if apply:
            self.commit_seen = None
            if default:
                self.default_seen = None
            self.switch_end = edge + COMMIT_ACK_CYCLES

        restart = bool(apply and apply[2])
        previous = self.previous_line
        if previous is not None and previous.ctrl["sample"] and previous.short:
            if not previous.ctrl["full"] or len(previous.words) < 4:
                restart = True
        if restart:
            self.fill = 0
        if apply:
            self.phase = 0
            self.settings = apply[1]
        sample = self.phase == 0
        first = sample and self.fill == 0
        full = self.fill == WINDOW
        self.phase = 0 if self.phase >= self.settings.period else self.phase + 1
        if sample:
            self.fill = min(WINDOW, self.fill + 1)

        ctrl = {"apply": bool(apply), "full": full, "first": first, "sample": sample,
                "restart": restart}
        line = Line(self.line_number, edge, self.epoch, ctrl, self.settings)
        if self.open_line is not None:
            self.open_line.closed = True
            self.open_line.next_start = edge
        self.lines.append(line)
        self.open_line = line
        self.previous_line = line
        self.line_number += 1
        self.lines_started = (self.lines_started + 1) & 0xFFFF
        self.lines_timeline.set(edge, self.lines_started)
        self.fill_timeline.set(edge, self.fill)
        if apply:
            self.launch_acknowledge(edge, apply[3])

    def launch_acknowledge(self, edge, served):
        """Commit handshake from the line start edge that applies a commit until COMMIT_PENDING clears. The ring
        side takes it only if no ring reset has fallen since the request it serves (`served`, a generation)."""
        line_time = self.clk_time(edge)
        mode = self.timing.commit_clear
        if mode == "handshake":
            self.launch_to_ring(edge + COMMIT_ACK_CYCLES, "ack", (line_time, served))
            return
        low, high = (picoseconds(bound) for bound in pending_bounds(self.clk_ps / 1000, self.ring_ps / 1000))
        if mode == "early":
            clear = self.first_ring_edge_after(line_time + low - 1)
        elif mode == "late":
            clear = self.last_ring_edge_at(line_time + high)
        else:
            raise ValueError(f"commit_clear {mode}")
        self.to_ring[clear].append(("clear", (line_time, served)))

    def launch_to_ring(self, edge, kind, payload):
        first = self.first_ring_edge_after(self.clk_time(edge))
        self.to_ring[first + self.timing.ring_sync - 1].append((kind, payload))

    def launch_to_core(self, ring_edge, kind, payload):
        first = self.first_clk_edge_after(self.ring_time(ring_edge))
        self.to_core[first + self.timing.core_sync - 1].append((kind, payload))

    # Ring side steps

    def ring_step(self, edge):
        ring = self.ring
        active = self.ring_is_active(edge)
        if not active:
            if self.ring_was_active or edge == 0:
                ring.reset()
                # A reset that falls soon after the ring side has left the reset before it, or after the core has
                # left that reset where the core leaves later, may go unseen by the core, and it then counts as
                # part of that reset.
                fall = max(fall for fall in self.ring_falls if fall <= self.ring_time(edge))
                left = self.core_release_after(self.ring_started)
                soon = self.ring_started <= fall < left + 2 * self.clk_ps
                if not (soon and self.timing.default_commit == "release"):
                    self.generation += 1
            self.ring_was_active = False
            for kind, payload in self.to_ring.pop(edge, []):
                if kind in ("ack", "clear"):
                    self.ring_deferred_acks.append(payload)
            return
        if not self.ring_was_active:
            # The default commit is requested on the edge after the first that takes a byte, and the core
            # acknowledges a commit no earlier than one edge after it sees that request.
            self.ring_was_active = True
            self.ring_started = self.ring_time(edge)
            self.started_generation = self.generation
            request = edge + 1
            self.launch_to_core(request, "release", self.generation)
            seen = self.first_clk_edge_after(self.ring_time(request)) + self.timing.core_sync - 1
            ring.first_ack = self.first_ring_edge_after(self.clk_time(seen + 1)) + self.timing.ring_sync - 1
            for payload in self.ring_deferred_acks:
                self.to_ring[ring.first_ack].append(("ack", payload))
            self.ring_deferred_acks = []

        for index in self.void_checks.pop(edge, []):
            frame = self.frames[index]
            write = frame.header & 0x80
            void = frame.header & 0x40
            if write and not void and ring.pending:
                # The front node's own header has left before its address is known, so it keeps V clear.
                if frame.header & 7 == 0:
                    if frame.address != STATUS:
                        self.dropped.add(index)
                    continue
                self.results[index].header |= 0x40
                self.results[index].void = True
                ring.write_dropped = 1

        for node, index in sorted(self.node_actions.pop(edge, []), reverse=True):
            self.node_act(edge, node, index)

        for kind, payload in self.to_ring.pop(edge, []):
            # An acknowledge of a request made before the latest ring reset finds the handshake abandoned.
            if kind in ("ack", "clear") and payload[1] != self.generation:
                continue
            if kind in ("ack", "clear") and edge < ring.first_ack:
                self.to_ring[ring.first_ack].append(("ack", payload))
            elif kind == "ack":
                # The request drops on the next edge, the core's acknowledge follows it, and the lock clears on
                # the edge after the ring side has seen the acknowledge drop.
                request_seen = self.first_clk_edge_after(self.ring_time(edge + 1)) + self.timing.core_sync - 1
                ack_seen = (self.first_ring_edge_after(self.clk_time(request_seen + 1))
                            + self.timing.ring_sync - 1)
                self.to_ring[ack_seen + 1].append(("clear", payload))
            elif kind == "clear":
                ring.pending = 0
                self.pending_clears.append((payload[0], self.ring_time(edge)))
            elif kind == "snapshot":
                if payload == ring.request_id:
                    ring.snap_ready = 1
                    ring.snapshot = payload

    def node_act(self, edge, node, index):
        frame = self.frames[index]
        result = self.results[index]
        ring = self.ring
        if result.header & 0x40:
            return
        write = bool(frame.header & 0x80)
        address = frame.address
        data = frame.data
        if node == 0 and write and frame.header & 7 == RING_NODES - 1 and address == COMMIT and data & 1:
            ring.pending = 1
        if (frame.header - node) & 7:
            return
        if node == 0:
            if index in self.dropped:
                ring.write_dropped = 1
            elif write:
                if address in FRONT_SETTINGS:
                    ring.front[address] = data & FRONT_SETTINGS[address][0]
                elif address == STATUS:
                    if data & 1:
                        self.request_counter += 1
                        ring.request_id = self.request_counter
                        ring.snap_ready = 0
                        self.launch_to_core(edge, "status", ring.request_id)
                    if data & 4:
                        ring.write_dropped = 0
                else:
                    # no writable register here
                    ring.write_dropped = 1
            else:
                result.data = self.front_read(address)
        elif node == RING_NODES - 1:
            if write:
                if address == COMMIT and data & 1:
                    restart = bool(data & 2) or bool(ring.base_shift_written)
                    ring.base_shift_written = 0
                    settings = Settings.from_shadows(ring.front, ring.taps)
                    self.launch_to_core(edge, "commit", (settings, restart, self.generation))
            else:
                result.data = ring.pending if address == COMMIT else 0
        else:
            tap = TAP_OF_HOP[node]
            if write:
                if address == BASE:
                    ring.taps[tap][BASE] = data
                    ring.base_shift_written = 1
                elif address == SHIFT:
                    ring.taps[tap][SHIFT] = min(4, data & 7)
                    ring.base_shift_written = 1
            else:
                result.data = ring.taps[tap].get(address, 0)

    def front_read(self, address):
        ring = self.ring
        if address in FRONT_SETTINGS:
            return ring.front[address]
        if address == STATUS:
            return ring.snap_ready | ring.pending << 1 | ring.write_dropped << 2
        if SNAPSHOT_FIRST <= address <= SNAPSHOT_LAST:
            if not ring.snap_ready:
                return 0
            return ("snapshot", ring.snapshot, address)
        return 0

    # Lines

    def finish_lines(self):
        kills = self.epoch_kill
        by_epoch = collections.defaultdict(list)
        for line in self.lines:
            by_epoch[line.epoch].append(line)
        for epoch, lines in by_epoch.items():
            for line in lines:
                line.kill = kills.get(epoch)
            last = lines[-1]
            if not last.closed and len(last.words) < WORDS and last.kill is None:
                last.short = True
        self.lines_by_epoch = by_epoch

    def process_lines(self):
        map_words = []
        pushes = []
        spacing = self.word_cycles
        delay = self.map_delay
        for epoch in sorted(self.lines_by_epoch):
            memory = _PartitionMemory(spacing)
            rows = {}
            lines = self.lines_by_epoch[epoch]
            for index, line in enumerate(lines):
                line.scores = memory.process(line)
                if line.next_start is not None:
                    # a line start cuts the slot that falls in its cycle
                    slots = -((line.start - line.next_start) // spacing)
                    length = min(WORDS, slots)
                else:
                    slots = WORDS + 1
                    length = WORDS
                rows[line.number] = (line.scores, length)
                rows.pop(line.number - 3, None)
                if index == 0:
                    continue
                produced = min(WORDS, max(0, slots - 1))
                end_edge = line.start + spacing * (produced - 1) + delay + 1
                if line.kill is not None:
                    alive = max(0, -((line.start + delay - line.kill) // spacing))
                    if alive < produced or end_edge >= line.kill:
                        produced = min(produced, alive)
                        end_edge = None
                line.produced = produced
                if produced == 0:
                    continue
                above = self.row(rows, line.number - 2)
                centre = self.row(rows, line.number - 1)
                below = line.scores
                point, sum3, sum27 = kernel_sums(above, centre, below)
                # The map line keeps the thresholds and EV_MIN of its own line, not those of the line that forms it.
                binned = lines[index - 1].settings
                codes = classify(point, sum3, sum27, binned)
                map_line = line.number - 1
                for word in range(produced):
                    map_words.append((line.start + spacing * word + delay, word == 0, pack_map_word(codes, word)))
                for event in merge_events(codes, sum27, 8 * produced):
                    if event.close_column is not None:
                        close = line.start + spacing * (event.close_column // 8) + delay
                    elif end_edge is not None:
                        close = end_edge
                    else:
                        continue
                    kept = event.count >= binned.ev_min
                    pushes.append((close + self.timing.event_delay, event.pack(map_line), kept))
        return map_words, pushes

    @staticmethod
    def row(rows, number):
        if number not in rows:
            return np.zeros(COLUMNS, dtype=np.int64)
        scores, length = rows[number]
        out = scores.copy()
        out[8 * length:] = 0
        return out

    def event_fifo(self, pushes):
        by_edge = collections.defaultdict(list)
        for edge, data, kept in pushes:
            by_edge[edge].append((data, kept))
        if any(len(items) > 1 for items in by_edge.values()):
            raise ModelError("two events close in one cycle")
        fifo = collections.deque()
        out = []
        lost = 0
        filtered = 0
        self.lost_timeline = _Timeline()
        self.filtered_timeline = _Timeline()
        for edge in range(1, self.cycles + 1):
            if not self.core_active(edge):
                fifo.clear()
                if lost:
                    lost = 0
                    self.lost_timeline.set(edge, 0)
                if filtered:
                    filtered = 0
                    self.filtered_timeline.set(edge, 0)
                continue
            if fifo and self.ev_ready[edge - 1]:
                out.append(fifo.popleft())
            for data, kept in by_edge.get(edge, []):
                # The filter acts before the FIFO, so a filtered event is never lost.
                if not kept:
                    filtered = min(0xFFFF, filtered + 1)
                    self.filtered_timeline.set(edge, filtered)
                elif len(fifo) < FIFO_DEPTH:
                    fifo.append(data)
                else:
                    lost = min(0xFFFF, lost + 1)
                    self.lost_timeline.set(edge, lost)
        if fifo and not self.ev_ready[-1]:
            raise ModelError("events left in the FIFO at the end of the drain")
        if fifo:
            raise ModelError("the drain is too short for the events in the FIFO")
        return out, lost, filtered

    def resolve_snapshots(self):
        resolved = {}
        for request, snapshot in self.snapshots.items():
            edge = snapshot.edge
            snapshot.lines = self.lines_timeline.before(edge)
            snapshot.malformed = self.malformed_timeline.before(edge)
            snapshot.lost = self.lost_timeline.before(edge)
            snapshot.window = self.fill_timeline.before(edge)
            snapshot.filtered = self.filtered_timeline.before(edge)
            resolved[request] = snapshot
        for result in self.results:
            if isinstance(result.data, tuple):
                _, request, address = result.data
                snapshot = resolved[request]
                value = {
                    0x11: snapshot.lost & 0xFF, 0x12: snapshot.lost >> 8,
                    0x13: snapshot.malformed & 0xFF, 0x14: snapshot.malformed >> 8,
                    0x15: snapshot.lines & 0xFF, 0x16: snapshot.lines >> 8,
                    0x17: snapshot.window,
                    0x18: snapshot.filtered & 0xFF, 0x19: snapshot.filtered >> 8,
                }[address]
                result.data = value
        return [resolved[key] for key in sorted(resolved)]


class _PartitionMemory:
    """Count and history memories of the four partitions, with unknown contents tracked."""

    def __init__(self, word_cycles=1):
        self.word_cycles = word_cycles
        self.counts = np.zeros((COLUMNS, BINS), dtype=np.int64)
        self.count_known = np.zeros(COLUMNS, dtype=bool)
        self.count_written = np.full(COLUMNS, -(1 << 40), dtype=np.int64)
        self.history = np.zeros((WINDOW, COLUMNS), dtype=np.int64)
        self.history_known = np.zeros((WINDOW, COLUMNS), dtype=bool)
        self.history_written = np.full((WINDOW, WORDS // 8), -(1 << 40), dtype=np.int64)
        self.slot = 0

    def process(self, line):
        ctrl = line.ctrl
        words = len(line.words)
        columns = 8 * words
        scores = np.zeros(COLUMNS, dtype=np.int64)
        pixels = np.array(line.words, dtype="<u8").view(np.uint8).astype(np.int64)
        index = np.arange(columns)
        taps = column_tap(index)
        base = np.array(line.settings.base, dtype=np.int64)[taps]
        shift = np.array(line.settings.shift, dtype=np.int64)[taps]
        bins = bin_index(pixels, base, shift)

        # Count read
        read_time = line.start + self.word_cycles * (index // 8) + 2
        read_known = self.count_known[:columns] & (self.count_written[:columns] < read_time)
        counts_read = self.counts[:columns].copy()

        # Scores
        if ctrl["full"]:
            if not np.all(read_known):
                raise UnknownStateError(f"line {line.number}: unknown count word scored")
            if np.any(counts_read.sum(axis=1) != WINDOW):
                raise ModelError(f"line {line.number}: full window without 16 samples")
            q4, q8, q12 = quartiles(counts_read, base, shift)
            scores[:columns] = score(pixels, q4, q8, q12)

        if not ctrl["sample"]:
            return scores

        # History read
        used = 0 if ctrl["first"] else self.slot
        groups = (words - 1) // 8 + 1
        reach = GROUP_COLUMNS * groups
        group_read = line.start + self.word_cycles * 8 * np.arange(groups) + 2
        group_fresh = self.history_written[used, :groups] < group_read
        old = self.history[used, :reach].copy()
        old_known = self.history_known[used, :reach] & np.repeat(group_fresh, GROUP_COLUMNS)

        # Count update
        new = np.zeros((columns, BINS), dtype=np.int64)
        new[index, bins] = 1
        if ctrl["first"]:
            known = np.ones(columns, dtype=bool)
        else:
            new += counts_read
            known = read_known.copy()
            if ctrl["full"]:
                if not np.all(old_known[:columns]):
                    raise UnknownStateError(f"line {line.number}: unknown history index removed")
                new[index, old[:columns]] -= 1
            checked = new[known]
            if np.any(checked < 0) or np.any(checked > WINDOW) or np.any(checked.sum(axis=1) > WINDOW):
                raise ModelError(f"line {line.number}: count out of range")
        self.counts[:columns] = new
        self.count_known[:columns] = known
        self.count_written[:columns] = read_time + 3

        # History write-back
        self.history[used, :columns] = bins
        self.history_known[used, :columns] = True
        self.history[used, columns:reach] = old[columns:reach]
        self.history_known[used, columns:reach] = old_known[columns:reach]
        last_word = np.minimum(8 * np.arange(groups) + 7, words - 1)
        self.history_written[used, :groups] = line.start + self.word_cycles * last_word + 5
        self.slot = (used + 1) % WINDOW
        return scores


def run(stimulus, timing=None, word_cycles=1):
    """Expected map words, events and returned ring frames for one stimulus, with a line's words `word_cycles`
    cycles apart."""
    return _Simulation(stimulus, timing or Timing(), word_cycles).run()
