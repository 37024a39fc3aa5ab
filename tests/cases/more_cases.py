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



# Last complete history group of a short line. A full sampled line of 8g+1 words followed by one idle cycle, or
# of 8g+2 words cut by the next line start, completes group g-1 in the cycle in which the next line reads its
# first group, and reaches one or two words into group g. The line of the same slot 16 sampled lines earlier is
# dark (bin 0) in group g-1 and the short line is flat there, so the short line's write of group g-1 must
# replace the dark indices. A lost write would leave them for the line that reuses the slot 16 sampled lines
# later, which would then take a second sample from bin 0 and wrap its count, and the quartiles of those 64
# columns would stay wrong until the window restarts. A probe line after that shows it: grey 137, 141 and 145
# score 0, 1 and 2 on the right window.
SHORT_GROUPS = ((12, 1, 1), (25, 1, 1), (6, 2, 0), (31, 2, 0))  # (g, words after word 8g-1, idle cycles)
SHORT_FIRST_LINE = 17
SHORT_DARK = 0
SHORT_PROBES = (137, 141, 145, 136, 145, 141, 137, 141)
SHORT_HOLES = (1, 2, 3)


def short_lines():
    """Line index of each short line and the words it delivers."""
    return {SHORT_FIRST_LINE + 2 * index: 8 * group + extra for index, (group, extra, _) in enumerate(SHORT_GROUPS)}


def short_probe_line():
    return SHORT_FIRST_LINE + 2 * (len(SHORT_GROUPS) - 1) + model.WINDOW + 1


def group_columns(group):
    """Image columns of local column group `group - 1` in every partition."""
    return range(64 * (group - 1), 64 * group)


def case_history_short_group():
    generate = generator()
    lines = short_probe_line() + 2
    case, starts = flat_case("history_short_group", 2105, lines, generate.thresholds(hole=SHORT_HOLES))
    shorts = short_lines()
    dark = {line - model.WINDOW: group for line, (group, _, _) in zip(shorts, SHORT_GROUPS)}
    probes = {column: SHORT_PROBES[column % len(SHORT_PROBES)]
              for group, _, _ in SHORT_GROUPS for column in group_columns(group)}
    start = starts[0]
    for line in range(lines):
        if line in dark:
            pixels = flat_pixels({column: SHORT_DARK for column in group_columns(dark[line])})
        elif line == short_probe_line():
            pixels = flat_pixels(probes)
        else:
            pixels = flat_pixels()
        if line in shorts:
            idle = SHORT_GROUPS[(line - SHORT_FIRST_LINE) // 2][2]
            start = case.line(start, pixels, words=shorts[line]) + idle
        else:
            case.line(start, pixels)
            start = starts[1] if line == 0 else start + generate.flat_pitch()
    case.probe_start = case_line_start(case, short_probe_line() + 1)
    return case


def case_line_start(case, line):
    """Stimulus line of the word 0 of line `line` of the first core reset."""
    return [cycle for cycle in range(case.end) if case.valid[cycle] and case.sol[cycle]][line]


def check_history_short_group(case, files, outcome):
    shorts = short_lines()
    found = {line.number: (len(line.words), line.ctrl["full"], line.ctrl["restart"]) for line in outcome.lines
             if line.number in shorts}
    expected = {line: (words, True, False) for line, words in shorts.items()}
    if found != expected:
        raise SystemExit(f"history_short_group: short lines (words, full, restart) {found}, expected {expected}")
    generate = generator()
    gaps = [after.start - line.start for line, after in zip(outcome.lines, outcome.lines[1:]) if line.number in shorts]
    spacing = [generate.words_cycles(8 * group + extra) + idle for group, extra, idle in SHORT_GROUPS]
    if gaps != spacing:
        raise SystemExit(f"history_short_group: the lines after the short lines start {gaps} cycles after them, "
                         f"not {spacing}")
    if any(line.ctrl["apply"] for line in outcome.lines[2:]):
        raise SystemExit("history_short_group: a commit applies after line 1")
    for group, _, _ in SHORT_GROUPS:
        columns = list(group_columns(group))
        codes = [map_codes(outcome, case, case.probe_start, column) for column in columns]
        right = [flat_code(SHORT_PROBES[column % len(SHORT_PROBES)], SHORT_HOLES) for column in columns]
        if codes != right or len(set(right)) < 3:
            raise SystemExit(f"history_short_group: probe codes of group {group - 1} are {codes}, not {right}")


# Kernel row forwarding from two lines back. A full window of grey 136; line A is one word whose pixels are grey
# 0 (point score -7), line B one word a word slot later and line C a whole line a slot after B. Line C's slot 0
# reads word 0 of row A, which line A wrote two slots earlier, so the kernel must take it as written. Rows B and
# C score 0 (the one-word lines restart the window), so map line B word 0 has -S3 = 21 in columns 1 to 6: spots
# of severity 1 at the default thresholds, 0x09999990.
ROW_FORWARD_LINE = 17
ROW_FORWARD_DARK = 0
ROW_FORWARD_WORD = 0x09999990


def case_kernel_row_forward():
    generate = generator()
    case = generate.Case("kernel_row_forward", 2106)
    generate.power_up(case)
    line_a = generate.FIRST_LINE
    for _ in range(ROW_FORWARD_LINE):
        case.line(line_a, flat_pixels())
        line_a += generate.flat_pitch()
    line_b = case.line(line_a, flat_pixels({column: ROW_FORWARD_DARK for column in range(8)}), words=1)
    line_c = case.line(line_b, flat_pixels(), words=1)
    for line in range(3):
        case.line(line_c + generate.flat_pitch() * line, flat_pixels())
    case.row_starts = (line_a, line_b, line_c)
    return case


def check_kernel_row_forward(case, files, outcome):
    generate = generator()
    line_a, line_b, line_c = case.row_starts
    if [line.start - 1 for line in outcome.lines[ROW_FORWARD_LINE:ROW_FORWARD_LINE + 3]] != [line_a, line_b, line_c]:
        raise SystemExit("kernel_row_forward: lines A, B and C are not lines 17 to 19")
    if not outcome.lines[ROW_FORWARD_LINE].ctrl["full"]:
        raise SystemExit("kernel_row_forward: line A is not scored on a full window")
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    cycle = line_c + generate.map_offset()
    if words.get(cycle) != ROW_FORWARD_WORD:
        raise SystemExit(f"kernel_row_forward: map line B word 0 is {words.get(cycle)}, not {ROW_FORWARD_WORD:08x}")


# Ring reset while the core copies a commit. Each trial commits low thresholds and EV_MIN 3 on a web whose taps
# have their own BASE, brought back after the trial before by a commit with a window restart. The threshold commit
# applies at line n on a full window, and ring_rst_n falls j clk periods after the line start edge, for j from 0
# to 12 (the stimulus delay puts the fall an eighth to seven eighths of a period later). Line n must be binned,
# classified and filtered with the committed set, and the default commit applies at line n+1. The generator
# refuses the case unless map line n differs in 64 columns or more from the map that the default thresholds would
# give on the same scores.
COMMIT_RESET_OFFSETS = tuple(range(13))
COMMIT_RESET_LEVELS = (118, 124, 131, 113)
COMMIT_RESET_BELOW = 40
COMMIT_RESET_FIRST = 17
COMMIT_RESET_PITCH = 18


def commit_reset_set():
    generate = generator()
    return {**generate.thresholds(hole=(1, 2, 3), spot=(2, 30, 40), faint=(6, 90, 120)), model.EV_MIN: 3}


def commit_reset_bases():
    return generator().bases_for(COMMIT_RESET_LEVELS, COMMIT_RESET_BELOW)


def commit_reset_lines():
    """Apply line of each trial's threshold commit."""
    return [COMMIT_RESET_FIRST + COMMIT_RESET_PITCH * trial for trial in range(len(COMMIT_RESET_OFFSETS))]


def case_ring_reset_commit():
    generate = generator()
    case = generate.Case("ring_reset_commit", 2107)
    applies = commit_reset_lines()
    lines = applies[-1] + 3
    web = generate.defect_web(case, COMMIT_RESET_LEVELS, 0, lines)
    generate.power_up(case)
    starts = generate.line_starts(lines, model.TAPS + 1, generate.flat_pitch())
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))
    generate.configure(case, generate.settled(starts[0]), bases=commit_reset_bases(), starts=starts)
    settings = commit_reset_set()
    count = len(settings) + 1
    for line, offset in zip(applies, COMMIT_RESET_OFFSETS):
        # The commit is sent so that it reaches the core just after line n-1 starts: sent after that start, its
        # eleven frames outlast a line at clk periods under 6.5 ns and run into the reset.
        send = starts[line - 1] + 2 + generate.ring_cycles(1) + 4 - generate.travel_cycles(count)
        generate.configure(case, case.place_commit(send, count, starts), front=settings)
        case.low("ring_rst_n", starts[line] + 1 + offset)
        if line != applies[-1]:
            generate.configure(case, generate.settled(starts[line + 1]), bases=commit_reset_bases(), starts=starts)
    case.starts = starts
    return case


def check_ring_reset_commit(case, files, outcome):
    applies = commit_reset_lines()
    expected = [0, 1] + [line + step for line in applies for step in (0, 1, 2)][:-1]
    found = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if found != expected or any(line.epoch for line in outcome.lines):
        raise SystemExit(f"ring_reset_commit: commits applied at lines {found}, expected {expected}")
    settings = commit_reset_set()
    rows = {line.number: line for line in outcome.lines}
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    generate = generator()
    for line in applies:
        applied = rows[line].settings
        if not rows[line].ctrl["full"] or applied.ev_min != settings[model.EV_MIN] or \
                applied.hole != (1, 2, 3) or applied.base != tuple(commit_reset_bases()):
            raise SystemExit(f"ring_reset_commit: line {line} is not a full line with the committed set")
        point, sum3, sum27 = model.kernel_sums(rows[line - 1].scores, rows[line].scores, rows[line + 1].scores)
        committed = model.classify(point, sum3, sum27, applied)
        default = model.classify(point, sum3, sum27, model.Settings())
        sent = [words.get(case.starts[line + 1] + generate.words_cycles(word) + generate.map_offset())
                for word in range(model.WORDS)]
        if sent != [model.pack_map_word(committed, word) for word in range(model.WORDS)]:
            raise SystemExit(f"ring_reset_commit: map line {line} is not classified with the committed set")
        if np.count_nonzero(committed != default) < 64:
            raise SystemExit(f"ring_reset_commit: map line {line} hardly differs under the default thresholds")


# Ring reset just before a line start. On a full window with the defaults, ring_rst_n falls in the stimulus line
# before the one that carries word 0 of line n, an eighth to seven eighths of a clk period more than one period
# before the line start edge, so that edge is the second clk edge after the fall. The core sees the reset in the
# cycles of line n, which goes on with the active settings and is scored on the full window, and the default
# commit applies once, at line n+1, with a window restart. Lines are a cycle longer than the flat pitch, so each
# trial meets the ring clock at another phase. STATUS read after the ring side's release shows the default commit
# still pending. A write whose header reaches the front node after the latest end of COMMIT_PENDING, counted from
# the line start edge of line n+1, lands, and STATUS then reads 0. Holes and spots on line n and on the first line
# scored on the refilled window show in the map.
EDGE_TRIALS = 4
EDGE_FIRST = 16
EDGE_PITCH = model.WINDOW + 1
EDGE_VALUE = 4


def edge_lines():
    return [EDGE_FIRST + EDGE_PITCH * trial for trial in range(EDGE_TRIALS)]


def case_ring_reset_edge():
    generate = generator()
    case = generate.Case("ring_reset_edge", 2108)
    web = generate.Web(case.rng, (136,) * model.TAPS, column_spread=0.5, noise=1.0)
    lines = edge_lines()[-1] + EDGE_PITCH + 2
    for line in edge_lines():
        for marked in (line, line + EDGE_PITCH):
            columns = case.rng.choice(model.COLUMNS - 8, 12, replace=False)
            web.add([marked], [int(column) for column in columns], 60)
            first = int(case.rng.integers(20, model.COLUMNS - 20))
            web.add([marked - 1, marked, marked + 1], list(range(first, first + 3)), -14)
    generate.power_up(case)
    pitch = generate.flat_pitch() + 1
    starts = [generate.FIRST_LINE + pitch * line for line in range(lines)]
    for index, start in enumerate(starts):
        case.line(start, web.pixels(index))
    for line in edge_lines():
        reset = starts[line] - 1
        case.low("ring_rst_n", reset)
        release = reset + generate.reset_cycles()
        case.send(release + generate.ring_cycles(3) + 1, [generate.read_frame(generate.FRONT, model.STATUS)])
        case.send(generate.settled(starts[line + 1]),
                  [generate.write_frame(generate.FRONT, generate.HOLE[0], EDGE_VALUE),
                   generate.read_frame(generate.FRONT, generate.HOLE[0]),
                   generate.read_frame(generate.FRONT, model.STATUS)])
    case.starts = starts
    return case


def check_ring_reset_edge(case, files, outcome):
    generate = generator()
    expected = [0] + [line + 1 for line in edge_lines()]
    found = [line.number for line in outcome.lines if line.ctrl["apply"]]
    if found != expected or any(line.epoch for line in outcome.lines):
        raise SystemExit(f"ring_reset_edge: commits applied at lines {found}, expected {expected}")
    rows = {line.number: line for line in outcome.lines}
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    for line in edge_lines():
        for scored in (line, line + EDGE_PITCH):
            if not rows[scored].ctrl["full"] or (scored > line and rows[scored - 1].ctrl["full"]):
                raise SystemExit(f"ring_reset_edge: line {scored} is not the line scored as intended")
            sent = [words.get(case.starts[scored + 1] + generate.words_cycles(word) + generate.map_offset())
                    for word in range(model.WORDS)]
            if None in sent or not any(sent):
                raise SystemExit(f"ring_reset_edge: map line {scored} carries no codes")
    statuses = generate.read_results(case, outcome, model.STATUS)
    if statuses != [0x02, 0x00] * EDGE_TRIALS or \
            generate.read_results(case, outcome, generate.HOLE[0]) != [EDGE_VALUE] * EDGE_TRIALS:
        raise SystemExit(f"ring_reset_edge: STATUS reads {statuses}; the write at the bound did not land")

    # the write's header after the latest end, the flag cleared within the bound
    low, high = model.pending_bounds(generate.CLOCKS.period_ns, generate.CLOCKS.ring_ns)
    writes = [result for frame, result in zip(case.frames, outcome.frames)
              if frame.header == 0x80 and frame.address == generate.HOLE[0]]
    clears = dict(outcome.pending_clears)
    for line, result in zip(edge_lines(), writes):
        edge = case.starts[line + 1] + 1
        header = generate.ring_edge_time(result.start_edge + 1) - edge * generate.CLOCKS.period_ns
        line_time = edge * model.picoseconds(generate.CLOCKS.period_ns)
        if header <= high or line_time not in clears or \
                not low * 1000 - 1 <= clears[line_time] - line_time <= high * 1000 + 1:
            raise SystemExit(f"ring_reset_edge: line {line + 1}: header {header:.1f} ns after the line start, "
                             f"COMMIT_PENDING bound {low:.1f} to {high:.1f} ns")


# First line after a core reset. The shadows keep their values through the reset and take their defaults on the
# 4th ring_clk edge after both resets are high, so a line that starts on the first clk edge that the core accepts
# is applied in each partition while its shadows still hold the BASE and SHIFT committed before the reset. That
# line must be binned with the reset values, BASE 0 and SHIFT 4, and so must every later line, since no commit
# follows. Each tap has a committed pair of its own: one changes BASE alone and one SHIFT alone. After the reset
# the web is flat at grey 136, and line 16, the first scored on a full window, carries grey 153, 157 and 161,
# which score 4, 5 and 6 there, so map line 16 has holes of severity 1 and 2. The generator refuses the case
# unless that map line, formed by partitions that bin and rank every line after the reset with their committed
# pair, would differ in every tap.
RESET_BINS_BASES = (200, 0, 112, 130)
RESET_BINS_SHIFTS = (4, 2, 2, 1)
RESET_BINS_BEFORE = 3
RESET_BINS_LINES = model.WINDOW + 2
RESET_BINS_PROBES = (153, 157, 161)


def case_core_reset_bins():
    generate = generator()
    case = generate.Case("core_reset_bins", 2109)
    generate.power_up(case)
    frames = 2 * model.TAPS + 1
    before = generate.line_starts(RESET_BINS_BEFORE, frames, generate.flat_pitch())
    generate.configure(case, generate.settled(before[0]), bases=RESET_BINS_BASES, shifts=RESET_BINS_SHIFTS,
                       starts=before)
    for start in before:
        case.line(start, flat_pixels())

    reset = before[-1] + generate.words_cycles(model.WORDS) + 24
    case.low("rst_n", reset)
    release = reset + generate.reset_cycles()
    probes = {column: RESET_BINS_PROBES[column % len(RESET_BINS_PROBES)] for column in range(model.COLUMNS)}
    after = [release + CORE_ACCEPT - 1 + generate.flat_pitch() * line for line in range(RESET_BINS_LINES)]
    for line, start in enumerate(after):
        case.line(start, flat_pixels(probes if line == model.WINDOW else None))
    case.reset = reset
    case.release = release
    case.after_starts = after
    return case


def line_pixels(line):
    return np.array(line.words, dtype="<u8").view(np.uint8).astype(np.int64)


def reset_bins_map(lines, bases, shifts):
    """Scores of rows 16 and 17 after the reset and the codes of map line 16, with every line binned and ranked
    with the given BASE and SHIFT of each tap."""
    columns = np.arange(model.COLUMNS)
    taps = model.column_tap(columns)
    base = np.array(bases)[taps]
    shift = np.array(shifts)[taps]

    def row(index):
        counts = np.zeros((model.COLUMNS, model.BINS), dtype=np.int64)
        for line in lines[index - model.WINDOW:index]:
            counts[columns, model.bin_index(line_pixels(line), base, shift)] += 1
        return model.score(line_pixels(lines[index]), *model.quartiles(counts, base, shift))

    centre = row(model.WINDOW)
    below = row(model.WINDOW + 1)
    point, sum3, sum27 = model.kernel_sums(lines[model.WINDOW - 1].scores, centre, below)
    return (centre, below), model.classify(point, sum3, sum27, lines[model.WINDOW].settings)


def check_core_reset_bins(case, files, outcome):
    generate = generator()
    applied = [(line.epoch, line.number) for line in outcome.lines if line.ctrl["apply"]]
    if applied != [(0, 0), (0, 1), (1, 0)]:
        raise SystemExit(f"core_reset_bins: commits applied at {applied}, expected [(0, 0), (0, 1), (1, 0)]")
    if any(frame.cycle >= case.reset for frame in case.frames):
        raise SystemExit("core_reset_bins: a frame is sent after the core reset")
    before = [line for line in outcome.lines if line.epoch == 0]
    after = [line for line in outcome.lines if line.epoch == 1]
    committed = before[-1].settings
    defaults = model.Settings()
    if committed.base != RESET_BINS_BASES or committed.shift != RESET_BINS_SHIFTS:
        raise SystemExit(f"core_reset_bins: the last line before the reset is binned with {committed}")
    first = after[0]
    if first.start != case.release + CORE_ACCEPT or any(line.settings != defaults for line in after):
        raise SystemExit(f"core_reset_bins: line 0 starts at edge {first.start}, not at "
                         f"{case.release + CORE_ACCEPT}, or a line after the reset is not binned with the defaults")

    # The partitions copy two edges after the edge that takes the commit, before the earliest 4th ring_clk edge
    copy_ns = (first.start + 3) * generate.CLOCKS.period_ns
    if copy_ns >= case.release * generate.CLOCKS.period_ns + 3 * generate.CLOCKS.ring_ns:
        raise SystemExit("core_reset_bins: the shadows may hold their defaults when line 0 is applied")

    probe = after[model.WINDOW]
    if len(after) != RESET_BINS_LINES or not probe.ctrl["full"] or after[model.WINDOW - 1].ctrl["full"]:
        raise SystemExit("core_reset_bins: line 16 after the reset is not the first on a full window")
    right_rows, right = reset_bins_map(after, defaults.base, defaults.shift)
    _, wrong = reset_bins_map(after, committed.base, committed.shift)
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    sent = [words.get(case.after_starts[model.WINDOW + 1] + generate.words_cycles(word) + generate.map_offset())
            for word in range(model.WORDS)]
    if any(not np.array_equal(mine, line.scores) for mine, line in zip(right_rows, after[model.WINDOW:])) or \
            sent != [model.pack_map_word(right, word) for word in range(model.WORDS)] or \
            len(set(right.tolist())) < 3:
        raise SystemExit("core_reset_bins: map line 16 is not the one of the reset values with holes")
    taps = model.column_tap(np.arange(model.COLUMNS))
    changed = [int(np.count_nonzero((right != wrong)[taps == tap])) for tap in range(model.TAPS)]
    if min(changed) < model.COLUMNS // model.TAPS // 2:
        raise SystemExit(f"core_reset_bins: the committed pairs change only {changed} codes of map line 16 by tap")


# Ring reset soon after a core reset. Line 0 after a core reset applies the defaults and stands for the default
# commit of the ring side's own reset. A ring reset that falls once the ring side has left that reset makes a
# default commit of its own, which the first line start after the core has seen its request applies with a window
# restart, also where line 0 falls in between. In ring_reset_line0 line 0 starts while such a ring reset is low,
# long after the power-up, and the request comes after line 0 has switched. In ring_reset_early line 0 starts on
# the first edge that the core takes, and the ring reset falls between the ring side's release and its first
# request, kept two clk periods and 1 ns from the 3rd ring_clk edge after the release. In both, line 1 restarts
# the window, so line 17 is the first scored on a full window, and COMMIT_PENDING stays set until line 1's
# handshake has ended. Line 16 has a hole at column 40 that scores 7 on a full window, so a core that skips the
# restart sends 0x00000007 as word 5 of map line 16. Every line has 29 holes elsewhere.
SECOND_LINES = 20
SECOND_HOLES = 29
SECOND_PROBE_LINE = 16
SECOND_PROBE_COLUMN = 40
SECOND_CLEAR_COLUMNS = range(24, 64)
SECOND_HOLE_DELTA = 60
SECOND_SCORED = model.WINDOW + 1
LINE0_CORE_RESET_NS = 362.3
LINE0_RING_RESET_NS = 374.6
LINE0_RING_FALL_NS = 2081.8
LINE0_BEFORE_RELEASE = 7
LINE0_STATUS_NS = 1300.0
SECOND_STATUS_RING = 14


def second_default_web(case):
    """A flat web with noise, 29 holes a line away from words 3 to 7, and the probe hole of line 16."""
    generate = generator()
    web = generate.Web(case.rng, (generate.FLAT_LEVEL,) * model.TAPS, column_spread=0.5, noise=1.0)
    free = np.array([column for column in range(model.COLUMNS) if column not in SECOND_CLEAR_COLUMNS])
    for line in range(SECOND_LINES):
        columns = case.rng.choice(free, SECOND_HOLES, replace=False)
        web.add([line], [int(column) for column in columns], SECOND_HOLE_DELTA)
    web.add([SECOND_PROBE_LINE], [SECOND_PROBE_COLUMN], SECOND_HOLE_DELTA)
    return web


def second_default_status(case, starts, send):
    """A STATUS read from `send` that returns before line 1, once a core that acknowledges the ring reset's request
    without taking it would have cleared COMMIT_PENDING, and one once line 1's commit has surely cleared it."""
    generate = generator()
    back = case.ring_free(case.send(send, [generate.read_frame(generate.FRONT, model.STATUS)]))
    if back + generate.ring_cycles(9) >= starts[1]:
        raise SystemExit(f"{case.name}: the STATUS read before line 1 does not return before line 1 starts")
    case.send(generate.settled(starts[1]), [generate.read_frame(generate.FRONT, model.STATUS)])


def case_ring_reset_line0():
    generate = generator()
    case = generate.Case("ring_reset_line0", 2110)
    web = second_default_web(case)
    case.low("rst_n", 0, generate.cycles_of(LINE0_CORE_RESET_NS))
    case.low("ring_rst_n", 0, generate.cycles_of(LINE0_RING_RESET_NS))
    reset = generate.cycles_of(LINE0_RING_FALL_NS)
    case.low("ring_rst_n", reset)
    release = reset + generate.reset_cycles()
    starts = [release - LINE0_BEFORE_RELEASE + generate.line_cycles() * line for line in range(SECOND_LINES)]
    for line, start in enumerate(starts):
        case.line(start, web.pixels(line))
    send = max(starts[1] - generate.cycles_of(LINE0_STATUS_NS), release + generate.ring_cycles(SECOND_STATUS_RING))
    second_default_status(case, starts, send)
    case.starts = starts
    case.ring_reset = (reset, release)
    return case


def case_ring_reset_early():
    generate = generator()
    case = generate.Case("ring_reset_early", 2111)
    case.phase_bound = True
    web = second_default_web(case)
    period = generate.CLOCKS.period_ns
    rise = generate.clear_of_ring_edges(generate.cycles_of(generate.POWER_UP_NS), period)
    case.low("rst_n", 0, rise)
    case.low("ring_rst_n", 0, rise)

    # The ring side leaves reset on the 3rd ring_clk edge after the rise and requests on the 4th.
    first = generate.first_ring_edge_after(rise * period)
    left = generate.ring_edge_time(first + RING_ACCEPT - 1)
    request = generate.ring_edge_time(first + RING_ACCEPT)
    reset = math.ceil((left + 2 * period + generate.EDGE_MARGIN_NS) / period - 1e-9)
    if reset * period + generate.EDGE_MARGIN_NS > request:
        raise SystemExit("ring_reset_early: the ring reset cannot fall before the ring side's first request")
    case.low("ring_rst_n", reset)
    release = reset + generate.reset_cycles()

    starts = [rise + CORE_ACCEPT - 1 + generate.line_cycles() * line for line in range(SECOND_LINES)]
    for line, start in enumerate(starts):
        case.line(start, web.pixels(line))
    second_default_status(case, starts, release + generate.ring_cycles(SECOND_STATUS_RING))
    case.starts = starts
    case.ring_reset = (reset, release)
    case.early = (rise, left, request)
    return case


def second_default_probe(outcome, lines=None):
    """Score of the probe on a window of lines 0 to 15, as a core that skips line 1's restart would give it."""
    lines = outcome.lines if lines is None else lines
    column = SECOND_PROBE_COLUMN
    window = [line_pixels(line)[column] for line in lines[:model.WINDOW]]
    base, shift = model.TAP_DEFAULTS[model.BASE], model.TAP_DEFAULTS[model.SHIFT]
    counts = np.zeros((1, model.BINS), dtype=np.int64)
    for pixel in window:
        counts[0, model.bin_index(pixel, base, shift)] += 1
    probe = line_pixels(lines[SECOND_PROBE_LINE])[column]
    return int(model.score(probe, *model.quartiles(counts, base, shift))[0])


def check_second_default(case, files, outcome):
    generate = generator()
    applied = [(line.epoch, line.number) for line in outcome.lines if line.ctrl["apply"]]
    if applied != [(0, 0), (0, 1)] or not outcome.lines[1].ctrl["restart"]:
        raise SystemExit(f"{case.name}: commits applied at {applied}, expected line 0 and line 1 with a restart")
    if [line.start - 1 for line in outcome.lines] != case.starts:
        raise SystemExit(f"{case.name}: the lines do not start where they were sent")
    rows = {line.number: line for line in outcome.lines}
    if rows[SECOND_SCORED - 1].ctrl["full"] or not rows[SECOND_SCORED].ctrl["full"]:
        raise SystemExit(f"{case.name}: line {SECOND_SCORED} is not the first scored on a full window")

    # map line 16 without codes, map line 17 with them, and a probe that would show a skipped restart
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    sent = {line: [words.get(case.starts[line + 1] + generate.words_cycles(word) + generate.map_offset())
                   for word in range(model.WORDS)]
            for line in (SECOND_PROBE_LINE, SECOND_SCORED)}
    if None in sent[SECOND_PROBE_LINE] or any(sent[SECOND_PROBE_LINE]):
        raise SystemExit(f"{case.name}: map line {SECOND_PROBE_LINE} carries codes")
    if None in sent[SECOND_SCORED] or not any(sent[SECOND_SCORED]):
        raise SystemExit(f"{case.name}: map line {SECOND_SCORED} carries no codes")
    if second_default_probe(outcome) != 7:
        raise SystemExit(f"{case.name}: the probe of line {SECOND_PROBE_LINE} does not score 7 on a full window")
    statuses = generate.read_results(case, outcome, model.STATUS)
    if statuses != [0x02, 0x00]:
        raise SystemExit(f"{case.name}: STATUS reads {statuses}, not [0x02, 0x00]")

    # The ring reset's request is seen after line 0 has switched, from the earliest 4th ring_clk edge on.
    period = generate.CLOCKS.period_ns
    seen = case.ring_reset[1] * period + 3 * generate.CLOCKS.ring_ns + 2 * period
    if seen <= (case.starts[0] + 1 + model.COMMIT_ACK_CYCLES + 1) * period:
        raise SystemExit(f"{case.name}: the ring reset's request may be seen while line 0 switches")


def check_ring_reset_line0(case, files, outcome):
    check_second_default(case, files, outcome)
    reset, release = case.ring_reset
    if not reset < case.starts[0] < release:
        raise SystemExit("ring_reset_line0: line 0 does not start while ring_rst_n is low")


def check_ring_reset_early(case, files, outcome):
    generate = generator()
    check_second_default(case, files, outcome)
    rise, left, request = case.early
    period = generate.CLOCKS.period_ns
    reset = case.ring_reset[0]
    if case.starts[0] != rise + CORE_ACCEPT - 1:
        raise SystemExit("ring_reset_early: line 0 does not start on the first edge that the core takes")
    if not left + 2 * period < reset * period < request:
        raise SystemExit(f"ring_reset_early: the ring reset falls at {reset * period:.3f} ns, outside "
                         f"{left + 2 * period:.3f} to {request:.3f} ns")


# Ring reset's request seen while line 0 switches. Each round starts with a reset that includes the ring side (both
# resets at power-up, rst_n alone in the second round), and once the core has seen the ring side's first request,
# ring_rst_n falls alone. Line 0 starts after its release, so that the core sees the request of its default
# commit 7 cycles after line 0's line start edge in the first round and 8 in the second, inside the 15 cycles in
# which the core switches to the defaults that line 0 has taken without a request. That switch must not
# acknowledge the request; line 1 applies it with a restart, with the map and STATUS of ring_reset_line0. The
# two rounds see the request an odd and an even number of cycles before the switch, so that a core whose record
# of the served request flips while held is caught in one of them. The release keeps 1 ns from every ring_clk edge
# over a clk period, and the case follows the run's ring phase.
SWITCH_SEEN = (7, 8)
SWITCH_MARGIN = 5
SWITCH_RING_FALL_NS = 1700.0
SWITCH_IDLE = 64


def switch_seen_edge(release):
    """clk edge on which two synchroniser stages show the default commit's request, requested on the 4th ring_clk
    edge after ring_rst_n rises in stimulus line `release`."""
    generate = generator()
    period_ps = model.picoseconds(generate.CLOCKS.period_ns)
    first = generate.first_ring_edge_after(release * generate.CLOCKS.period_ns)
    request_ps = model.picoseconds(generate.ring_edge_time(first + RING_ACCEPT))
    return request_ps // period_ps + 2


def switch_round(case, web, core_release, seen_after):
    """One round from the release of a reset that includes the ring side; returns the line starts and the ring
    reset's fall, release and seen edge."""
    generate = generator()
    period = generate.CLOCKS.period_ns
    reset = core_release + generate.cycles_of(SWITCH_RING_FALL_NS)
    release = generate.clear_of_ring_edges(reset + generate.reset_cycles(), period)
    case.low("ring_rst_n", reset, release - reset)
    seen = switch_seen_edge(release)
    first = seen - seen_after - 1
    starts = [first + generate.line_cycles() * line for line in range(SECOND_LINES)]
    for line, start in enumerate(starts):
        case.line(start, web.pixels(line))
    send = max(starts[1] - generate.cycles_of(LINE0_STATUS_NS), release + generate.ring_cycles(SECOND_STATUS_RING))
    second_default_status(case, starts, send)
    return starts, (reset, release, seen)


def case_ring_reset_switch():
    generate = generator()
    case = generate.Case("ring_reset_switch", 2112)
    case.phase_bound = True
    web = second_default_web(case)
    generate.power_up(case)
    case.rounds = []
    core_release = generate.cycles_of(generate.POWER_UP_NS)
    for index, seen_after in enumerate(SWITCH_SEEN):
        if index:
            fall = case.ring_free(case.end + SWITCH_IDLE)
            case.low("rst_n", fall)
            core_release = fall + generate.reset_cycles()
        case.rounds.append((core_release,) + switch_round(case, web, core_release, seen_after))
    return case


def check_ring_reset_switch(case, files, outcome):
    generate = generator()
    applied = [(line.epoch, line.number) for line in outcome.lines if line.ctrl["apply"]]
    expected = [(epoch, number) for epoch in range(len(SWITCH_SEEN)) for number in (0, 1)]
    if applied != expected:
        raise SystemExit(f"{case.name}: commits applied at {applied}, expected {expected}")
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    period = generate.CLOCKS.period_ns
    for epoch, (core_release, starts, (reset, release, seen)) in enumerate(case.rounds):
        lines = [line for line in outcome.lines if line.epoch == epoch]
        if [line.start - 1 for line in lines] != starts or not lines[1].ctrl["restart"]:
            raise SystemExit(f"{case.name}: round {epoch} does not start its lines where sent, or line 1 keeps the "
                             "window")
        if lines[SECOND_SCORED - 1].ctrl["full"] or not lines[SECOND_SCORED].ctrl["full"]:
            raise SystemExit(f"{case.name}: line {SECOND_SCORED} of round {epoch} is not the first on a full window")
        sent = {line: [words.get(starts[line + 1] + generate.words_cycles(word) + generate.map_offset())
                       for word in range(model.WORDS)]
                for line in (SECOND_PROBE_LINE, SECOND_SCORED)}
        if None in sent[SECOND_PROBE_LINE] or any(sent[SECOND_PROBE_LINE]):
            raise SystemExit(f"{case.name}: map line {SECOND_PROBE_LINE} of round {epoch} carries codes")
        if None in sent[SECOND_SCORED] or not any(sent[SECOND_SCORED]):
            raise SystemExit(f"{case.name}: map line {SECOND_SCORED} of round {epoch} carries no codes")
        if second_default_probe(outcome, lines) != 7:
            raise SystemExit(f"{case.name}: the probe of round {epoch} does not score 7 on a full window")

        # The ring reset falls after the ring side's first request of the round, and its request is seen on the
        # 2nd or 3rd clk edge after the 4th ring_clk edge, well inside line 0's switch.
        if reset <= switch_seen_edge(core_release) + 2:
            raise SystemExit(f"{case.name}: the ring reset of round {epoch} falls before the first request is seen")
        edge = starts[0] + 1
        if seen < edge + SWITCH_MARGIN or seen + 1 > edge + model.COMMIT_ACK_CYCLES - SWITCH_MARGIN:
            raise SystemExit(f"{case.name}: round {epoch} sees the request {seen - edge} cycles after line 0's "
                             f"line start edge, less than {SWITCH_MARGIN} cycles inside the switch")
        if generate.clear_of_ring_edges(release, period) != release:
            raise SystemExit(f"{case.name}: the release of round {epoch} is near a ring_clk edge")
    statuses = generate.read_results(case, outcome, model.STATUS)
    if statuses != [0x02, 0x00] * len(SWITCH_SEEN):
        raise SystemExit(f"{case.name}: STATUS reads {statuses}, not 0x02 before line 1 and 0x00 after it")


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
    "history_short_group": case_history_short_group,
    "kernel_row_forward": case_kernel_row_forward,
    "ring_reset_commit": case_ring_reset_commit,
    "ring_reset_edge": case_ring_reset_edge,
    "core_reset_bins": case_core_reset_bins,
    "ring_reset_line0": case_ring_reset_line0,
    "ring_reset_early": case_ring_reset_early,
    "ring_reset_switch": case_ring_reset_switch,
}

# Checks that refuse to write a case unless the model's outcome shows what the case is for
CHECKS = {
    "kernel_forward": check_kernel_forward,
    "history_partial": check_history_partial,
    "fifo_wrap": check_fifo_wrap,
    "snapshot_again": check_snapshot_again,
    "core_release": check_core_release,
    "ring_release": check_ring_release,
    "history_short_group": check_history_short_group,
    "kernel_row_forward": check_kernel_row_forward,
    "ring_reset_commit": check_ring_reset_commit,
    "ring_reset_edge": check_ring_reset_edge,
    "core_reset_bins": check_core_reset_bins,
    "ring_reset_line0": check_ring_reset_line0,
    "ring_reset_early": check_ring_reset_early,
    "ring_reset_switch": check_ring_reset_switch,
}

# Cases of the half-rate derivative alone
HALF_RATE_CASES = {
    "cadence_fill": case_cadence_fill,
    "cadence_full": case_cadence_full,
    "cadence_words": case_cadence_words,
}
HALF_RATE_CHECKS = {name: check_cadence for name in HALF_RATE_CASES}
