#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (TM2.bR) of a layout, read from its GDS or DEF."""
import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

WIDE_LINE_UM = 5.0
SPACING_UM = 5.0
PARALLEL_RUN_UM = 50.0
GDS_LAYER = (134, 0)


def read_layout(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        if not lefs:
            sys.exit("check_tm2_spacing: a DEF needs --lef, at least the technology LEF")
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def topmetal2(layout, from_def):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if from_def:
            # Wires, special wires and vias land on "TopMetal2", pins on "TopMetal2.PIN"
            wanted = info.name in ("TopMetal2", "TopMetal2.PIN")
        else:
            wanted = (info.layer, info.datatype) == GDS_LAYER
        if wanted:
            region.insert(layout.top_cell().begin_shapes_rec(index))
    # Net names come along as properties, and shapes of different properties never merge
    region.remove_properties()
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS or DEF of the layout")
    parser.add_argument("--lef", nargs="+", action="extend", default=[],
                        help="LEFs for a DEF, the technology LEF first")
    parser.add_argument("--report", help="write the violations as a KLayout marker database")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        sys.exit(f"check_tm2_spacing: no layout at {args.layout}")
    from_def = args.layout.lower().endswith(".def")
    layout = read_layout(args.layout, args.lef)
    dbu = layout.dbu
    metal = topmetal2(layout, from_def)
    if metal.is_empty():
        sys.exit(f"check_tm2_spacing: {args.layout} holds no TopMetal2, so nothing was checked")

    # Lines wider than the limit survive shrinking by half of it
    half = round(WIDE_LINE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # Shielding is off: a wide line is in both inputs, and its own edge would otherwise
    # hide it from the neighbour it faces
    near = metal.separation_check(wide, round(SPACING_UM / dbu),
                                  min_projection=round(PARALLEL_RUN_UM / dbu) + 1,
                                  shielded=False)

    places = sorted({pair.bbox() for pair in near.each()}, key=lambda box: (box.bottom, box.left))
    lines = sum(1 for _ in metal.each_merged())
    wide_lines = sum(1 for _ in wide.each_merged())
    print(f"TopMetal2 polygons {lines}, wider than {WIDE_LINE_UM:g} um {wide_lines}")
    print(f"spacing under {SPACING_UM:g} um beside a wide line for over {PARALLEL_RUN_UM:g} um:"
          f" {len(places)}")
    for box in places[:20]:
        print(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f},"
              f" {box.top * dbu:.3f}) um")

    if args.report:
        report = rdb.ReportDatabase("TM2.bR")
        category = report.create_category("TM2.bR")
        cell = report.create_cell(layout.top_cell().name)
        report.create_items(cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), near)
        report.save(args.report)

    if not near.is_empty():
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
