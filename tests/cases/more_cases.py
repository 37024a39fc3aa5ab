"""Bench cases for logic that the other cases leave unseen at the ports."""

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
    starts = generate.line_starts(lines, len(settings) + 1, generate.FLAT_PITCH)
    generate.configure(case, generate.settled(starts[0]), front=settings, starts=starts)
    return case, starts


def map_codes(outcome, case, line_start, column):
    """Code of `column` in the map word that leaves while the pixel word of the next line at `line_start` arrives."""
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    cycle = line_start + column // 8 + model.MAP_DELAY + 1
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
    short = starts[-1] + generate.FLAT_PITCH
    case.line(short, flat_pixels(forward_marks()), words=len(FORWARD_WORDS))
    following = short + len(FORWARD_WORDS)
    case.line(following, flat_pixels())
    case.line(following + generate.FLAT_PITCH, flat_pixels())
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
        case.ready(starts[line + 1], starts[line + 1] + model.WORDS + 60, 0)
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
AGAIN_PITCH = 320


def again_offset():
    """Stimulus lines from the send of the two requests to the line start, midway between the latest load of the
    first request and the earliest of the second at any ring phase."""
    generate = generator()
    return generate.cycles_of(5 * generate.CLOCKS.ring_ns + 4 * generate.CLOCKS.period_ns)


def case_snapshot_again():
    generate = generator()
    case = generate.Case("snapshot_again", 2104)
    generate.power_up(case)
    starts = [AGAIN_FIRST_LINE + AGAIN_PITCH * line for line in range(AGAIN_LINES)]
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
RELEASE_FIRST_LINES = (300, 620)
RELEASE_RESET = 1000
RELEASE_GAP = 1000
RELEASE_PITCH = 320
CORE_ACCEPT = 5
RELEASE_IGNORED = CORE_ACCEPT - 2
RELEASE_TAKEN = CORE_ACCEPT - 1


def case_core_release():
    generate = generator()
    case = generate.Case("core_release", 3002)
    generate.power_up(case)
    for start in RELEASE_FIRST_LINES:
        case.line(start, flat_pixels())

    # rst_n is high from stimulus line `release` on, so line release + n is sampled at the (n + 1)th edge after it
    releases = []
    reset = RELEASE_RESET
    for offset in (RELEASE_IGNORED, RELEASE_TAKEN):
        case.low("rst_n", reset)
        release = reset + generate.reset_cycles()
        for line in range(3):
            case.line(release + offset + RELEASE_PITCH * line, flat_pixels())
        releases.append(release)
        reset = release + RELEASE_GAP
    case.releases = releases
    return case


def edge_shifted(case, files, **timing):
    """Whether the model's expected files change with a release edge moved as given, or the model refuses it."""
    generate = generator()
    base = generate.timing_of({}, getattr(case, "phase_bound", False))
    try:
        outcome = model.run(case.stimulus(), dataclasses.replace(base, **timing))
    except model.ModelError:
        return True
    moved = generate.expected_files(case, outcome)
    return any(moved[name] != files[name] for name in ("map.hex", "events.hex", "ring.hex"))


def check_core_release(case, files, outcome):
    first, second = case.releases
    epochs = {}
    for line in outcome.lines:
        epochs.setdefault(line.epoch, []).append(line.start)
    expected = {1: [first + RELEASE_IGNORED + RELEASE_PITCH * line + 1 for line in (1, 2)],
                2: [second + RELEASE_TAKEN + RELEASE_PITCH * line + 1 for line in (0, 1, 2)]}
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
RING_RELEASE_LINES = (300, 620, 940)
RING_RELEASE_RESET = 1200
RING_RELEASE_GAP = 400
RING_RELEASE_OFFSETS = (2, 1, 0, -1)
RING_ACCEPT = 3


def case_ring_release():
    generate = generator()
    case = generate.Case("ring_release", 3003)
    case.phase_bound = True
    generate.power_up(case)
    for start in RING_RELEASE_LINES:
        case.line(start, flat_pixels())

    trials = []
    cycle = RING_RELEASE_RESET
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
