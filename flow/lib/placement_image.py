import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=900, help="pixels on the long side")
parser.add_argument("--unit", nargs=3, action="append", required=True, metavar=("NAME", "COLOUR", "PATTERNS"),
                    help="instance name patterns, separated by spaces")
parser.add_argument("--max-fanout", type=int, default=40)
args = parser.parse_args()

# LEF SIZES
masters = {}
for lef in args.lef:
    name = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None

# DEF
# Only the outline, rows, placed components and the connections of signal nets are read. The
# routing of a net follows its connections and is skipped.
design = None
units = 1000
die = None
rows = []
components = {}
nets = []
section = None
statement = []
with open(args.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                die = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                statement = []
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue

        if section == "COMPONENTS":
            statement += words
            if statement[-1] != ";":
                continue
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                    components[statement[1].replace("\\", "")] = (statement[2], x, y, orient)
                    break
            statement = []
        else:
            if words[0] == "-":
                statement = []
                nets.append(statement)
                words = words[2:]
            elif statement is None:
                continue
            for index, word in enumerate(words):
                if word.startswith("+") or word == ";":
                    statement = None
                    break
                if word == "(" and words[index + 1] != "PIN":
                    statement.append((words[index + 1].replace("\\", ""), words[index + 2]))
if die is None:
    sys.exit(f"placement_image: no DIEAREA in {args.def_file}")
missing = sorted({master for master, *_ in components.values() if master not in masters})
if missing:
    sys.exit(f"placement_image: no LEF size for {', '.join(missing[:5])}")

# UNITS BY NAME
# Synthesis keeps the hierarchy only in register names (u_acc.sum[3]), and the logic between
# them has flat numbered names. Registers and other named cells are placed in their unit by
# name first.
unit_names = [name for name, _, _ in args.unit]
unit_colours = [int(colour.lstrip("#"), 16) for _, colour, _ in args.unit]
unit_patterns = [patterns.split() for _, _, patterns in args.unit]
other = len(unit_names)


def unit_of(name):
    for unit, patterns in enumerate(unit_patterns):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


physical = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
macros = {}
cells = {}
labels = {}
for name, (master, *_) in components.items():
    kind = masters[master]["class"]
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        macros[name] = unit_of(name)
    elif kind not in physical and not kind.startswith("ENDCAP"):
        cells[name] = master
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit
named = Counter(labels.values())
found = set(named) | set(macros.values())
for unit, name in enumerate(unit_names):
    if unit not in found:
        sys.exit(f"placement_image: no instance in {args.def_file} matches unit {name}")

# UNITS BY CONNECTION
# Every other cell joins the unit that most of its neighbours belong to, working outwards from
# the named cells one ring of neighbours at a time. Scan and clock pins and nets above the
# fanout limit would tie unrelated units together, so the first pass skips them. The second
# pass takes every net, for the buffer trees of scan enable and reset. The third lets the
# macros vote too, for the repeaters between a macro and the ports.
skipped_pins = {"SI", "SE", "CLK", "GCLK"}
passes = [defaultdict(list) for _ in range(3)]
for connections in nets:
    for index, members in enumerate((
            [instance for instance, pin in connections if instance in cells and pin not in skipped_pins],
            [instance for instance, pin in connections if instance in cells],
            [instance for instance, pin in connections if instance in cells or macros.get(instance) is not None])):
        if index > 0 or len(members) <= args.max_fanout:
            for instance in members:
                passes[index][instance].append(members)


def spread(neighbours):
    frontier = set(labels)
    while frontier:
        candidates = {neighbour for instance in frontier for members in neighbours[instance] for neighbour in members}
        candidates -= labels.keys()
        found = {}
        for instance in candidates:
            votes = Counter(labels[neighbour] for members in neighbours[instance] for neighbour in members
                            if neighbour in labels)
            found[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
        labels.update(found)
        frontier = set(found)


spread(passes[0])
spread(passes[1])
labels.update((name, unit) for name, unit in macros.items() if unit is not None)
spread(passes[2])
labels = {name: unit for name, unit in labels.items() if name in cells}

# LAYOUT OF BOXES
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
row_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
label_layer = layout.layer(102, 0)
legend_layer = layout.layer(103, 0)
frame_layer = layout.layer(104, 0)
cell_layers = [layout.layer(unit + 1, 0) for unit in range(other + 1)]
macro_layers = [layout.layer(unit + 1, 1) for unit in range(other + 1)]


def placed_box(master, x, y, orient):
    width, height = (round(side * units) for side in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


for words in rows:
    site = masters.get(words[2])
    if site and site["size"] and words[9] == "1":
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        width, height = (round(side * units) for side in site["size"])
        top.shapes(row_layer).insert(db.Box(x, y, x + (count - 1) * step + width, y + height))
top.shapes(die_layer).insert(die)

area = Counter()
for name, master in cells.items():
    unit = labels.get(name, other)
    box = placed_box(*components[name])
    top.shapes(cell_layers[unit]).insert(box)
    area[unit] += box.area()

# MACROS
# A macro is outlined in the colour of its unit and named inside, along its long side, with
# its orientation below. The names are drawn as polygons so that they scale with the macro,
# and macros of one master get one size.
generator = db.TextGenerator.default_generator()
macro_area = Counter()
macro_count = Counter()
macro_labels = []
for name, unit in macros.items():
    master, x, y, orient = components[name]
    box = placed_box(master, x, y, orient)
    macro_area[unit] += box.area()
    macro_count[unit] += 1
    top.shapes(macro_layers[unit] if unit is not None else frame_layer).insert(box)
    label = name.split(".")[0] if unit is not None else name
    rotate = box.height() > 1.5 * box.width()
    along, across = (box.height(), box.width()) if rotate else (box.width(), box.height())
    plain = generator.text(label, layout.dbu).bbox()
    scale = min(0.85 * along / plain.width(), min(0.08 * along, 0.35 * across) / plain.height())
    macro_labels.append((master, label, orient, box, rotate, scale))

master_scale = defaultdict(lambda: float("inf"))
for master, label, orient, box, rotate, scale in macro_labels:
    master_scale[master] = min(master_scale[master], scale)
for master, label, orient, box, rotate, scale in macro_labels:
    scale = master_scale[master]
    text = generator.text(label, layout.dbu, scale)
    text.move(-text.bbox().center())
    if orient != "N":
        note = generator.text(orient, layout.dbu, 0.6 * scale)
        note.move(db.Vector(-note.bbox().center().x, text.bbox().bottom - round(0.6 * text.bbox().height())
                            - note.bbox().top))
        text += note
        text.move(db.Vector(0, -text.bbox().center().y))
    if rotate:
        text.transform(db.Trans(db.Trans.R90))
    text.move(db.Vector(box.center()))
    top.shapes(label_layer).insert(text)

# PICTURE SCALE
# The legend is drawn in the viewer's own font, whose size is fixed in pixels, so the scale is
# settled first. The legend stands to the right of the die.
margin = 20
legend_width = 200
line = 16
pixel = max(die.width() / (args.size - legend_width - 3 * margin), die.height() / (args.size - 2 * margin))

# LEGEND
left = die.right + round(margin * pixel)
y = die.top


def legend_text(text, x, y):
    label = db.Text(text, db.Trans(x, y))
    label.valign = db.VAlign.VAlignTop
    top.shapes(legend_layer).insert(label)


legend_text(f"{design} placement", left, y)
y -= round(2 * line * pixel)
cell_total = sum(area.values())
entries = list(range(other)) + ([other] if area[other] else [])
swatch = round(11 * pixel)
for unit in entries:
    layer = cell_layers[unit] if area[unit] else macro_layers[unit]
    top.shapes(layer).insert(db.Box(left, y - swatch, left + swatch, y))
    name = unit_names[unit] if unit < other else f"unassigned, {len(cells) - len(labels)} cells"
    lines = [name]
    if macro_count[unit]:
        lines.append(f"{macro_count[unit]} macros, {macro_area[unit] * layout.dbu ** 2:,.0f} um2")
    if area[unit]:
        share = 100.0 * area[unit] / cell_total
        lines.append(f"cells {area[unit] * layout.dbu ** 2:,.0f} um2, {share:.1f}%")
    for text in lines:
        legend_text(text, left + round(18 * pixel), y)
        y -= round(line * pixel)
    y -= round(0.5 * line * pixel)
y -= round(line * pixel)
for note in ("Shares are of the standard", "cell area. Fill, tap and", "decap cells, power grid and", "routing are left out."):
    legend_text(note, left, y)
    y -= round(line * pixel)

# PICTURE
bottom = min(die.bottom, y)
extent = db.Box(die.left - round(margin * pixel), bottom - round(margin * pixel),
                die.right + round((2 * margin + legend_width) * pixel), die.top + round(margin * pixel))
width, height = round(extent.width() / pixel), round(extent.height() / pixel)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, width=1, dither=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


def tint(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(255 - (255 - channel) * share) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


colours = unit_colours + [0x707070]
show(row_layer, 0xF0F0F0, 0xF0F0F0)
for unit in range(other + 1):
    show(macro_layers[unit], tint(colours[unit], 0.18), colours[unit], 2)
show(frame_layer, 0xE0E0E0, 0x404040, 2)
for unit in range(other + 1):
    show(cell_layers[unit], colours[unit], colours[unit])
show(die_layer, 0xFFFFFF, 0x000000, 1, 1)
show(label_layer, 0x000000, 0x000000)
show(legend_layer, 0x000000, 0x000000)

view.save_image_with_options(args.out, width, height, 0, 3, 0, extent.to_dtype(layout.dbu), False)

for unit in entries:
    name = unit_names[unit] if unit < other else "unassigned"
    count = sum(1 for label in labels.values() if label == unit) if unit < other else len(cells) - len(labels)
    print(f"placement_image: {name}: {named[unit]} cells by name, {count - named[unit]} by connection, "
          f"{area[unit] * layout.dbu ** 2:.0f} um2")
print(f"placement_image: {args.out}, {width} x {height}")
