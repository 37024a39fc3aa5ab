#!/usr/bin/env python3
"""Floorplan of ostia_ddp, derived from the partition's outline."""
import argparse
import math
import os
import re
import sys

# Routing and placement grid of the kit (um)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_PITCH = 0.48
HORIZONTAL_PITCH = 0.42
MANUFACTURING_GRID = 0.005

# TM2.bR: lines wider than this need the wide spacing when they run side by side
TM2_WIDE_LINE = 5.0
TM2_WIDE_SPACING = 5.0
TM2_WIDE_RUN = 50.0
TM2_MIN_WIDTH = 2.0
TM2_MIN_SPACING = 2.0

# Quadrant of each tap: column, row and orientation that turn its pins to the spine
TAP_SLOTS = {
    0: ("west", "lower", "R0"),
    1: ("east", "lower", "MY"),
    2: ("west", "upper", "MX"),
    3: ("east", "upper", "R180"),
}

# Score-line macros, west and east of the spine foot, pins facing south
ROW_SLOTS = {
    0: ("west", "R0"),
    1: ("east", "R0"),
}


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    block = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)END\s+{re.escape(macro)}\b", text, re.S)
    if block is None:
        sys.exit(f"floorplan.py: no macro {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def plan(tap_size, row_size, spine_min=100.0, strip_min=240.0, channel_max=40.0,
         edge_margin=10.0, row_gap=20.0, aspect=2.0):
    tap_width, tap_height = tap_size
    row_width, row_height = row_size

    # Channel on the pin grid of the partitions, never above its limit
    channel = floor_to(channel_max, HORIZONTAL_PITCH)

    # Die from the partitions, then widened or heightened to 2:1: spare width goes to
    # the spine and spare height to the strip. Rows start on a multiple of the row
    # height from the die's origin, so the die grows in steps until both fit.
    margin_x = ceil_to(edge_margin, SITE_WIDTH)
    margin_y = ceil_to(edge_margin, ROW_HEIGHT)
    core_width_min = 2 * tap_width + spine_min
    core_height_min = strip_min + 2 * tap_height + channel
    height = max(core_height_min + 2 * margin_y, (core_width_min + 2 * margin_x) / aspect)
    # The centre line, on which the hub's pins are centred, then falls on a vertical track
    height = ceil_to(height, 2 * VERTICAL_PITCH)
    while True:
        width = aspect * height
        core = [margin_x, margin_y, width - margin_x, height - margin_y]
        core[3] = core[1] + floor_to(core[3] - core[1], ROW_HEIGHT)

        # Partitions flush with the core's west, east and north edges. A mirrored copy
        # keeps its pins on the horizontal tracks only if its top edge is on them too.
        west_x = ceil_to(core[0], SITE_WIDTH)
        east_x = floor_to(core[2] - tap_width, SITE_WIDTH)
        upper_y = floor_to(core[3], HORIZONTAL_PITCH) - tap_height
        lower_y = ceil_to(upper_y - channel - tap_height, HORIZONTAL_PITCH)
        if lower_y - core[1] >= strip_min and east_x - (west_x + tap_width) >= spine_min:
            break
        height += 2 * VERTICAL_PITCH
    channel = upper_y - (lower_y + tap_height)

    spine = [west_x + tap_width, core[1], east_x, upper_y + tap_height]
    strip = [core[0], core[1], core[2], lower_y]

    taps = {}
    for index, (column, row, orient) in TAP_SLOTS.items():
        x = west_x if column == "west" else east_x
        y = lower_y if row == "lower" else upper_y
        taps[index] = (snap(x), snap(y), orient)

    # Score-line macros flush with the spine, a routing channel below the partitions. With
    # the macros against the partitions, the wires between the strip's west half and the
    # spine crowded round the corner of the west macro's pin edge and overflowed in global
    # routing.
    rows = {}
    row_y = floor_to(lower_y - row_gap - row_height, MANUFACTURING_GRID)
    for index, (side, orient) in ROW_SLOTS.items():
        if side == "west":
            x = floor_to(spine[0] - row_width, SITE_WIDTH)
        else:
            x = ceil_to(spine[2], SITE_WIDTH)
        rows[index] = (snap(x), snap(row_y), orient)

    channels = [
        [west_x, lower_y + tap_height, spine[0], upper_y],
        [spine[2], lower_y + tap_height, east_x + tap_width, upper_y],
    ]

    geometry = {
        "die": [0.0, 0.0, snap(width), snap(height)],
        "core": [snap(value) for value in core],
        "spine": [snap(value) for value in spine],
        "strip": [snap(value) for value in strip],
        "row_channels": [[snap(value) for value in box] for box in channels],
        "taps": taps,
        "rows": rows,
        "tap_size": [tap_width, tap_height],
        "row_size": [row_width, row_height],
    }
    geometry["figures"] = {
        "die_width": snap(width),
        "die_height": snap(height),
        "spine_width": snap(spine[2] - spine[0]),
        "row_channel": snap(channel),
        "strip_height": snap(lower_y - core[1]),
        "edge_margin": margin_x,
    }
    return geometry


def power_plan(geometry):
    # TopMetal2 pairs across the whole die: both lines are wide and run side by side far
    # beyond the parallel run of TM2.bR, so every gap keeps the wide spacing
    tm2 = {"width": 10.0, "spacing": 6.0, "pitch": 90.0}
    gaps = [tm2["spacing"], tm2["pitch"] - 2 * tm2["width"] - tm2["spacing"]]
    die_width = geometry["die"][2] - geometry["die"][0]
    wide = tm2["width"] > TM2_WIDE_LINE and die_width > TM2_WIDE_RUN
    needed = TM2_WIDE_SPACING if wide else TM2_MIN_SPACING
    if tm2["width"] < TM2_MIN_WIDTH or min(gaps) < needed:
        sys.exit(f"floorplan.py: TopMetal2 straps {tm2} break the spacing rule ({needed} um)")

    # A strap across a partition's north or south edge would find too little of the
    # partition's TopMetal1 to land a via on, so the pattern is shifted clear of them
    core = geometry["core"]
    tap_height = geometry["tap_size"][1]
    edges = sorted({y + step for _, y, _ in geometry["taps"].values() for step in (0, tap_height)})
    clearance = 2.0
    for offset in [20.0 + 0.5 * step for step in range(int(2 * tm2["pitch"]))]:
        lines = []
        start = core[1] + offset
        while start < core[3]:
            lines += [(start, start + tm2["width"]),
                      (start + tm2["width"] + tm2["spacing"],
                       start + 2 * tm2["width"] + tm2["spacing"])]
            start += tm2["pitch"]
        if all(not (low - clearance < edge < high + clearance)
               for low, high in lines for edge in edges):
            tm2["offset"] = offset % tm2["pitch"]
            break
    else:
        sys.exit("floorplan.py: no TopMetal2 offset keeps the straps clear of the partition edges")

    # TopMetal1 pairs in strip and spine, one pair centred on the spine
    tm1 = {"width": 4.0, "spacing": 4.0, "pitch": 75.6}
    spine = geometry["spine"]
    pair = 2 * tm1["width"] + tm1["spacing"]
    centre = (spine[0] + spine[2]) / 2
    tm1["offset"] = snap((centre - pair / 2 - geometry["core"][0]) % tm1["pitch"])
    if spine[2] - spine[0] < pair + 2 * tm1["spacing"]:
        sys.exit("floorplan.py: the spine is too narrow for its TopMetal1 pair")

    # Metal5 across the score-line macros' Metal4 supply pins
    metal5 = {"width": 3.0, "spacing": 3.0, "pitch": 20.0, "offset": 4.0}
    return {"tm2": tm2, "tm1": tm1, "metal5": metal5}


def tcl_list(values):
    return "{" + " ".join(f"{value:g}" if isinstance(value, float) else str(value)
                          for value in values) + "}"


def write_outputs(geometry, power, out_dir, sources):
    os.makedirs(out_dir, exist_ok=True)
    die = geometry["die"]
    core = geometry["core"]
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as mk:
        mk.write(f"# written by flow/ostia_ddp/floorplan.py from {sources}\n")
        mk.write(f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n")
        mk.write(f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    lines = [f"# written by flow/ostia_ddp/floorplan.py from {sources}"]
    for key in ("die", "core", "spine", "strip"):
        lines.append(f"set ::floorplan({key}) {tcl_list(geometry[key])}")
    lines.append("set ::floorplan(row_channels) {"
                 + " ".join(tcl_list(box) for box in geometry["row_channels"]) + "}")
    for index, slot in geometry["taps"].items():
        lines.append(f"set ::floorplan(tap,{index}) {tcl_list(slot)}")
    for index, slot in geometry["rows"].items():
        lines.append(f"set ::floorplan(row,{index}) {tcl_list(slot)}")
    for layer, values in power.items():
        for key, value in values.items():
            lines.append(f"set ::floorplan({layer},{key}) {value:g}")
    with open(os.path.join(out_dir, "floorplan.tcl"), "w") as tcl:
        tcl.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tap-lef", required=True, help="abstract of ddp_tap")
    parser.add_argument("--row-lef", required=True, help="LEF of the score-line macro")
    parser.add_argument("--row-macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--spine", type=float, default=100.0, help="least spine width (um)")
    parser.add_argument("--strip", type=float, default=240.0, help="least strip height (um)")
    parser.add_argument("--channel", type=float, default=40.0, help="largest row channel (um)")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    geometry = plan(lef_size(args.tap_lef, "ddp_tap"), lef_size(args.row_lef, args.row_macro),
                    spine_min=args.spine, strip_min=args.strip, channel_max=args.channel)
    power = power_plan(geometry)
    write_outputs(geometry, power, args.out, os.path.basename(args.tap_lef))
    for name, value in geometry["figures"].items():
        print(f"{name:14s} {value:10.2f} um")


if __name__ == "__main__":
    main()
