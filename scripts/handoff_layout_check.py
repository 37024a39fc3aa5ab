"""Read-back of a hand-off GDS and LEF abstract in KLayout, against the level's DEF."""
import re
import sys

import klayout.db as db

settings = globals()
failures = []


def fail(message):
    failures.append(message)
    print(f"layout check: {message}")


def def_pins(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print(f"layout check: no PINS section in {path}")
        sys.exit(1)
    return set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M))


def die_area(path):
    scale = 1000
    with open(path) as handle:
        for line in handle:
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units:
                scale = int(units.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return tuple(round(int(value) * 1000 / scale) for value in match.groups())
    print(f"layout check: no DIEAREA in {path}")
    sys.exit(1)


def box_of(cell):
    box = cell.dbbox()
    return tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


def shape_count(layout, cell):
    """Shapes of the cell and of every cell below it, each cell counted once."""
    total = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer in layout.layer_indexes():
            total += layout.cell(index).shapes(layer).size()
    return total


def layer_map(layout):
    return {str(layout.get_info(layer)): layer for layer in layout.layer_indexes()}


def differing_cells(layout, cell, other_layout, other):
    """Cells below two same-named cells whose shapes or placements differ.

    Shapes are compared as merged areas, since a GDS merge can repeat a shared cell's shapes."""
    layers = layer_map(layout)
    other_layers = layer_map(other_layout)
    found = []
    for index in [cell.cell_index()] + list(cell.called_cells()):
        mine = layout.cell(index)
        theirs = other_layout.cell(mine.name)
        if theirs is None:
            found.append(mine.name)
            continue
        for name in set(layers) | set(other_layers):
            area = db.Region(mine.shapes(layers[name])) if name in layers else db.Region()
            other_area = db.Region(theirs.shapes(other_layers[name])) if name in other_layers else db.Region()
            if not (area ^ other_area).is_empty():
                found.append(f"{mine.name} on {name}")
        placed = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in mine.each_inst())
        other_placed = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in theirs.each_inst())
        if placed != other_placed:
            found.append(f"{mine.name} placements")
    return found


def placements(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


top_name = settings["top"]
pins = def_pins(settings["def"])
die = die_area(settings["def"])

# GDS
if settings.get("gds"):
    layout = db.Layout()
    layout.read(settings["gds"])
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds {settings['gds']}: top cells {tops}, dbu {layout.dbu}")
    if tops != [top_name]:
        fail(f"the GDS has top cells {tops}, not only {top_name}")
    top = layout.cell(top_name)
    if top is not None:
        shapes = shape_count(layout, top)
        print(f"gds {top_name}: {shapes} shapes in its cells, box {top.dbbox()}")
        if shapes == 0:
            fail(f"{top_name} has no shapes")
        if box_of(top) != die:
            fail(f"{top_name} spans {box_of(top)} nm, the die {die}")
        placed = placements(top)
        for item in filter(None, settings.get("cells", "").split(",")):
            name, count = item.split(":")
            child = layout.cell(name)
            own = shape_count(layout, child) if child is not None else 0
            print(f"gds {name}: placed {placed.get(name, 0)} times, {own} shapes in its cells")
            if placed.get(name, 0) != int(count):
                fail(f"{top_name} places {name} {placed.get(name, 0)} times, not {count}")
            if own == 0:
                fail(f"{name} has no shapes")

        # A block merged from another GDS must be that GDS's top cell as handed off
        if settings.get("same"):
            name, path = settings["same"].split(":", 1)
            block = db.Layout()
            block.read(path)
            inside = layout.cell(name)
            if inside is None or block.cell(name) is None:
                fail(f"no cell {name} in both {settings['gds']} and {path}")
            else:
                differences = differing_cells(layout, inside, block, block.cell(name))
                for difference in differences[:10]:
                    fail(f"the {name} inside {top_name} differs from {path}: {difference}")
                if not differences:
                    print(f"gds {name}: the same shapes and placements as in {path}")

# LEF abstract
if settings.get("lef"):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config = db.LEFDEFReaderConfiguration()
    layout.read(settings["lef"], options)
    macro = layout.cell(top_name)
    if macro is None:
        fail(f"the LEF has no macro {top_name}")
    else:
        labels = set()
        blocked = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if info.name.endswith(".OBS"):
                blocked.add(info.name[:-4])
            iterator = macro.begin_shapes_rec(layer)
            while not iterator.at_end():
                if iterator.shape().is_text():
                    labels.add(iterator.shape().text_string)
                iterator.next()
        print(f"lef {top_name}: {len(labels)} pins, box {macro.dbbox()}, blocked {sorted(blocked)}")
        if box_of(macro) != die:
            fail(f"the abstract spans {box_of(macro)} nm, the die {die}")
        for name in sorted(pins - labels):
            fail(f"the LEF has no pin {name}")
        for name in sorted(labels - pins):
            fail(f"the LEF has a pin {name} that the layout lacks")
        if not blocked:
            fail("the LEF blocks no layer")

if failures:
    sys.exit(1)
print("layout check: pass")
