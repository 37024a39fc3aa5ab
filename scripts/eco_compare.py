#!/usr/bin/env python3
"""What an ECO changed against its start layout: cells added, removed, resized and moved, and nets rerouted."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from lefdef import read_def  # noqa: E402


def net_wiring(path):
    """Each regular net's wire and via segments, as a set, so that the writer's order does not count."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    wiring = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        routed = re.search(r"\+\s+ROUTED\s+(.*)", match.group(2), re.S)
        segments = set()
        if routed:
            body = re.split(r"\s\+\s+(?!ROUTED)[A-Z]+\s", routed.group(1))[0]
            segments = {" ".join(segment.split()) for segment in re.split(r"\s+NEW\s+", body) if segment.strip()}
        wiring[match.group(1).replace("\\", "")] = segments
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--added", default="spare_", help="name prefix of the cells and nets the ECO may add")
    parser.add_argument("--fill", default="FILLER_", help="name prefix of the filler cells")
    parser.add_argument("--rerouted", help="file for the names of the existing nets whose wires changed")
    options = parser.parse_args()

    before = {component.name.replace("\\", ""): component for component in read_def(options.before).components}
    after = {component.name.replace("\\", ""): component for component in read_def(options.after).components}

    def held(name):
        return not name.startswith(options.fill)

    added = sorted(name for name in after if name not in before and held(name))
    added_other = [name for name in added if not name.startswith(options.added)]
    removed = sorted(name for name in before if name not in after and held(name))
    resized = sorted(name for name in before if name in after and held(name)
                     and before[name].master != after[name].master)
    moved = sorted(name for name in before if name in after and held(name)
                   and (before[name].x, before[name].y, before[name].orient)
                   != (after[name].x, after[name].y, after[name].orient))
    ties = [name for name in added if after[name].master.startswith("sg13g2_tie")]

    wiring_before = net_wiring(options.before)
    wiring_after = net_wiring(options.after)
    nets_added = sorted(name for name in wiring_after if name not in wiring_before)
    nets_added_other = [name for name in nets_added if not name.startswith(options.added)]
    nets_removed = sorted(name for name in wiring_before if name not in wiring_after)
    rerouted = sorted(name for name in wiring_before if name in wiring_after
                      and wiring_before[name] != wiring_after[name])
    unrouted = sorted(name for name in nets_added if not wiring_after[name])

    fill_before = sum(1 for name in before if not held(name))
    fill_after = sum(1 for name in after if not held(name))
    print(f"cells_added {len(added)} ({len(added) - len(ties)} spare cells, {len(ties)} ties, "
          f"{len(added_other)} others)")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"fill_cells {fill_before} before, {fill_after} after")
    print(f"nets_added {len(nets_added)} ({len(nets_added_other)} others, {len(unrouted)} without wires)")
    print(f"nets_removed {len(nets_removed)}")
    print(f"nets_rerouted {len(rerouted)} of {len(wiring_before)} existing nets")
    for label, names in (("added other than spares", added_other), ("removed", removed), ("resized", resized),
                         ("moved", moved), ("net added other than spares", nets_added_other),
                         ("net removed", nets_removed), ("new net without wires", unrouted),
                         ("rerouted", rerouted)):
        for name in names[:10]:
            print(f"  {label}: {name}")
    if options.rerouted:
        with open(options.rerouted, "w") as out:
            out.writelines(f"{name}\n" for name in rerouted)

    if added_other or removed or resized or moved or nets_added_other or nets_removed or unrouted:
        sys.exit("eco_compare: the ECO changed more than its spare cells and their ties")


if __name__ == "__main__":
    main()
