#!/usr/bin/env python3
"""Floorplan checks of the half-rate top, with the grid's straps on its single-port score-line macros."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan_top as top  # noqa: E402
from check_floorplan import Report, box_of, read_settings  # noqa: E402
from lefdef import facing, pin_edge, read_def, read_lef_masters  # noqa: E402

DIE_AREA_MAX = 4.5e6
ROW_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
KERNEL_CHANNEL_MIN = 100.0
STRAP_LAYER = "TopMetal1"
SUPPLIES = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}

# Lower left corner of a shape of an unrotated master (width, height) after the ODB orientation
TRANSFORMS = {
    "R0": lambda x, y, w, h: (x, y),
    "R180": lambda x, y, w, h: (w - x, h - y),
    "MX": lambda x, y, w, h: (x, h - y),
    "MY": lambda x, y, w, h: (w - x, y),
    "R90": lambda x, y, w, h: (h - y, x),
    "R270": lambda x, y, w, h: (y, w - x),
}


def supply_bars(lef_paths, macro):
    """Supply pin rectangles of a macro at R0: {pin: [(x0, y0, x1, y1)]}."""
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        block = re.search(rf"^MACRO\s+{re.escape(macro)}\s(.*?)^END\s+{re.escape(macro)}\s", text, re.S | re.M)
        if block is None:
            continue
        bars = {}
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", block.group(1), re.S | re.M):
            if pin in SUPPLIES:
                bars[pin] = [tuple(float(v) for v in rect) for rect in
                             re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        return bars
    return {}


def placed(rect, component, master):
    corners = [TRANSFORMS[component.orient](x, y, master.width, master.height)
               for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = sorted(component.x + x for x, _ in corners)
    ys = sorted(component.y + y for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_straps(path, layer):
    """Straight special wires of a layer, {net: [(x0, y0, x1, y1)]} in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    straps = {}
    if section is None:
        return straps
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    wire = re.compile(rf"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+{point}\s+{point}")
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        for name, width, x0, y0, x1, y1 in wire.findall(entry):
            if name != layer:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps.setdefault(net, []).append(tuple(v / units for v in box))
    return straps


def crosses(strap, bar):
    """A strap crosses a bar when it spans the bar's short side and lies whole within its long side."""
    if bar[2] - bar[0] >= bar[3] - bar[1]:
        return bar[0] <= strap[0] and strap[2] <= bar[2] and strap[1] <= bar[1] and bar[3] <= strap[3]
    return bar[1] <= strap[1] and strap[3] <= bar[3] and strap[0] <= bar[0] and bar[2] <= strap[2]


def check_score_lines(report, layout, masters, spine, strip_top, band_low):
    rows = {re.search(r"u_row([01])", top.plain(c.name)).group(1): c for c in layout.components
            if c.master == ROW_MACRO and re.search(r"u_kernel[./]u_row[01][./]", top.plain(c.name))}
    report.add("score-line macros", sorted(rows) == ["0", "1"],
               ", ".join(top.plain(c.name) for c in rows.values()) or "none", "u_kernel/u_row0 and u_row1")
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
                   f"fixed, pins {facing_side}, at the spine's foot, top below the pin band at "
                   f"{strip_top + band_low:.2f} um")
    if len(boxes) == 2:
        channel = boxes[1][0] - boxes[0][2]
        report.add("kernel channel", channel >= KERNEL_CHANNEL_MIN, f"{channel:.2f} um",
                   f">= {KERNEL_CHANNEL_MIN:g} um")
    return list(rows.values()), boxes


def check_macro_straps(report, rows, masters, bars, straps):
    """Every supply bar of every score-line macro under a whole strap of its own net."""
    for row in rows:
        counts = []
        passed = True
        for pin, shapes in sorted(bars.items()):
            net_straps = straps.get(SUPPLIES[pin], [])
            fed = sum(1 for bar in shapes
                      if any(crosses(strap, placed(bar, row, masters[ROW_MACRO])) for strap in net_straps))
            counts.append(f"{pin} {fed}/{len(shapes)}")
            passed = passed and shapes and fed == len(shapes)
        report.add(f"{STRAP_LAYER} straps on {top.plain(row.name).split('.')[1]}", bool(bars) and passed,
                   ", ".join(counts) or "no supply pins", "a whole strap of its net on every supply bar")


def check_top_sp(layout, masters, settings, bars, straps, guides=None, pitches=None, adjustments=None):
    report = Report()
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.add("outline", abs(width / height - 2.0) < 0.01, f"{width:.2f} x {height:.2f} um", "2:1")
    report.add("die area", width * height <= DIE_AREA_MAX, f"{width * height:,.0f} um2",
               f"<= {DIE_AREA_MAX:,.0f} um2")

    boxes = top.check_partitions(report, layout, masters)
    spine = strip_top = None
    rows, row_boxes = [], []
    if len(boxes) == 4:
        spine, strip_top = top.check_channels(report, layout, boxes)
        band_low = top.partition_band_low(masters["ddp_tap"])
        if band_low is not None:
            rows, row_boxes = check_score_lines(report, layout, masters, spine, strip_top, band_low)
    check_macro_straps(report, rows, masters, bars, straps)
    top.check_top_pins(report, layout, strip_top, row_boxes)
    top.check_top_layers(report, layout, settings)
    if guides is not None and spine is not None:
        top.check_spine_crossing(report, guides, pitches, adjustments, spine, boxes, strip_top, row_boxes)
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF, with its grid")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "ostia_ddp", "config.mk"))
    parser.add_argument("--guides", help="route guides of the global route, for the spine crossing")
    parser.add_argument("--fastroute", default=os.path.join(ROOT, "flow", "ostia_ddp", "fastroute.tcl"))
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
    bars = supply_bars(args.lef, ROW_MACRO)
    straps = read_straps(args.def_file, STRAP_LAYER)
    guides = pitches = adjustments = None
    if args.guides:
        guides = top.read_guides(args.guides)
        pitches = {}
        for lef in args.lef:
            pitches.update(top.read_pitches(lef))
        adjustments = top.read_adjustments(args.fastroute, settings)
    report = check_top_sp(layout, masters, settings, bars, straps, guides, pitches, adjustments)
    return 0 if report.print("ostia_ddp_sp") else 1


if __name__ == "__main__":
    sys.exit(main())
