#!/usr/bin/env python3
"""Holds the half-rate partition's placed or routed DEF and its flow settings to the floorplan targets."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from check_floorplan import (PARTITION_ROLES, PARTITION_SUPPLY_PIN_LAYER, PARTITION_UTILISATION, Report,  # noqa: E402
                             check_layers, check_macros, check_pins, check_utilisation, core_box, read_settings)
from lefdef import read_def, read_lef_masters, read_lef_sites  # noqa: E402

ROW_ROLES = ("count_low", "count_mid", "count_high")
STRAP_LAYER = "Metal5"
BAR_LAYER = "Metal4"
SUPPLY_NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}

# Plain channels stay at most 40 um wide
MAX_CROSSING_CHANNEL = 40.0


def read_supply_bars(paths):
    """Upright Metal4 supply bars of each block master, by pin."""
    bars = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            if not re.search(r"\bCLASS\s+BLOCK\b", match.group(2)):
                continue
            master = bars.setdefault(match.group(1), [])
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", match.group(2), re.S | re.M):
                if pin.group(1) not in SUPPLY_NETS:
                    continue
                for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin.group(2)):
                    if layer != BAR_LAYER:
                        continue
                    for rect in re.findall(r"RECT\s+([-\d.\s]+);", shapes):
                        master.append((pin.group(1), tuple(float(v) for v in rect.split())))
    return bars


def read_straps(path, layer):
    """Special-net wires of one layer as boxes, by net."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    straps = {}
    if not section:
        return straps
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        boxes = straps.setdefault(name.group(1), [])
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", statement):
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            half = float(width) / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            boxes.append(tuple(v / dbu for v in box))
    return straps


def placed_box(rect, component, master):
    """A master's rectangle at the component's place, for R0 and MX."""
    x0, y0, x1, y1 = rect
    if component.orient == "MX":
        y0, y1 = master.height - y1, master.height - y0
    elif component.orient != "R0":
        raise ValueError(f"orientation {component.orient} is not handled")
    return (component.x + x0, component.y + y0, component.x + x1, component.y + y1)


def check_macro_straps(report, layout, masters, bars, straps):
    """Every supply bar of every macro lies under a whole strap of its net, so that the strap's vias land on it."""
    for component in layout.components:
        if component.master not in bars:
            continue
        master = masters[component.master]
        missed = []
        for pin, rect in bars[component.master]:
            bar = placed_box(rect, component, master)
            net = SUPPLY_NETS[pin]
            if not any(s[0] < bar[2] and bar[0] < s[2] and bar[1] <= s[1] and s[3] <= bar[3]
                       for s in straps.get(net, [])):
                missed.append(f"{pin} at y {bar[1]:.2f}-{bar[3]:.2f}")
        report.add(f"macro straps {component.name}", bool(bars[component.master]) and not missed,
                   f"{len(bars[component.master]) - len(missed)} of {len(bars[component.master])} supply bars"
                   + (f", not {missed[:3]}" if missed else ""), f"a {STRAP_LAYER} strap of its net on every bar")


def check_partition(layout, masters, sites, settings, bars, straps):
    report = Report()
    core = core_box(layout, sites)
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    report.add("outline, long edges east-west", width > height, f"{width:.2f} x {height:.2f} um",
               "width over height")
    report.add("utilisation setting", float(settings.get("DDP_TAP_UTILISATION", "0")) == PARTITION_UTILISATION,
               settings.get("DDP_TAP_UTILISATION", "unset"), PARTITION_UTILISATION)

    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    macros, boxes = check_macros(report, layout, masters, core, halo)
    check_utilisation(report, layout, masters, core, boxes)

    # One count row a sub-lane along a long edge from the outer (west) end, the history between them there
    roles = {}
    for macro in macros:
        for role, pattern in PARTITION_ROLES:
            match = pattern.search(macro.name.replace("\\", ""))
            if match:
                roles[(role, int(match.group(2)) if role != "history" else None)] = boxes[macro.name]
                break
    report.add("macro roles found by path", len(roles) == len(macros) == 7, f"{len(roles)} of {len(macros)}",
               "7 SRAMs")
    edges = []
    for sublane in (0, 1):
        row = [roles.get((role, sublane)) for role in ROW_ROLES]
        if not all(row):
            report.add(f"sub-lane {sublane} count row", False, "macros missing", "row on a long edge")
            continue
        north = all(abs(box[3] - core[3]) < 0.01 for box in row)
        south = all(abs(box[1] - core[1]) < 0.01 for box in row)
        outer = abs(min(box[0] for box in row) - core[0]) < 0.01
        edges.append("north" if north else "south" if south else None)
        report.add(f"sub-lane {sublane} count row", (north or south) and outer,
                   f"{edges[-1] or 'off the long edges'}, from x {min(box[0] for box in row):.2f}",
                   "flush with a long edge, from the outer end")
    report.add("count rows on opposite edges", sorted(e for e in edges if e) == ["north", "south"],
               ", ".join(str(e) for e in edges), "north and south")
    history = roles.get(("history", None))
    rows = [b for key, b in roles.items() if key[0] in ROW_ROLES]
    if history and rows:
        between = (history[0] - core[0] <= MAX_CROSSING_CHANNEL and history[2] <= max(b[2] for b in rows)
                   and all(history[1] >= b[3] or history[3] <= b[1] for b in rows))
        report.add("history between the rows", between,
                   f"x {history[0]:.2f}-{history[2]:.2f}, y {history[1]:.2f}-{history[3]:.2f}",
                   f"within {MAX_CROSSING_CHANNEL} um of the outer end")

    check_macro_straps(report, layout, masters, bars, straps)
    check_pins(report, layout, "east")
    check_layers(report, layout, settings, PARTITION_SUPPLY_PIN_LAYER)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--level", default="ddp_tap_sp", help="the name under which signoff/pending lists misses")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    masters = read_lef_masters(args.lef)
    unknown = sorted({c.master for c in layout.components if c.master not in masters})
    if unknown:
        print(f"no LEF for {', '.join(unknown[:5])}")
        return 1
    settings = read_settings(os.path.join(os.path.dirname(args.config), "..", "ddp_tap", "config.mk"))
    settings.update(read_settings(args.config))
    report = check_partition(layout, masters, read_lef_sites(args.lef), settings, read_supply_bars(args.lef),
                             read_straps(args.def_file, STRAP_LAYER))
    return 0 if report.print(args.level) else 1


if __name__ == "__main__":
    sys.exit(main())
