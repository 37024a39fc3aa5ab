"""Small LEF, DEF and netlist readers for the floorplan scripts."""

import re
from collections import Counter
from dataclasses import dataclass, field

ORIENT_DEF_TO_ODB = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                     "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


@dataclass
class Master:
    name: str
    width: float
    height: float
    kind: str
    signal_pins: dict = field(default_factory=dict)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            master = Master(name, float(size.group(1)), float(size.group(2)),
                            kind.group(1).strip() if kind else "CORE")
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                pin_body = pin.group(2)
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    master.signal_pins[pin.group(1)] = tuple(float(v) for v in rect.groups())
            masters[name] = master
    return masters


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def is_block(master):
    return master.kind.startswith("BLOCK")


def is_counted_cell(master):
    """Standard cells that count toward utilisation: fill and decap (SPACER) do not."""
    return master.kind.startswith("CORE") and "SPACER" not in master.kind


def pin_edge(master):
    """Edge of an unrotated master that holds all its signal pins, or None."""
    boxes = master.signal_pins.values()
    if not boxes:
        return None
    tolerance = 0.5
    if all(box[1] <= tolerance for box in boxes):
        return "bottom"
    if all(box[3] >= master.height - tolerance for box in boxes):
        return "top"
    if all(box[0] <= tolerance for box in boxes):
        return "left"
    if all(box[2] >= master.width - tolerance for box in boxes):
        return "right"
    return None


def facing(edge, orient):
    """Compass side that an unrotated edge faces after the ODB orientation."""
    side = {"bottom": "south", "top": "north", "left": "west", "right": "east"}[edge]
    flips = {
        "R0": {},
        "MX": {"south": "north", "north": "south"},
        "MY": {"west": "east", "east": "west"},
        "R180": {"south": "north", "north": "south", "west": "east", "east": "west"},
        "R90": {"south": "east", "east": "north", "north": "west", "west": "south"},
        "R270": {"south": "west", "west": "north", "north": "east", "east": "south"},
    }
    if orient not in flips:
        return None
    return flips[orient].get(side, side)


def netlist_instances(path):
    """(master, instance) pairs of a flat structural Verilog netlist, escapes removed."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    found = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    signal_layers: Counter = field(default_factory=Counter)
    supply_layers: Counter = field(default_factory=Counter)
    supply_pin_layers: Counter = field(default_factory=Counter)


def _sections(text):
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^\s*END\s+\1",
                             text, re.S | re.M):
        yield match.group(1), match.group(2)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = Layout()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    layout.units = int(units.group(1)) if units else 1000
    scale = 1.0 / layout.units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = tuple(int(v) * scale for v in die.groups())

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout.rows.append((site, int(x) * scale, int(y) * scale,
                            int(count_x), int(count_y), int(step_x) * scale, int(step_y) * scale))

    for name, body in _sections(text):
        statements = body.split(";")
        if name == "COMPONENTS":
            for statement in statements:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
                if not match:
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                if place:
                    status, x, y, orient = place.groups()
                    layout.components.append(Component(match.group(1), match.group(2), int(x) * scale,
                                                       int(y) * scale, ORIENT_DEF_TO_ODB.get(orient, orient),
                                                       status))
                else:
                    layout.components.append(Component(match.group(1), match.group(2), 0.0, 0.0, "R0",
                                                       "UNPLACED"))
        elif name == "PINS":
            for statement in statements:
                match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
                if not match:
                    continue
                rest = match.group(2)
                use = re.search(r"\+\s+USE\s+(\S+)", rest)
                layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                kind = use.group(1) if use else "SIGNAL"
                if kind in ("POWER", "GROUND"):
                    for supply_layer in re.findall(r"\+\s+LAYER\s+(\S+)", rest):
                        layout.supply_pin_layers[supply_layer] += 1
                layout.pins[match.group(1)] = {
                    "use": kind,
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) * scale if place else None,
                    "y": int(place.group(3)) * scale if place else None,
                }
        elif name == "BLOCKAGES":
            for statement in statements:
                if "PLACEMENT" not in statement:
                    continue
                for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    soft = "+ SOFT" in statement or "+ PARTIAL" in statement
                    layout.placement_blockages.append((tuple(int(v) * scale for v in rect.groups()), soft))
        elif name in ("NETS", "SPECIALNETS"):
            target = layout.signal_layers if name == "NETS" else layout.supply_layers
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", body):
                target[layer] += 1
    return layout
