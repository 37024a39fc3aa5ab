#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan targets."""

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, os.path.join(ROOT, "flow", "ddp_tap"))
from lefdef import facing, is_block, is_counted_cell, pin_edge, read_def, read_lef_masters, read_lef_sites  # noqa: E402
from outline import ROLES as PARTITION_ROLES  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MANUFACTURING_GRID = 0.005

# Partition targets
PARTITION_UTILISATION = 0.62
UTILISATION_TOLERANCE = 0.01
MIN_PIN_CHANNEL = 80.0
PARTITION_SUPPLY_PIN_LAYER = "TopMetal1"


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, figure, target):
        self.rows.append((name, passed, figure, target))

    def print(self, level=None, pending_file=os.path.join(ROOT, "signoff", "pending")):
        """A failure that signoff/pending lists as floorplan.LEVEL.ITEM is printed as pending and passes."""
        pending = read_pending(pending_file)
        width = max(len(row[0]) for row in self.rows)
        failed = 0
        listed = 0
        for name, passed, figure, target in self.rows:
            key = f"floorplan.{level}.{item_key(name)}"
            if passed:
                state = "pass"
            elif level and any(fnmatch.fnmatchcase(key, row) for row in pending):
                state = "pending"
                listed += 1
            else:
                state = "FAIL"
                failed += 1
            print(f"{name:<{width}}  {state}  {figure}  (target {target})  [{key}]")
        print(f"{len(self.rows) - failed - listed} passed, {listed} pending, {failed} failed")
        return failed == 0


def item_key(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def read_pending(path):
    rows = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    rows.append(line.split()[0])
    return rows


def read_settings(path):
    """Plain assignments of a make include; references to other variables stay as written."""
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# Geometry

def box_of(component, masters):
    master = masters[component.master]
    if component.orient in ("R90", "R270", "MX90", "MY90"):
        return (component.x, component.y, component.x + master.height, component.y + master.width)
    return (component.x, component.y, component.x + master.width, component.y + master.height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(layout, sites):
    """The rows' bounding box, which is the core: rows at the logic end span it whole."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        site_width, site_height = sites[site]
        boxes.append((x, y, x + count_x * max(step_x, site_width), y + count_y * max(step_y, site_height)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
            max(b[3] for b in boxes))


def on_grid(value):
    return abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) < 1e-6


def pin_channel(macro_box, side, obstacles, core):
    """Free distance in front of a macro's pin edge, to the next macro or the core edge."""
    x0, y0, x1, y1 = macro_box
    if side == "north":
        limits = [core[3]] + [o[1] for o in obstacles if o[1] >= y1 and o[0] < x1 and x0 < o[2]]
        return min(limits) - y1
    if side == "south":
        limits = [core[1]] + [o[3] for o in obstacles if o[3] <= y0 and o[0] < x1 and x0 < o[2]]
        return y0 - max(limits)
    if side == "east":
        limits = [core[2]] + [o[0] for o in obstacles if o[0] >= x1 and o[1] < y1 and y0 < o[3]]
        return min(limits) - x1
    limits = [core[0]] + [o[2] for o in obstacles if o[2] <= x0 and o[1] < y1 and y0 < o[3]]
    return x0 - max(limits)


def check_macros(report, layout, masters, core, halo):
    macros = [c for c in layout.components if c.master in masters and is_block(masters[c.master])]
    boxes = {c.name: box_of(c, masters) for c in macros}
    for macro in macros:
        box = boxes[macro.name]
        inside = (core[0] - 1e-3 <= box[0] and core[1] - 1e-3 <= box[1]
                  and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3)
        others = [boxes[n] for n in boxes if n != macro.name]
        alone = not any(overlap(box, other) for other in others)
        edge = pin_edge(masters[macro.master])
        side = facing(edge, macro.orient) if edge else None
        channel = pin_channel(box, side, others, core) if side else 0.0
        passed = (macro.status in ("FIXED", "COVER") and inside and alone and on_grid(macro.x)
                  and on_grid(macro.y) and side is not None and channel >= MIN_PIN_CHANNEL)
        report.add(f"macro {macro.name}", passed,
                   f"{macro.status} {macro.orient} at ({macro.x:.3f}, {macro.y:.3f}), "
                   f"{'inside' if inside else 'outside'} the core, {'no overlap' if alone else 'overlapping'}, "
                   f"pins {side} onto {channel:.1f} um",
                   f"fixed, on grid, in the core, pins onto >= {MIN_PIN_CHANNEL} um")

    # Keep-outs: halos around macros and hard placement blockages hold no cell
    keepouts = [(b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]) for b in boxes.values()]
    keepouts += [box for box, soft in layout.placement_blockages if not soft]
    intruders = 0
    for component in layout.components:
        master = masters.get(component.master)
        if master is None or not master.kind.startswith("CORE") or component.status == "UNPLACED":
            continue
        cell = box_of(component, masters)
        if any(overlap(cell, keepout) for keepout in keepouts):
            intruders += 1
    report.add("keep-outs hold no cell", intruders == 0, f"{intruders} cells",
               f"halo {halo[0]} x {halo[1]} um and blockages")
    return macros, boxes


def check_utilisation(report, layout, masters, core, macro_boxes):
    cell_area = 0.0
    for component in layout.components:
        master = masters.get(component.master)
        if master is not None and is_counted_cell(master):
            cell_area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes.values())
    utilisation = cell_area / (core_area - macro_area)
    report.add("utilisation, cells over core less macros",
               abs(utilisation - PARTITION_UTILISATION) <= UTILISATION_TOLERANCE,
               f"{utilisation:.2%} ({cell_area:.0f} / ({core_area:.0f} - {macro_area:.0f}) um2)",
               f"{PARTITION_UTILISATION:.0%} +- {UTILISATION_TOLERANCE:.0%}")


def check_layers(report, layout, settings, supply_pin_layer):
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    report.add("flow routing layers", lowest in SIGNAL_LAYERS and highest in SIGNAL_LAYERS,
               f"{lowest}-{highest}", f"within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    above = sorted(layer for layer in layout.signal_layers if layer not in SIGNAL_LAYERS)
    report.add("signal wires", not above, ", ".join(above) or "none above Metal5",
               f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    layers = sorted(layout.supply_pin_layers)
    report.add("supply pins", layers == [supply_pin_layer], ", ".join(layers) or "none", supply_pin_layer)


def check_pins(report, layout, side):
    die = layout.die
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    tolerance = 1.0
    sides = {
        "east": lambda pin: abs(pin["x"] - die[2]) <= tolerance,
        "west": lambda pin: abs(pin["x"] - die[0]) <= tolerance,
        "north": lambda pin: abs(pin["y"] - die[3]) <= tolerance,
        "south": lambda pin: abs(pin["y"] - die[1]) <= tolerance,
    }
    misplaced = [name for name, pin in signal.items() if pin["x"] is None or not sides[side](pin)]
    report.add(f"signal pins on the {side} edge", not misplaced and bool(signal),
               f"{len(signal) - len(misplaced)} of {len(signal)}" + (f", not {misplaced[:4]}" if misplaced else ""),
               "all")
    layers = sorted({pin["layer"] for pin in signal.values() if pin["layer"]})
    report.add("signal pin layers", all(layer in SIGNAL_LAYERS for layer in layers), ", ".join(layers),
               f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")


# Levels

def check_partition(layout, masters, sites, settings):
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

    # Count rows on the long edges from the outer (west) end, one sub-lane each
    roles = {}
    for macro in macros:
        for role, pattern in PARTITION_ROLES:
            match = pattern.search(macro.name.replace("\\", ""))
            if match:
                roles[(role, int(match.group(2)) if role != "history" else None)] = boxes[macro.name]
                break
    report.add("macro roles found by path", len(roles) == len(macros) == 7,
               f"{len(roles)} of {len(macros)}", "7 SRAMs")
    edges = []
    for sublane in (0, 1):
        low = roles.get(("count_low", sublane))
        mid = roles.get(("count_mid", sublane))
        if not low or not mid:
            report.add(f"sub-lane {sublane} count row", False, "macros missing", "row on a long edge")
            continue
        north = abs(low[3] - core[3]) < 0.01 and abs(mid[3] - core[3]) < 0.01
        south = abs(low[1] - core[1]) < 0.01 and abs(mid[1] - core[1]) < 0.01
        outer = abs(min(low[0], mid[0]) - core[0]) < 0.01
        edges.append("north" if north else "south" if south else None)
        report.add(f"sub-lane {sublane} count row", (north or south) and outer,
                   f"{edges[-1] or 'off the long edges'}, from x {min(low[0], mid[0]):.2f}",
                   "flush with a long edge, from the outer end")
    report.add("count rows on opposite edges", sorted(e for e in edges if e) == ["north", "south"],
               ", ".join(str(e) for e in edges), "north and south")
    rows = [b for key, b in roles.items() if key[0] in ("count_low", "count_mid")]
    middle = [b for key, b in roles.items() if key[0] in ("count_high", "history")]
    if rows and middle:
        row_end = max(b[2] for b in rows)
        between = all(b[2] <= row_end for b in middle)
        report.add("history and count_high between the rows", between,
                   f"east end {max(b[2] for b in middle):.2f} um, rows end {row_end:.2f} um", "at the outer end")

    check_pins(report, layout, "east")
    check_layers(report, layout, settings, PARTITION_SUPPLY_PIN_LAYER)
    return report


LEVELS = {
    "ddp_tap": check_partition,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", handle.read(4096), re.M).group(1)
    if design not in LEVELS:
        print(f"no floorplan checks for {design}")
        return 1
    layout = read_def(args.def_file)
    masters = read_lef_masters(args.lef)
    unknown = sorted({c.master for c in layout.components if c.master not in masters})
    if unknown:
        print(f"no LEF for {', '.join(unknown[:5])}")
        return 1
    report = LEVELS[design](layout, masters, read_lef_sites(args.lef), read_settings(args.config))
    return 0 if report.print(design) else 1


if __name__ == "__main__":
    sys.exit(main())
