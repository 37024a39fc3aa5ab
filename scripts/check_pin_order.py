#!/usr/bin/env python3
"""Hold the hub's pin table to the pins of the routed top."""
import argparse
import csv
import re
import sys

# DEF orientation as a map of a pin shape's (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def give_up(message):
    """A table or layout that can't be read ends with status 2, apart from a difference (status 1)."""
    print(message, file=sys.stderr)
    sys.exit(2)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        give_up(f"{path}: no UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not (layer and place):
            pins[name] = None
            continue
        corners = [ORIENTATIONS[place.group(3)](int(x), int(y))
                   for x, y in ((layer.group(2), layer.group(3)), (layer.group(4), layer.group(5)))]
        x_low, x_high = sorted(int(place.group(1)) + x for x, _ in corners)
        y_low, y_high = sorted(int(place.group(2)) + y for _, y in corners)

        if y_low == die[1]:
            edge, offset, width = "south", (x_low + x_high) / 2 - die[0], x_high - x_low
        elif x_low == die[0]:
            edge, offset, width = "west", (y_low + y_high) / 2 - die[1], y_high - y_low
        elif y_high == die[3]:
            edge, offset, width = "north", (x_low + x_high) / 2 - die[0], x_high - x_low
        elif x_high == die[2]:
            edge, offset, width = "east", (y_low + y_high) / 2 - die[1], y_high - y_low
        else:
            edge, offset, width = "inside", 0, 0
        pins[name] = (edge, round(offset / scale, 3), layer.group(1), round(width / scale, 3))
    return pins


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"pin", "edge", "offset_um", "layer", "width_um"}:
        give_up(f"{path}: not a pin table")
    table = {}
    for row in rows:
        if row["pin"] in table:
            give_up(f"{path}: pin {row['pin']} is listed twice")
        table[row["pin"]] = (row["edge"], round(float(row["offset_um"]), 3), row["layer"],
                             round(float(row["width_um"]), 3))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="pin table: pin, edge, offset_um, layer, width_um")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of ostia_ddp")
    args = parser.parse_args()

    try:
        table = read_table(args.csv)
        layout = read_def(args.def_path)
    except (OSError, ValueError, KeyError) as error:
        give_up(f"pin order: {error}")
    fields = ("edge", "offset_um", "layer", "width_um")
    differences = []
    for pin in sorted(set(table) | set(layout)):
        if pin not in layout:
            differences.append(f"{pin}: in the table, not in the layout")
        elif pin not in table:
            differences.append(f"{pin}: in the layout, not in the table")
        elif layout[pin] is None:
            differences.append(f"{pin}: the layout gives it no placed shape")
        elif table[pin] != layout[pin]:
            for field, wanted, found in zip(fields, table[pin], layout[pin]):
                if wanted != found:
                    differences.append(f"{pin}: {field} {wanted} in the table, {found} in the layout")

    for line in differences:
        print(line)
    if differences:
        print(f"pin order: {len(differences)} differences between {args.csv} and {args.def_path}")
        sys.exit(1)
    print(f"pin order: the {len(table)} pins of {args.csv} match {args.def_path}")


if __name__ == "__main__":
    main()
