#!/usr/bin/env python3
"""Excerpt of one level's whole sign-off for runs/signoff/: the run's check lines from a make log, then the
worst setup paths of its func mode at the slow corner (scripts/path_table.py), or a flat timing summary.

  signoff_excerpt.py --log LOG --level NAME --header TEXT [--signoff DIR]   a level's sign-off
  signoff_excerpt.py --summary FILE --header TEXT                          flat timing's summary

The excerpt's first line is the header, followed by a line naming this script. A log without the level's run,
or a run without its verdict line, is an error: no partial excerpt is written.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def run_lines(log_text, level):
    lines = log_text.splitlines()
    start = re.compile(rf"^signoff \S+: {re.escape(level)} ")
    for index, line in enumerate(lines):
        if start.match(line):
            for end in range(index, len(lines)):
                if lines[end].startswith("SIGNOFF "):
                    return lines[index:end + 1]
            raise SystemExit(f"signoff_excerpt: the run of {level} has no verdict line")
    raise SystemExit(f"signoff_excerpt: no run of {level} in the log")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--header", required=True)
    parser.add_argument("--log")
    parser.add_argument("--level")
    parser.add_argument("--signoff", help="the run's folder, for the path table")
    parser.add_argument("--summary")
    parser.add_argument("--build", help="the build folder, written as build/ in the excerpt")
    options = parser.parse_args()

    out = [f"# {options.header}", "# written by scripts/signoff_excerpt.py"]
    if options.summary:
        text = Path(options.summary).read_text()
        if not text.strip():
            raise SystemExit("signoff_excerpt: the summary is empty")
        out += text.rstrip("\n").splitlines()
    else:
        if not (options.log and options.level):
            raise SystemExit("signoff_excerpt: --log and --level are needed without --summary")
        out += run_lines(Path(options.log).read_text(errors="replace"), options.level)
        if options.signoff:
            report = Path(options.signoff) / "timing" / "func" / "slow_1p08V_125C" / "setup.rpt"
            if not report.is_file():
                raise SystemExit(f"signoff_excerpt: no setup report at {report}")
            table = subprocess.run([sys.executable, str(Path(__file__).with_name("path_table.py")), str(report),
                                    "--count", "10"], capture_output=True, text=True, check=True).stdout
            out += ["", "# worst setup paths, func mode, slow corner (sign-off's report, scripts/path_table.py)"]
            out += table.rstrip("\n").splitlines()
    text = "\n".join(out) + "\n"
    if options.build:
        text = text.replace(str(Path(options.build).resolve()) + "/", "build/").replace(options.build.rstrip("/") + "/", "build/")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
