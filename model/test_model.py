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


# Case files


def test_case_files_format():
    cases = Path(__file__).resolve().parents[1] / "tests" / "cases"
    widths = {"stim.hex": 18, "map.hex": 16, "events.hex": 16, "ring.hex": 16}
    folders = [folder for folder in sorted(cases.iterdir()) if folder.is_dir() and folder.name != "__pycache__"]
    assert len(folders) == 11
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
