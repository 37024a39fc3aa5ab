#!/usr/bin/env python3
"""Floorplan of the half-rate top, derived from the partition's and the single-port score-line macro's outlines."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ostia_ddp"))
import floorplan as base  # noqa: E402
import pin_order  # noqa: E402

ROW_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Score-line macros upright at the spine's foot, pins facing each other across the kernel channel
ROW_SLOTS = {
    0: ("west", "R90"),
    1: ("east", "R270"),
}

# Vertical routing of the top as the global router counts it: track pitch and derating
# (flow/ostia_ddp/make_tracks.tcl and fastroute.tcl). The macros close Metal2 and Metal4 over their width.
VERTICAL_TRACKS = {"Metal2": (0.48, 0.5), "Metal4": (0.48, 0.15), "TopMetal1": (2.28, 0.15)}
MACRO_CLOSED = ("Metal2", "Metal4")

# West pins: the slots of pin_order.py, south to north, from its first height at a pitch of whole Metal3 tracks
WEST_SLOTS = len(pin_order.west_order())
WEST_FIRST = pin_order.WEST_FIRST
WEST_TRACK = 0.42
WEST_PITCH_MIN = 4 * WEST_TRACK
WEST_PITCH_MAX = 6 * WEST_TRACK
WEST_CLEARANCE = 2.0

# TopMetal1 straps of the top
TM1_WIDTH = 3.0
TM1_SPACING = 3.0
TM1_PITCH_STEP = 0.42


def read_macro(path, macro):
    with open(path) as lef:
        text = lef.read()
    block = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)END\s+{re.escape(macro)}\b", text, re.S)
    if block is None:
        sys.exit(f"floorplan.py: no macro {macro} in {path}")
    return block.group(1)


def pin_rects(body):
    """(name, use, [rects]) of every pin of a LEF macro body."""
    pins = []
    for name, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
        use = re.search(r"USE\s+(\w+)", pin_body)
        rects = [tuple(float(v) for v in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
        pins.append((name, use.group(1) if use else "SIGNAL", rects))
    return pins


def signal_band(body, size):
    """Edge of the partition at R0 that holds its signal pins, and the band's low and high ends along it (um)."""
    width = size[0]
    rects = [rect for _, use, shapes in pin_rects(body) if use not in ("POWER", "GROUND") for rect in shapes]
    if not rects:
        sys.exit("floorplan.py: the partition has no signal pin")
    if all(rect[2] >= width - 0.5 for rect in rects):
        edge = "east"
    elif all(rect[0] <= 0.5 for rect in rects):
        edge = "west"
    else:
        sys.exit("floorplan.py: the partition's signal pins are not all on one short edge")
    return edge, min(rect[1] for rect in rects), max(rect[3] for rect in rects)


def supply_stub(body, pin="VDD!"):
    """Shortest supply bar of a pin of the macro, across its pin edge (um)."""
    lengths = [rect[3] - rect[1] for name, _, rects in pin_rects(body) if name == pin for rect in rects]
    if not lengths:
        sys.exit(f"floorplan.py: the score-line macro has no {pin}")
    return min(lengths)


def tap_slots(edge, band_low, band_high, tap_height):
    """Quadrant and orientation of each copy: pins onto the spine, pin band at the row channel."""
    band_north = band_low + band_high > tap_height
    lower = {"east": "R0", "west": "MY"}[edge] if band_north else {"east": "MX", "west": "R180"}[edge]
    flip = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
    mirror = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}
    return {
        0: ("west", "lower", lower),
        1: ("east", "lower", flip[lower]),
        2: ("west", "upper", mirror[lower]),
        3: ("east", "upper", flip[mirror[lower]]),
    }


def derive(row_size, band_low, halo, staging, margin_y, crossing_wires, crossing_share):
    row_length, row_depth = row_size

    # Spine: the derated vertical tracks across the kernel channel's middle carry the wires between the strip
    # and the crossing at the given share. TopMetal1 crosses the macros, the lower layers only the gap.
    open_density = sum((1 - adjust) / pitch for layer, (pitch, adjust) in VERTICAL_TRACKS.items()
                       if layer in MACRO_CLOSED)
    over_density = sum((1 - adjust) / pitch for layer, (pitch, adjust) in VERTICAL_TRACKS.items()
                       if layer not in MACRO_CLOSED)
    tracks = crossing_wires / crossing_share
    spine = (tracks + 2 * row_depth * open_density) / (open_density + over_density)

    # Strip: the staging rows under the macros, the part of each macro below the lower partitions' pin band,
    # and every west pin at the least pitch below the partitions
    below_band = staging + halo + row_length + halo - band_low
    west_top = WEST_FIRST + (WEST_SLOTS - 1) * WEST_PITCH_MIN + WEST_CLEARANCE
    strip = max(staging + halo, below_band, west_top - margin_y)
    return {"spine": spine, "strip": strip, "tracks": tracks}


def place_rows(geometry, row_size, halo, staging):
    row_depth = row_size[1]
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


def west_pitch(geometry):
    """Widest pitch of whole Metal3 tracks that keeps every west pin below the partitions."""
    strip_top = min(y for _, y, _ in geometry["taps"].values())
    pitch = base.floor_to((strip_top - WEST_CLEARANCE - WEST_FIRST) / (WEST_SLOTS - 1), WEST_TRACK)
    pitch = min(pitch, WEST_PITCH_MAX)
    if pitch < WEST_PITCH_MIN - 1e-9:
        sys.exit(f"floorplan.py: the strip leaves the west pins a pitch of {pitch:.2f} um")
    return round(pitch, 3)


def power_plan(geometry, stub):
    power = base.power_plan(geometry)
    del power["metal5"]

    # Upright, the macros' Metal4 supply bars run east to west and TopMetal1 crosses them. The shortest are the
    # VDD! stubs at the pin edge: a pitch with pitch + width within the stub puts a whole VDD strap on each.
    pitch = base.floor_to(stub - TM1_WIDTH, TM1_PITCH_STEP)
    tm1 = {"width": TM1_WIDTH, "spacing": TM1_SPACING, "pitch": round(pitch, 3)}
    spine = geometry["spine"]
    pair = 2 * tm1["width"] + tm1["spacing"]
    centre = (spine[0] + spine[2]) / 2
    tm1["offset"] = base.snap((centre - pair / 2 - geometry["core"][0]) % tm1["pitch"])
    if tm1["pitch"] + tm1["width"] > stub or tm1["pitch"] < 2 * pair:
        sys.exit(f"floorplan.py: no TopMetal1 pitch puts a whole strap on the {stub:.3f} um supply stubs")
    power["tm1"] = tm1
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tap-lef", required=True, help="abstract of the partition")
    parser.add_argument("--row-lef", required=True, help="LEF of the score-line macro")
    parser.add_argument("--halo", type=float, default=6.0, help="macro halo (um)")
    # About 160 wires along the south edge pass under the west macro. With release 2.0's 34 um they took 125% of
    # the derated Metal3 and Metal5 tracks there in the global route; 54 um gives them about 85%.
    parser.add_argument("--staging", type=float, default=54.0,
                        help="rows under the macros for the south pins' registers and the wires beneath (um)")
    parser.add_argument("--crossing-wires", type=int, default=520,
                        help="wires across the kernel channel's middle; release 3.0's worst global route")
    parser.add_argument("--crossing-share", type=float, default=0.85,
                        help="share of the derated vertical tracks that they may take")
    parser.add_argument("--channel", type=float, default=40.0, help="largest row channel (um)")
    parser.add_argument("--max-area", type=float, default=4.5e6, help="largest die area (um2)")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    tap_body = read_macro(args.tap_lef, "ddp_tap")
    tap_size = base.lef_size(args.tap_lef, "ddp_tap")
    row_body = read_macro(args.row_lef, ROW_MACRO)
    row_size = base.lef_size(args.row_lef, ROW_MACRO)
    edge, band_low, band_high = signal_band(tap_body, tap_size)
    slots = tap_slots(edge, band_low, band_high, tap_size[1])
    # As placed, the lower copies' pin band starts this far above their south edge
    band_above = band_low if slots[0][2] in ("R0", "MY") else tap_size[1] - band_high
    margin_y = base.ceil_to(10.0, base.ROW_HEIGHT)
    least = derive(row_size, band_above, args.halo, args.staging, margin_y, args.crossing_wires,
                   args.crossing_share)

    geometry = base.plan(tap_size, row_size, spine_min=least["spine"], strip_min=least["strip"],
                         channel_max=args.channel)
    geometry["taps"] = {index: (x, y, slots[index][2]) for index, (x, y, _) in geometry["taps"].items()}
    geometry["rows"] = place_rows(geometry, row_size, args.halo, args.staging)

    # Checks of the slots
    die = geometry["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    if area > args.max_area:
        sys.exit(f"floorplan.py: die {area:.0f} um2 is above {args.max_area:.0f} um2")
    lower_y = min(y for _, y, _ in geometry["taps"].values())
    for index, (_, y, _) in geometry["rows"].items():
        if y + row_size[0] + args.halo > lower_y + band_above + 1e-6:
            sys.exit(f"floorplan.py: score-line macro {index} reaches the partitions' pin band")
    west, east = geometry["rows"][0][0] + row_size[1], geometry["rows"][1][0]
    pitch = west_pitch(geometry)

    stub = supply_stub(row_body)
    power = power_plan(geometry, stub)
    base.write_outputs(geometry, power, args.out, os.path.basename(args.tap_lef))
    for name in ("floorplan.mk", "floorplan.tcl"):
        path = os.path.join(args.out, name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("flow/ostia_ddp/floorplan.py", "flow/ostia_ddp_sp/floorplan.py", 1))
    with open(os.path.join(args.out, "floorplan.mk"), "a") as handle:
        handle.write(f"export WEST_PIN_PITCH = {pitch:g}\n")
    with open(os.path.join(args.out, "floorplan.tcl"), "a") as handle:
        handle.write(f"set ::floorplan(row_macro) {ROW_MACRO}\n")

    figures = {name: (value, "um") for name, value in geometry["figures"].items()}
    figures.update({
        "least_spine": (least["spine"], "um"),
        "least_strip": (least["strip"], "um"),
        "crossing": (least["tracks"], "derated tracks"),
        "pin_band_low": (band_above, "um"),
        "macro_top_gap": (lower_y + band_above - (geometry["rows"][0][1] + row_size[0]), "um"),
        "kernel_channel": (east - west, "um"),
        "west_pin_pitch": (pitch, "um"),
        "west_pin_top": (WEST_FIRST + (WEST_SLOTS - 1) * pitch, "um"),
        "tm1_stub": (stub, "um"),
        "tm1_pitch": (power["tm1"]["pitch"], "um"),
    })
    for name, (value, unit) in figures.items():
        print(f"{name:15s} {value:10.2f} {unit}")
    print(f"{'partitions':15s} {' '.join(f'u_tap{index} {slot[2]}' for index, slot in slots.items())}")
    print(f"{'die_area':15s} {area:10.0f} um2")


if __name__ == "__main__":
    main()
