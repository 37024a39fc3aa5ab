#!/usr/bin/env python3
"""List of the spare cells in a final DEF, for the hand-off."""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from lefdef import read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="report of a metal-only ECO: its spares are marked with their function")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = {}
    release = ""
    if options.used:
        with open(options.used) as report:
            patch = json.load(report)
        release = patch["release"]
        used = {spare["instance"]: spare for spare in patch["spares"]}

    layout = read_def(options.def_file)
    spares = sorted((component for component in layout.components
                     if component.name.lstrip("\\").startswith(options.prefix)), key=lambda item: item.name)
    if not spares:
        sys.exit(f"spare_list: no instance named {options.prefix}* in {options.def_file}")

    missing = sorted(set(used) - {component.name for component in spares})
    if missing:
        sys.exit(f"spare_list: spares of the ECO report are not in {options.def_file}: {missing}")

    # Place of the cell's lower left corner, orientation as the layout tool names it; a used spare gets the
    # release that used it and the net that it drives
    with open(options.out, "w") as out:
        header = "instance\tcell\tx_um\ty_um\torientation"
        out.write(header + ("\tused_in\tfunction\toutput\n" if options.used else "\n"))
        for component in spares:
            line = f"{component.name}\t{component.master}\t{component.x:.3f}\t{component.y:.3f}\t{component.orient}"
            if options.used:
                spare = used.get(component.name)
                line += f"\t{release}\t{spare['function']}\t{spare['output']}" if spare else "\t\t\t"
            out.write(line + "\n")

    masters = {}
    for component in spares:
        masters[component.master] = masters.get(component.master, 0) + 1
    print(f"spare_list: {len(spares)} instances in {options.out}" + (f", {len(used)} used in {release}" if used else ""))
    for master, count in sorted(masters.items()):
        print(f"  {master:20s} {count}")


if __name__ == "__main__":
    main()
