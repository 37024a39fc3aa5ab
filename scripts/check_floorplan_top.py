#!/usr/bin/env python3
"""Floorplan checks of the top, ostia_ddp, as a level of check_floorplan.py."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, os.path.join(ROOT, "flow", "ostia_ddp"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import pin_order  # noqa: E402
from check_floorplan import Report, box_of, read_settings  # noqa: E402
from lefdef import facing, pin_edge, read_def, read_lef_masters, read_lef_sites  # noqa: E402

TOP_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOP_SUPPLY_PIN_LAYER = "TopMetal2"
VERTICAL_LAYERS = ["Metal2", "Metal4", "TopMetal1"]
MACRO_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
CHANNEL_MAX = 40.0
SPINE_MIN = 100.0
ROW_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# Release 2.0
DIE_AREA_MAX_2_0 = 5.6e6
KERNEL_CHANNEL_MIN = 100.0

# Quadrant and orientation of each copy, so that its pins face the spine
TAP_SLOTS = {
    "u_tap0": ("west", "lower", "R0"),
    "u_tap1": ("east", "lower", "MY"),
    "u_tap2": ("west", "upper", "MX"),
    "u_tap3": ("east", "upper", "R180"),
}


def plain(name):
    return name.replace("\\", "")


def check_partitions(report, layout, masters):
    die = layout.die
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    taps = {plain(c.name): c for c in layout.components if c.master == "ddp_tap"}
    report.add("partitions", sorted(taps) == sorted(TAP_SLOTS), ", ".join(sorted(taps)) or "none",
               "u_tap0 .. u_tap3")
    boxes = {}
    for name, (column, row, orient) in TAP_SLOTS.items():
        tap = taps.get(name)
        if tap is None:
            continue
        box = box_of(tap, masters)
        boxes[name] = box
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        quadrant = (f"{'lower' if middle[1] < centre[1] else 'upper'} "
                    f"{'west' if middle[0] < centre[0] else 'east'}")
        spine_side = "east" if column == "west" else "west"
        edge = pin_edge(masters["ddp_tap"])
        side = facing(edge, tap.orient) if edge else None
        report.add(f"partition {name}",
                   tap.status == "FIXED" and tap.orient == orient and quadrant == f"{row} {column}"
                   and side == spine_side,
                   f"{tap.status} {tap.orient}, {quadrant}, pins {side}",
                   f"fixed {orient}, {row} {column}, pins {spine_side} onto the spine")
    return boxes


def check_channels(report, layout, boxes):
    die = layout.die
    west = [boxes["u_tap0"], boxes["u_tap2"]]
    east = [boxes["u_tap1"], boxes["u_tap3"]]
    spine = (max(box[2] for box in west), min(box[0] for box in east))
    report.add("spine width", spine[1] - spine[0] >= SPINE_MIN,
               f"{spine[1] - spine[0]:.2f} um (x {spine[0]:.2f} to {spine[1]:.2f})",
               f">= {SPINE_MIN:g} um")
    for lower, upper in (("u_tap0", "u_tap2"), ("u_tap1", "u_tap3")):
        channel = boxes[upper][1] - boxes[lower][3]
        report.add(f"row channel {lower}/{upper}", 0 <= channel <= CHANNEL_MAX, f"{channel:.2f} um",
                   f"<= {CHANNEL_MAX:g} um")
    gaps = {"west": min(box[0] for box in west) - die[0],
            "east": die[2] - max(box[2] for box in east),
            "north": die[3] - max(boxes["u_tap2"][3], boxes["u_tap3"][3])}
    for side, gap in gaps.items():
        report.add(f"{side} edge channel", 0 <= gap <= CHANNEL_MAX, f"{gap:.2f} um",
                   f"<= {CHANNEL_MAX:g} um")
    strip_top = min(boxes["u_tap0"][1], boxes["u_tap1"][1])
    return spine, strip_top


def check_score_lines(report, layout, masters, strip_top):
    rows = [c for c in layout.components
            if c.master == ROW_MACRO and re.search(r"u_kernel[./]u_row[01][./]", plain(c.name))]
    report.add("score-line macros", len(rows) == 2, ", ".join(plain(c.name) for c in rows) or "none",
               "u_kernel/u_row0 and u_row1")
    boxes = []
    for row in rows:
        box = box_of(row, masters)
        boxes.append(box)
        side = facing(pin_edge(masters[ROW_MACRO]), row.orient)
        inside = strip_top is None or box[3] <= strip_top + 1e-3
        report.add(f"macro {plain(row.name)}", row.status == "FIXED" and side == "south" and inside,
                   f"{row.status} {row.orient}, pins {side}, top at {box[3]:.2f} um",
                   "fixed, pins south, in the strip")
    return boxes


def check_upright_score_lines(report, layout, masters, spine, strip_top, band_low):
    """Release 2.0: both macros upright in the lower spine, pins facing each other, below the pin band."""
    rows = {re.search(r"u_row([01])", plain(c.name)).group(1): c for c in layout.components
            if c.master == ROW_MACRO and re.search(r"u_kernel[./]u_row[01][./]", plain(c.name))}
    report.add("score-line macros", sorted(rows) == ["0", "1"],
               ", ".join(plain(c.name) for c in rows.values()) or "none", "u_kernel/u_row0 and u_row1")
    boxes = []
    for index, facing_side in (("0", "east"), ("1", "west")):
        row = rows.get(index)
        if row is None:
            continue
        box = box_of(row, masters)
        boxes.append(box)
        side = facing(pin_edge(masters[ROW_MACRO]), row.orient)
        inside = (spine is not None and spine[0] <= box[0] and box[2] <= spine[1]
                  and box[3] <= strip_top + band_low + 1e-3)
        report.add(f"macro u_row{index}", row.status == "FIXED" and side == facing_side and inside,
                   f"{row.status} {row.orient}, pins {side}, x {box[0]:.2f} to {box[2]:.2f} um, "
                   f"top at {box[3]:.2f} um",
                   f"fixed, pins {facing_side}, in the spine, top below the pin band at "
                   f"{strip_top + band_low:.2f} um")
    if len(boxes) == 2:
        channel = boxes[1][0] - boxes[0][2]
        report.add("kernel channel", channel >= KERNEL_CHANNEL_MIN, f"{channel:.2f} um",
                   f">= {KERNEL_CHANNEL_MIN:g} um")
    return boxes


def partition_band_low(master):
    """Lowest signal pin of the partition above its south edge at R0 (um)."""
    lows = [rect[1] for rect in master.signal_pins.values()]
    return min(lows) if lows else None


def check_top_pins(report, layout, strip_top, row_boxes):
    die = layout.die
    centre = (die[0] + die[2]) / 2
    south = [port for port, _ in pin_order.south_order()]
    west = [slot[0] for slot in pin_order.west_order() if slot]
    signal = {plain(name): pin for name, pin in layout.pins.items()
              if pin["use"] not in ("POWER", "GROUND")}
    report.add("signal pins", set(signal) == set(south) | set(west), f"{len(signal)}",
               f"{len(south) + len(west)} of the pin order")

    sides = Counter()
    wrong = []
    for name, pin in signal.items():
        if pin["x"] is None:
            sides["unplaced"] += 1
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distance, key=distance.get)
        sides[side] += 1
        if side != ("south" if name in south else "west"):
            wrong.append(name)
    report.add("pin sides", not wrong and not sides["unplaced"],
               ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
               + (f", misplaced {wrong[:4]}" if wrong else ""),
               "south and west only")

    placed = [port for port in south if port in signal and signal[port]["x"] is not None]
    by_x = sorted(placed, key=lambda port: signal[port]["x"])
    report.add("south pin order", by_x == south, "hub order" if by_x == south else "differs",
               "pin_order.py, west to east")
    if by_x:
        offset = (signal[by_x[0]]["x"] + signal[by_x[-1]]["x"]) / 2 - centre
        report.add("south group centred", abs(offset) <= 0.24, f"{offset:+.3f} um",
                   "within half a Metal2 track")
        map_x = [signal[port]["x"] for port in placed if port.startswith("map_")]
        if row_boxes and map_x:
            over = (min(b[0] for b in row_boxes) <= min(map_x)
                    and max(map_x) <= max(b[2] for b in row_boxes))
            report.add("score-line macros over the map pins", over,
                       f"map pins x {min(map_x):.1f} to {max(map_x):.1f} um", "under the macros")
    if strip_top is not None:
        highest = max((signal[port]["y"] for port in west
                       if port in signal and signal[port]["y"] is not None), default=0.0)
        report.add("west pins in the strip", highest < strip_top, f"up to {highest:.2f} um",
                   f"below {strip_top:.2f} um")


def check_top_layers(report, layout, settings):
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    report.add("flow routing layers",
               lowest in TOP_LAYERS and highest in TOP_LAYERS
               and TOP_LAYERS.index(lowest) <= TOP_LAYERS.index(highest),
               f"{lowest}-{highest}", f"within {TOP_LAYERS[0]}-{TOP_LAYERS[-1]}")
    above = sorted(layer for layer in layout.signal_layers if layer not in TOP_LAYERS)
    report.add("signal wires", not above, ", ".join(above) or "none above TopMetal1",
               f"{TOP_LAYERS[0]}-{TOP_LAYERS[-1]}")
    layers = sorted(layout.supply_pin_layers)
    report.add("supply pins", layers == [TOP_SUPPLY_PIN_LAYER], ", ".join(layers) or "none",
               TOP_SUPPLY_PIN_LAYER)


def read_guides(path):
    guides = defaultdict(list)
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                name = fields[0]
            elif len(fields) == 5:
                guides[name].append(tuple(float(v) / 1000.0 for v in fields[:4]) + (fields[4],))
    return guides


def read_pitches(tech_lef):
    pitches = {}
    with open(tech_lef) as handle:
        for layer, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", handle.read(), re.S | re.M):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            if pitch:
                pitches[layer] = float(pitch.group(1))
    return pitches


def read_adjustments(fastroute, settings):
    adjustments = {}
    with open(fastroute) as handle:
        for layers, value in re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)",
                                        handle.read()):
            first, _, last = layers.partition("-")
            last = last or first
            if last.startswith("$"):
                last = settings.get("MAX_ROUTING_LAYER", first)
            for layer in TOP_LAYERS[TOP_LAYERS.index(first):TOP_LAYERS.index(last) + 1]:
                adjustments[layer] = float(value)
    return adjustments


def check_spine_crossing(report, guides, pitches, adjustments, spine, boxes, strip_top, blocked=()):
    # Cuts on gcell edges, so that only wires across them count, not a gcell's patches
    gcell = Counter(round(y1 - y0, 3) for shapes in guides.values()
                    for _, y0, _, y1, _ in shapes).most_common(1)[0][0]
    lower_top = boxes["u_tap0"][3]
    cuts = {"foot": strip_top, "middle": (strip_top + lower_top) / 2,
            "channel": (lower_top + boxes["u_tap2"][1]) / 2}
    for label, y in cuts.items():
        y = round(y / gcell) * gcell
        # Upright macros close Metal1 to Metal4 over their width
        closed = sum(min(box[2], spine[1]) - max(box[0], spine[0]) for box in blocked
                     if box[1] < y < box[3] and box[0] < spine[1] and box[2] > spine[0])
        capacity = sum((spine[1] - spine[0] - (closed if layer in MACRO_LAYERS else 0.0))
                       / pitches[layer] * (1 - adjustments.get(layer, 0.0)) for layer in VERTICAL_LAYERS)
        wires = Counter()
        for shapes in guides.values():
            for x0, y0, x1, y1, layer in shapes:
                if layer in VERTICAL_LAYERS and y0 < y < y1 and x1 > spine[0] and x0 < spine[1]:
                    wires[layer] += 1
        total = sum(wires.values())
        report.add(f"spine {label} crossing at y {y:.1f} um", total <= capacity,
                   f"{total} wires ({', '.join(f'{k} {v}' for k, v in sorted(wires.items()))}),"
                   f" {100 * total / capacity:.0f}%",
                   f"<= {capacity:.0f} derated vertical tracks")


def check_top(layout, masters, sites, settings, guides=None, pitches=None, adjustments=None,
              release="1"):
    report = Report()
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.add("outline", abs(width / height - 2.0) < 0.01, f"{width:.2f} x {height:.2f} um", "2:1")
    if release == "2.0":
        report.add("die area", width * height <= DIE_AREA_MAX_2_0, f"{width * height:,.0f} um2",
                   f"<= {DIE_AREA_MAX_2_0:,.0f} um2")

    boxes = check_partitions(report, layout, masters)
    spine = strip_top = None
    if len(boxes) == 4:
        spine, strip_top = check_channels(report, layout, boxes)
    if release == "2.0":
        band_low = partition_band_low(masters["ddp_tap"])
        row_boxes = (check_upright_score_lines(report, layout, masters, spine, strip_top, band_low)
                     if strip_top is not None and band_low is not None else [])
    else:
        row_boxes = check_score_lines(report, layout, masters, strip_top)
    check_top_pins(report, layout, strip_top, row_boxes)
    check_top_layers(report, layout, settings)
    if guides is not None and spine is not None:
        check_spine_crossing(report, guides, pitches, adjustments, spine, boxes, strip_top,
                             row_boxes if release == "2.0" else ())
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "ostia_ddp", "config.mk"))
    parser.add_argument("--guides", help="route guides of the global route, for the spine crossing")
    parser.add_argument("--fastroute", default=os.path.join(ROOT, "flow", "ostia_ddp", "fastroute.tcl"))
    parser.add_argument("--release", choices=["1", "2.0"], default="1",
                        help="1 for the 1.x outline, 2.0 for the smaller one with upright macros")
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef + ([args.guides] if args.guides else []):
        if not os.path.isfile(path):
            print(f"no file {path}")
            return 1
    layout = read_def(args.def_file)
    masters = read_lef_masters(args.lef)
    unknown = sorted({c.master for c in layout.components if c.master not in masters})
    if unknown:
        print(f"no LEF for {', '.join(unknown[:5])}")
        return 1
    settings = read_settings(args.config)
    guides = pitches = adjustments = None
    if args.guides:
        guides = read_guides(args.guides)
        pitches = {}
        for lef in args.lef:
            pitches.update(read_pitches(lef))
        adjustments = read_adjustments(args.fastroute, settings)
    report = check_top(layout, masters, read_lef_sites(args.lef), settings, guides, pitches,
                       adjustments, args.release)
    return 0 if report.print("ostia_ddp") else 1


if __name__ == "__main__":
    sys.exit(main())
