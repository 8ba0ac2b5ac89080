# ECO cells picture

import os
import pya

layout_file = os.environ["LAYOUT"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1400"))
prefix = os.environ.get("PREFIX", "eco_")
margin = float(os.environ.get("MARGIN", "25"))

# Load the routed layout with the kit's layer colours.
view = pya.LayoutView()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
view.load_layout(layout_file, options, True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Hide the routing above Metal1, so that the cells show.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if not node.name.startswith("Metal1"):
        node.visible = False
    iterator.next()

# Mark each ECO cell with a frame on a layer of its own, from its place in
# the DEF and its size in the LEF.
sizes = {}
for lef in os.environ["LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
units = 1000.0
components = False
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO cells"))
found = pya.DBox()
count = 0
for line in open(layout_file):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = float(words[3])
    elif words[:1] == ["COMPONENTS"]:
        components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif components and len(words) > 2 and words[0] == "-" and words[1].startswith(prefix):
        place = words.index("(")
        x = float(words[place + 1]) / units
        y = float(words[place + 2]) / units
        cell_width, cell_height = sizes[words[2]]
        box = pya.DBox(x, y, x + cell_width, y + cell_height)
        top.shapes(marker).insert(box)
        found += box
        count += 1
if count == 0:
    raise SystemExit(f"eco picture: no component named {prefix}* in {layout_file}")

view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer == 1000:
        node.name = "ECO cells"
        node.frame_color = 0xFFD000
        node.fill_color = 0xFFD000
        node.dither_pattern = 0
        node.width = 2
        node.visible = True
    iterator.next()

# Show the cells' neighbourhood.
area = found.enlarged(margin, margin)
height = int(width * area.height() / area.width())
view.max_hier_levels = 1
view.zoom_box(area)
view.save_image(image, width, height)
print(f"eco picture: {count} cells marked, {image}, {width} x {height} pixels")
