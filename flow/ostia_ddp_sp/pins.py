#!/usr/bin/env python3
"""Pins of the half-rate top: the hub's order of flow/ostia_ddp/pin_order.py at the west pitch of its floorplan."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ostia_ddp"))
import pin_order  # noqa: E402


def read_floorplan(path):
    """Die corners (um) and west pin pitch (um) from floorplan.mk."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    pitch = re.search(r"^export WEST_PIN_PITCH\s*=\s*(\S+)", text, re.M)
    if not (die and pitch):
        sys.exit(f"pins.py: {path} gives no DIE_AREA or WEST_PIN_PITCH")
    return [float(value) for value in die.groups()], float(pitch.group(1))


def west_heights(pitch):
    """(port, direction, height above the die's south edge in um), south to north."""
    return [(slot[0], slot[1], round(pin_order.WEST_FIRST + index * pitch, 3))
            for index, slot in enumerate(pin_order.west_order()) if slot is not None]


def south_centre(die):
    """The vertical track nearest the die's middle, the western one on a tie, as the placement script finds it."""
    west, _, east, _ = (round(value * pin_order.DBU) for value in die)
    middle = (west + east) // 2
    below = west + (middle - west) // pin_order.TRACK_PITCH_DBU * pin_order.TRACK_PITCH_DBU
    above = below + pin_order.TRACK_PITCH_DBU
    return below if middle - below <= above - middle else above


def write_csv(path, die, pitch):
    centre = south_centre(die)
    west = round(die[0] * pin_order.DBU)
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["pin", "edge", "offset_um", "layer", "width_um"])
        for port, _, offset in pin_order.south_offsets():
            x = (centre + round(offset * pin_order.DBU) - west) / pin_order.DBU
            writer.writerow([port, "south", f"{x:.3f}", pin_order.SOUTH_LAYER, f"{pin_order.PIN_WIDTH:.3f}"])
        for port, _, height in west_heights(pitch):
            writer.writerow([port, "west", f"{height:.3f}", pin_order.WEST_LAYER, f"{pin_order.PIN_WIDTH:.3f}"])


def write_tcl(path, pitch):
    south = "\n".join(f"  {port} {offset:.2f}" for port, _, offset in pin_order.south_offsets())
    west = "\n".join(f"  {port} {height:.2f}" for port, _, height in west_heights(pitch))
    with open(path, "w") as out:
        out.write(f"""# written by flow/ostia_ddp_sp/pins.py
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Centre line on a {pin_order.SOUTH_LAYER} track
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer {pin_order.SOUTH_LAYER}]]
set middle [expr {{ ([$die xMin] + [$die xMax]) / 2 }}]
set centre [lindex [$grid getGridX] 0]
foreach x [$grid getGridX] {{
  if {{ abs($x - $middle) < abs($centre - $middle) }} {{
    set centre $x
  }}
}}
set centre [expr {{ double($centre) / $dbu }}]
set south [expr {{ double([$die yMin]) / $dbu }}]
set west [expr {{ double([$die xMin]) / $dbu }}]

# South edge, in the hub's order
foreach {{port offset}} {{
{south}
}} {{
  place_pin -pin_name $port -layer {pin_order.SOUTH_LAYER} -pin_size {{0.2 1.0}} \\
    -location [list [expr {{ $centre + $offset }}] [expr {{ $south + 0.5 }}]] \\
    -force_to_die_boundary
}}

# West edge, {pitch:g} um apart
foreach {{port height}} {{
{west}
}} {{
  place_pin -pin_name $port -layer {pin_order.WEST_LAYER} -pin_size {{1.0 0.2}} \\
    -location [list [expr {{ $west + 0.5 }}] [expr {{ $south + $height }}]] \\
    -force_to_die_boundary
}}
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="floorplan.mk of the layout")
    parser.add_argument("--tcl", help="write the pin placement script here")
    parser.add_argument("--csv", help="write the hub's pin table here (pin, edge, offset, layer, width)")
    args = parser.parse_args()
    if not (args.tcl or args.csv):
        parser.error("nothing to do")

    die, pitch = read_floorplan(args.floorplan)
    if args.tcl:
        write_tcl(args.tcl, pitch)
    if args.csv:
        write_csv(args.csv, die, pitch)


if __name__ == "__main__":
    main()
