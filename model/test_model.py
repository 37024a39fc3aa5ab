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


# Front node while a commit is pending

# With no line start after the power-up, the default commit stays pending.
def pending_run(frames, line_start=None):
    stimulus = idle_stimulus(1500)
    for line in range(30):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    if line_start is not None:
        for word in range(model.WORDS):
            stimulus.pix_valid[line_start + word] = 1
        stimulus.pix_sol[line_start] = 1
    stimulus.frames = [model.Frame(cycle, header, address, data) for cycle, header, address, data in frames]
    return model.run(stimulus)


def test_status_write_acts_while_a_commit_is_pending():
    outcome = pending_run([(60, 0x00, model.STATUS, 0), (60, 0x80, model.STATUS, 0x01),
                           (200, 0x00, model.STATUS, 0), (200, 0x00, 0x15, 0)])
    assert [result.data for result in outcome.frames] == [0x02, 0x01, 0x03, 0x00]
    assert len(outcome.snapshots) == 1
    assert not any(result.void for result in outcome.frames)


def test_front_write_while_pending_is_dropped_with_v_clear():
    frames = [(60, 0x80, model.PERIOD, 3), (60, 0x00, model.PERIOD, 0), (60, 0x00, model.STATUS, 0),
              (60, 0x80, model.STATUS, 0x04), (60, 0x00, model.STATUS, 0),
              (600, 0x80, model.PERIOD, 3), (600, 0x00, model.PERIOD, 0), (600, 0x00, model.STATUS, 0)]
    outcome = pending_run(frames, line_start=400)
    assert [result.data for result in outcome.frames] == [3, 0, 0x06, 0x04, 0x02, 3, 3, 0x00]
    assert [result.header for result in outcome.frames[:2]] == [0x82, 0x02]
    assert not any(result.void for result in outcome.frames)


# COMMIT_PENDING bound: the ring_clk edge at which the flag clears lies between 17 clk and 4 ring_clk periods and
# 19 clk and 8 ring_clk periods after the line start edge that applies the commit.
PENDING_CLOCKS = [(8.0, 40.0, 24.721), (6.0, 40.0, 0.0), (6.668, 39.6, 13.3), (10.0, 40.4, 39.9), (7.144, 40.0, 20.0)]
PENDING_MODES = [dict(), dict(core_sync=3, ring_sync=3), dict(core_sync=3), dict(ring_sync=3),
                 dict(commit_clear="early"), dict(commit_clear="late")]


def pending_timing(clocks, mode, phase_step=0.0):
    clk_ns, ring_ns, phase_ns = clocks
    return model.Timing(clk_ns=clk_ns, ring_ns=ring_ns, ring_phase_ns=round((phase_ns + phase_step) % ring_ns, 3),
                        **mode)


def commit_run(timing, frames, line_start=700):
    """Power-up, line 0 at 100, a commit sent in the pause, line 1 at `line_start` applies it."""
    stimulus = idle_stimulus(2500)
    for line in range(40):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for start in (100, line_start):
        for word in range(model.WORDS):
            stimulus.pix_valid[start + word] = 1
        stimulus.pix_sol[start] = 1
    stimulus.frames = [model.Frame(450, 0x85, model.COMMIT, 0x01)]
    stimulus.frames += [model.Frame(cycle, header, address, data) for cycle, header, address, data in frames]
    return model.run(stimulus, timing)


def check_pending_clears(outcome, timing, line_edge):
    low, high = (model.picoseconds(bound) for bound in model.pending_bounds(timing.clk_ns, timing.ring_ns))
    clk_ps, ring_ps, phase_ps = (model.picoseconds(value) for value in (timing.clk_ns, timing.ring_ns,
                                                                         timing.ring_phase_ns))
    line_time = line_edge * clk_ps
    clears = [clear for line, clear in outcome.pending_clears if line == line_time]
    assert len(clears) == 1, f"clears {outcome.pending_clears}"
    clear = clears[0] - line_time
    assert (clears[0] - phase_ps) % ring_ps == 0, "COMMIT_PENDING clears off a ring_clk edge"
    assert low <= clear <= high, f"COMMIT_PENDING clears {clear} ps after the line start, bound {low} to {high}"
    if timing.commit_clear == "early":
        assert clear - ring_ps < low, "the early end is not the first ring_clk edge in the bound"
    if timing.commit_clear == "late":
        assert clear + ring_ps > high, "the late end is not the last ring_clk edge in the bound"


def test_commit_pending_clears_within_bound():
    for clocks in PENDING_CLOCKS:
        for mode in PENDING_MODES:
            for step in np.arange(0.0, 40.0, 2.5):
                timing = pending_timing(clocks, mode, step)
                outcome = commit_run(timing, [])
                assert [line.number for line in outcome.lines if line.ctrl["apply"]] == [0, 1]
                check_pending_clears(outcome, timing, 701)


def test_commit_pending_check_fails_outside_bound():
    timing = pending_timing(PENDING_CLOCKS[0], {})
    outcome = commit_run(timing, [])
    line_time, clear = outcome.pending_clears[-1]
    ring_ps = model.picoseconds(timing.ring_ns)
    for moved in (clear - 6 * ring_ps, clear + 6 * ring_ps):
        outcome.pending_clears[-1] = (line_time, moved)
        try:
            check_pending_clears(outcome, timing, 701)
        except AssertionError:
            continue
        raise AssertionError("the bound check passed on a clearing edge outside the bound")


def test_write_before_the_bound_is_dropped_and_after_it_lands():
    # Line 1's start edge is 701. A write sent from that edge reaches the front node within three ring_clk periods,
    # before the earliest end; one sent at the latest end reaches it after it.
    for clocks in PENDING_CLOCKS:
        low, high = model.pending_bounds(clocks[0], clocks[1])
        assert 3 * clocks[1] < low
        after = 701 + int(np.ceil(high / clocks[0]))
        frames = [(701, 0x80, model.PERIOD, 0x21), (after, 0x80, 0x02, 0x03), (after, 0x00, 0x02, 0),
                  (after, 0x00, model.PERIOD, 0), (after, 0x00, model.STATUS, 0)]
        for mode in PENDING_MODES:
            for step in (0.0, 10.0, 20.0, 30.0):
                outcome = commit_run(pending_timing(clocks, mode, step), frames)
                results = outcome.frames[1:]
                assert [result.data for result in results] == [0x21, 0x03, 0x03, 0x00, 0x04], \
                    f"{clocks} {mode}: {[result.data for result in results]}"
                assert results[0].header == 0x82 and not results[0].void


# Default commit after a reset

# The ring side requests the default commit on the 4th ring_clk edge after both resets are high, and after a ring
# reset alone the core applies it at the first line start after it has seen that request. After a core reset the
# first line start applies the defaults at once, and the request that follows adds no second application.
RESET_MODES = [dict(), dict(core_sync=3), dict(ring_sync=3, default_commit="release")]
RESET_RELEASE = 330


def edge_times(timing):
    return (model.picoseconds(value) for value in (timing.clk_ns, timing.ring_ns, timing.ring_phase_ns,
                                                   timing.stim_delay_ns))


def ring_edges_after(timing, release):
    """Times of the 3rd and 4th ring_clk edges after both resets rise with stimulus line `release`, in ps."""
    clk_ps, ring_ps, phase_ps, delay_ps = edge_times(timing)
    first = (release * clk_ps + delay_ps - phase_ps) // ring_ps + 1
    return phase_ps + (first + 2) * ring_ps, phase_ps + (first + 3) * ring_ps


def request_seen(timing, release):
    """Edge on which the core sees the default commit's request after a release with stimulus line `release`."""
    clk_ps = model.picoseconds(timing.clk_ns)
    return ring_edges_after(timing, release)[1] // clk_ps + timing.core_sync


def reset_run(timing, signal, starts):
    """Power-up, line 0 at 100, `signal` low from 300 to RESET_RELEASE and one-word lines at `starts`."""
    stimulus = idle_stimulus(1200)
    for line in range(40):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for line in range(300, RESET_RELEASE):
        getattr(stimulus, signal)[line] = 0
    for start in [100] + list(starts):
        stimulus.pix_valid[start] = 1
        stimulus.pix_sol[start] = 1
    return model.run(stimulus, timing)


def test_default_commit_applies_after_its_request_is_seen():
    starts = range(RESET_RELEASE, 420, 2)
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 40.0, 2.5):
            timing = model.Timing(ring_phase_ns=phase, **mode)
            outcome = reset_run(timing, "ring_rst_n", starts)
            seen = request_seen(timing, RESET_RELEASE)
            applying = min(start + 1 for start in starts if start + 1 > seen)
            assert [line.start for line in outcome.lines if line.ctrl["apply"]] == [101, applying], \
                f"phase {phase}, {mode}"


def test_core_reset_applies_the_defaults_once():
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 40.0, 5.0):
            timing = model.Timing(ring_phase_ns=phase, **mode)
            for first in (RESET_RELEASE + 4, RESET_RELEASE + 60):
                outcome = reset_run(timing, "rst_n", range(first, 800, 40))
                applied = [(line.epoch, line.number) for line in outcome.lines if line.ctrl["apply"]]
                assert applied == [(0, 0), (1, 0)], f"phase {phase}, {mode}, first line at {first}"
                assert [line.start for line in outcome.lines if line.epoch == 1][0] == first + 1


# Line 0 after a core reset stands for the default commit of the ring side's own reset. A ring reset that falls
# once the ring side has left that reset makes a default commit of its own, which applies with a restart at the
# first line start after the core has seen its request, and after the switch of the set that the core has taken.
def second_reset_run(timing, reset, starts, frames=(), length=30):
    """Power-up to line 40, ring_rst_n low for `length` lines from `reset`, one-word lines at `starts` (line 0
    first) and ring frames."""
    stimulus = idle_stimulus(1200)
    for line in range(40):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for line in range(reset, reset + length):
        stimulus.ring_rst_n[line] = 0
    for start in starts:
        stimulus.pix_valid[start] = 1
        stimulus.pix_sol[start] = 1
    stimulus.frames = [model.Frame(cycle, header, address, data) for cycle, header, address, data in frames]
    return model.run(stimulus, timing)


def applied_starts(outcome):
    return [line.start for line in outcome.lines if line.ctrl["apply"]]


def test_ring_reset_around_line_0_makes_a_default_commit_of_its_own():
    # Line 0 before the ring reset, while it is low, after its release and where the request comes while line 0
    # switches.
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 40.0, 2.5):
            timing = model.Timing(ring_phase_ns=phase, **mode)
            seen = request_seen(timing, RESET_RELEASE)
            for first in (250, 310, RESET_RELEASE + 2, seen - 6):
                starts = [first] + list(range(first + 2, 500, 2))
                outcome = second_reset_run(timing, 300, starts)
                switching = first + 1 + model.COMMIT_ACK_CYCLES
                applying = min(start + 1 for start in starts if start + 1 > seen and start + 1 >= switching)
                assert applied_starts(outcome) == [first + 1, applying], f"phase {phase}, {mode}, line 0 at {first}"
                assert [line.ctrl["restart"] for line in outcome.lines if line.ctrl["apply"]] == [True, True]


def test_request_seen_in_the_switch_applies_from_the_switching_edge():
    # Line 0 takes the defaults without a request, and the ring reset's request is seen 5 edges after its line
    # start edge. Line 1's line start edge is the 12th to the 16th after line 0's: from the 15th, the switching
    # edge, line 1 applies the default commit; before it, line 2 does.
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 40.0, 5.0):
            timing = model.Timing(ring_phase_ns=phase, **mode)
            seen = request_seen(timing, RESET_RELEASE)
            first = seen - 6
            for offset in range(12, 17):
                starts = [first, first + offset, first + offset + 40]
                outcome = second_reset_run(timing, 300, starts)
                applying = starts[1] if offset >= model.COMMIT_ACK_CYCLES else starts[2]
                assert applied_starts(outcome) == [first + 1, applying + 1], f"phase {phase}, {mode}, {offset}"


def test_pending_holds_until_the_ring_resets_default_commit_has_applied():
    # Line 0 while ring_rst_n is low, line 1 at 600: STATUS reads 0x02 before line 1 and 0x00 after it.
    frames = [(420, 0x00, model.STATUS, 0), (740, 0x00, model.STATUS, 0)]
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 40.0, 5.0):
            outcome = second_reset_run(model.Timing(ring_phase_ns=phase, **mode), 300, [310, 600], frames)
            assert applied_starts(outcome) == [311, 601]
            assert [result.data for result in outcome.frames] == [0x02, 0x00], f"phase {phase}, {mode}"


def test_ring_reset_soon_after_the_ring_release():
    # Line 0 on the first edge that the core takes. A ring reset two clk periods or more after the 3rd ring_clk
    # edge makes a default commit of its own; one within two periods of it is left open, and the core may count it
    # as part of the reset before.
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 40.0, 2.5):
            timing = model.Timing(ring_phase_ns=phase, **mode)
            clk_ps, ring_ps, phase_ps, delay_ps = edge_times(timing)
            third, fourth = ring_edges_after(timing, 40)
            starts = [44] + list(range(100, 800, 20))
            for gap, own in ((2 * clk_ps + 1000, True), (clk_ps // 2, mode.get("default_commit") != "release")):
                reset = -(-(third + gap - delay_ps) // clk_ps)
                outcome = second_reset_run(timing, reset, starts)
                expected = [45]
                if own:
                    seen = request_seen(timing, reset + 30)
                    expected.append(min(start + 1 for start in starts if start + 1 > seen))
                assert applied_starts(outcome) == expected, f"phase {phase}, {mode}, {gap} ps after the 3rd edge"


def test_ring_reset_soon_after_a_later_core_release():
    # ring_clk faster than clk: the ring side leaves the power-up reset before the core does, on the 4th clk edge
    # after rst_n rises (line 44). A ring reset less than two clk periods after the core's release is left open,
    # and the core may count it as part of the reset before; one two periods or more after it makes a default
    # commit of its own.
    for mode in RESET_MODES:
        for phase in np.arange(0.0, 4.888, 0.5):
            timing = model.Timing(ring_ns=4.888, ring_phase_ns=phase, **mode)
            clk_ps, ring_ps, phase_ps, delay_ps = edge_times(timing)
            third, fourth = ring_edges_after(timing, 40)
            assert third < 44 * clk_ps
            starts = [44] + list(range(100, 800, 20))
            for reset, own in ((44, mode.get("default_commit") != "release"), (47, True)):
                outcome = second_reset_run(timing, reset, starts)
                expected = [45]
                if own:
                    seen = request_seen(timing, reset + 30)
                    expected.append(min(start + 1 for start in starts if start + 1 > seen))
                assert applied_starts(outcome) == expected, f"phase {phase}, {mode}, ring reset at {reset}"


# Writes that the front node cannot store

UNMAPPED = (0x00, 0x0C, 0x0D, 0x0E, 0x0F, 0x11, 0x17, 0x19, 0x1A, 0x80, 0xFF)


def test_unmapped_front_write_sets_write_dropped():
    # After the line start at 100 no commit is pending. Each write is followed by a STATUS read and a clear.
    frames = []
    for address in UNMAPPED:
        frames += [(400, 0x80, address, 0xFF), (400, 0x00, model.STATUS, 0), (400, 0x80, model.STATUS, 0x04)]
    outcome = pending_run(frames, line_start=100)
    assert [result.data for result in outcome.frames[1::3]] == [0x04] * len(UNMAPPED)
    assert [result.header for result in outcome.frames[0::3]] == [0x82] * len(UNMAPPED)


def test_mapped_writes_reads_and_other_nodes_leave_write_dropped_clear():
    frames = [(400, 0x80, address, 0x01) for address in range(0x01, 0x0C)]
    frames += [(400, 0x80, model.STATUS, 0x00), (400, 0x00, 0x00, 0), (400, 0x00, 0x0C, 0), (400, 0x00, 0xFF, 0)]
    frames += [(400, 0x81, 0x02, 0x55), (400, 0x84, 0xFF, 0x55), (400, 0x85, 0x01, 0x55), (400, 0xC0, 0x00, 0x55)]
    frames += [(400, 0x00, model.STATUS, 0), (400, 0x80, 0x0C, 0x00), (400, 0x80, model.PERIOD, 0x09),
               (400, 0x00, model.STATUS, 0), (400, 0x00, model.PERIOD, 0)]
    outcome = pending_run(frames, line_start=100)
    assert [result.data for result in outcome.frames[-5:]] == [0x00, 0x00, 0x09, 0x04, 0x09]


def test_unmapped_write_while_pending_is_dropped_once():
    outcome = pending_run([(60, 0x80, 0x00, 0x07), (60, 0x00, model.STATUS, 0), (60, 0x80, model.STATUS, 0x04),
                           (60, 0x00, model.STATUS, 0)])
    assert [result.data for result in outcome.frames] == [0x07, 0x06, 0x04, 0x02]
    assert not any(result.void for result in outcome.frames)


# Half rate

# Words two cycles apart. A word one cycle after an accepted word is not taken: a line start there is lost, and
# any other word there ends the open line. pix_valid low two cycles after the last word ends a line short.
HALF_RATE_START = 100


def half_rate_run(words, cycles=1500, stimulus=None):
    """The model at half rate on valid words given as (stimulus line, pix_sol)."""
    stimulus = stimulus or idle_stimulus(cycles)
    for line in range(30):
        stimulus.rst_n[line] = 0
        stimulus.ring_rst_n[line] = 0
    for cycle, sol in words:
        stimulus.pix_valid[cycle] = 1
        stimulus.pix_sol[cycle] = int(sol)
    simulation = model._Simulation(stimulus, model.Timing(), 2)
    return simulation, simulation.run()


def half_rate_line(start, words, step=2):
    return [(start + step * k, k == 0) for k in range(words)]


def framed(simulation, outcome):
    """(start edge, words, short, long) of every line, and the malformed-line count."""
    lines = [(line.start, len(line.words), line.short, line.long) for line in outcome.lines]
    return lines, simulation.malformed


def test_half_rate_line_of_words_two_cycles_apart():
    simulation, outcome = half_rate_run(half_rate_line(HALF_RATE_START, model.WORDS))
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, model.WORDS, False, False)], 0)


def test_half_rate_start_ends_the_open_line_short():
    last = HALF_RATE_START + 18
    for spacing in (2, 3, 4):
        words = half_rate_line(HALF_RATE_START, 10) + half_rate_line(last + spacing, 5)
        simulation, outcome = half_rate_run(words)
        lines, malformed = framed(simulation, outcome)
        assert lines == [(HALF_RATE_START + 1, 10, True, False), (last + spacing + 1, 5, True, False)], lines
        assert malformed == 2


def test_half_rate_start_one_cycle_after_a_word_is_lost():
    # The open line goes on and the lost start is counted once.
    last = HALF_RATE_START + 18
    words = half_rate_line(HALF_RATE_START, 20) + [(last + 1, True)]
    simulation, outcome = half_rate_run(words)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, 20, True, False)], 2)

    # after word 255 the lost line's own words mark the complete line long
    last = HALF_RATE_START + 2 * (model.WORDS - 1)
    words = half_rate_line(HALF_RATE_START, model.WORDS) + half_rate_line(last + 1, 4)
    simulation, outcome = half_rate_run(words)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, model.WORDS, False, True)], 2)


def test_half_rate_word_one_cycle_after_a_word_ends_the_line():
    last = HALF_RATE_START + 18
    words = half_rate_line(HALF_RATE_START, 10) + [(last + 1, False), (last + 2, False), (last + 4, False)]
    simulation, outcome = half_rate_run(words)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, 10, True, False)], 1)

    # words one cycle apart leave a line of one word
    simulation, outcome = half_rate_run(half_rate_line(HALF_RATE_START, model.WORDS, step=1))
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, 1, True, False)], 1)

    last = HALF_RATE_START + 2 * (model.WORDS - 1)
    words = half_rate_line(HALF_RATE_START, model.WORDS) + [(last + 1, False), (last + 3, False)]
    simulation, outcome = half_rate_run(words)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, model.WORDS, False, True)], 1)


def test_half_rate_gap_of_two_cycles_ends_the_line():
    last = HALF_RATE_START + 18
    words = half_rate_line(HALF_RATE_START, 10) + [(last + 3, False), (last + 5, False)]
    simulation, outcome = half_rate_run(words)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, 10, True, False)], 1)

    # words three cycles apart leave a line of one word
    simulation, outcome = half_rate_run(half_rate_line(HALF_RATE_START, 50, step=3))
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, 1, True, False)], 1)


def test_half_rate_words_after_word_255_mark_the_line_long_once():
    last = HALF_RATE_START + 2 * (model.WORDS - 1)
    words = half_rate_line(HALF_RATE_START, model.WORDS) + [(last + 2, False), (last + 4, False), (last + 9, False)]
    simulation, outcome = half_rate_run(words)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, model.WORDS, False, True)], 1)


def test_half_rate_sol_without_valid_is_ignored():
    # one cycle after a word it changes nothing; two cycles after it the line ends for want of a word
    last = HALF_RATE_START + 2 * 29
    stimulus = idle_stimulus(1500)
    stimulus.pix_sol[HALF_RATE_START + 21] = 1
    stimulus.pix_sol[last + 2] = 1
    words = half_rate_line(HALF_RATE_START, 30) + [(last + 4 + 2 * k, False) for k in range(10)]
    simulation, outcome = half_rate_run(words, stimulus=stimulus)
    assert framed(simulation, outcome) == ([(HALF_RATE_START + 1, 30, True, False)], 1)


def nominal_lines(spacings, stimulus=None):
    """Full lines of grey 128, each starting `spacing` cycles after word 255 of the one before."""
    starts = [HALF_RATE_START]
    for spacing in spacings:
        starts.append(starts[-1] + 2 * (model.WORDS - 1) + spacing)
    words = [word for start in starts for word in half_rate_line(start, model.WORDS)]
    stimulus = stimulus or idle_stimulus(starts[-1] + 1200)
    for cycle, sol in words:
        stimulus.pix_data[cycle] = 0x8080808080808080
    return starts, half_rate_run(words, stimulus=stimulus)


def test_half_rate_map_word_cycle_and_slot_cut():
    # Map word k of line L is on the ports 18 stimulus lines after pixel word k of line L+1. A start two cycles
    # after word 255 of line L+1 cuts the slot of the last map word of line L; three cycles keep it.
    for spacing, produced in ((2, model.WORDS - 1), (3, model.WORDS), (4, model.WORDS)):
        starts, (simulation, outcome) = nominal_lines([66, spacing])
        cycles = [cycle for cycle, sol, data in outcome.map_words]
        expected = [starts[1] + 2 * k + 18 for k in range(produced)]
        expected += [starts[2] + 2 * k + 18 for k in range(model.WORDS)]
        assert cycles == expected, spacing
        assert [sol for cycle, sol, data in outcome.map_words] == [k == 0 for k in range(produced)] + \
            [k == 0 for k in range(model.WORDS)]


def test_half_rate_events_close_after_their_map_words():
    # A flat window of grey 136 (all in bin 8) and a hole of grey 200 at columns 100 and 2044 of line 16: the
    # first closes in the map word of column 108, the second in the cycle after the line's last map word.
    stimulus = idle_stimulus(64 + 520 * 19)
    starts = [64 + 520 * line for line in range(18)]
    for line, start in enumerate(starts):
        flat_line_half_rate(stimulus, start, {100: 200, 2044: 200} if line == 16 else {})
    simulation, outcome = half_rate_run([], stimulus=stimulus)
    assert [event >> 37 & 0x7FF for event in outcome.events] == [100, 2044]
    map_words, pushes = simulation.process_lines()
    delay = simulation.timing.event_delay
    following = starts[17] + 1
    assert [edge for edge, data, kept in pushes] == [following + 2 * (108 // 8) + 17 + delay,
                                                     following + 2 * 255 + 17 + 1 + delay]


def flat_line_half_rate(stimulus, start, marks):
    pixels = np.full(model.COLUMNS, COMMIT_LEVEL, dtype=np.uint8)
    for column, value in marks.items():
        pixels[column] = value
    data = pixels.view("<u8")
    for word in range(model.WORDS):
        stimulus.pix_valid[start + 2 * word] = 1
        stimulus.pix_data[start + 2 * word] = int(data[word])
    stimulus.pix_sol[start] = 1


def test_half_rate_count_read_meets_write_back_three_cycles_after():
    # The write-back of word 0 falls in cycle 3 of the word; a line start three cycles after a one-word line
    # reads that word in the cycle of the write, first, and so gets the old contents.
    sampled = {"apply": False, "full": False, "first": False, "sample": True, "restart": False}
    for spacing, fresh in ((2, False), (3, False), (4, True)):
        memory = model._PartitionMemory(2)
        memory.process(model.Line(0, 100, 0, dict(sampled, first=True), model.Settings(), words=[0]))
        memory.process(model.Line(1, 100 + spacing, 0, sampled, model.Settings(), words=[0]))
        assert bool(memory.count_known[0]) == fresh, spacing


# Case files

CASE_WIDTHS = {"stim.hex": 18, "map.hex": 16, "events.hex": 16, "ring.hex": 16}


def case_folders(cases):
    return [folder for folder in sorted(cases.iterdir()) if (folder / "stim.hex").is_file()]


def test_case_files_format():
    cases = Path(__file__).resolve().parents[1] / "tests" / "cases"
    folders = case_folders(cases)
    assert len(folders) == 34
    half_rate = cases / "half_rate"
    if half_rate.is_dir():
        half_folders = case_folders(half_rate)
        assert len(half_folders) == 37
        folders += half_folders
    for folder in folders:
        for name, width in CASE_WIDTHS.items():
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
