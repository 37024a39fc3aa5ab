#!/usr/bin/env python3
"""Port slacks of the top's Liberty view in a harness against flat timing, per mode and corner."""

import argparse
import csv
import sys
from pathlib import Path


def read_ports(path):
    if not path.is_file():
        raise SystemExit(f"view check: missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"view check: no ports in {path}")
    return {row["port"]: row for row in rows}


def number(text):
    return None if text == "-" else float(text)


def group_of(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder with flat_MODE_CORNER and harness_MODE_CORNER")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference in ns")
    parser.add_argument("--label", default="", help="name of the view in the report")
    parser.add_argument("--table", type=Path, help="per-port table to write (TSV)")
    parser.add_argument("--groups", type=Path, help="table by port group to write (TSV)")
    args = parser.parse_args()

    rows = []
    faults = []
    for session in args.sessions:
        mode, corner = session.split("_")
        flat = read_ports(args.dir / f"flat_{session}" / "ports.tsv")
        harness = read_ports(args.dir / f"harness_{session}" / "ports.tsv")
        for port in sorted(set(flat) - set(harness)):
            faults.append(f"{session} {port}: in flat timing only")
        for port in sorted(set(harness) - set(flat)):
            faults.append(f"{session} {port}: in the harness only")
        for port in sorted(set(flat) & set(harness)):
            row = {"mode": mode, "corner": corner, "port": port, "direction": flat[port]["direction"]}
            for side in ("setup", "hold"):
                if f"{side}_boundary" not in flat[port]:
                    raise SystemExit(f"view check: flat_{session} has no boundary slack")
                row[f"{side}_flat"] = number(flat[port][side])
                flat_slack = number(flat[port][f"{side}_boundary"])
                view_slack = number(harness[port][side])
                row[f"{side}_boundary"] = flat_slack
                row[f"{side}_view"] = view_slack
                if flat_slack is None and view_slack is None:
                    row[f"{side}_diff"] = None
                elif flat_slack is None or view_slack is None:
                    row[f"{side}_diff"] = None
                    timed = "the harness" if flat_slack is None else "flat timing"
                    faults.append(f"{session} {port} {side}: timed only in {timed}")
                else:
                    difference = view_slack - flat_slack
                    row[f"{side}_diff"] = difference
                    if abs(difference) > args.limit + 5e-5:
                        faults.append(f"{session} {port} {side}: view {view_slack:.3f}, flat {flat_slack:.3f} at the boundary, "
                                      f"difference {difference:+.3f} ns")
            rows.append(row)

    def text(value):
        return "-" if value is None else f"{value:.3f}"

    fields = ["mode", "corner", "port", "direction", "setup_flat", "setup_boundary", "setup_view", "setup_diff",
              "hold_flat", "hold_boundary", "hold_view", "hold_diff"]
    if args.table:
        with args.table.open("w") as handle:
            handle.write("\t".join(fields) + "\n")
            for row in rows:
                handle.write("\t".join(row[field] if isinstance(row[field], str) else text(row[field])
                                       for field in fields) + "\n")

    # Worst slack and largest difference of each port group
    groups = {}
    for row in rows:
        key = (row["mode"], row["corner"], group_of(row["port"]))
        entry = groups.setdefault(key, {"ports": 0})
        entry["ports"] += 1
        for side in ("setup", "hold"):
            for kind in ("flat", "boundary", "view"):
                value = row[f"{side}_{kind}"]
                if value is not None:
                    name = f"{side}_{kind}"
                    entry[name] = value if entry.get(name) is None else min(entry[name], value)
            value = row[f"{side}_diff"]
            if value is not None:
                name = f"{side}_diff"
                if entry.get(name) is None or abs(value) > abs(entry[name]):
                    entry[name] = value
    head = ["mode", "corner", "group", "ports", "setup_flat", "setup_boundary", "setup_view", "setup_diff",
            "hold_flat", "hold_boundary", "hold_view", "hold_diff"]
    lines = ["\t".join(head)]
    for (mode, corner, group), entry in sorted(groups.items()):
        lines.append("\t".join([mode, corner, group, str(entry["ports"])] +
                               [text(entry.get(name)) for name in head[4:]]))
    if args.groups:
        args.groups.write_text("\n".join(lines) + "\n")

    print(f"view check {args.label}: worst slack by port group (flat, flat at the boundary, view) and largest "
          "difference of view and boundary, ns")
    widths = [6, 6, 15, 5, 9, 9, 9, 9, 9, 9, 9, 9]
    for line in lines:
        print(" ".join(cell.ljust(width) if index < 3 else cell.rjust(width)
                       for index, (cell, width) in enumerate(zip(line.split("\t"), widths))))
    for session in args.sessions:
        mode, corner = session.split("_")
        for side in ("setup", "hold"):
            values = [row[f"{side}_diff"] for row in rows
                      if row["mode"] == mode and row["corner"] == corner and row[f"{side}_diff"] is not None]
            largest = max(values, key=abs) if values else None
            print(f"{session} {side}: {len(values)} ports compared, largest difference {text(largest)} ns")
    if faults:
        for fault in faults[:40]:
            print(f"FAIL {fault}")
        if len(faults) > 40:
            print(f"... and {len(faults) - 40} more")
        print(f"view check {args.label}: FAIL, {len(faults)} port checks beyond {args.limit * 1000:.0f} ps or unmatched")
        return 1
    print(f"view check {args.label}: PASS, every port within {args.limit * 1000:.0f} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
