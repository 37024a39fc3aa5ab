"""Bench cases for logic that the other cases leave unseen at the ports."""

import collections
import dataclasses
import importlib
import math
import sys

import numpy as np

import ddp_model as model


def generator():
    """The generator module that runs, so that the cases use the clocks it has set for the run.

    Run as a script, generate.py is __main__, and an import by name would give a second copy on default clocks.
    """
    main = sys.modules.get("__main__")
    if main is not None and hasattr(main, "Case") and hasattr(main, "CLOCKS"):
        return main
    return importlib.import_module("generate")


def flat_pixels(marks=None):
    """A flat web that fills every sample into bin 8 at the default BASE and SHIFT, with pixels set by column."""
    generate = generator()
    pixels = np.full(model.COLUMNS, generate.FLAT_LEVEL, dtype=np.uint8)
    for column, value in (marks or {}).items():
        pixels[column] = value
    return pixels


def flat_case(name, seed, lines, front):
    """Power-up, settings committed for line 1 and the line starts of a flat web; returns the case and starts."""
    generate = generator()
    case = generate.Case(name, seed)
    generate.power_up(case)
    settings = {**generate.NO_CLUSTERS, **front}
    starts = generate.line_starts(lines, len(settings) + 1, generate.flat_pitch())
    generate.configure(case, generate.settled(starts[0]), front=settings, starts=starts)
    return case, starts


def map_codes(outcome, case, line_start, column):
    """Code of `column` in the map word that leaves while the pixel word of the next line at `line_start` arrives."""
    generate = generator()
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    cycle = line_start + generate.words_cycles(column // 8) + generate.map_offset()
    if cycle not in words:
        raise SystemExit(f"{case.name}: no map word at cycle {cycle}")
    return words[cycle] >> 4 * (column % 8) & 0xF


# Kernel forwarding. A line of two words followed at once by the next line start leaves a stored row of two
# words that the new line reads before they are written, so the kernel takes them from the forwarding
# registers: word 0 at slot 0 and word 1 at slot 1, each from a separate clock of those registers. The two words
# carry point scores 1 to 7 in different orders, so a word taken late, early or twice changes the holes of map
# line 16. On a flat web of grey 136 a pixel scores 1 at grey 138 and one more every 4 grey levels, to 7 at 162.
FORWARD_LINE = 16
FORWARD_WORDS = (
    (138, 142, 146, 150, 154, 158, 162, 136),
    (162, 136, 158, 138, 154, 142, 150, 146),
)
FORWARD_HOLES = (1, 4, 7)


def forward_marks():
    """The two words' pixels by column."""
    return {8 * word + pixel: value for word, values in enumerate(FORWARD_WORDS) for pixel, value in enumerate(values)}


def case_kernel_forward():
    generate = generator()
    case, starts = flat_case("kernel_forward", 2101, FORWARD_LINE, generate.thresholds(hole=FORWARD_HOLES))
    for start in starts:
        case.line(start, flat_pixels())
    short = starts[-1] + generate.flat_pitch()
    following = case.line(short, flat_pixels(forward_marks()), words=len(FORWARD_WORDS))
    case.line(following, flat_pixels())
    case.line(following + generate.flat_pitch(), flat_pixels())
    case.forward_starts = (short, following)
    return case


def flat_code(value, holes):
    """Hole code of a pixel on the flat window, whose quartiles are grey 132, 136 and 140."""
    generate = generator()
    point = model.score(value, 16 * (generate.FLAT_LEVEL - 4), 16 * generate.FLAT_LEVEL, 16 * (generate.FLAT_LEVEL + 4))
    level = int(model.severity(np.array([max(int(point), 0)]), holes)[0])
    return 0b0100 | level if level else 0


def check_kernel_forward(case, files, outcome):
    short, following = case.forward_starts
    found = [[map_codes(outcome, case, following, 8 * word + pixel) for pixel in range(8)]
             for word in range(len(FORWARD_WORDS))]
    expected = [[flat_code(value, FORWARD_HOLES) for value in values] for values in FORWARD_WORDS]
    if found != expected or found[0] == found[1]:
        raise SystemExit(f"kernel_forward: map line {FORWARD_LINE} words 0 and 1 have codes {found}, "
                         f"not {expected}; the case is not written")


# History of a group left after one word. A full sampled line of 17 words ends one word into group 2, so the
# group's word is written with the indices of columns 17 to 23 as read, and its last byte must not keep the
# bins of word 15. Word 15 is bright (bin 15) on that line. Sixteen sampled lines later the slot is read again and
# word 23 removes the index stored for it; one taken from word 15 would leave bin 8 with 17 samples and the
# median of grey 135. The line after shows it: grey 137, 141 and 145 in word 23 score 0, 1 and 2 on the
# right median and 1, 2 and 3 on the wrong one.
PARTIAL_LINE = 16
PARTIAL_WORDS = 17
PARTIAL_BRIGHT = 255
PARTIAL_PROBES = (137, 141, 145, 137, 145, 141, 137, 145)
PARTIAL_PROBE_WORD = 23
PARTIAL_HOLES = (1, 2, 3)


def case_history_partial():
    generate = generator()
    lines = PARTIAL_LINE + 1 + model.WINDOW + 2
    case, starts = flat_case("history_partial", 2102, lines, generate.thresholds(hole=PARTIAL_HOLES))
    bright = {8 * (PARTIAL_WORDS - 2) + pixel: PARTIAL_BRIGHT for pixel in range(8)}
    probes = {8 * PARTIAL_PROBE_WORD + pixel: value for pixel, value in enumerate(PARTIAL_PROBES)}
    probe_line = PARTIAL_LINE + model.WINDOW + 1
    for line, start in enumerate(starts):
        if line == PARTIAL_LINE:
            case.line(start, flat_pixels(bright), words=PARTIAL_WORDS)
        elif line == probe_line:
            case.line(start, flat_pixels(probes))
        else:
            case.line(start, flat_pixels())
    case.probe_starts = (starts[probe_line], starts[probe_line + 1])
    return case


def check_history_partial(case, files, outcome):
    probe, following = case.probe_starts
    found = [map_codes(outcome, case, following, 8 * PARTIAL_PROBE_WORD + pixel) for pixel in range(8)]
    expected = [flat_code(value, PARTIAL_HOLES) for value in PARTIAL_PROBES]

    # A median one grey level low scores each probe as one grey level brighter.
    wrong = [flat_code(value + 1, PARTIAL_HOLES) for value in PARTIAL_PROBES]
    if found != expected or any(right == bad for right, bad in zip(expected, wrong)):
        raise SystemExit(f"history_partial: probe codes {found}, expected {expected} and unlike {wrong}; "
                         f"the case is not written")


# Event FIFO wrap. With ev_ready low, map line 16 closes 20 single-pixel holes: 16 are held (the output register
# and all 15 entries) and 4 are lost. ready then drains them, so both pointers have gone once round. Map line 18
# closes 3 holes with ready low again: the first goes straight to the output register and the other two are
# stored from entry 0, which the read pointer must be back at.
WRAP_FIRST = (16, 20, 100, 90)
WRAP_SECOND = (18, 3, 300, 400)


def case_fifo_wrap():
    generate = generator()
    runs = generate.HoleRuns()
    for line, count, first, step in (WRAP_FIRST, WRAP_SECOND):
        for k in range(count):
            runs.add(line, first + step * k, 1)
    case, starts = flat_case("fifo_wrap", 2103, WRAP_SECOND[0] + 3, generate.thresholds(hole=(3, 6, 7)))
    for line, start in enumerate(starts):
        case.line(start, runs.pixels(line))
    for line, _, _, _ in (WRAP_FIRST, WRAP_SECOND):
        case.ready(starts[line + 1], starts[line + 1] + generate.words_cycles(model.WORDS) + 60, 0)
    case.runs = runs
    return case


def check_fifo_wrap(case, files, outcome):
    generate = generator()
    listed = [fields for fields, keep in case.runs.events(lambda line: 0)]
    kept = listed[:16] + listed[WRAP_FIRST[1]:]
    found = [generate.event_fields(data) for data in outcome.events]
    if found != kept or outcome.lost_events != WRAP_FIRST[1] - 16:
        raise SystemExit(f"fifo_wrap: events {found} with {outcome.lost_events} lost, expected {kept}; "
                         f"the case is not written")


# Snapshot requested twice. Two STATUS writes follow each other on the ring, so the second arrives while the
# first request is being served, and the ring side serves it with a second request once the first handshake has
# ended. A line start falls between the core's loads of the two requests, so the snapshot read afterwards must
# count it. Before that, with the power-up's default commit still pending, the return node reads 1 at COMMIT and
# 0 at the addresses it does not have.
AGAIN_FIRST_LINE = 300
AGAIN_LINES = 4


def again_offset():
    """Stimulus lines from the send of the two requests to the line start, midway between the latest load of the
    first request and the earliest of the second at any ring phase."""
    generate = generator()
    return generate.cycles_of(5 * generate.CLOCKS.ring_ns + 4 * generate.CLOCKS.period_ns)


def case_snapshot_again():
    generate = generator()
    case = generate.Case("snapshot_again", 2104)
    generate.power_up(case)
    starts = [AGAIN_FIRST_LINE + generate.line_cycles() * line for line in range(AGAIN_LINES)]
    for start in starts:
        case.line(start, flat_pixels())
    case.send(generate.cycles_of(generate.POWER_UP_NS) + generate.ring_cycles(4),
              [generate.read_frame(generate.RETURN, 0x01), generate.read_frame(generate.RETURN, 0xFF),
               generate.read_frame(generate.RETURN, model.COMMIT), generate.read_frame(generate.FRONT, model.STATUS)])
    start = starts[2]
    request = start - again_offset()
    case.send(request, [generate.write_frame(generate.FRONT, model.STATUS, 0x01)] * 2)
    case.send(start + generate.ring_cycles(30), [generate.read_frame(generate.FRONT, model.STATUS),
                                            generate.read_frame(generate.FRONT, generate.LINES_LOW),
                                            generate.read_frame(generate.RETURN, 0x01)])
    return case


def check_snapshot_again(case, files, outcome):
    generate = generator()
    returned = [result.data for frame, result in zip(case.frames, outcome.frames) if frame.header == generate.RETURN]
    if returned != [0, 0, 1, 0]:
        raise SystemExit(f"snapshot_again: the return node reads {returned}, not [0, 0, 1, 0]")
    loaded = [snapshot.lines for snapshot in outcome.snapshots]
    lines = generate.read_results(case, outcome, generate.LINES_LOW)
    if loaded != [2, 3] or lines != [3]:
        raise SystemExit(f"snapshot_again: the requests load {loaded} lines and the snapshot reads {lines}; "
                         f"the case is not written")


# Core release edge. The core leaves reset on the 4th clk edge after rst_n rises and takes the first word sampled at
# the 5th. After the first reset a line starts on the 4th edge and must be ignored; after the second one starts on
# the 5th and must be taken. A core released an edge early takes the first line as well, and one released an edge
# late misses the second, so either numbers the lines otherwise and changes the map.
RELEASE_FIRST_LINE = 300
RELEASE_IDLE = 60
RELEASE_GAP_IDLE = 104
CORE_ACCEPT = 5
RELEASE_IGNORED = CORE_ACCEPT - 2
RELEASE_TAKEN = CORE_ACCEPT - 1


def case_core_release():
    generate = generator()
    case = generate.Case("core_release", 3002)
    generate.power_up(case)
    pitch = generate.line_cycles()
    for line in range(2):
        case.line(RELEASE_FIRST_LINE + pitch * line, flat_pixels())

    # rst_n is high from stimulus line `release` on, so line release + n is sampled at the (n + 1)th edge after it
    releases = []
    reset = RELEASE_FIRST_LINE + 2 * pitch + RELEASE_IDLE
    for offset in (RELEASE_IGNORED, RELEASE_TAKEN):
        case.low("rst_n", reset)
        release = reset + generate.reset_cycles()
        for line in range(3):
            case.line(release + offset + pitch * line, flat_pixels())
        releases.append(release)
        reset = release + 2 * pitch + generate.words_cycles(model.WORDS) + RELEASE_GAP_IDLE
    case.releases = releases
    return case


def edge_shifted(case, files, **timing):
    """Whether the model's expected files change with a release edge moved as given, or the model refuses it."""
    generate = generator()
    base = generate.timing_of({}, getattr(case, "phase_bound", False))
    try:
        outcome = model.run(case.stimulus(), dataclasses.replace(base, **timing), generate.WORD_CYCLES)
    except model.ModelError:
        return True
    moved = generate.expected_files(case, outcome)
    return any(moved[name] != files[name] for name in ("map.hex", "events.hex", "ring.hex"))


def check_core_release(case, files, outcome):
    first, second = case.releases
    epochs = {}
    for line in outcome.lines:
        epochs.setdefault(line.epoch, []).append(line.start)
    pitch = generator().line_cycles()
    expected = {1: [first + RELEASE_IGNORED + pitch * line + 1 for line in (1, 2)],
                2: [second + RELEASE_TAKEN + pitch * line + 1 for line in (0, 1, 2)]}
    found = {epoch: epochs.get(epoch) for epoch in expected}
    if found != expected:
        raise SystemExit(f"core_release: lines start at edges {found} after the resets, not {expected}")
    for accept in (CORE_ACCEPT - 1, CORE_ACCEPT + 1):
        if not edge_shifted(case, files, core_accept=accept):
            raise SystemExit(f"core_release: a core that takes its first word at edge {accept} gives the same "
                             f"files; the case is not written")


# Ring release edge. The ring side leaves reset on the 2nd ring_clk edge after both resets are high and takes the
# first byte sampled at the 3rd. Each ring reset is followed by a read that the host starts 3 + k ring edges
# before the first edge that sees ring_rst_n high, so that its bytes are sampled at the last edges before the
# release and, for k = 0 and -1, at the first one or two after it. Every one of them must be lost. A ring side
# released sooner takes the late bytes as a frame of their own. The release and the frame starts keep a margin
# from every clk edge, so the case is written for the run's ring phase.
RING_RELEASE_FIRST_LINE = 300
RING_RELEASE_LINES = 3
RING_RELEASE_LEAD = 60
RING_RELEASE_GAP = 400
RING_RELEASE_OFFSETS = (2, 1, 0, -1)
RING_ACCEPT = 3


def case_ring_release():
    generate = generator()
    case = generate.Case("ring_release", 3003)
    case.phase_bound = True
    generate.power_up(case)
    pitch = generate.line_cycles()
    for line in range(RING_RELEASE_LINES):
        case.line(RING_RELEASE_FIRST_LINE + pitch * line, flat_pixels())

    trials = []
    cycle = RING_RELEASE_FIRST_LINE + RING_RELEASE_LINES * pitch - RING_RELEASE_LEAD
    for offset in RING_RELEASE_OFFSETS:
        release = generate.clear_of_ring_edges(cycle + generate.reset_cycles(), generate.CLOCKS.period_ns)
        case.low("ring_rst_n", cycle, release - cycle)
        first = generate.first_ring_edge_after(release * generate.CLOCKS.period_ns)
        start = first - RING_ACCEPT - offset
        send = math.floor((generate.ring_edge_time(start) - generate.EDGE_MARGIN_NS) / generate.CLOCKS.period_ns)
        case.send(send, [generate.read_frame(generate.FRONT, model.PERIOD)])
        trials.append((send, start))
        cycle = release + RING_RELEASE_GAP
    case.send(cycle, [generate.read_frame(generate.FRONT, model.STATUS)])
    case.trials = trials
    return case


def check_ring_release(case, files, outcome):
    results = list(zip(case.frames, outcome.frames))
    found = [(frame.cycle, result.start_edge) for frame, result in results[:-1]]
    if found != case.trials:
        raise SystemExit(f"ring_release: frames start at {found}, not at {case.trials}")
    lost = [result.lost for frame, result in results]
    if lost != [True] * len(RING_RELEASE_OFFSETS) + [False]:
        raise SystemExit(f"ring_release: frames lost {lost}; every read at a release must be lost")
    for accept in (1, RING_ACCEPT - 1):
        if not edge_shifted(case, files, ring_accept=accept):
            raise SystemExit(f"ring_release: a ring side that takes its first byte at edge {accept} gives the "
                             f"same files; the case is not written")



# Half-rate cadence. The cases run on webs whose columns spread over all 16 bins, with thresholds as low as 1, so
# that a count one sample off changes the map. Lines of random pixels come first, so that the memories hold earlier
# contents when the settings restart the window, and no reset clears them before the spacings. Snapshots of the
# window fill, the malformed-line count and the line count follow the spacings. A word taken twice, or lost
# without a restart, would leave a count that the removal 16 sampled lines later takes below 0 or above 16, where
# its 5 bits wrap; the cases run on until every such line's samples have left the window, so that a wrapped count
# shows in the map as moved quartiles.
CADENCE_BASES = (20, 60, 0, 96)
CADENCE_SHIFTS = (3, 2, 4, 1)
CADENCE_RANDOM_LINES = 6
CADENCE_SNAPSHOT = (10, 100)
STRAY_START_WORD = 100

# (last word, cycles to the next line start) of lines ended in mid-line; one cycle loses the next line
MID_SPACINGS = ((60, 1), (130, 2), (200, 3), (31, 4))
LAST_SPACINGS = (1, 2, 3, 4)


class Cadence:
    """A half-rate case laid line by line, with the fill, malformed-line and line counts and the kept map words
    that the framing rules give."""

    def __init__(self, name, seed):
        generate = generator()
        self.case = generate.Case(name, seed)
        self.case.junk = True
        generate.power_up(self.case)
        self.web = generate.SpreadWeb(self.case.rng, CADENCE_BASES, CADENCE_SHIFTS)
        self.start = generate.FIRST_LINE
        self.epoch = 0
        self.number = -1
        self.fill = 0
        self.full = False
        self.malformed = 0
        self.restart = False
        self.case.snapshots = []
        self.case.produced = {}
        self.case.line_counts = {}

    def line(self, words=model.WORDS, pixels=None, spacing=None):
        """A sampled line from self.start, the next due a nominal line later; returns the cycle of its last word
        taken. With `spacing`, 256 words come that many cycles apart, and only word 0 is taken."""
        generate = generator()
        if self.restart:
            self.fill = 0
            self.restart = False
        self.full = self.fill == model.WINDOW
        self.fill = min(model.WINDOW, self.fill + 1)
        self.number += 1
        self.case.line_counts[self.epoch] = self.number + 1
        self.line_start = self.start
        self.start += generate.line_cycles()
        pixels = self.web.pixels() if pixels is None else pixels
        if spacing is None:
            self.words = words
            return self.case.line(self.line_start, pixels, words=words) - generate.WORD_CYCLES
        data = generate.pack_words(pixels)
        for k in range(model.WORDS):
            self.case.word(self.line_start + spacing * k, data[k], sol=k == 0)
        self.words = 1
        self.start = self.line_start + spacing * model.WORDS + generate.LINE_IDLE
        return self.line_start

    def random_line(self):
        return self.line(pixels=self.case.rng.integers(0, 256, model.COLUMNS).astype(np.uint8))

    def prefix(self, lines=CADENCE_RANDOM_LINES):
        """Lines of random pixels; the last brings the spread web's settings and low thresholds, which the next
        line applies with a window restart."""
        generate = generator()
        for _ in range(lines):
            self.random_line()
        front = {**generate.SCORE_THRESHOLDS[0], model.PERIOD: 0}
        generate.configure(self.case, generate.settled(self.line_start), bases=CADENCE_BASES, shifts=CADENCE_SHIFTS,
                           front=front, starts=[self.line_start, self.start])
        self.restart = True

    def short(self):
        """The line just laid ends short: counted, and the window restarts unless it was full and the line had at
        least 4 words."""
        self.malformed += 1
        if not self.full or self.words < 4:
            self.restart = True

    def lost(self, cycle):
        """A line started one cycle after an accepted word: all of it is lost, and counted once."""
        generate = generator()
        end = self.case.line(cycle, self.web.pixels())
        self.malformed += 1
        self.start = end + generate.LINE_IDLE

    def after_mid(self, last, spacing):
        """The line just laid ends at its word taken at `last`, and the next starts `spacing` cycles later."""
        self.short()
        if spacing == 1:
            self.lost(last + 1)
        else:
            self.start = last + spacing

    def after_last(self, last, spacing):
        """The next line starts `spacing` cycles after word 255 of the line just laid. Two cycles cut the slot
        that would send the last map word of the line before."""
        self.case.produced[(self.epoch, self.number)] = model.WORDS - 1 if spacing == 2 else model.WORDS
        if spacing == 1:
            # the lost line's own words then mark the complete line long
            self.lost(last + 1)
            self.malformed += 1
        else:
            self.start = last + spacing

    def stray_start(self, word):
        """A line start one cycle after word `word` of the line just laid, which goes on: the start is lost."""
        generate = generator()
        self.case.word(self.line_start + generate.words_cycles(word) + 1, self.case.random_word(), sol=True)
        self.malformed += 1

    def snapshot(self):
        """A snapshot early in the line just laid, before any spacing at its end."""
        generate = generator()
        first, last = (self.line_start + offset for offset in CADENCE_SNAPSHOT)
        send = first - generate.travel_cycles(1, hop=0)
        if self.case.ring_free(send) > send:
            raise SystemExit(f"{self.case.name}: the ring is busy at the snapshot of line {self.number}")
        served = generate.snapshot_between(self.case, first, last)
        generate.status_reads(self.case, max(served + generate.ring_cycles(3), generate.settled(self.line_start)))
        self.case.snapshots.append((self.fill, self.malformed, self.number + 1))

    def core_reset(self, cycle):
        self.case.low("rst_n", cycle)
        self.epoch += 1
        self.number = -1
        self.fill = 0
        self.malformed = 0
        self.restart = False


def case_cadence_fill():
    """Every spacing after a mid-line word and after word 255, during the fill."""
    plan = Cadence("cadence_fill", 4001)
    plan.prefix()
    for word, spacing in MID_SPACINGS:
        plan.line()
        plan.snapshot()
        plan.after_mid(plan.line(word + 1), spacing)
    plan.line()
    plan.snapshot()
    plan.line()
    plan.stray_start(STRAY_START_WORD)
    for spacing in LAST_SPACINGS:
        last = plan.line()
        plan.snapshot()
        plan.after_last(last, spacing)

    # on until the spacings' lines have left the window
    while plan.number < 37:
        plan.line()
        if plan.number in (30, 37):
            plan.snapshot()
    return plan.case


def case_cadence_full():
    """Every spacing after a mid-line word and after word 255 on a full window, with a commit waiting over the
    line start that is lost."""
    generate = generator()
    plan = Cadence("cadence_full", 4002)
    plan.prefix()
    while not plan.full:
        plan.line()
    plan.snapshot()
    plan.stray_start(STRAY_START_WORD)
    for word, spacing in MID_SPACINGS:
        last = plan.line(word + 1)
        plan.snapshot()
        plan.after_mid(last, spacing)

    for spacing in LAST_SPACINGS:
        last = plan.line()
        if spacing == 1:
            lost = last + 1
            generate.configure(plan.case, plan.line_start + 40, front=generate.SCORE_THRESHOLDS[1],
                               starts=[plan.line_start, lost])
            plan.case.send(lost + 40, [generate.read_frame(generate.FRONT, model.STATUS)])
        plan.after_last(last, spacing)

    # on until the spacings' lines have left the window
    while plan.number < 48:
        plan.line()
        if plan.number in (32, 40, 48):
            plan.snapshot()
    return plan.case


def case_cadence_words():
    """Words one and three cycles apart, one-word lines, pix_sol without pix_valid, stray words after word 255,
    lines of 2 to 4 words, and a core reset and a ring reset in mid-line."""
    generate = generator()
    plan = Cadence("cadence_words", 4003)
    case = plan.case

    # core reset between two words of the first line; its later words find no line open
    plan.random_line()
    plan.core_reset(plan.line_start + generate.words_cycles(100) + 1)
    plan.prefix(2)

    plan.line()
    plan.snapshot()
    for spacing in (1, 3):
        plan.line(spacing=spacing)
        plan.short()
        plan.line()
        plan.snapshot()
    for spacing in (2, 3, 4, 1):
        plan.after_mid(plan.line(1), spacing)
    plan.line()
    plan.snapshot()

    # pix_sol without pix_valid one cycle after a word is ignored; stray words after word 255 mark a line long once
    last = plan.line()
    case.sol[plan.line_start + generate.words_cycles(50) + 1] = 1
    case.word(last + 1, case.random_word())
    case.word(last + 3, case.random_word())
    plan.malformed += 1
    plan.start = last + 5
    last = plan.line()
    case.word(last + 2, case.random_word())
    plan.malformed += 1
    plan.start = last + 4

    # pix_sol without pix_valid two cycles after a word ends the line
    last = plan.line(71)
    case.sol[last + 2] = 1
    plan.short()

    plan.line()
    plan.snapshot()
    for words, spacing in ((2, 2), (3, 3), (4, 2)):
        plan.after_mid(plan.line(words), spacing)
    while not plan.full:
        plan.line()
        if plan.fill in (1, 16):
            plan.snapshot()
    plan.after_mid(plan.line(1), 3)

    # ring reset in mid-line: the default commit restarts the window at the next line start
    plan.line()
    plan.snapshot()
    case.low("ring_rst_n", plan.line_start + generate.words_cycles(200) + 1)
    plan.restart = True
    plan.line()
    plan.snapshot()
    case.send(generate.settled(plan.line_start) + 140, generate.settings_reads())
    plan.line()
    return case


CADENCE_APPLIES = {
    "cadence_fill": [(0, 0), (0, CADENCE_RANDOM_LINES)],
    "cadence_full": [(0, 0), (0, CADENCE_RANDOM_LINES), (0, 28)],
    "cadence_words": [(0, 0), (1, 0), (1, 2), (1, 38)],
}


def check_cadence(case, files, outcome):
    """The snapshots, the line counts and the kept last map words are those that the framing rules give."""
    generate = generator()
    # WINDOW, MALFORMED_LINES low and high, LINES low and high
    addresses = (generate.WINDOW, 0x13, 0x14, generate.LINES_LOW, 0x16)
    found = list(zip(*(generate.read_results(case, outcome, address) for address in addresses)))
    expected = [(fill, malformed & 0xFF, malformed >> 8, lines & 0xFF, lines >> 8)
                for fill, malformed, lines in case.snapshots]
    if found != expected:
        raise SystemExit(f"{case.name}: snapshots (fill, malformed, lines) read {found}, expected {expected}; "
                         f"the case is not written")
    counts = collections.Counter(line.epoch for line in outcome.lines)
    if dict(counts) != case.line_counts:
        raise SystemExit(f"{case.name}: lines by reset {dict(counts)}, expected {case.line_counts}")
    produced = {(line.epoch, line.number): line.produced for line in outcome.lines}
    wrong = {key: produced.get(key) for key, words in case.produced.items() if produced.get(key) != words}
    if wrong:
        raise SystemExit(f"{case.name}: map words sent in the slots of lines {wrong}, expected "
                         f"{case.produced}")
    applied = [(line.epoch, line.number) for line in outcome.lines if line.ctrl["apply"]]
    if applied != CADENCE_APPLIES[case.name]:
        raise SystemExit(f"{case.name}: commits applied at {applied}, expected {CADENCE_APPLIES[case.name]}")


CASES = {
    "kernel_forward": case_kernel_forward,
    "history_partial": case_history_partial,
    "fifo_wrap": case_fifo_wrap,
    "snapshot_again": case_snapshot_again,
    "core_release": case_core_release,
    "ring_release": case_ring_release,
}

# Checks that refuse to write a case unless the model's outcome shows what the case is for
CHECKS = {
    "kernel_forward": check_kernel_forward,
    "history_partial": check_history_partial,
    "fifo_wrap": check_fifo_wrap,
    "snapshot_again": check_snapshot_again,
    "core_release": check_core_release,
    "ring_release": check_ring_release,
}

# Cases of the half-rate derivative alone
HALF_RATE_CASES = {
    "cadence_fill": case_cadence_fill,
    "cadence_full": case_cadence_full,
    "cadence_words": case_cadence_words,
}
HALF_RATE_CHECKS = {name: check_cadence for name in HALF_RATE_CASES}
