#!/usr/bin/env python3
"""Outline and macro places of the half-rate partition, from the synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(FLOW, "..", "common"))
sys.path.insert(0, os.path.join(FLOW, "..", "ddp_tap"))
from lefdef import is_block, is_counted_cell, netlist_instances, read_lef_masters, read_lef_sites  # noqa: E402
from outline import ROLES  # noqa: E402

# A sub-lane's three count macros make one row along a long edge, pins inward, and the history
# macro lies between the rows near the outer end with its pins toward sub-lane 1. Each row faces a
# channel of two 40 um halos, as in the main part, which holds the registers and hold cells of
# the count word and, in front of sub-lane 1, those of the history word as well.
PIN_CHANNEL = 80.0

# Gaps between the macros of a row, closed to cells by the halos
SIDE_GAP = 7.68

# Only Metal5 crosses a macro, so the wires between the two channels at the outer end (the clock
# tree's branches among them) pass west of the history through a channel kept free of cells. With
# the history flush with the core edge they took the 3.84 um die margin, 8 wires on 7 tracks.
CROSSING_CHANNEL = 39.84

# Die to core
MARGIN_X = 3.84
MARGIN_Y = 3.78

# Band beyond the count rows at the inner end, through which the ports at the north end of that
# edge reach the sub-lane 0 channel (the main part's least band)
MIN_INNER_BAND = 48.0

ROW_ORDER = ("count_low", "count_mid", "count_high")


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
    needed = {(role, s) for role in ROW_ORDER for s in (0, 1)}
    needed.add(("history", None))
    have = {(p["role"], p["sublane"]) for p in places.values()}
    if have != needed or len(places) != len(needed):
        sys.exit(f"outline: macro roles {sorted(have, key=str)} differ from the plan's")

    def size(role):
        return next((p["width"], p["height"]) for p in places.values() if p["role"] == role)

    row_height_macro = max(size(role)[1] for role in ROW_ORDER)
    history_width, history_height = size("history")

    # Row offsets from the outer end
    offsets = {}
    x = 0.0
    for role in ROW_ORDER:
        offsets[role] = x
        x = snap_up(x + size(role)[0] + SIDE_GAP, site_width)
    row_end = offsets[ROW_ORDER[-1]] + size(ROW_ORDER[-1])[0]
    if snap_up(CROSSING_CHANNEL, site_width) + history_width > row_end:
        sys.exit(f"outline: the history macro ({history_width:.2f} um) and its crossing channel reach past a count row "
                 f"({row_end:.2f} um)")

    # Height from the macro stack, width from the area unless the rows set it
    core_height = snap_up(2 * row_height_macro + history_height + 2 * PIN_CHANNEL, row_height)
    core_area = cell_area * args.growth / args.utilisation + macro_area
    area_width = snap_up(core_area / core_height, site_width)
    least_width = snap_up(row_end + MIN_INNER_BAND, site_width)
    core_width = max(area_width, least_width)
    if area_width < least_width:
        print(f"outline: core width {area_width:.2f} um at the target leaves less than {MIN_INNER_BAND} um "
              f"beyond the count rows; the macros set it to {least_width:.2f} um")

    core_x = snap_up(MARGIN_X, site_width)
    core_y = snap_up(MARGIN_Y, row_height)
    die_width = core_width + 2 * core_x
    die_height = core_height + 2 * core_y
    top = core_y + core_height

    # Sub-lane 0 along the north edge (pins down), sub-lane 1 along the south edge (pins up),
    # the history above the sub-lane 1 channel with its pins down
    for place in places.values():
        role = place["role"]
        if role == "history":
            x = core_x + snap_up(CROSSING_CHANNEL, site_width)
            y = snap_up(core_y + row_height_macro + PIN_CHANNEL, 0.005)
            orient = "R0"
        else:
            x = core_x + offsets[role]
            if place["sublane"] == 0:
                y = top - place["height"]
                orient = "R0"
            else:
                y = core_y
                orient = "MX"
        place["x"] = round(snap_down(x, 0.005), 3)
        place["y"] = round(snap_down(y, 0.005), 3)
        place["orient"] = orient

    history = next(p for p in places.values() if p["role"] == "history")
    north_channel = round(top - row_height_macro - (history["y"] + history_height), 3)
    crossings = [[core_x, history["y"], history["x"], round(history["y"] + history_height, 3)]]
    if north_channel < PIN_CHANNEL:
        sys.exit(f"outline: the channel in front of sub-lane 0 is {north_channel:.2f} um")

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
        "width_at_target_um": round(area_width, 3),
        "width_of_macros_um": round(least_width, 3),
        "utilisation_at_netlist": round(cell_area / (core_width * core_height - macro_area), 4),
        "pin_channel_um": PIN_CHANNEL,
        "north_channel_um": north_channel,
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
