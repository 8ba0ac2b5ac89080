# Routed layout picture

import collections
import fnmatch
import hashlib
import os
import pya
import sys

layout_file = os.environ["LAYOUT"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1200"))
hidden = os.environ.get("HIDDEN_LAYERS", "").split()
lefs = os.environ.get("LEFS", "").split()


# KLayout ends with status 0 on a SystemExit with a message, so a refusal
# prints its reason and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def entries(variable):
    return [entry.strip().split("=") for entry in os.environ.get(variable, "").split(";") if entry.strip()]


# Units are given as label=pattern,pattern=colour, with the colour in hex,
# and macro labels as pattern=label, both on the instance names without the
# DEF's escapes.
units = entries("UNITS")
macro_labels = entries("MACROS")
inner_def = os.environ.get("INNER_DEF", "")
inner_units = entries("INNER_UNITS")
inner_labels = entries("INNER_MACROS")

# Name the layout drawn and refuse another than the one expected.
digest = hashlib.sha256(open(layout_file, "rb").read()).hexdigest()
print(f"picture: {layout_file} SHA-256 {digest}")
expected = os.environ.get("SHA256", "")
if expected and not digest.startswith(expected):
    fail(f"{layout_file} has SHA-256 {digest[:8]}, not the expected {expected[:8]}")

# Load the layout.
view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if lefs:
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
view.load_layout(layout_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
box = top.dbbox()

# Take the kit's colours for a GDS. The DEF reader numbers its layers in
# an order of its own, which the kit's properties do not match, so a DEF's
# wiring is drawn dim in colours set here.
if "LAYER_PROPERTIES" in os.environ:
    view.load_layer_props(os.environ["LAYER_PROPERTIES"])
else:
    view.clear_layers()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    wiring = {"Metal1": 0x303030, "Metal2": 0x34344a, "Metal3": 0x4a3434, "Metal4": 0x344a34, "Metal5": 0x4a4a34}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name
        if name in wiring:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.name = name
            properties.fill_color = properties.frame_color = wiring[name]
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)

# Hide the layers named, by their name in the properties.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(node.name.startswith(name) for name in hidden):
        node.visible = False
    iterator.next()


def read_lefs():
    macros = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
    return macros


# Read the placed components and each net's cell pins; a net's routing,
# after its first "+", is skipped.
def read_def(path):
    scale = 1000.0
    section = None
    components = {}
    nets = []
    statement = []
    routing = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:2] == ["UNITS", "DISTANCE"]:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if words[0] == "-":
            statement = []
            routing = False
        if not routing:
            if section == "NETS" and "+" in words:
                words = words[:words.index("+")]
                routing = True
            statement += words
        if not line.rstrip().endswith(";"):
            continue
        if section == "COMPONENTS" and "(" in statement:
            place = statement.index("(")
            components[statement[1]] = (statement[2], float(statement[place + 1]) / scale,
                                        float(statement[place + 2]) / scale, statement[place + 4])
        elif section == "NETS":
            nets.append([(statement[position + 1], statement[position + 2])
                         for position, word in enumerate(statement) if word == "(" and statement[position + 1] != "PIN"])
    if not components:
        fail(f"no placed component in {path}")
    return components, nets


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns.split(","))


# Give each cell the unit of its hierarchical name. The netlist is flat and
# only registers and SRAMs keep their hierarchy, so a cell without it takes
# the unit that most of the cells it drives belong to, nearest first, and a
# cell that drives none of them takes the unit of its drivers.
def assign_units(components, nets, unit_list):
    unit = {}
    for name in components:
        index = next((index for index, (label, patterns, colour) in enumerate(unit_list) if matches(name, patterns)), None)
        if index is not None:
            unit[name] = index
    blocks = {name for name, place in components.items() if macros[place[0]]["class"] == "BLOCK"}
    driver = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for number, pins in enumerate(nets):
        for name, pin in pins:
            if macros[components[name][0]]["pins"].get(pin) == "OUTPUT":
                driver[number] = name
                outputs[name].append(number)
            else:
                inputs[name].append(number)

    def spread(neighbours):
        frontier = list(unit)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in unit and other not in blocks:
                        votes[other][unit[name]] += 1
            for other, counts in votes.items():
                unit[other] = min(counts, key=lambda index: (-counts[index], index))
            frontier = list(votes)

    spread(lambda name: [driver[net] for net in inputs[name] if net in driver])
    spread(lambda name: [other for net in outputs[name] for other, pin in nets[net]])
    connected = [name for name in components if name not in blocks and (inputs[name] or outputs[name])]
    print(f"picture: {sum(name in unit for name in connected)} of {len(connected)} connected cells in units")
    return unit, blocks


macros = read_lefs()
shapes = collections.defaultdict(pya.Region)
other_cells = pya.Region()
macro_boxes = []
legend = []


# Collect the cell boxes of each unit and the outline of each macro.
def collect(path, unit_list, label_list, transforms, title):
    components, nets = read_def(path)
    unit, blocks = assign_units(components, nets, unit_list)
    counts = collections.Counter(unit.values())
    for index, (label, patterns, colour) in enumerate(unit_list):
        if counts[index] == 0:
            fail(f"no cell of the unit '{label}' ({patterns}) in {path}")
    legend.append((title, [(label, colour) for label, patterns, colour in unit_list]))
    for name, (master, x, y, orientation) in components.items():
        if macros.get(master, {}).get("size") is None:
            fail(f"no size of {master} in the LEFs")
        cell_width, cell_height = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        cell = pya.DBox(x, y, x + cell_width, y + cell_height)
        if name in blocks:
            label = next((label for pattern, label in label_list if matches(name, pattern)), None)
            macro_boxes.extend((label, transform * cell, master, orientation) for transform in transforms)
        elif name in unit:
            for transform in transforms:
                shapes[unit_list[unit[name]][0]].insert((transform * cell).to_itype(layout.dbu))
        elif macros[master]["class"] == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            for transform in transforms:
                other_cells.insert((transform * cell).to_itype(layout.dbu))
    for pattern, label in label_list:
        if not any(label == entry[0] for entry in macro_boxes):
            fail(f"no macro {pattern} for the label '{label}' in {path}")


if units or macro_labels:
    collect(layout_file, units, macro_labels, [pya.DTrans()], os.environ.get("LEGEND_TITLE", ""))

# Draw the partition's own cells and macros in each of its instances.
if inner_def:
    inner_master = os.environ["INNER_MASTER"]
    transforms = []
    for label, outline, master, orientation in list(macro_boxes):
        if master == inner_master and orientation != "N":
            fail(f"an instance of {inner_master} is placed {orientation}, and only N is drawn")
        if master == inner_master:
            transforms.append(pya.DTrans(outline.left, outline.bottom))
    if not transforms:
        fail(f"no instance of {inner_master} in {layout_file}")
    collect(inner_def, inner_units, inner_labels, transforms, os.environ.get("INNER_LEGEND_TITLE", ""))

label_height = float(os.environ.get("LABEL_PIXELS", "16")) * box.width() / width
generator = pya.TextGenerator.default_generator()
layers = {}


def add_layer(name, colour, dither=0, line_width=1):
    layers[name] = layout.layer(pya.LayerInfo(1000 + len(layers), 0, name))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + len(layers) - 1}/0"
    properties.name = name
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# Stack the cells, the units, the macro outlines and the labels.
caption = os.environ.get("CAPTION", "")
if legend or caption:
    add_layer("other cells", 0x9a9a9a)
    for title, unit_list in legend:
        for label, colour in unit_list:
            if label not in layers:
                add_layer(label, int(colour, 16))
    add_layer("macros", 0xffffff, dither=1, line_width=2)
    add_layer("plates", 0x000000)
    add_layer("letters", 0xffffff)
    top.shapes(layers["other cells"]).insert(other_cells.merged())
    for label, region in shapes.items():
        top.shapes(layers[label]).insert(region.merged())


# KLayout's own font has capitals alone.
def text(label):
    return generator.text(label.upper(), layout.dbu, label_height / generator.dheight())


def write(label, left, bottom):
    polygons = text(label)
    polygons.move(round(left / layout.dbu) - polygons.bbox().left, round(bottom / layout.dbu) - polygons.bbox().bottom)
    top.shapes(layers["letters"]).insert(polygons)
    return polygons.bbox().to_dtype(layout.dbu).width()


# Outline each macro and label it on a dark plate at its middle, or near
# its north edge where its own cells are drawn inside.
for label, outline, master, orientation in macro_boxes:
    top.shapes(layers["macros"]).insert(outline)
    if label:
        size = text(label).bbox().to_dtype(layout.dbu)
        margin = 0.3 * label_height
        centre = outline.center()
        if inner_def and master == inner_master:
            centre = pya.DPoint(centre.x, outline.top - margin - label_height)
        plate = pya.DBox(centre.x - size.width() / 2 - margin, centre.y - size.height() / 2 - margin,
                         centre.x + size.width() / 2 + margin, centre.y + size.height() / 2 + margin)
        top.shapes(layers["plates"]).insert(plate)
        write(label, plate.left + margin, plate.bottom + margin)

# Write the legend below the die, a row for each level, and the caption.
if legend or caption:
    row = box.bottom
    if len(legend) > 1:
        shared = [entry for entry in legend[0][1] if all(entry in group for title, group in legend[1:])]
        legend = [(title, [entry for entry in group if entry not in shared]) for title, group in legend]
        legend.append(("both levels", shared))
    if not other_cells.is_empty():
        legend[-1][1].append(("other cells", "9a9a9a"))
    for title, unit_list in legend:
        row -= 2 * label_height
        left = box.left
        if title:
            left += write(title + ":", left, row) + label_height
        for label, colour in unit_list:
            label_width = text(label).bbox().to_dtype(layout.dbu).width()
            if left + 1.5 * label_height + label_width > box.right:
                row -= 2 * label_height
                left = box.left
            top.shapes(layers[label]).insert(pya.DBox(left, row, left + label_height, row + label_height))
            left += 1.5 * label_height + write(label, left + 1.5 * label_height, row) + label_height
    if caption:
        row -= 2 * label_height
        write(f"{caption} ({os.path.basename(layout_file)}, SHA-256 {digest[:8]})", box.left, row)
    box = pya.DBox(box.left - 0.5 * label_height, row - 0.8 * label_height, box.right + 0.5 * label_height,
                   box.top + 0.5 * label_height)

# Draw the hierarchy to LEVELS: at 1 a GDS's partitions are frames, so that
# the top's wiring is not buried under the partitions' own, and at 2 a DEF's
# cells and vias are drawn, not framed.
view.min_hier_levels = 0
view.max_hier_levels = int(os.environ.get("LEVELS", "0"))
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
print(f"picture: {image}, {width} x {height} pixels")
