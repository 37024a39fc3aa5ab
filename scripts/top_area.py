#!/usr/bin/env python3
"""Area of the top's own logic: die less partitions and macros, and the share its cells take."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from lefdef import read_def, read_lef_masters  # noqa: E402

# Cells that hold no logic: fill, decap, tap and antenna cells
PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")
TIE_PREFIXES = ("sg13g2_tiehi", "sg13g2_tielo")


def measure(layout, masters):
    die = layout.die
    figures = {"die_um2": (die[2] - die[0]) * (die[3] - die[1]),
               "partitions_um2": 0.0, "macros_um2": 0.0, "cells_um2": 0.0, "physical_um2": 0.0,
               "cells": 0, "spare_cells": 0}
    unknown = set()
    for component in layout.components:
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        area = master.width * master.height
        if component.master == "ddp_tap":
            figures["partitions_um2"] += area
        elif master.kind.startswith("BLOCK"):
            figures["macros_um2"] += area
        elif component.master.startswith(PHYSICAL_PREFIXES):
            figures["physical_um2"] += area
        else:
            figures["cells_um2"] += area
            figures["cells"] += 1
            if component.name.replace("\\", "").startswith("spare_") and \
                    not component.master.startswith(TIE_PREFIXES):
                figures["spare_cells"] += 1
    if unknown:
        sys.exit(f"top_area.py: no LEF for {', '.join(sorted(unknown)[:5])}")
    figures["own_area_um2"] = figures["die_um2"] - figures["partitions_um2"] - figures["macros_um2"]
    figures["utilisation_pct"] = 100.0 * figures["cells_um2"] / figures["own_area_um2"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"top_area.py: no file {path}")
    figures = measure(read_def(args.def_file), read_lef_masters(args.lef))
    if figures["partitions_um2"] == 0.0:
        sys.exit("top_area.py: no ddp_tap in the layout")
    for name, value in figures.items():
        print(f"{name:16s} {value:14,.1f}" if isinstance(value, float) else f"{name:16s} {value:14,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
