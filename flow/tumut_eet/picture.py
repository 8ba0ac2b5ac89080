# Routed top-level picture

import os
import pya

layout_file = os.environ["LAYOUT"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1200"))
hidden = os.environ.get("HIDDEN_LAYERS", "").split()

# Load the layout with the kit's layer colours.
view = pya.LayoutView()
options = pya.LoadLayoutOptions()
lefs = os.environ.get("LEFS", "").split()
if lefs:
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
view.load_layout(layout_file, options, True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])

# Hide the layers named, by their name in the properties.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(node.name.startswith(name) for name in hidden):
        node.visible = False
    iterator.next()

# Draw the top cell's own shapes, with every instance as a frame, so that the
# top's wiring is not buried under the partitions' own.
view.min_hier_levels = 0
view.max_hier_levels = int(os.environ.get("LEVELS", "0"))
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
print(f"picture: {image}, {width} x {height} pixels")
