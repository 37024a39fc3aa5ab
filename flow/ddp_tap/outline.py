#!/usr/bin/env python3
"""Outline and macro places of ddp_tap, from the synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from lefdef import is_block, is_counted_cell, netlist_instances, read_lef_masters, read_lef_sites  # noqa: E402

# Macro roles by instance path
ROLES = [
    ("count_low", re.compile(r"(^|\W)u_hist(\d)\W+u_count_low(\W|$)")),
    ("count_mid", re.compile(r"(^|\W)u_hist(\d)\W+u_count_mid(\W|$)")),
    ("count_high", re.compile(r"(^|\W)u_hist(\d)\W+u_count_high(\W|$)")),
    ("history", re.compile(r"(^|\W)u_history\W+u_sram(\W|$)")),
]

# Channel in front of each count row's pins, shared with the macros of the middle stack
# that face it: two 40 um halos, the spacing that routed for stacked SRAMs on this kit.
# The registers and hold delay cells of the 80-bit words stand along the macro edges, and
# the rest of the logic gathers at the inner end, where the lower history macro leaves
# both channels about 125 um wide.
PIN_CHANNEL = 80.0

# Gaps between macro sides without pins, closed to cells by the row halos
BACK_GAP = 7.56
SIDE_GAP = 7.68

# Only Metal5 crosses an SRAM, so wires between the two count channels pass
# beside the middle stack: east of it, and through channels of this width at
# its west end and between the count_high macros and the history.
CROSSING_CHANNEL = 40.32

# Die to core
MARGIN_X = 3.84
MARGIN_Y = 3.78

# Band beyond the count rows at the inner end, through which the ports at the north
# end of that edge reach the sub-lane 0 channel. Narrower, it was crowded in global
# routing by the port wires (at 24 um) and by the scan wires as well (at 36 um).
MIN_INNER_BAND = 48.0


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def find_roles(instances, masters):
    places = {}
    for master_name, name in instances:
        master = masters.get(master_name)
        if master is None or not is_block(master):
            continue
        for role, pattern in ROLES:
            match = pattern.search(name)
            if match:
                sublane = int(match.group(2)) if role != "history" else None
                places[name] = {"role": role, "sublane": sublane, "master": master_name,
                                "width": master.width, "height": master.height}
                break
        else:
            sys.exit(f"outline: macro {name} ({master_name}) has no role in the floorplan")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--utilisation", type=float, default=0.62)
    parser.add_argument("--growth", type=float, default=1.0,
                        help="expected cell area after scan and repair over the netlist's")
    parser.add_argument("--core-width", type=float,
                        help="a frozen core width in place of the computed one")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef)
    site_width, row_height = read_lef_sites(args.lef)[args.site]
    with open(args.netlist) as handle:
        modules = len(re.findall(r"^\s*module\s", handle.read(), re.M))
    if modules != 1:
        sys.exit(f"outline: expected a flat netlist, found {modules} modules")
    instances = netlist_instances(args.netlist)

    # Cell and macro area
    unknown = sorted({m for m, _ in instances if m not in masters})
    if unknown:
        sys.exit(f"outline: no LEF for {', '.join(unknown[:5])}")
    cell_area = 0.0
    cell_count = 0
    for master_name, _ in instances:
        master = masters[master_name]
        if is_counted_cell(master):
            cell_area += master.width * master.height
            cell_count += 1
    places = find_roles(instances, masters)
    macro_area = sum(p["width"] * p["height"] for p in places.values())
    needed = {(role, s) for role in ("count_low", "count_mid", "count_high") for s in (0, 1)}
    needed.add(("history", None))
    have = {(p["role"], p["sublane"]) for p in places.values()}
    if have != needed or len(places) != len(needed):
        sys.exit(f"outline: macro roles {sorted(have, key=str)} differ from the plan's")

    def size(role):
        return next((p["width"], p["height"]) for p in places.values() if p["role"] == role)

    count_width, count_height = size("count_low")
    mid_width, _ = size("count_mid")
    high_width, high_height = size("count_high")
    history_width, history_height = size("history")

    # Core height from the macro stack, width from the area
    core_height = snap_up(2 * count_height + 2 * high_height + BACK_GAP + 2 * PIN_CHANNEL, row_height)
    core_area = cell_area * args.growth / args.utilisation + macro_area
    core_width = snap_up(core_area / core_height, site_width)
    if args.core_width:
        core_width = snap_up(args.core_width, site_width)
    row_end = snap_up(count_width + SIDE_GAP, site_width) + mid_width
    stack_end = snap_up(CROSSING_CHANNEL, site_width) + snap_up(high_width + CROSSING_CHANNEL, site_width) \
        + history_width
    if stack_end > row_end:
        sys.exit(f"outline: the middle stack ({stack_end:.2f} um) reaches past the count rows ({row_end:.2f} um)")
    # Where the cells are too few for the target, the macros set the width. The floorplan
    # check then reports the utilisation against its target.
    least_width = snap_up(row_end + MIN_INNER_BAND, site_width)
    if core_width < least_width:
        print(f"outline: core width {core_width:.2f} um at the target leaves less than {MIN_INNER_BAND} um "
              f"beyond the count rows; the macros set it to {least_width:.2f} um")
        core_width = least_width

    core_x = snap_up(MARGIN_X, site_width)
    core_y = snap_up(MARGIN_Y, row_height)
    die_width = core_width + 2 * core_x
    die_height = core_height + 2 * core_y
    top = core_y + core_height
    middle = core_y + snap_down(core_height / 2, row_height)
    stack_x = core_x + snap_up(CROSSING_CHANNEL, site_width)

    # Count rows on the long edges from the outer (west) end, pins inward; the
    # middle stack at the outer end: the two count_high back to back, then the history
    for name, place in places.items():
        role = place["role"]
        sublane = place["sublane"]
        if role in ("count_low", "count_mid"):
            x = core_x if role == "count_low" else core_x + snap_up(count_width + SIDE_GAP, site_width)
            if sublane == 0:
                y = top - place["height"]
                orient = "R0"
            else:
                y = core_y
                orient = "MX"
        elif role == "count_high":
            x = stack_x
            if sublane == 0:
                y = middle + BACK_GAP / 2
                orient = "MX"
            else:
                y = middle - BACK_GAP / 2 - place["height"]
                orient = "R0"
        else:
            x = stack_x + snap_up(high_width + CROSSING_CHANNEL, site_width)
            y = middle - snap_down(history_height / 2, row_height)
            orient = "R0"
        place["x"] = round(snap_down(x, 0.005), 3)
        place["y"] = round(snap_down(y, 0.005), 3)
        place["orient"] = orient

    # Crossing channels are kept free of cells for the wires
    history = next(p for p in places.values() if p["role"] == "history")
    highs = [p for p in places.values() if p["role"] == "count_high"]
    crossings = [
        [core_x, round(min(p["y"] for p in highs), 3), round(min(p["x"] for p in highs), 3),
         round(max(p["y"] + p["height"] for p in highs), 3)],
        [round(max(p["x"] + p["width"] for p in highs), 3), round(history["y"], 3), round(history["x"], 3),
         round(history["y"] + history["height"], 3)],
    ]

    figures = {
        "cells": cell_count,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilisation_target": args.utilisation,
        "growth": args.growth,
        "core": [core_x, core_y, round(core_x + core_width, 3), round(top, 3)],
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core_width_um": round(core_width, 3),
        "core_height_um": round(core_height, 3),
        "utilisation_at_netlist": round(cell_area / (core_width * core_height - macro_area), 4),
        "pin_channel_um": PIN_CHANNEL,
        "crossing_channel_um": CROSSING_CHANNEL,
        "routing_channels": crossings,
        "macros": places,
    }
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)

    with open(args.tcl, "w") as handle:
        handle.write(f"set ::env(DIE_AREA) {{{' '.join(f'{v:.3f}' for v in figures['die'])}}}\n")
        handle.write(f"set ::env(CORE_AREA) {{{' '.join(f'{v:.3f}' for v in figures['core'])}}}\n")
        channels = " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in crossings)
        handle.write(f"set ::ddp_tap_routing_channels {{{channels}}}\n")
        handle.write("set ::ddp_tap_macro_places [dict create]\n")
        for name, place in sorted(places.items()):
            handle.write(f"dict set ::ddp_tap_macro_places {{{name}}} "
                         f"{{{place['x']:.3f} {place['y']:.3f} {place['orient']}}}\n")

    print(f"outline: {cell_count} cells, {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
          f"utilisation {figures['utilisation_at_netlist']:.2%}")


if __name__ == "__main__":
    main()
