#!/usr/bin/env python3
"""Floorplan of the release 2.0 top, derived from the partition's and the score-line macro's outlines."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ostia_ddp"))
import floorplan as base  # noqa: E402

# Score-line macros upright in the lower spine, pins facing each other across the kernel channel
ROW_SLOTS = {
    0: ("west", "R90"),
    1: ("east", "R270"),
}


def pin_band_low(path, macro="ddp_tap"):
    """Lowest signal pin of the partition at R0, above its south edge (um)."""
    with open(path) as lef:
        text = lef.read()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S).group(1)
    lows = []
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", block, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        lows += [float(y) for y in re.findall(r"RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+", body)]
    if not lows:
        sys.exit(f"floorplan.py: no signal pin of {macro} in {path}")
    return min(lows)


def derive(tap_size, row_size, band_low, halo, kernel_channel, staging):
    row_length, row_depth = row_size
    spine = 2 * (row_depth + halo) + kernel_channel
    strip = staging + halo + row_length + halo - band_low
    return {"spine": spine, "strip": strip}


def place_rows(geometry, row_size, halo, staging):
    row_length, row_depth = row_size
    spine = geometry["spine"]
    core = geometry["core"]
    y = base.ceil_to(core[1] + staging + halo, base.MANUFACTURING_GRID)
    rows = {}
    for index, (side, orient) in ROW_SLOTS.items():
        if side == "west":
            x = base.ceil_to(spine[0] + halo, base.SITE_WIDTH)
        else:
            x = base.floor_to(spine[2] - halo - row_depth, base.SITE_WIDTH)
        rows[index] = (base.snap(x), base.snap(y), orient)
    return rows


def power_plan(geometry, rows, row_size):
    power = base.power_plan(geometry)
    del power["metal5"]

    # Upright, the macros' Metal4 supply bars run east to west: TopMetal1 crosses them. A pitch below
    # the 47 um band of VDD! stubs at the pin edge puts a VDD strap over every stub.
    tm1 = {"width": 3.0, "spacing": 3.0, "pitch": 37.8}
    spine = geometry["spine"]
    pair = 2 * tm1["width"] + tm1["spacing"]
    centre = (spine[0] + spine[2]) / 2
    tm1["offset"] = base.snap((centre - pair / 2 - geometry["core"][0]) % tm1["pitch"])
    if tm1["pitch"] + tm1["width"] > 47.0:
        sys.exit("floorplan.py: the TopMetal1 pitch misses the macros' VDD! stubs")
    power["tm1"] = tm1
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tap-lef", required=True, help="abstract of ddp_tap")
    parser.add_argument("--row-lef", required=True, help="LEF of the score-line macro")
    parser.add_argument("--row-macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--halo", type=float, default=6.0, help="macro halo (um)")
    parser.add_argument("--kernel-channel", type=float, default=100.0,
                        help="width between the macros' pin edges (um)")
    parser.add_argument("--staging", type=float, default=34.0,
                        help="rows under the macros for the south pins' registers (um)")
    parser.add_argument("--channel", type=float, default=40.0, help="largest row channel (um)")
    parser.add_argument("--max-area", type=float, default=5.6e6, help="largest die area (um2)")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    tap_size = base.lef_size(args.tap_lef, "ddp_tap")
    row_size = base.lef_size(args.row_lef, args.row_macro)
    band_low = pin_band_low(args.tap_lef)
    least = derive(tap_size, row_size, band_low, args.halo, args.kernel_channel, args.staging)

    geometry = base.plan(tap_size, row_size, spine_min=least["spine"], strip_min=least["strip"],
                         channel_max=args.channel)
    geometry["rows"] = place_rows(geometry, row_size, args.halo, args.staging)

    # Checks of the slots
    die = geometry["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    if area > args.max_area:
        sys.exit(f"floorplan.py: die {area:.0f} um2 is above {args.max_area:.0f} um2")
    lower_y = min(y for _, y, _ in geometry["taps"].values())
    for index, (x, y, _) in geometry["rows"].items():
        if y + row_size[0] + args.halo > lower_y + band_low + 1e-6:
            sys.exit(f"floorplan.py: score-line macro {index} reaches the partitions' pin band")
    west, east = geometry["rows"][0][0] + row_size[1], geometry["rows"][1][0]
    if east - west < args.kernel_channel - 1e-6:
        sys.exit("floorplan.py: the kernel channel is narrower than asked")

    power = power_plan(geometry, geometry["rows"], row_size)
    base.write_outputs(geometry, power, args.out, os.path.basename(args.tap_lef))
    for name in ("floorplan.mk", "floorplan.tcl"):
        path = os.path.join(args.out, name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("flow/ostia_ddp/floorplan.py", "flow/ostia_ddp_2_0/floorplan.py", 1))
    figures = dict(geometry["figures"])
    figures.update({
        "least_spine": least["spine"],
        "least_strip": least["strip"],
        "pin_band_low": band_low,
        "kernel_channel": east - west,
        "macro_top_gap": lower_y + band_low - (geometry["rows"][0][1] + row_size[0]),
    })
    for name, value in figures.items():
        print(f"{name:14s} {value:10.2f} um")
    print(f"{'die_area':14s} {area:10.0f} um2")


if __name__ == "__main__":
    main()
