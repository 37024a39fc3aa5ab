#!/usr/bin/env python3
"""Count the repeaters of a routed DEF that serve scan alone.

A buffer, inverter or delay cell counts when every load of every net it drives is a scan data or scan enable
pin of a flop or clock gate, a scan port of the level, a partition's scan pin, or another counted cell.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
SCAN_CELL_PINS = {"SCD", "SCE"}
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)")
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        sys.exit(f"scan_buffer_count: {path} has no COMPONENTS or NETS section")
    masters = {m.group(1): m.group(2) for m in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M)}
    nets = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets_text, re.M | re.S):
        body = match.group(2).split("+ ROUTED")[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", default="ddp_tap", help="master of the hardened partition")
    parser.add_argument("--power", help="a power table (instance, cell, internal, switching, leakage, total in W) "
                        "whose rows of the counted repeaters are summed")
    args = parser.parse_args()
    masters, nets = read_def(args.def_file)
    if not masters or not nets:
        sys.exit("scan_buffer_count: no cells or nets read")

    driven = collections.defaultdict(list)
    loads = []
    for index, pins in enumerate(nets):
        for cell, pin in pins:
            if cell != "PIN" and pin in OUTPUT_PINS:
                driven[cell].append(index)
        loads.append([(cell, pin) for cell, pin in pins if cell == "PIN" or pin not in OUTPUT_PINS])

    counted = set()

    def serves_scan(cell, pin):
        if cell == "PIN":
            return bool(SCAN_PORTS.match(pin))
        if masters.get(cell) == args.block:
            return bool(SCAN_PORTS.match(pin))
        return pin in SCAN_CELL_PINS or cell in counted

    grown = True
    while grown:
        grown = False
        for cell, outputs in driven.items():
            if cell in counted or not REPEATERS.match(masters.get(cell, "")):
                continue
            if all(loads[index] and all(serves_scan(*load) for load in loads[index]) for index in outputs):
                counted.add(cell)
                grown = True

    kinds = collections.Counter(re.sub(r"_\d+$", "", masters[cell]) for cell in counted)
    hold = sum(1 for cell in counted if cell.startswith("hold"))
    print(f"{args.def_file}: {len(counted)} scan-only repeaters "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}); {hold} of them hold cells")
    if args.power:
        read_power(args.power, counted)


def read_power(path, counted):
    found = set()
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"scan_buffer_count: {path} is not a power table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"scan_buffer_count: {path}:{number}: {len(fields)} fields, not {len(header)}")
            if fields[0] in counted:
                found.add(fields[0])
                total += float(fields[-1])
    missing = counted - found
    if missing:
        sys.exit(f"scan_buffer_count: {len(missing)} counted repeaters have no row in {path}, such as {min(missing)}")
    print(f"{path}: the {len(counted)} scan-only repeaters take {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
