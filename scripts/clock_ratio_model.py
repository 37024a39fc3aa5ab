#!/usr/bin/env python3
"""Expected files of the 1.2 cases from the 1.2 model at another clk period, against the committed ones."""

import argparse
import dataclasses
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
# The cases of release 1.2, as make release-1.2-sources writes them
CASES_DIR = ROOT / "build/release_1.2/src/tests/cases"
sys.path.insert(0, str(CASES_DIR))

import generate  # noqa: E402

model = generate.model

# The bench's ring_clk: 40.2 ns from a 3.1 ns phase; its clk edge 0 lies at half a period, the model's at 0.
RING_NS = 40.2
BENCH_RING_PHASE_NS = 3.1


def bench_timing(period, **overrides):
    phase = (BENCH_RING_PHASE_NS - period / 2) % RING_NS
    values = dict(clk_ns=period, ring_ns=RING_NS, ring_phase_ns=phase, stim_delay_ns=0.01)
    values.update(overrides)
    return model.Timing(**values)


def decode(line):
    value = int(line, 16)
    return value >> 40, (value >> 16) & 0xFFFFFF, (value >> 8) & 0xFF, value & 0xFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--variants", action="store_true", help="also the generator's free-timing variants")
    parser.add_argument("--write", help="folder for the model's files at this period")
    parser.add_argument("names", nargs="+")
    options = parser.parse_args()

    for name in options.names:
        case = generate.CASES[name]()
        stimulus = case.stimulus()
        committed = {file: (CASES_DIR / name / file).read_text().split() for file in
                     ("map.hex", "events.hex", "ring.hex")}
        timings = [("bench", bench_timing(options.period))]
        if options.variants:
            for index, overrides in enumerate(generate.VARIANTS):
                timings.append((f"variant {index}", model.Timing(**{**overrides, "clk_ns": options.period})))
        for label, timing in timings:
            try:
                outcome = model.run(stimulus, timing)
            except model.ModelError as error:
                print(f"{name} {label}: model error: {error}")
                continue
            files = generate.expected_files(case, outcome)
            differences = []
            for file in ("map.hex", "events.hex", "ring.hex"):
                if files[file] != committed[file]:
                    count = sum(a != b for a, b in zip(files[file], committed[file]))
                    count += abs(len(files[file]) - len(committed[file]))
                    differences.append(f"{file} {count} lines")
            print(f"{name} {label}: {'same as committed' if not differences else 'differs: ' + ', '.join(differences)}")
            for index, (new, old) in enumerate(zip(files["ring.hex"], committed["ring.hex"])):
                if new != old:
                    cycle, frame, expected_old, flags_old = decode(old)
                    _, _, expected_new, flags_new = decode(new)
                    print(f"    ring frame {index + 1} {frame:06x} due {cycle}: committed data {expected_old:02x} "
                          f"flags {flags_old}, model data {expected_new:02x} flags {flags_new}")
            for index, (new, old) in enumerate(zip(files["map.hex"], committed["map.hex"])):
                if new != old:
                    print(f"    first map difference, word {index + 1}: committed {old}, model {new}")
                    break
            if options.write and label == "bench":
                folder = Path(options.write) / name
                folder.mkdir(parents=True, exist_ok=True)
                for file, lines in files.items():
                    (folder / file).write_text("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
