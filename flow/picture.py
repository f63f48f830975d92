import os
import re

import pya

UNITS = [
    ("u_ingress", 0x808000),
    ("u_hash", 0x3cb44b),
    ("u_cookie", 0xc8a000),
    ("u_table", 0x4363d8),
    ("u_compare", 0xf58231),
    ("u_hazard", 0x911eb4),
    ("u_install", 0x42d4f4),
    ("u_park", 0xf032e6),
    ("u_map", 0x9a6324),
    ("u_decision", 0x469990),
    ("u_control", 0x800000),
    ("u_passthrough", 0x7f8fbf),
]
UNIT_NAMES = {unit for unit, _ in UNITS}
STAGE_COLORS = {"stage 1": 0x000000, "stage 2": 0xff0000}
UNNAMED_COLOR = 0xb0b0b0
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DENSITY_BIN = 2.0
DENSITY_STEPS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
DENSITY_COLORS = [0xffffff, 0xfff5c0, 0xffe680, 0xffc840, 0xffa020, 0xff7010, 0xe84010, 0xc01818, 0x901030,
                  0x500040]


def read_lef_sizes(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer:
                    directions[layer] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(path, section):
    # statements of one DEF section, joined across lines
    inside = False
    text = []
    with open(path) as definition:
        for line in definition:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    raise RuntimeError("picture: no %s section in %s" % (section, path))


def read_header(path):
    header = {"tracks": {}}
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                header["die"] = numbers[:4]
            elif words[0] == "TRACKS":
                header["tracks"].setdefault((words[-2], words[1]), []).append(int(words[6]))
            elif words[0] == "COMPONENTS":
                break
    if "dbu" not in header or "die" not in header:
        raise RuntimeError("picture: no UNITS or DIEAREA in " + path)
    return header


def read_components(path, sizes):
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = []
    for statement in statements(path, "COMPONENTS"):
        match = placement.match(statement)
        if not match:
            if "UNPLACED" in statement:
                continue
            raise RuntimeError("picture: unparsed component: " + statement.strip()[:200])
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise RuntimeError("picture: no LEF size for %s (%s)" % (master, name))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name.replace("\\", ""), master, int(x), int(y), width, height))
    return components


def cell_group(name, master):
    unit = name.split(".")[0]
    if unit == "u_passthrough" and re.search(r"DFF|SDF", master):
        if name.startswith("u_passthrough.stage1_"):
            return "stage 1"
        if re.match(r"u_passthrough\.(stage2_|pt_out_)", name):
            return "stage 2"
    if unit in UNIT_NAMES:
        return unit
    return "unnamed"


def macro_role(name):
    match = re.match(r"u_map\.u_store(\d)\.", name)
    if match:
        return "map " + match.group(1)
    match = re.match(r"u_table\.g_bank\[(\d+)\]\.", name)
    if match:
        return "bank " + match.group(1)
    if name.startswith("u_park."):
        return "park store"
    raise RuntimeError("picture: macro %s has no role" % name)


class Drawing:
    def __init__(self, dbu):
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = pya.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, layer, text, x, y, height, angle=0, anchor="center", backing=None, margin=0.25):
        shapes = self.font.text(text.upper(), self.layout.dbu, 1.0)
        box = shapes.bbox()
        scale = height / box.height()
        width = box.width() * scale
        dx = {"center": -width / 2, "left": 0, "right": -width}[anchor]
        local = pya.ICplxTrans(scale, 0, False, dx - box.left * scale, -height / 2 - box.bottom * scale)
        place = pya.ICplxTrans(1.0, angle, False, int(x), int(y)) * local
        if backing is not None:
            pad = margin * height
            frame = pya.Region(pya.Box(int(dx - pad), int(-height / 2 - pad), int(dx + width + pad),
                                       int(height / 2 + pad)))
            self.top.shapes(backing).insert(frame.transformed(pya.ICplxTrans(1.0, angle, False, int(x), int(y))))
        self.top.shapes(layer).insert(shapes.transformed(place))
        return width

    def save(self, path, width, area):
        # the view takes over the layout, so each picture is drawn from a copy
        view = pya.LayoutView()
        view.show_layout(self.layout.dup(), False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.clear_layers()
        # the view draws later entries of its layer list on top
        for index, fill, frame, pattern, line_width in self.styles:
            info = self.layout.get_info(index)
            properties = pya.LayerPropertiesNode()
            properties.source = "%d/%d@1" % (info.layer, info.datatype)
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(width * area.height() / area.width()))
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)
        print("wrote %s: %d x %d px, %d bytes" % (path, width, height, os.path.getsize(path)))


def floorplan_picture(header, components):
    dbu = header["dbu"]
    micron = float(dbu)
    x0, y0, x1, y1 = header["die"]
    drawing = Drawing(dbu)

    band_layer = drawing.layer(0x909090)
    channel_layer = drawing.layer(0xfff4c8, 0xc8a000, pattern=0)
    group_layers = {"unnamed": drawing.layer(UNNAMED_COLOR)}
    for unit, color in UNITS:
        group_layers[unit] = drawing.layer(color)
    for stage, color in STAGE_COLORS.items():
        group_layers[stage] = drawing.layer(color)
    macro_layers = {unit: drawing.layer(blend(color, 0.18), 0x000000, width=2) for unit, color in UNITS}
    die_layer = drawing.layer(0x000000, 0x000000, pattern=1, width=2)
    backing_layer = drawing.layer(0xffffff, 0x404040)
    label_layer = drawing.layer(0x000000)

    # cells by unit
    counts = {}
    macros = []
    for name, master, x, y, width, height in components:
        if PHYSICAL_ONLY.match(name) or PHYSICAL_ONLY.match(master):
            continue
        box = (x, y, x + round(width * micron), y + round(height * micron))
        if master.startswith("fakeram"):
            macros.append((name, master, box))
            continue
        group = cell_group(name, master)
        counts[group] = counts.get(group, 0) + 1
        drawing.box(group_layers[group], *box)
    for group in sorted(counts):
        print("cells %-14s %d" % (group, counts[group]))

    # macro row, pin channels and park store
    row = sorted([macro for macro in macros if not macro[0].startswith("u_park.")], key=lambda macro: macro[2][0])
    park = [macro for macro in macros if macro[0].startswith("u_park.")]
    if len(row) != 10 or len(park) != 1:
        raise RuntimeError("picture: expected ten macros in the row and one park store, found %d and %d"
                           % (len(row), len(park)))
    label = 5.0 * micron
    for name, master, box in row + park:
        drawing.box(macro_layers[name.split(".")[0]], *box)
        name_macro(drawing, label_layer, name, box, label, backing_layer)
    row_bottom = min(macro[2][1] for macro in row)
    row_top = max(macro[2][3] for macro in row)
    for number in range(5):
        west = row[2 * number][2]
        east = row[2 * number + 1][2]
        drawing.box(channel_layer, west[2], row_bottom, east[0], row_top)
        drawing.text(label_layer, "pin channel %d" % (number + 1), (west[2] + east[0]) / 2,
                     (row_bottom + row_top) / 2, label, angle=90, backing=backing_layer)

    # bands named at the west edge, outside the die
    margin = 10 * micron
    drawing.box(die_layer, x0, y0, x1, y1)
    for text, bottom, top in (("south band", y0, row_bottom), ("macro row", row_bottom, row_top),
                              ("north band", row_top, y1)):
        drawing.text(label_layer, text, x0 - margin / 2, (bottom + top) / 2, label, angle=90)
        drawing.box(band_layer, x0 - margin + 1.5 * micron, bottom + 1.0 * micron, x0 - margin + 2.5 * micron,
                    top - 1.0 * micron)

    # legend under the die
    entries = [(unit, group_layers[unit]) for unit, _ in UNITS]
    entries += [("pass-through stage 1", group_layers["stage 1"]),
                ("pass-through stage 2", group_layers["stage 2"]),
                ("no unit (repair, clock)", group_layers["unnamed"]),
                ("pin channel", channel_layer)]
    columns = 4
    column_width = (x1 - x0) / columns
    line = 1.8 * label
    top_line = y0 - 1.5 * label
    for index, (text, layer) in enumerate(entries):
        column = index % columns
        line_index = index // columns
        left = x0 + column * column_width
        middle = top_line - line_index * line
        drawing.box(layer, left, middle - label / 2, left + 1.6 * label, middle + label / 2)
        drawing.text(label_layer, text, left + 2.2 * label, middle, 0.8 * label, anchor="left")
    bottom = top_line - (len(entries) - 1) // columns * line - label
    area = pya.DBox((x0 - margin) / micron, bottom / micron, (x1 + 2 * micron) / micron, (y1 + 2 * micron) / micron)
    return drawing, area


def name_macro(drawing, layer, name, box, height, backing):
    # the park store is too small for its name, which goes under it
    role = macro_role(name)
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    if role == "park store":
        drawing.text(layer, role, centre_x, box[1] - 0.9 * height, height, backing=backing)
    elif box[2] - box[0] < 4 * height:
        drawing.text(layer, role, centre_x, centre_y, height, angle=90)
    else:
        drawing.text(layer, role, centre_x, centre_y, height)


def blend(color, amount):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * amount) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def read_wires(path, header, directions):
    dbu = header["dbu"]
    step = round(DENSITY_BIN * dbu)
    x0, y0, x1, y1 = header["die"]
    columns = (x1 - x0 + step - 1) // step
    rows = (y1 - y0 + step - 1) // step
    length = [[0.0] * columns for _ in range(rows)]
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    layers = set(ROUTING_LAYERS)
    inside = False
    segments = 0
    with open(path) as definition:
        for line in definition:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split(None, 3)
            if len(words) < 3:
                continue
            if words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                rest = words[2:]
            elif words[0] == "NEW":
                rest = words[1:]
            else:
                continue
            rest = " ".join(rest).split()
            layer = rest[0]
            if layer not in layers:
                continue
            text = " ".join(rest[1:]).split("RECT")[0]
            points = []
            last = None
            for x, y in point.findall(text):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                segments += 1
                if ay == by:
                    spread(length, ay - y0, min(ax, bx) - x0, max(ax, bx) - x0, step, rows, columns, True)
                elif ax == bx:
                    spread(length, ax - x0, min(ay, by) - y0, max(ay, by) - y0, step, rows, columns, False)
    if segments == 0:
        raise RuntimeError("picture: no routed segments in " + path)

    # capacity: preferred-direction tracks of each layer over one bin
    per_nm = 0.0
    for layer in ROUTING_LAYERS:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        steps = header["tracks"].get((layer, axis))
        if not steps:
            raise RuntimeError("picture: no %s tracks for %s in the DEF" % (axis, layer))
        per_nm += sum(1.0 / value for value in steps)
    capacity = per_nm * step * step
    print("routed segments %d, track length per %.1f um bin %.0f um" % (segments, DENSITY_BIN, capacity / dbu))
    return [[value / capacity for value in line] for line in length], step


def spread(length, across, start, end, step, rows, columns, horizontal):
    fixed = min(max(across // step, 0), (rows if horizontal else columns) - 1)
    position = start
    while position < end:
        index = position // step
        stop = min(end, (index + 1) * step)
        index = min(max(index, 0), (columns if horizontal else rows) - 1)
        if horizontal:
            length[fixed][index] += stop - position
        else:
            length[index][fixed] += stop - position
        position = stop


def density_picture(header, components, usage, step):
    dbu = header["dbu"]
    micron = float(dbu)
    x0, y0, x1, y1 = header["die"]
    drawing = Drawing(dbu)
    level_layers = [drawing.layer(color) for color in DENSITY_COLORS]
    macro_layer = drawing.layer(0xffffff, 0x000000, pattern=1, width=2)
    die_layer = drawing.layer(0x000000, 0x000000, pattern=1, width=2)
    label_layer = drawing.layer(0x000000)

    peak = 0.0
    for row, line in enumerate(usage):
        for column, value in enumerate(line):
            peak = max(peak, value)
            level = sum(1 for threshold in DENSITY_STEPS if value >= threshold)
            if level:
                drawing.box(level_layers[level], x0 + column * step, y0 + row * step,
                            min(x1, x0 + (column + 1) * step), min(y1, y0 + (row + 1) * step))
    print("peak bin usage %.2f" % peak)

    label = 5.0 * micron
    for name, master, x, y, width, height in components:
        if master.startswith("fakeram"):
            box = (x, y, x + round(width * micron), y + round(height * micron))
            drawing.box(macro_layer, *box)
            name_macro(drawing, label_layer, name, box, label, None)
    drawing.box(die_layer, x0, y0, x1, y1)

    # legend: share of the M2 to M7 tracks used in each bin
    title = "signal wire length over track length on M2 to M7, in percent, %g um bins" % DENSITY_BIN
    middle = y0 - 1.5 * label
    drawing.text(label_layer, title, x0, middle, 0.8 * label, anchor="left")
    middle -= 1.8 * label
    bounds = [0] + [round(100 * value) for value in DENSITY_STEPS]
    left = x0
    for level, color_layer in enumerate(level_layers):
        drawing.box(color_layer, left, middle - label / 2, left + 1.6 * label, middle + label / 2)
        drawing.box(macro_layer, left, middle - label / 2, left + 1.6 * label, middle + label / 2)
        text = "%d-%d" % (bounds[level], bounds[level + 1]) if level + 1 < len(bounds) else "%d+" % bounds[level]
        drawing.text(label_layer, text, left + 2.0 * label, middle, 0.8 * label, anchor="left")
        left += 8 * label
    area = pya.DBox((x0 - 2 * micron) / micron, (middle - label) / micron, (x1 + 2 * micron) / micron,
                    (y1 + 2 * micron) / micron)
    return drawing, area


lefs = os.environ["FLOW_LEFS"].split()
design = os.environ["FLOW_DEF"]
pictures = os.environ["FLOW_PICTURES"].split()
density_pictures = os.environ.get("FLOW_DENSITY_PICTURES", "").split()
if len(pictures) % 2 or len(density_pictures) % 2:
    raise RuntimeError("picture: FLOW_PICTURES and FLOW_DENSITY_PICTURES hold pairs of file and width")

sizes, directions = read_lef_sizes(lefs)
header = read_header(design)
components = read_components(design, sizes)
print("components %d" % len(components))

drawing, area = floorplan_picture(header, components)
for path, width in zip(pictures[::2], pictures[1::2]):
    drawing.save(path, int(width), area)

if density_pictures:
    usage, step = read_wires(design, header, directions)
    drawing, area = density_picture(header, components, usage, step)
    for path, width in zip(density_pictures[::2], density_pictures[1::2]):
        drawing.save(path, int(width), area)
