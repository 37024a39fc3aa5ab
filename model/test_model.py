"""Unit checks of the reference model against the specification's worked examples."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ddp_model as model


def single_bin_counts(bin_number):
    counts = np.zeros((1, model.BINS), dtype=np.int64)
    counts[0, bin_number] = 16
    return counts


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError("the check passed on a deliberately wrong input")


# Partition arithmetic


def test_quartiles_of_one_full_bin():
    q4, q8, q12 = model.quartiles(single_bin_counts(8), 0, 4)
    assert (q4[0], q8[0], q12[0]) == (132 * 16, 136 * 16, 140 * 16)


def test_score_of_129_is_minus_2():
    q4, q8, q12 = model.quartiles(single_bin_counts(8), 0, 4)
    assert model.score(129, q4, q8, q12)[0] == -2


def test_score_saturates_and_centres():
    q4, q8, q12 = model.quartiles(single_bin_counts(8), 0, 4)
    assert model.score(136, q4, q8, q12)[0] == 0
    assert model.score(255, q4, q8, q12)[0] == 7
    assert model.score(0, q4, q8, q12)[0] == -7


def test_quartiles_follow_base_and_shift():
    q4, q8, q12 = model.quartiles(single_bin_counts(8), 100, 1)
    assert (q4[0], q8[0], q12[0]) == (16 * 100 + (132 << 1), 16 * 100 + (136 << 1), 16 * 100 + (140 << 1))


def test_quartiles_interpolate_across_bins():
    counts = np.zeros((1, model.BINS), dtype=np.int64)
    counts[0, 3] = 6
    counts[0, 4] = 10
    q4, q8, q12 = model.quartiles(counts, 0, 0)
    assert q4[0] == 16 * 3 + (16 * 4) // 6
    assert q8[0] == 16 * 4 + (16 * 2) // 10
    assert q12[0] == 16 * 4 + (16 * 6) // 10


def test_bin_index_clamps():
    assert list(model.bin_index([0, 99, 100, 101, 131, 255], 100, 1)) == [0, 0, 0, 0, 15, 15]
    assert list(model.bin_index([129, 136, 143, 144], 0, 4)) == [8, 8, 8, 9]


# Kernel


def kernel_case():
    above = np.zeros(model.COLUMNS, dtype=np.int64)
    centre = np.zeros(model.COLUMNS, dtype=np.int64)
    below = np.zeros(model.COLUMNS, dtype=np.int64)
    centre[10] = 7
    above[11] = -3
    below[14] = 2
    below[2047] = -5
    return above, centre, below


def check_kernel(above, centre, below):
    point, sum3, sum27 = model.kernel_sums(above, centre, below)
    assert point[10] == 7 and point[11] == 0
    assert sum3[10] == 4
    assert sum3[12] == -3
    assert sum3[13] == 2
    assert sum27[6] == 7 and sum27[7] == 4
    assert sum27[10] == 6
    assert sum27[15] == -1
    assert sum27[18] == 2 and sum27[19] == 0
    assert sum27[2043] == -5 and sum27[2042] == 0
    assert sum3[2047] == -5


def test_kernel_sums_by_hand():
    check_kernel(*kernel_case())


def test_kernel_check_fails_on_wrong_rows():
    above, centre, below = kernel_case()
    below[15] = 1
    expect_failure(check_kernel, above, centre, below)


def test_classification_order_and_disable():
    settings = model.Settings()
    point = np.array([7, 5, 0, 0, 0, -7])
    sum3 = np.array([-63, 0, -40, -10, 0, -63])
    sum27 = np.array([0, 0, 0, -120, 59, 0])
    assert list(model.classify(point, sum3, sum27, settings)) == [0b0111, 0b0101, 0b1011, 0b1111, 0, 0b1011]
    quiet = model.Settings(hole=(0, 0, 7), spot=(0, 0, 0), faint=(0, 0, 0))
    assert list(model.classify(point, sum3, sum27, quiet)) == [0b0101, 0, 0, 0, 0, 0]


# Event merge


def event_case():
    codes = np.zeros(model.COLUMNS, dtype=np.int64)
    sum27 = np.zeros(model.COLUMNS, dtype=np.int64)
    for column, code, value in [(5, 0b0101, 30), (12, 0b1011, -70), (13, 0b1101, 70),
                                (22, 0b1110, -90), (2044, 0b0111, 12)]:
        codes[column] = code
        sum27[column] = value
    return codes, sum27


def check_events(codes, sum27):
    events = model.merge_events(codes, sum27, model.COLUMNS)
    fields = [(e.first, e.last, e.classes, e.severity, e.count, e.peak, e.close_column) for e in events]
    assert fields == [
        (5, 13, 0b111, 3, 3, -70, 21),
        (22, 22, 0b100, 2, 1, -90, 30),
        (2044, 2044, 0b001, 3, 1, 12, None),
    ]
    packed = events[0].pack(0x12345)
    assert packed >> 48 == 0x2345
    assert (packed >> 37) & 0x7FF == 5 and (packed >> 26) & 0x7FF == 13
    assert (packed >> 23) & 7 == 0b111 and (packed >> 21) & 3 == 3
    assert (packed >> 9) & 0xFFF == 3 and packed & 0x1FF == (-70) & 0x1FF


def test_events_by_hand():
    check_events(*event_case())


def test_event_check_fails_on_wrong_gap():
    codes, sum27 = event_case()
    codes[22], codes[21] = 0, codes[22]
    sum27[21] = sum27[22]
    expect_failure(check_events, codes, sum27)


def test_events_cut_line():
    codes, sum27 = event_case()
    events = model.merge_events(codes, sum27, 18)
    assert [(e.first, e.last, e.close_column) for e in events] == [(5, 13, None)]


# Memories and timing


def test_unknown_counts_never_scored():
    memory = model._PartitionMemory()
    ctrl = {"apply": False, "full": True, "first": False, "sample": True, "restart": False}
    line = model.Line(0, 100, 0, ctrl, model.Settings(), words=[0] * model.WORDS)
    try:
        memory.process(line)
    except model.UnknownStateError:
        return
    raise AssertionError("unknown counts reached a score")


def idle_stimulus(cycles):
    return model.Stimulus([0] * cycles, [1] * cycles, [1] * cycles, [1] * cycles, [0] * cycles,
                          [0] * cycles, [])


def test_map_word_cycle():
    stimulus = idle_stimulus(900)
    for line in range(30):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    starts = [100, 420]
    for start in starts:
        for word in range(model.WORDS):
            stimulus.pix_valid[start + word] = 1
            stimulus.pix_data[start + word] = 0x8080808080808080
        stimulus.pix_sol[start] = 1
    outcome = model.run(stimulus)
    assert len(outcome.map_words) == model.WORDS
    assert outcome.map_words[0] == (starts[1] + 17, True, 0)
    assert outcome.map_words[-1][0] == starts[1] + 255 + 17


def test_reset_release_edge():
    stimulus = idle_stimulus(800)
    for line in range(30):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for start in (33, 34, 400):
        for word in range(4):
            stimulus.pix_valid[start + word] = 1
        stimulus.pix_sol[start] = 1
    outcome = model.run(stimulus)
    assert [line.start for line in outcome.lines] == [35, 401]


# Threshold commit

# Window of 16 samples of grey 136, all in bin 8 (BASE 0, SHIFT 4): Q(4), Q(8), Q(12) = 2112, 2176, 2240, iqr 128.
# Grey 155: d = 304, 4|d| = 1216 is at least 9*128 but below 11*128, so score 5.
# Grey 159: d = 368, 4|d| = 1472 is at least 11*128 but below 13*128, so score 6.
COMMIT_LEVEL = 136
SCORE_5 = 155
SCORE_6 = 159
COMMIT_LINE = 17


def flat_line(stimulus, start, words, marks):
    pixels = np.full(model.COLUMNS, COMMIT_LEVEL, dtype=np.uint8)
    for column, value in marks.items():
        pixels[column] = value
    data = pixels.view("<u8")
    for word in range(words):
        stimulus.pix_valid[start + word] = 1
        stimulus.pix_data[start + word] = int(data[word])
    stimulus.pix_sol[start] = 1


def test_threshold_commit_leaves_line_before_on_its_own_thresholds():
    # Lines 0 to 15 fill the window, so line 16 is the first scored line. HOLE_TH1 (0x02) is 3 from line 1 on,
    # and a commit of 6 reaches the core in line 16, so it applies at the start of line 17.
    starts = [64 + 264 * line for line in range(COMMIT_LINE)]
    starts += [starts[-1] + 200, starts[-1] + 264, starts[-1] + 328]
    marks = {16: {17: SCORE_5}, 17: {84: SCORE_5, 166: SCORE_6}, 18: {99: SCORE_5}}
    stimulus = idle_stimulus(starts[-1] + 80)
    for line in range(30):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for line, start in enumerate(starts):
        flat_line(stimulus, start, model.WORDS if line < 16 else 32, marks.get(line, {}))
    stimulus.frames = [
        model.Frame(starts[0] + 80, 0x80, 0x02, 3), model.Frame(starts[0] + 80, 0x85, 0x00, 0x01),
        model.Frame(starts[16] + 30, 0x80, 0x02, 6), model.Frame(starts[16] + 30, 0x85, 0x00, 0x01),
    ]
    outcome = model.run(stimulus)
    assert [line.number for line in outcome.lines if line.ctrl["apply"]] == [0, 1, COMMIT_LINE]
    assert [line.number for line in outcome.lines if line.ctrl["full"]] == [16, 17, 18, 19]

    # Expected codes by hand. A lone score of 5 or 6 gives |S3| and |S27| of at most 6, below every spot and
    # faint threshold. Holes (3, 6, 7) on line 16: score 5 meets one threshold, code 0101. Holes (6, 6, 7) from
    # line 17 on: score 5 meets none, score 6 meets two, code 0110.
    expected = {
        16: {17: 0b0101},
        17: {84: 0, 166: 0b0110},
        18: {99: 0},
    }
    words = {cycle: data for cycle, sol, data in outcome.map_words}
    wrong = []
    for line, codes in expected.items():
        produced = 256 if line + 2 == len(starts) else starts[line + 2] - starts[line + 1] - 1
        for word in range(produced):
            want = sum(code << 4 * (column % 8) for column, code in codes.items() if column // 8 == word)
            cycle = starts[line + 1] + word + 17
            got = words.get(cycle)
            if got != want:
                wrong.append(f"map line {line} word {word} (cycle {cycle}): {got if got is None else hex(got)}, "
                             f"expected {hex(want)}")
    assert not wrong, "; ".join(wrong)

    # One event each on map lines 16 and 17: line, first, last, hole class, severity, one pixel, peak S27
    events = [16 << 48 | 17 << 37 | 17 << 26 | 1 << 23 | 1 << 21 | 1 << 9 | 5,
              17 << 48 | 166 << 37 | 166 << 26 | 1 << 23 | 2 << 21 | 1 << 9 | 6]
    assert outcome.events == events, f"events {[hex(e) for e in outcome.events]}, expected {[hex(e) for e in events]}"


# Minimum event size

# A pixel of 200 on the window of grey 136 scores 7, a hole of severity 3. With the spot and faint classes
# disabled, an event's pixel count is the number of marked columns in its run. Lines 0 to 15 fill the window.
HOLE_LEVEL = 200
CLUSTER_THRESHOLDS = (0x05, 0x06, 0x07, 0x08, 0x09, 0x0A)
EVENT_STARTS = [64 + 264 * line for line in range(20)]


def marks_of(runs):
    """Marked columns of runs given as (first column, pixels, column step)."""
    return {first + step * k: HOLE_LEVEL for first, pixels, step in runs for k in range(pixels)}


def event_run(marks, ev_min, frames, ready_low=None):
    stimulus = idle_stimulus(EVENT_STARTS[-1] + 300)
    for line in range(30):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for line, start in enumerate(EVENT_STARTS):
        flat_line(stimulus, start, model.WORDS, marks.get(line, {}))
    if ready_low is not None:
        for cycle in range(EVENT_STARTS[ready_low[0]], EVENT_STARTS[ready_low[1]]):
            stimulus.ev_ready[cycle] = 0
    setup = EVENT_STARTS[0] + 80
    stimulus.frames = [model.Frame(setup, 0x80, address, 0) for address in CLUSTER_THRESHOLDS]
    stimulus.frames += [model.Frame(setup, 0x80, model.EV_MIN, ev_min), model.Frame(setup, 0x85, 0x00, 0x01)]
    stimulus.frames += frames
    return model.run(stimulus)


def event_sizes(outcome):
    return [(event >> 48, (event >> 9) & 0xFFF) for event in outcome.events]


def test_ev_min_keeps_events_of_ev_min_pixels_and_more():
    marks = {16: marks_of([(100, 2, 1), (300, 3, 1), (500, 4, 2)])}
    mask = [model.Frame(EVENT_STARTS[17] + 20, 0x80, model.EV_MIN, 0xFF),
            model.Frame(EVENT_STARTS[17] + 20, 0x00, model.EV_MIN, 0)]
    outcome = event_run(marks, 3, mask)
    assert event_sizes(outcome) == [(16, 3), (16, 4)], f"events {event_sizes(outcome)}"
    assert outcome.filtered_events == 1 and outcome.lost_events == 0
    assert outcome.frames[-1].data == 0x0F


def test_ev_min_commit_leaves_line_before_on_its_own_value():
    # EV_MIN is 4 from line 1; a commit of 2 applies at line 17. Map line 16 keeps 4 although its events
    # close after the commit has applied.
    marks = {16: marks_of([(40, 3, 1), (1900, 3, 3)]), 17: marks_of([(60, 3, 1)])}
    commit = [model.Frame(EVENT_STARTS[15] + 100, 0x80, model.EV_MIN, 2),
              model.Frame(EVENT_STARTS[16] + 30, 0x85, 0x00, 0x01)]
    outcome = event_run(marks, 4, commit)
    assert [line.number for line in outcome.lines if line.ctrl["apply"]] == [0, 1, 17]
    assert event_sizes(outcome) == [(17, 3)], f"events {event_sizes(outcome)}"
    assert outcome.filtered_events == 2


def test_filtered_event_in_a_full_fifo_is_not_lost():
    # ev_ready is low over map line 16: 16 events of 3 pixels fill the FIFO, then events of 2 pixels
    # (filtered) alternate with events of 3 (lost). A snapshot after the line reads both counters.
    runs = [(16 * k, 3, 1) for k in range(16)]
    runs += [(300 + 16 * k, 2 if k % 2 else 3, 1) for k in range(9)]
    snapshot = [model.Frame(EVENT_STARTS[18] + 20, 0x80, model.STATUS, 0x01)]
    snapshot += [model.Frame(EVENT_STARTS[18] + 100, 0x00, address, 0) for address in (0x11, 0x12, 0x18, 0x19)]
    outcome = event_run({16: marks_of(runs)}, 3, snapshot, ready_low=(17, 19))
    assert outcome.lost_events == 5 and outcome.filtered_events == 4
    assert [result.data for result in outcome.frames[-4:]] == [5, 0, 4, 0]
    assert event_sizes(outcome) == [(16, 3)] * 16


def test_filtered_counter_saturates():
    for events in (0xFFFE, 0x10080):
        simulation = model._Simulation(idle_stimulus(events + 200), model.Timing())
        simulation.prepare_core_activity()
        out, lost, filtered = simulation.event_fifo([(10 + edge, edge, False) for edge in range(events)])
        assert not out and lost == 0
        assert filtered == min(events, 0xFFFF), f"{filtered} filtered after {events}"
        assert simulation.filtered_timeline.before(events + 20) == filtered


# Case files


def test_case_files_format():
    cases = Path(__file__).resolve().parents[1] / "tests" / "cases"
    widths = {"stim.hex": 18, "map.hex": 16, "events.hex": 16, "ring.hex": 16}
    folders = [folder for folder in sorted(cases.iterdir()) if folder.is_dir() and folder.name != "__pycache__"]
    assert len(folders) == 17
    for folder in folders:
        for name, width in widths.items():
            lines = (folder / name).read_text().split()
            assert all(len(line) == width for line in lines), f"{folder.name}/{name}"
            values = [int(line, 16) for line in lines]
            if name == "stim.hex":
                assert all(value >> 69 == 0 for value in values)
            if name in ("map.hex", "ring.hex"):
                cycles = [value >> 40 for value in values]
                assert cycles == sorted(cycles), f"{folder.name}/{name}"


if __name__ == "__main__":
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
