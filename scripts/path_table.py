#!/usr/bin/env python3
"""Table of the worst setup paths of a report_checks report (scripts/path_table.tcl), each sorted by cause.

Cause, the first that holds:
  macro access       the path starts at an SRAM's read data (clock to output of the macro)
  port               the path starts or ends at a port of the level
  clock gate enable  the path ends at a clock gate's enable
  wire               wires and repeaters (buffers, inverter pairs) take 40% or more of the data path
  logic depth        otherwise: the path's logic cells
  wire or logic      as the last two, where the report gives no input pins to tell them apart
"""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?(?:([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
REPEATERS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)(?:\s*\n?\s*\(([^)]*)\))?", block)
        end = re.search(r"Endpoint: (\S+)(?:\s*\n?\s*\(([^)]*)\))?", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)", block)
        if not (start and end and slack):
            raise SystemExit(f"path_table: a path without start, end or slack:\n{block[:400]}")
        arrival_part = block.split("data arrival time")[0]
        rows = []
        for line in arrival_part.splitlines():
            match = LINE.match(line)
            if match:
                rows.append((float(match.group(4)), float(match.group(5)), match.group(7), match.group(8)))
        if not rows:
            raise SystemExit(f"path_table: no pins read in the path to {end.group(1)}")
        # Clock network rows (before the launching pin) are left out; after it, a row on the same instance as the
        # row before is a cell arc, and a row on another instance (or a port) is a wire arc.
        launch_row = next((i for i, row in enumerate(rows) if row[2].endswith(("/CLK", "/A_CLK", "/B_CLK", "/CK"))), None)
        if launch_row is None:
            launch_row = 0
        data_rows = rows[launch_row:]
        wire = repeater = 0.0
        logic = []
        # A report without input pins (report_checks without -fields input_pins, such as sign-off's) gives each
        # cell's delay with its input wire, so wire and repeater delay stay unknown.
        pairs = list(zip(data_rows, data_rows[1:]))
        separable = sum(1 for before, row in pairs if "/" in row[2] and "/" in before[2]
                        and row[2].rsplit("/", 1)[0] == before[2].rsplit("/", 1)[0]) > 1 or len(pairs) <= 1
        for before, row in pairs:
            delay, _, pin, cell = row
            same = "/" in pin and "/" in before[2] and pin.rsplit("/", 1)[0] == before[2].rsplit("/", 1)[0]
            if not same:
                wire += delay
            elif REPEATERS.match(cell):
                repeater += delay
            elif not cell.startswith("RM_IHPSG13") and not pin.endswith(("/Q", "/Q_N")):
                logic.append(pin)
        rows = data_rows
        first_cell = rows[0][3]
        data_start = rows[0][1] - rows[0][0]
        launch = next((delay for delay, _, pin, cell in rows if "/" in pin and not pin.endswith("/CLK")), 0.0)
        arrival = rows[-1][1] - rows[0][1]
        end_cell = rows[-1][3]
        end_pin = rows[-1][2]
        paths.append({
            "group": group.group(1) if group else "-",
            "start": start.group(1), "start_kind": start.group(2) or "",
            "end": end.group(1), "end_kind": end.group(2) or "",
            "slack": float(slack.group(1)), "arrival": arrival, "wire": wire, "repeater": repeater,
            "depth": len(logic), "first_cell": first_cell, "end_cell": end_cell, "end_pin": end_pin,
            "launch": launch, "separable": separable,
        })
    return paths


def cause(path):
    if path["first_cell"].startswith("RM_IHPSG13"):
        return "macro access"
    if "input port" in path["start_kind"] or "output port" in path["end_kind"] or path["end_cell"] == "out":
        return "port"
    if path["end_cell"].startswith("sg13g2_slgcp") or path["end_cell"].startswith("sg13g2_lgcp") or \
            "gating" in path["end_kind"]:
        return "clock gate enable"
    if not path["separable"]:
        return "wire or logic"
    data = max(path["arrival"], 1e-9)
    if (path["wire"] + path["repeater"]) / data >= 0.4:
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    paths = parse(open(args.report).read())
    if not paths:
        sys.exit("path_table: the report holds no path")
    paths.sort(key=lambda p: p["slack"])
    paths = paths[:args.count]
    counts = {}
    for path in paths:
        path["cause"] = cause(path)
        counts[path["cause"]] = counts.get(path["cause"], 0) + 1
    if args.title:
        print(args.title)
    print(f"{'slack':>7} {'arrival':>7} {'wire':>6} {'rep':>6} {'depth':>5}  {'cause':17}  start -> end")
    for path in paths:
        if path["separable"]:
            columns = f"{path['wire']:6.3f} {path['repeater']:6.3f} {path['depth']:5d}"
        else:
            columns = f"{'-':>6} {'-':>6} {'-':>5}"
        print(f"{path['slack']:7.3f} {path['arrival']:7.3f} {columns}  {path['cause']:17}  {path['start']} -> {path['end']}")
    print("causes: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items(), key=lambda i: -i[1])))


if __name__ == "__main__":
    main()
