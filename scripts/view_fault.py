#!/usr/bin/env python3
"""Copy of a Liberty view with the delay of one clock-to-output arc moved, for the view check's own test."""

import argparse
import re
import sys
from pathlib import Path

from view_merge import block_end, find_group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True)
    parser.add_argument("--port", required=True, help="output port whose arc from the clock moves")
    parser.add_argument("--clock", default="clk", help="related pin of the arc")
    parser.add_argument("--shift", type=float, default=0.2, help="ns added to every entry of the arc's delay tables")
    parser.add_argument("--early", action="store_true", help="move the early arc (the group with an sdf_cond)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.view.read_text()
    found = find_group(text, "pin", args.port)
    if not found:
        print(f"view fault: no pin {args.port} in {args.view}")
        return 1
    pin = text[found[0]:found[1]]
    arc = None
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", pin, re.MULTILINE):
        end = block_end(pin, match.start())
        group = pin[match.start():end]
        if re.search(rf'related_pin\s*:\s*"{re.escape(args.clock)}"', group) and \
                re.search(r"timing_type\s*:\s*rising_edge", group) and ("sdf_cond" in group) == args.early:
            arc = (match.start(), end)
            break
    if arc is None:
        print(f"view fault: no arc from {args.clock} to {args.port}")
        return 1
    group = pin[arc[0]:arc[1]]
    tables = 0

    def moved(match):
        nonlocal tables
        tables += 1
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) + args.shift:.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    group = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))", moved, group)
    if tables == 0:
        print(f"view fault: the arc from {args.clock} to {args.port} has no delay table")
        return 1
    pin = pin[:arc[0]] + group + pin[arc[1]:]
    args.out.write_text(text[:found[0]] + pin + text[found[1]:])
    side = "early" if args.early else "late"
    print(f"view fault: {side} arc from {args.clock} to {args.port}, {tables} delay tables moved by {args.shift:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
