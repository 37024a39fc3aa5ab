#!/usr/bin/env python3
"""Copy of a value dump with every vector value written at its full width."""

# The VCD format lets a writer drop a vector value's leading zeros. The timer's reader takes the characters of a
# value as its bits from the left without extending it first, so a shortened value lands on the wrong bits, and
# the macros' buses (read data, write data, addresses) would get wrong activity.

import argparse
import sys


def widen(source, target):
    widths = {}
    in_header = True
    for number, line in enumerate(source, start=1):
        if in_header:
            fields = line.split()
            if fields[:1] == ["$var"]:
                if len(fields) < 5:
                    raise ValueError(f"line {number}: cannot parse '{line.rstrip()}'")
                widths[fields[3]] = int(fields[2])
            elif "$enddefinitions" in fields:
                in_header = False
            target.write(line)
            continue
        if line[:1] in ("b", "B"):
            fields = line.split()
            if len(fields) != 2 or fields[1] not in widths:
                raise ValueError(f"line {number}: cannot parse '{line.rstrip()}'")
            value, code = fields[0][1:], fields[1]
            width = widths[code]
            if len(value) < width:
                fill = value[0] if value[0] in "xXzZ" else "0"
                value = fill * (width - len(value)) + value
            target.write(f"b{value} {code}\n")
        else:
            target.write(line)
    if in_header:
        raise ValueError("no end of the definitions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        with open(arguments.source) as source, open(arguments.target, "w") as target:
            widen(source, target)
    except (OSError, ValueError) as error:
        print(f"vcd_widen: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
