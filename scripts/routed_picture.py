import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"routed_picture: error: {message}")


if len(sys.argv) != 3:
    fail("usage: routed_picture.py DEF PNG")
def_file, png_file = sys.argv[1], sys.argv[2]
if not os.path.isfile(def_file):
    fail(f"no DEF at {def_file}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the cell sizes cannot be read")

# CELL SIZES
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
sizes = {}
for lef_file in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(
        os.path.join(lef_dir, "fakeram*.lef")):
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
if not sizes:
    fail(f"no cell sizes found in {lef_dir}")

# DEF
# Only the statements needed for the picture are read, and the routing of every net is skipped.
units = 1000
die = None
components = {}
pins = {}
blockages = []
nets = []
port_cells = set()
section = None
connecting = False
statement = ""
with open(def_file, errors="replace") as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
                statement = ""
            continue

        if section == "NETS":
            if words[0] == "-":
                nets.append([])
                connecting = True
            if connecting:
                text = line.split("+", 1)[0]
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[-1].append(instance)
                if "+" in line or ";" in line:
                    connecting = False
            continue

        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)"
                             r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            found = re.match(r"\s*-\s+(\S+).*?LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r".*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if found and "+ SPECIAL" not in text:
                name = found.group(1)
                x1, y1, x2, y2, x, y = (int(value) for value in found.groups()[1:])
                pins[name] = db.Box(x + x1, y + y1, x + x2, y + y2)
        elif section == "BLOCKAGES":
            found = re.search(r"PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if found:
                blockages.append(db.Box(*(int(value) for value in found.groups())))

if die is None:
    fail(f"{def_file} has no DIEAREA")
if not components:
    fail(f"{def_file} has no placed components")
missing = sorted({master for master, *_ in components.values() if master not in sizes})
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")

# CELLS BY UNIT
# Synthesis flattens the design, so only the registers keep their hierarchical names (u_search.u_rf...).
# The gates and the buffers added by the flow have flat names. Each of them takes the unit that
# most of its neighbours on short nets belong to, spreading out from the named registers one
# step at a time, so that clock, reset and scan trees do not pull cells across units. Cells left
# over that reach a port (the ties on constant output bits) belong to the top level.
physical = re.compile(r"(TAPCELL|FILLER|DECAP)")
macros = {name for name, (master, *_) in components.items() if master.startswith("fakeram")}
cells = [name for name, (master, *_) in components.items()
         if name not in macros and not physical.match(master)]
if not cells:
    fail(f"{def_file} has no standard cells")

unit_of = {}
for name in cells:
    prefix = name.split(".", 1)[0]
    if "." in name and re.fullmatch(r"u_\w+", prefix):
        unit_of[name] = prefix
    elif "$" in name:
        unit_of[name] = "top"

neighbours = defaultdict(list)
for members in nets:
    if "PIN" in members:
        port_cells.update(members)
    if 2 <= len(members) <= 40:
        for member in members:
            neighbours[member].append(members)

frontier = [name for name in cells if name not in unit_of]
while frontier:
    chosen = {}
    for name in frontier:
        votes = Counter(unit_of[other] for members in neighbours[name] for other in members
                        if other in unit_of)
        if votes:
            chosen[name] = votes.most_common(1)[0][0]
    if not chosen:
        break
    unit_of.update(chosen)
    frontier = [name for name in frontier if name not in chosen]

groups = [
    ("input", "u_input", 0x3b78c2, {"u_input"}),
    ("search", "u_search", 0xe8872a, {"u_search"}),
    ("realign", "u_realign", 0x3f9e4d, {"u_realign"}),
    ("register port", "u_regs, u_bridge", 0x9063b8, {"u_regs", "u_bridge"}),
    ("top level", "port registers, ties", 0x8a6d55, None),
]
group_of = {}
counts = Counter()
for name in cells:
    unit = unit_of.get(name, "top" if name in port_cells else None)
    group = "unassigned"
    if unit:
        group = next((title for title, _, _, members in groups if members and unit in members), "top level")
    group_of[name] = group
    counts[group] += 1
titles = [title for title, *_ in groups] + ["unassigned"]
print("routed_picture: cells by unit: " + ", ".join(f"{title} {counts[title]}" for title in titles))

# PICTURE LAYOUT
# Coordinates below are in microns from the die origin.
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("picture")
micron = units
left, bottom, right, top = (value / micron for value in (die.left, die.bottom, die.right, die.top))


def layer(name):
    return picture.layer(db.LayerInfo(len(picture.layer_indexes()), 0, name))


def rectangle(target, x1, y1, x2, y2):
    canvas.shapes(target).insert(db.DBox(x1, y1, x2, y2).to_itype(picture.dbu))


def label(text, x, y, height, align="centre", rotate=False, target=None):
    origin = db.Point(int(x * micron), int(y * micron))
    shape = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, origin))
    shape.size = int(height * micron)
    shape.font = 2
    shape.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[align]
    shape.valign = db.VAlign.VAlignCenter
    canvas.shapes(target or text_layer).insert(shape)


cell_layers = {title: layer(title) for title, *_ in groups}
cell_layers["unassigned"] = layer("unassigned")
macro_layer = layer("macro")
keepout_layer = layer("keepout")
die_layer = layer("die")
pin_layer = layer("pin")
text_layer = layer("text")
macro_text_layer = layer("macro text")

# Standard cells
for name in cells:
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    rectangle(cell_layers[group_of[name]], x / micron, y / micron, x / micron + width, y / micron + height)

# Macros
roles = {"u_shot": "shot buffer", "u_luma": "luma buffer", "u_vecq": "vector queue"}
for name in sorted(macros):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    x, y = x / micron, y / micron
    rectangle(macro_layer, x, y, x + width, y + height)
    instance = name.split(".", 1)[0]
    role = roles.get(re.sub(r"_\d+$", "", instance), master)
    if height > 2 * width:
        label(f"{instance}  {role}", x + width / 2, y + height / 2, 4.0, rotate=True,
              target=macro_text_layer)
    elif height > 20:
        label(instance, x + width / 2, y + height / 2 + 3, 3.4, target=macro_text_layer)
        label(role, x + width / 2, y + height / 2 - 3, 3.2, target=macro_text_layer)
    else:
        label(f"{instance}  {role}", x + width + 2, y + height / 2, 3.6, align="left")

# Keep-out
for box in blockages:
    box = box.to_dtype(picture.dbu)
    rectangle(keepout_layer, box.left, box.bottom, box.right, box.top)
    label("monitor", box.center().x, box.center().y + 2.2, 2.7)
    label("keep-out", box.center().x, box.center().y - 2.2, 2.7)

# Die
canvas.shapes(die_layer).insert(db.Region(die.enlarged(int(0.6 * micron))) - db.Region(die))
label(f"crabapple_psm  {right - left:.2f} x {top - bottom:.2f} um", left, top + 14, 5.0, align="left")

# Pin edges
# Each interface gets a bar outside its edge over the span of its pins. West labels are written
# across the edge, in two lines where the span is short.
interfaces = [
    (r"s_axis_", "input stream"),
    (r"m_axis_", "output stream"),
    (r"cfg_(req|we|addr|wdata|ack|rdata)", "register port"),
    (r"(cfg_)?(clk|rst_n)$", "clocks, resets"),
    (r"scan_", "scan"),
]
spans = defaultdict(list)
for name, box in pins.items():
    interface = next((title for pattern, title in interfaces if re.match(pattern, name)), "other")
    centre = box.to_dtype(picture.dbu).center()
    distances = {"west": centre.x - left, "east": right - centre.x,
                 "south": centre.y - bottom, "north": top - centre.y}
    edge = min(distances, key=distances.get)
    spans[(edge, interface)].append(centre.y if edge in ("west", "east") else centre.x)
    canvas.shapes(pin_layer).insert(box.enlarged(int(0.3 * micron)))

gap, bar = 1.5, 1.4
for (edge, interface), positions in spans.items():
    low, high = min(positions) - 0.3, max(positions) + 0.3
    middle = (low + high) / 2
    if edge == "north":
        rectangle(pin_layer, low, top + gap, high, top + gap + bar)
        label(interface, middle, top + gap + bar + 3.2, 4.0)
    elif edge == "south":
        rectangle(pin_layer, low, bottom - gap - bar, high, bottom - gap)
        label(interface, middle, bottom - gap - bar - 3.2, 4.0)
    elif edge == "west":
        rectangle(pin_layer, left - gap - bar, low, left - gap, high)
        lines = interface.replace(", ", ",\n").replace(" ", "\n").split("\n")
        for index, line in enumerate(lines):
            label(line, left - gap - bar - 1.5, middle + (len(lines) / 2 - index - 0.5) * 4.4, 3.6, align="right")
    else:
        rectangle(pin_layer, right + gap, low, right + gap + bar, high)
        label(interface, right + gap + bar + 3.0, middle, 3.6, rotate=True)

# Legend
entries = [(cell_layers[title], f"{title} ({detail}), {counts[title]:,} cells") for title, detail, *_ in groups]
if counts["unassigned"]:
    entries.append((cell_layers["unassigned"], f"unassigned, {counts['unassigned']:,} cells"))
rows = len(entries)
entries += [(macro_layer, "SRAM macro"), (keepout_layer, "keep-out, 20 x 20 um"), (pin_layer, "pins")]
for index, (target, text) in enumerate(entries):
    x = left - 22 + (index // rows) * 135
    y = bottom - 17 - (index % rows) * 6.5
    rectangle(target, x, y - 2, x + 5, y + 2)
    label(text, x + 7, y, 3.6, align="left")

# RENDER
# Text is drawn in the text colour, but KLayout also marks each text origin in the layer's own
# colour. Each text layer therefore takes the colour of the background it is written on.
styles = [
    *[(cell_layers[title], colour, 0, 0) for title, _, colour, _ in groups],
    (cell_layers["unassigned"], 0xb0b0b0, 0, 0),
    (macro_layer, 0xdedede, 0, 2),
    (keepout_layer, 0xd02020, 5, 2),
    (die_layer, 0x000000, 0, 0),
    (pin_layer, 0x000000, 0, 0),
    (text_layer, 0xffffff, 0, 2),
    (macro_text_layer, 0xdedede, 0, 2),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for index, colour, dither, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colour
    properties.frame_color = 0x000000 if index == macro_layer else colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# The text is left out of the cell's box, so the margins for the labels are added by hand.
extent = db.DBox(left - 26, canvas.dbbox().bottom - 3, right + 3, top + 19)
picture_width = 900
picture_height = int(round(picture_width * extent.height() / extent.width()))
view.save_image_with_options(png_file, picture_width, picture_height, 0, 3, 0, extent, False)
if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
    fail(f"no picture written to {png_file}")
print(f"routed_picture: {png_file}, {picture_width} x {picture_height} pixels")
