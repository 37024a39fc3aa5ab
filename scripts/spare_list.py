#!/usr/bin/env python3
"""List of the spare cells in a final DEF, for the hand-off."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from lefdef import read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = read_def(options.def_file)
    spares = sorted((component for component in layout.components
                     if component.name.lstrip("\\").startswith(options.prefix)), key=lambda item: item.name)
    if not spares:
        sys.exit(f"spare_list: no instance named {options.prefix}* in {options.def_file}")

    # Place of the cell's lower left corner, orientation as the layout tool names it
    with open(options.out, "w") as out:
        out.write("instance\tcell\tx_um\ty_um\torientation\n")
        for component in spares:
            out.write(f"{component.name}\t{component.master}\t{component.x:.3f}\t{component.y:.3f}\t{component.orient}\n")

    masters = {}
    for component in spares:
        masters[component.master] = masters.get(component.master, 0) + 1
    print(f"spare_list: {len(spares)} instances in {options.out}")
    for master, count in sorted(masters.items()):
        print(f"  {master:20s} {count}")


if __name__ == "__main__":
    main()
