"""Floorplan picture of a placed or routed DEF: standard cells coloured by unit, macros and partitions outlined."""
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay
import pya

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.getcwd(), "flow", "common"))
from lefdef import read_def, read_lef_masters, read_lef_sites  # noqa: E402

settings = globals()


# KLayout ends with status 0 on a SystemExit that carries a message, so failures print and exit 1.
def fail(message):
    print(f"floorplan picture: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = settings.get(name, default)
    if value is None:
        fail(f"no setting {name}")
    return value


# Units by level: key, legend entry, colour
UNITS = {
    "ostia_ddp": [
        ("station", "input station (u_station)", "#2f6fc0"),
        ("distribution", "distribution and return registers, buffers at the partitions' tap and score pins", "#f39c12"),
        ("kernel", "kernel (u_kernel)", "#27a844"),
        ("classify", "classifier (u_classify)", "#8e44ad"),
        ("events", "events (u_events)", "#d62728"),
        ("cfg", "configuration (u_cfg)", "#7b4a2e"),
        ("clock", "clock trees, clock gates, balance cells, reset control (u_reset) and reset trees", "#e3007d"),
        ("other", "spare cells, scan and test buffers", "#7f7f7f"),
        ("fill", "fill, decap and antenna cells", "#dadada"),
    ],
    "ddp_tap": [
        ("ingress", "u_ingress (tap_ingress)", "#f39c12"),
        ("hist0", "u_hist0 (tap_hist, sub-lane 0)", "#1e8c3a"),
        ("hist1", "u_hist1 (tap_hist, sub-lane 1)", "#8fd48f"),
        ("history", "u_history (tap_history)", "#8e44ad"),
        ("rank0", "u_rank0 (tap_rank, sub-lane 0)", "#1f5fb0"),
        ("rank1", "u_rank1 (tap_rank, sub-lane 1)", "#8fb8ee"),
        ("score0", "u_score0 (tap_score, sub-lane 0)", "#c0392b"),
        ("score1", "u_score1 (tap_score, sub-lane 1)", "#f5a09a"),
        ("cfg", "u_cfg (tap_cfg)", "#7b4a2e"),
        ("clock", "clock trees, clock gates and reset trees", "#e3007d"),
        ("other", "spare cells, scan and test buffers", "#7f7f7f"),
        ("fill", "fill, decap and antenna cells", "#dadada"),
    ],
}

# Names to units, first match wins; the same rules label nets by their names
NAME_RULES = {
    "ostia_ddp": [
        (r"^u_station\.(g_tap\[\d+\]\.data|tap_valid|tap_sol|tap_ctrl)\b", "distribution"),
        (r"^u_kernel\.return_", "distribution"),
        (r"^pin_buffer_u_tap\d_(tap|score)_", "distribution"),
        (r"^pin_buffer_u_tap\d_ring_(in|out)_", "cfg"),
        (r"^pin_buffer_u_tap\d_(ring_)?rst_n", "clock"),
        (r"^pin_buffer_u_tap\d_scan_", "other"),
        (r"^(tap|score)_(data|valid|sol|ctrl)\b", "distribution"),
        (r"^u_station\.", "station"),
        (r"^u_kernel\.", "kernel"),
        (r"^u_classify\.", "classify"),
        (r"^u_events\.", "events"),
        (r"^u_cfg\.", "cfg"),
        (r"^u_reset\.", "clock"),
        (r"^(clkbuf|clock_balance)_", "clock"),
        (r"^spare_", "other"),
    ],
    "ddp_tap": [
        (r"^u_ingress\.", "ingress"),
        (r"^u_hist0\.", "hist0"),
        (r"^u_hist1\.", "hist1"),
        (r"^u_history\.", "history"),
        (r"^u_rank0\.", "rank0"),
        (r"^u_rank1\.", "rank1"),
        (r"^u_score0\.", "score0"),
        (r"^u_score1\.", "score1"),
        (r"^u_cfg\.", "cfg"),
        (r"^(clkbuf|clock_balance)_", "clock"),
        (r"^spare_", "other"),
    ],
}
MASTER_RULES = [
    (r"^sg13g2_(fill|decap|antenna)", "fill"),
    (r"^sg13g2_slgcp", "clock"),
]

# Tree roots: buffers and inverters behind these ports and cells, or in front of these pins, join the unit
RESET_PORTS = ("rst_n", "ring_rst_n")
RESET_DRIVERS = r"^u_reset\."
TEST_PORTS = ("scan_en", "test_mode")
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCE", "SCD"}

# Pins that say nothing about a cell's unit: clocks, scan chain and resets
NEUTRAL_PINS = {"CLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
FANOUT_LIMIT = 24
FIXED_UNITS = ("clock", "other", "fill")

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# Picture colours
BACKGROUND = "#ffffff"
DIE_FRAME = "#202020"
MACRO_FILL = "#f4efe1"
MACRO_FRAME = "#3a3a3a"
PARTITION_FILL = "#eef1f6"
PARTITION_FRAME = "#1c2c4c"
PARTITION_MACRO = "#9aa6bd"
ROUTING = "#aab3c5"
ROWS = "#efefef"
TEXT = "#111111"
HALO = "#ffffff"
FONT = "DejaVu Sans"


def plain(name):
    return name.replace("\\", "")


def unit_of_name(level, name):
    for pattern, unit in NAME_RULES[level]:
        if re.search(pattern, name):
            return unit
    return None


def unit_of_master(master):
    for pattern, unit in MASTER_RULES:
        if re.search(pattern, master):
            return unit
    return None


def read_nets(path):
    """Connections of every regular net: name, use and (component, pin) pairs; ports as ('PIN', name)."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS in {path}")
    nets = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+", 1)[0]
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets.append((plain(match.group(1)), use.group(1) if use else "SIGNAL",
                     [(plain(component), pin) for component, pin in pairs]))
    return nets


def classify(level, components, masters, nets):
    """Unit of every standard cell: by name, then tree roots, then by the units of its neighbours."""
    # The netlist is flat: registers and named nets keep their unit's path, while gates and the
    # repeaters of later stages carry made-up names and take the unit that most of their neighbours have.
    unit = {}
    for component in components:
        master = masters.get(component.master)
        if master is None or master.kind.startswith("BLOCK"):
            continue
        name = plain(component.name)
        unit[name] = unit_of_master(component.master) or unit_of_name(level, name)

    # Reset and test trees through buffers and inverters
    cell_master = {plain(component.name): component.master for component in components}
    pins_of = defaultdict(list)
    for index, (_, _, pairs) in enumerate(nets):
        for component, pin in pairs:
            pins_of[component].append((pin, index))
    tree_nets = set()
    for roots, tree_unit in ((RESET_PORTS, "clock"), (TEST_PORTS, "other")):
        frontier = set()
        for index, (_, _, pairs) in enumerate(nets):
            if any(component == "PIN" and pin in roots for component, pin in pairs):
                frontier.add(index)
            elif tree_unit == "clock" and any(component != "PIN" and re.search(RESET_DRIVERS, component)
                                              and pin in OUTPUT_PINS for component, pin in pairs):
                frontier.add(index)
        while frontier:
            tree_nets |= frontier
            following = set()
            for index in frontier:
                for component, pin in nets[index][2]:
                    if component == "PIN" or pin in OUTPUT_PINS:
                        continue
                    if not re.match(r"sg13g2_(buf|inv)_", cell_master.get(component, "")):
                        continue
                    if unit.get(component) is None:
                        unit[component] = tree_unit
                    for out_pin, out_index in pins_of[component]:
                        if out_pin in OUTPUT_PINS and out_index not in tree_nets:
                            following.add(out_index)
            frontier = following

    # Buffers and inverters that only feed reset, scan enable or scan data pins, through more of them
    for kinds, tree_unit in ((RESET_PINS, "clock"), (SCAN_PINS, "other")):
        members = set()
        grown = True
        while grown:
            grown = False
            for index, (_, _, pairs) in enumerate(nets):
                drivers = [component for component, pin in pairs if component != "PIN" and pin in OUTPUT_PINS]
                loads = [(component, pin) for component, pin in pairs
                         if component == "PIN" or pin not in OUTPUT_PINS]
                if len(drivers) != 1 or drivers[0] in members or not loads:
                    continue
                if not re.match(r"sg13g2_(buf|inv)_", cell_master.get(drivers[0], "")):
                    continue
                if all(pin in kinds or component in members for component, pin in loads):
                    members.add(drivers[0])
                    tree_nets.add(index)
                    grown = True
        for component in members:
            if unit.get(component) is None:
                unit[component] = tree_unit

    # Votes from named nets and labelled neighbours
    net_unit = [unit_of_name(level, name) for name, _, _ in nets]
    usable = [use != "CLOCK" and index not in tree_nets and len(pairs) <= FANOUT_LIMIT
              for index, (_, use, pairs) in enumerate(nets)]
    open_cells = [name for name, value in unit.items() if value is None]
    for _ in range(40):
        changed = {}
        for name in open_cells:
            votes = Counter()
            for pin, index in pins_of[name]:
                if pin in NEUTRAL_PINS or not usable[index]:
                    continue
                if net_unit[index] and net_unit[index] not in FIXED_UNITS:
                    votes[net_unit[index]] += 3
                for other, other_pin in nets[index][2]:
                    if other == name or other == "PIN" or other_pin in NEUTRAL_PINS:
                        continue
                    other_unit = unit.get(other)
                    if other_unit and other_unit not in FIXED_UNITS:
                        votes[other_unit] += 1
            if votes:
                best = max(sorted(votes), key=lambda key: votes[key])
                if unit[name] != best:
                    changed[name] = best
        if not changed:
            break
        unit.update(changed)
    for name in open_cells:
        if unit[name] is None:
            unit[name] = "other"
    return unit


def def_trans(orient, width, height, x, y):
    """Placement of a master of the given size at a DEF location and ODB orientation."""
    rotation = {"R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
                "MX": db.Trans.M0, "MY": db.Trans.M90, "MX90": db.Trans.M45, "MY90": db.Trans.M135}[orient]
    turned = db.Trans(rotation, 0, 0) * db.Box(0, 0, width, height)
    return db.Trans(rotation, x - turned.left, y - turned.bottom)


class Picture:
    """Layout of boxes and wires on numbered layers, each with its drawing style."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, frame=None, pattern=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, colour, frame or colour, pattern, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def image(self, frame, width, height, threads):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", str(threads))
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour, frame_colour, pattern, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(frame_colour[1:], 16)
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        return view.get_image_with_options(width, height, 0, 2, 0, frame.to_dtype(self.layout.dbu), False)


class Canvas:
    """Qt painter on the drawn layout, with room below it for the legend."""

    def __init__(self, image, frame, extra_height):
        self.image = pya.QImage(image.width(), image.height() + extra_height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(BACKGROUND))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.painter.drawImage(0, 0, image)
        self.frame = frame
        self.scale = image.width() / frame.width()

    def point(self, x, y):
        return (x - self.frame.left) * self.scale, (self.frame.top - y) * self.scale

    def font(self, size, bold=False):
        font = pya.QFont(FONT)
        font.setPixelSize(max(1, round(size)))
        font.setBold(bold)
        return font

    def width(self, string, font):
        return pya.QFontMetrics(font).horizontalAdvance(string)

    def text(self, string, x, y, font, vertical=False, halo=0.0):
        """Text from its baseline start at pixel x, y, turned up by 90 degrees if vertical."""
        self.painter.save()
        self.painter.translate(x, y)
        if vertical:
            self.painter.rotate(-90)
        path = pya.QPainterPath()
        path.addText(pya.QPointF(0, 0), font, string)
        if halo:
            pen = pya.QPen(pya.QColor(HALO))
            pen.setWidthF(halo)
            pen.setJoinStyle(pya.Qt.RoundJoin)
            self.painter.strokePath(path, pen)
        self.painter.fillPath(path, pya.QBrush(pya.QColor(TEXT)))
        self.painter.restore()

    def label(self, string, box, size, least, bold=False):
        """Name centred in a layout box, along a tall box, shrunk down to a least size or left out."""
        left, top = self.point(box.left, box.top)
        right, bottom = self.point(box.right, box.bottom)
        room = (right - left, bottom - top)
        centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
        for vertical in ((True, False) if room[1] > room[0] else (False, True)):
            along, across = (room[1], room[0]) if vertical else room
            font_size = size
            while font_size >= least:
                font = self.font(font_size, bold)
                width = self.width(string, font)
                cap = pya.QFontMetrics(font).capHeight()
                if width <= 0.92 * along and 1.6 * cap <= 0.92 * across:
                    if vertical:
                        self.text(string, centre_x + cap / 2, centre_y + width / 2, font, True, font_size / 4)
                    else:
                        self.text(string, centre_x - width / 2, centre_y + cap / 2, font, False, font_size / 4)
                    return True
                font_size *= 0.9
        return False

    def swatch(self, x, y, size, fill, frame=None, frame_width=1.0):
        self.painter.save()
        pen = pya.QPen(pya.QColor(frame or fill))
        pen.setWidthF(frame_width)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.QColor(fill)))
        self.painter.drawRect(pya.QRectF(x, y, size, size))
        self.painter.restore()

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            fail(f"can't write {path}")


def read_wires(def_path, lef_paths, dbu):
    """Signal wires of a DEF by layer name; special nets, the power grid, are not read."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    for flag in ("produce_special_routing", "produce_lef_pins", "produce_obstructions", "produce_pins",
                 "produce_labels", "produce_lef_labels", "produce_blockages", "produce_placement_blockages",
                 "produce_regions", "produce_fills", "produce_cell_outlines", "produce_via_geometry"):
        setattr(config, flag, False)
    config.produce_routing = True
    wires = db.Layout()
    wires.read(def_path, options)
    if abs(wires.dbu - dbu) > 1e-9:
        fail(f"{def_path} is not in {dbu} um units")
    return wires


def wrapped(string, font, width):
    metrics = pya.QFontMetrics(font)
    lines = [""]
    for word in string.split():
        trial = f"{lines[-1]} {word}".strip()
        if lines[-1] and metrics.horizontalAdvance(trial) > width:
            lines.append(word)
        else:
            lines[-1] = trial
    return lines


def main():
    def_path = setting("def")
    png_path = setting("png")
    title = setting("title")
    width_px = int(setting("width"))
    threads = int(setting("threads"))
    routed = setting("routed", "0") == "1"
    lef_paths = setting("lefs").split()
    tap_def_path = settings.get("tap_def")
    for path in [def_path] + lef_paths + ([tap_def_path] if tap_def_path else []):
        if not os.path.isfile(path):
            fail(f"no {path}")

    masters = read_lef_masters(lef_paths)
    layout = read_def(def_path)
    with open(def_path) as handle:
        level = re.search(r"^\s*DESIGN\s+(\S+)", handle.read(65536), re.M).group(1)
    if level not in UNITS:
        fail(f"no units for {level}")
    missing = sorted({component.master for component in layout.components} - set(masters))
    if missing:
        fail(f"no LEF macro {', '.join(missing)}")
    unit = classify(level, layout.components, masters, read_nets(def_path))

    dbu = 0.001
    to_dbu = round(1.0 / dbu)
    die = db.Box(*(round(value * to_dbu) for value in layout.die))
    picture = Picture(dbu)

    # Layers in drawing order, last on top
    colours = {key: colour for key, _, colour in UNITS[level]}
    row_layer = picture.layer(ROWS)
    partition_fill = picture.layer(PARTITION_FILL)
    unit_layers = {"fill": picture.layer(colours["fill"])}
    routing = picture.layer(ROUTING, ROUTING, 1, 1) if routed else None
    for key, colour in colours.items():
        if key != "fill":
            unit_layers[key] = picture.layer(colour)
    macro_fill = picture.layer(MACRO_FILL, MACRO_FRAME, 0, 2)
    partition_macro = picture.layer(PARTITION_MACRO, PARTITION_MACRO, 1, 1)
    partition_frame = picture.layer(PARTITION_FRAME, PARTITION_FRAME, 1, 3)
    die_frame = picture.layer(DIE_FRAME, DIE_FRAME, 1, 2)

    # Cells, macros and partitions
    counts = Counter()
    macros = []
    partitions = []
    for component in layout.components:
        master = masters[component.master]
        size = (round(master.width * to_dbu), round(master.height * to_dbu))
        place = def_trans(component.orient, size[0], size[1], round(component.x * to_dbu),
                          round(component.y * to_dbu))
        box = place * db.Box(0, 0, size[0], size[1])
        if master.kind.startswith("BLOCK"):
            if master.name == "ddp_tap":
                partitions.append((component, box, place))
                picture.box(partition_fill, box)
                picture.box(partition_frame, box)
            else:
                macros.append((component, box))
                picture.box(macro_fill, box)
            continue
        key = unit[plain(component.name)]
        counts[key] += 1
        picture.box(unit_layers[key], box)
    picture.box(die_frame, die)
    sites = read_lef_sites(lef_paths)
    for site, x, y, count_x, _, step_x, _ in layout.rows:
        left, bottom = round(x * to_dbu), round(y * to_dbu)
        picture.box(row_layer, db.Box(left, bottom, left + round(step_x * to_dbu) * count_x,
                                 bottom + round(sites[site][1] * to_dbu)))

    # Macros inside the partitions, from the partition's own layout
    if partitions and tap_def_path:
        for inner in read_def(tap_def_path).components:
            master = masters.get(inner.master)
            if master is None:
                fail(f"no LEF macro {inner.master} of {tap_def_path}")
            if not master.kind.startswith("BLOCK"):
                continue
            size = (round(master.width * to_dbu), round(master.height * to_dbu))
            inner_place = def_trans(inner.orient, size[0], size[1], round(inner.x * to_dbu), round(inner.y * to_dbu))
            for _, _, place in partitions:
                picture.box(partition_macro, (place * inner_place) * db.Box(0, 0, size[0], size[1]))

    # Signal wires below TopMetal2; the power grid is left out
    wire_layers = []
    if routed:
        wires = read_wires(def_path, lef_paths, dbu)
        layers = {wires.get_info(index).name: index for index in wires.layer_indexes()}
        for name in METALS[:-1]:
            if name in layers and wires.top_cell().shapes(layers[name]).size():
                picture.top.shapes(routing).insert(wires.top_cell().shapes(layers[name]))
                wire_layers.append(name)

    # Layout image
    margin = round(0.012 * die.width())
    frame = die.enlarged(margin, margin)
    height_px = round(width_px * frame.height() / frame.width())
    image = picture.image(frame, width_px, height_px, threads)

    # Legend entries and rows
    entries = [(UNITS[level][index][2], None, UNITS[level][index][1])
               for index, (key, _, _) in enumerate(UNITS[level]) if counts[key]]
    if macros:
        entries.append((MACRO_FILL, MACRO_FRAME, "SRAM macro, named by its wrapper instance"))
    if partitions:
        entries.append((PARTITION_FILL, PARTITION_FRAME, "partition ddp_tap (instance, orientation) and its macros"))
    text_px = max(16.0, width_px / 100)
    canvas_font = pya.QFont(FONT)
    canvas_font.setPixelSize(round(text_px))
    metrics = pya.QFontMetrics(canvas_font)
    swatch = 1.1 * text_px
    column = max(metrics.horizontalAdvance(name) for _, _, name in entries) + swatch + 3 * text_px
    columns = max(1, min(len(entries), int((width_px - 2 * text_px) // column)))
    legend_rows = -(-len(entries) // columns)
    pitch = 1.6 * text_px
    source = f"Die {die.width() * dbu:,.2f} x {die.height() * dbu:,.2f} um, drawn from {def_path}"
    if partitions and tap_def_path:
        source += f", the partitions' macros from {tap_def_path}"
    source += "."
    if routed:
        source += f" Signal wires on {', '.join(wire_layers)} are drawn faintly under the cells."
    grid_layers = [name for name in METALS if name in layout.supply_layers]
    if grid_layers:
        source += f" The power grid, the supply nets' wires on {grid_layers[0]} to {grid_layers[-1]}, is not drawn."
    caption = [(title, True)] + [(line, False) for line in wrapped(source, canvas_font, width_px - 2 * text_px)]
    extra = round((legend_rows + 1) * pitch + len(caption) * pitch + text_px)
    canvas = Canvas(image, frame, extra)

    # Names of partitions and macros
    for component, box, _ in partitions:
        canvas.label(f"{plain(component.name)} ({component.orient})", box, 3.0 * text_px, text_px, True)
    for component, box in macros:
        canvas.label(re.sub(r"\.u_macro$", "", plain(component.name)), box, 1.5 * text_px, 0.8 * text_px)

    # Legend and caption
    top = height_px + 0.8 * pitch
    for position, (fill, frame_colour, name) in enumerate(entries):
        x = text_px + (position // legend_rows) * column
        y = top + (position % legend_rows) * pitch
        canvas.swatch(x, y, swatch, fill, frame_colour, 1.5 if frame_colour else 1.0)
        canvas.text(name, x + swatch + 0.6 * text_px, y + swatch - 0.15 * text_px, canvas_font)
    y = top + legend_rows * pitch + 0.5 * pitch
    for index, (line, bold) in enumerate(caption):
        canvas.text(line, text_px, y + (index + 0.8) * pitch, canvas.font(text_px, bold))
    canvas.save(png_path)

    print(f"floorplan picture: {png_path}, {width_px} x {canvas.image.height()} px, from {def_path}")
    print(f"  {len(macros)} macros, {len(partitions)} partitions, {sum(counts.values())} cells")
    for key, name, _ in UNITS[level]:
        print(f"  {counts[key]:7d} {name}")


main()
