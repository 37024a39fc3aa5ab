#!/usr/bin/env python3
"""Coupling share of the top's reset nets, from SPEF files that keep couplings; a report, not a check."""
import argparse
import collections
import re
import sys


def read_spef(path):
    """Ground and coupling capacitance of every net, couplings by neighbour."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                nets[net] = {"ground": 0.0, "neighbours": collections.Counter()}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 3:
                    nets[net]["ground"] += float(fields[2])
                elif len(fields) == 4:
                    other = fields[2].split(":")[0]
                    nets[net]["neighbours"][names.get(other, other)] += float(fields[3])
                else:
                    sys.exit(f"{path}: unread capacitance line: {line.strip()}")
    return nets


def shares(nets, names, label):
    rows = []
    for name in names:
        if name not in nets:
            sys.exit(f"{label}: net {name} is not in the SPEF")
        entry = nets[name]
        coupling = sum(entry["neighbours"].values())
        total = entry["ground"] + coupling
        if total <= 0.0:
            sys.exit(f"{label}: net {name} has no capacitance")
        neighbour, largest = entry["neighbours"].most_common(1)[0] if entry["neighbours"] else ("-", 0.0)
        rows.append((name, total, coupling / total, largest / total, neighbour))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spef", required=True, help="the layout with the rule")
    parser.add_argument("--compare", help="the same design routed without the rule")
    args = parser.parse_args()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("no reset net listed")
    layouts = [("with the rule", args.spef)] + ([("without the rule", args.compare)] if args.compare else [])
    results = {label: shares(read_spef(path), names, label) for label, path in layouts}
    for label, rows in results.items():
        share = [row[2] for row in rows]
        single = [row[3] for row in rows]
        print(f"{label}: {len(rows)} nets; coupling share of a net's capacitance mean {sum(share) / len(share):.2f}, "
              f"worst {max(share):.2f}; largest single neighbour {max(single):.2f}")
    print()
    print(f"{'net':32s} {'C (pF)':>8s} {'share':>6s} {'single':>7s}  neighbour")
    for name, total, share, single, neighbour in sorted(results["with the rule"], key=lambda row: -row[3])[:10]:
        print(f"{name[:32]:32s} {total:8.4f} {share:6.2f} {single:7.2f}  {neighbour}")


if __name__ == "__main__":
    main()
