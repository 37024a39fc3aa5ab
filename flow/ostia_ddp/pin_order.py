#!/usr/bin/env python3
"""Pin order of ostia_ddp: writes the placement Tcl, doc/pin_order.rst and the hub's pin table."""
import argparse
import csv
import difflib
import os
import re
import sys
import textwrap

SOUTH_LAYER = "Metal2"
SOUTH_PITCH = 4.80
WEST_LAYER = "Metal3"
# Release 2.0's strip is lower than 1.x's, so its west pins stand closer
WEST_PITCH = {"1": 3.36, "2.0": 2.52}
RELEASE = "2.0"
WEST_FIRST = 12.60
PIN_WIDTH = 0.20

# The centre line snaps to a vertical track of the cells' grid (flow/ostia_ddp/make_tracks.tcl)
TRACK_PITCH_DBU = 480
DBU = 1000


def south_order():
    """Hub order, west to east: (port, direction)."""
    pins = [("pix_valid", "in"), ("pix_sol", "in")]
    for bit in range(16):
        for tap in range(4):
            pins.append((f"pix_data[{16 * tap + bit}]", "in"))
    pins += [("map_valid", "out"), ("map_sol", "out")]
    pins += [(f"map_data[{bit}]", "out") for bit in range(32)]
    pins += [("ev_valid", "out"), ("ev_ready", "in")]
    pins += [(f"ev_data[{bit}]", "out") for bit in range(64)]
    return pins


def west_order():
    """South to north: (port, direction), None for an empty slot beside a clock."""
    pins = [(f"scan_in[{bit}]", "in") for bit in range(15)]
    pins += [(f"scan_out[{bit}]", "out") for bit in range(15)]
    pins += [("scan_en", "in"), ("test_mode", "in"), None, ("rst_n", "in"), None,
             ("clk", "in"), None, ("ring_clk", "in"), None, ("ring_rst_n", "in"),
             ("ring_in_valid", "in")]
    pins += [(f"ring_in_data[{bit}]", "in") for bit in range(8)]
    pins += [("ring_out_valid", "out")]
    pins += [(f"ring_out_data[{bit}]", "out") for bit in range(8)]
    return pins


def south_offsets():
    """(port, direction, offset from the die's centre line in um)."""
    pins = south_order()
    middle = (len(pins) - 1) / 2
    return [(port, direction, round((index - middle) * SOUTH_PITCH, 3))
            for index, (port, direction) in enumerate(pins)]


def west_heights():
    """(port, direction, height above the die's south edge in um)."""
    return [(slot[0], slot[1], round(WEST_FIRST + index * WEST_PITCH[RELEASE], 3))
            for index, slot in enumerate(west_order()) if slot is not None]


def die_area(floorplan_mk):
    """Die corners in um from the floorplan's DIE_AREA."""
    with open(floorplan_mk) as handle:
        match = re.search(r"^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", handle.read(), re.M)
    if not match:
        sys.exit(f"{floorplan_mk} gives no DIE_AREA")
    return [float(value) for value in match.groups()]


def hub_rows(die):
    """(port, edge, offset from the die's south-west corner in um, layer, width in um).

    The centre line is found as the placement script finds it: the vertical track nearest the die's middle,
    the western one on a tie."""
    west, _, east, _ = (round(value * DBU) for value in die)
    middle = (west + east) // 2
    track = (middle - west) // TRACK_PITCH_DBU
    below = west + track * TRACK_PITCH_DBU
    above = below + TRACK_PITCH_DBU
    centre = below if middle - below <= above - middle else above
    rows = []
    for port, _, offset in south_offsets():
        x = round(centre + round(offset * DBU)) - west
        rows.append((port, "south", x / DBU, SOUTH_LAYER, PIN_WIDTH))
    for port, _, height in west_heights():
        rows.append((port, "west", height, WEST_LAYER, PIN_WIDTH))
    return rows


def write_csv(path, die):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["pin", "edge", "offset_um", "layer", "width_um"])
        for port, edge, offset, layer, width in hub_rows(die):
            writer.writerow([port, edge, f"{offset:.3f}", layer, f"{width:.3f}"])


def placement_tcl():
    lines = [
        "# written by flow/ostia_ddp/pin_order.py",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "set die [$block getDieArea]",
        "",
        f"# Centre line on a {SOUTH_LAYER} track",
        f"set grid [$block findTrackGrid [[ord::get_db_tech] findLayer {SOUTH_LAYER}]]",
        "set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]",
        "set centre [lindex [$grid getGridX] 0]",
        "foreach x [$grid getGridX] {",
        "  if { abs($x - $middle) < abs($centre - $middle) } {",
        "    set centre $x",
        "  }",
        "}",
        "set centre [expr { double($centre) / $dbu }]",
        "set south [expr { double([$die yMin]) / $dbu }]",
        "set west [expr { double([$die xMin]) / $dbu }]",
        "",
        "# South edge, in the hub's order",
        "foreach {port offset} {",
    ]
    for port, _, offset in south_offsets():
        lines.append(f"  {port} {offset:.2f}")
    lines += [
        "} {",
        f"  place_pin -pin_name $port -layer {SOUTH_LAYER} -pin_size {{0.2 1.0}} \\",
        "    -location [list [expr { $centre + $offset }] [expr { $south + 0.5 }]] \\",
        "    -force_to_die_boundary",
        "}",
        "",
        "# West edge",
        "foreach {port height} {",
    ]
    for port, _, height in west_heights():
        lines.append(f"  {port} {height:.2f}")
    lines += [
        "} {",
        f"  place_pin -pin_name $port -layer {WEST_LAYER} -pin_size {{1.0 0.2}} \\",
        "    -location [list [expr { $west + 0.5 }] [expr { $south + $height }]] \\",
        "    -force_to_die_boundary",
        "}",
    ]
    return "\n".join(lines) + "\n"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(),
           rule]
    for row in rows:
        out.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 92) + [""]


def document():
    south = south_offsets()
    west = west_heights()
    lines = ["Pin order", "=========", ""]
    lines += paragraph("""
        The stream hub abuts the long south edge of ostia_ddp, so every wide interface lands there
        in the hub's order. Clock, reset, ring and scan pins take the west edge. The north and east
        edges carry no pins.""")
    lines += paragraph("""
        This page is generated by ``flow/ostia_ddp/pin_order.py --rst``, which also writes the
        flow's pin placement script, so edit the script rather than this page.""")
    lines += ["South edge", "----------", ""]
    lines += paragraph(f"""
        The {len(south)} south pins are on {SOUTH_LAYER} at a pitch of {SOUTH_PITCH:.2f} um. The
        group is centred on the die's centre line, on the nearest track, so the offsets below hold
        for any die width. A negative offset lies west of the centre line. For each bit ``b`` the
        four taps' pixel bits sit side by side (``pix_data[b]``, ``[16+b]``, ``[32+b]``,
        ``[48+b]``).""")
    lines += table(["index", "port", "direction", "offset (um)"],
                   [(index, port, direction, f"{offset:.2f}")
                    for index, (port, direction, offset) in enumerate(south)])
    lines += ["", "West edge", "---------", ""]
    lines += paragraph(f"""
        The {len(west)} west pins are on {WEST_LAYER} at a pitch of {WEST_PITCH[RELEASE]:.2f} um, all
        within the strip along the south edge, where the top's own logic and the clock root sit.
        Each clock has an empty slot on either side. Heights are measured from the die's south
        edge. The table is release {RELEASE}'s; releases 1.0 to 1.2 have the same order at a pitch
        of {WEST_PITCH["1"]:.2f} um, and the same south edge.""")
    lines += table(["index", "port", "direction", "height (um)"],
                   [(index, port, direction, f"{height:.2f}")
                    for index, (port, direction, height) in enumerate(west)])
    return "\n".join(lines) + "\n"


def main():
    global RELEASE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tcl", help="write the pin placement script here")
    parser.add_argument("--rst", help="write the pin table here")
    parser.add_argument("--check-rst", help="fail if this table is not what the script writes")
    parser.add_argument("--csv", help="write the hub's pin table here (pin, edge, offset, layer, width)")
    parser.add_argument("--floorplan", help="floorplan.mk of the layout, for the die that --csv needs")
    parser.add_argument("--release", choices=sorted(WEST_PITCH), default=RELEASE,
                        help="release whose west pitch to use")
    args = parser.parse_args()
    RELEASE = args.release
    if not (args.tcl or args.rst or args.check_rst or args.csv):
        parser.error("nothing to do")
    if args.csv and not args.floorplan:
        parser.error("--csv needs --floorplan")

    if args.tcl:
        os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
        with open(args.tcl, "w") as out:
            out.write(placement_tcl())
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(document())
    if args.check_rst:
        with open(args.check_rst) as committed:
            old = committed.read()
        new = document()
        if old != new:
            sys.stdout.writelines(difflib.unified_diff(
                old.splitlines(True), new.splitlines(True), args.check_rst, "pin_order.py"))
            sys.exit(f"{args.check_rst} is out of date: run pin_order.py --rst")
    if args.csv:
        write_csv(args.csv, die_area(args.floorplan))


if __name__ == "__main__":
    main()
