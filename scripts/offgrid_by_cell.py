#!/usr/bin/env python3
"""Off-grid Metal1 pin shapes of a GDS, counted by cell over the whole hierarchy."""
import argparse
import collections
import fnmatch
import sys

import klayout.db as db

METAL1_PIN = "8/2"
GRID_NM = 5


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--layer", default=METAL1_PIN, help="GDS layer/datatype, by default Metal1 pins")
    parser.add_argument("--grid-nm", type=int, default=GRID_NM)
    parser.add_argument("--exempt", action="append", default=[],
                        help="name pattern of kit macros: counted, but no failure inside them (repeatable)")
    parser.add_argument("--report", help="file for the table of every cell with shapes on the layer")
    parser.add_argument("--empty-copy", metavar="GDS",
                        help="only write a copy of the layout with the exempt cells emptied")
    return parser.parse_args()


def fail(message, status=2):
    print(f"offgrid_by_cell: {message}", file=sys.stderr)
    sys.exit(status)


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, name one with --top")
    return tops[0]


def reduced(trans, grid):
    return db.Trans(trans.angle, trans.is_mirror(), trans.disp.x % grid, trans.disp.y % grid)


def step_counts(vector, steps, grid):
    counts = collections.Counter()
    for step in range(steps):
        counts[((step * vector.x) % grid, (step * vector.y) % grid)] += 1
    return counts


def element_transformations(instance, grid):
    """Transformations of an instance's elements, reduced to the grid, with their counts."""
    if instance.is_complex():
        fail(f"instance of {instance.cell.name} is magnified or rotated off 90 degrees")
    base = instance.trans
    if not instance.is_regular_array():
        return {reduced(base, grid): 1}
    along_a = step_counts(instance.a, instance.na, grid)
    along_b = step_counts(instance.b, instance.nb, grid)
    elements = collections.Counter()
    for (ax, ay), count_a in along_a.items():
        for (bx, by), count_b in along_b.items():
            shifted = db.Trans(base.angle, base.is_mirror(), base.disp.x + ax + bx, base.disp.y + ay + by)
            elements[reduced(shifted, grid)] += count_a * count_b
    return elements


def placements(layout, top, grid, is_exempt):
    """Every cell's placements in the top, by grid variant and by the exempt macro they lie in."""
    variants = collections.defaultdict(collections.Counter)
    variants[top.cell_index()][(top.cell_index() if is_exempt(top) else None, db.Trans())] = 1
    for index in layout.each_cell_top_down():
        if index not in variants:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell
            elements = element_transformations(instance, grid)
            for (macro, trans), count in variants[index].items():
                child_macro = macro if macro is not None else (child.cell_index() if is_exempt(child) else None)
                for element, element_count in elements.items():
                    combined = reduced(trans * element, grid)
                    variants[child.cell_index()][(child_macro, combined)] += count * element_count
    return variants


def offgrid_shapes(cell, layer, trans, grid):
    """Shapes with a vertex off the grid, and those vertices, which the kit's rule marks one by one."""
    shapes = 0
    vertices = 0
    for shape in cell.shapes(layer).each():
        polygon = shape.polygon
        if polygon is None:
            continue
        polygon = polygon.transformed(trans)
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points.extend(polygon.each_point_hole(hole))
        offgrid = sum(1 for point in points if point.x % grid or point.y % grid)
        if offgrid:
            shapes += 1
            vertices += offgrid
    return shapes, vertices


def write_empty_copy(layout, top, is_exempt, path):
    # Emptied, not deleted: the instances stay, so the copy keeps the design's own layout unchanged.
    below_top = set(top.called_cells())
    exempt = [index for index in layout.each_cell_top_down() if index in below_top and is_exempt(layout.cell(index))]
    if not exempt:
        fail("no cell matches the exempt patterns, nothing to leave out")
    cells_before = sum(1 for _ in layout.each_cell())
    emptied = 0
    for index in exempt:
        if not layout.is_valid_cell_index(index):
            continue
        layout.prune_subcells(index, -1)
        cell = layout.cell(index)
        cell.clear_insts()
        cell.clear_shapes()
        emptied += 1
    layout.write(path)
    removed = cells_before - sum(1 for _ in layout.each_cell())
    print(f"offgrid_by_cell: {emptied} exempt cells emptied, {removed} cells beneath them removed, {path} written")


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = top_cell(layout, arguments.top)
    patterns = arguments.exempt

    def is_exempt(cell):
        return any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)

    if arguments.empty_copy:
        write_empty_copy(layout, top, is_exempt, arguments.empty_copy)
        return 0

    grid_dbu = arguments.grid_nm * 0.001 / layout.dbu
    if abs(grid_dbu - round(grid_dbu)) > 1e-9:
        fail(f"the {arguments.grid_nm} nm grid is not a whole number of database units ({layout.dbu} um)")
    grid = round(grid_dbu)
    layer_number, datatype = (int(field) for field in arguments.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)

    # Count each cell once per grid variant
    variants = placements(layout, top, grid, is_exempt)
    rows = []
    for index, cell_variants in variants.items():
        cell = layout.cell(index)
        shapes = 0 if layer is None else cell.shapes(layer).size()
        if shapes == 0:
            continue
        own, _ = offgrid_shapes(cell, layer, db.Trans(), grid)
        by_macro = collections.defaultdict(lambda: [0, 0, 0])
        for (macro, trans), count in cell_variants.items():
            offgrid, vertices = offgrid_shapes(cell, layer, trans, grid)
            by_macro[macro][0] += count
            by_macro[macro][1] += count * offgrid
            by_macro[macro][2] += count * vertices
        for macro, (placed, placed_offgrid, placed_vertices) in by_macro.items():
            macro_name = "design" if macro is None else layout.cell(macro).name
            rows.append((cell.name, macro_name, shapes, own, placed, placed_offgrid, placed_vertices))
    rows.sort(key=lambda row: (-row[5], row[1], row[0]))

    # Totals
    checked_design = sum(row[2] * row[4] for row in rows if row[1] == "design")
    design_offgrid = sum(row[5] for row in rows if row[1] == "design")
    macro_offgrid = collections.Counter()
    macro_vertices = collections.Counter()
    for row in rows:
        if row[1] != "design":
            macro_offgrid[row[1]] += row[5]
            macro_vertices[row[1]] += row[6]
    macro_placements = collections.Counter()
    for index, cell_variants in variants.items():
        for (macro, _), count in cell_variants.items():
            if macro == index:
                macro_placements[layout.cell(index).name] += count

    header = ("cell", "inside", "shapes", "offgrid_in_cell", "placements", "offgrid_placed", "offgrid_vertices")
    table = ["\t".join(header)] + ["\t".join(str(field) for field in row) for row in rows]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(table) + "\n")

    print(f"{arguments.gds}: top {top.name}, layer {arguments.layer}, grid {arguments.grid_nm} nm, "
          f"exempt {' '.join(patterns) or 'none'}")
    print(table[0])
    for line, row in zip(table[1:], rows):
        if row[3] or row[5]:
            print(line)
    print("\t".join(("macro", "placements", "offgrid_placed", "offgrid_vertices")))
    for name in sorted(macro_placements):
        print(f"{name}\t{macro_placements[name]}\t{macro_offgrid[name]}\t{macro_vertices[name]}")
    flat_offgrid = design_offgrid + sum(macro_offgrid.values())
    flat_vertices = sum(row[6] for row in rows)
    print(f"off-grid shapes: {flat_offgrid} placed in all ({flat_vertices} vertices), "
          f"{sum(macro_offgrid.values())} inside exempt macros, {design_offgrid} outside them "
          f"(of {checked_design} placed shapes checked outside them)")

    if checked_design == 0:
        fail("no shape on the layer outside the exempt macros, nothing was checked")
    if design_offgrid:
        failing = sorted({row[0] for row in rows if row[1] == "design" and row[5]})
        print(f"FAIL: off-grid shapes outside the exempt macros, in {' '.join(failing)}")
        return 1
    print("PASS: no off-grid shape outside the exempt macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
