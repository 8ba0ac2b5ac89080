# Picture of a metal-only change: used spares and the changed nets' wires

import os
import re
import pya

layout_file = os.environ["LAYOUT"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "2400"))
changed = [line.split()[0] for line in open(os.environ["CHANGED_NETS"]) if line.strip()]
used = [line.split(",")[1] for line in open(os.environ["SPARES_USED"]) if not line.startswith("node,")]
registers = os.environ.get("REGISTERS", "").split()

sizes = {}
for lef in os.environ["LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(layout_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
layers = {name: layout.layer(pya.LayerInfo(number, 0, name)) for number, name in
          [(1, "outline"), (2, "spare"), (3, "register"), (4, "Metal2"), (5, "Metal3"), (6, "Metal4"), (7, "via")]}
top.shapes(layers["outline"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))

# cells: the used spares and the registers that the change reads or drives
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
for match in re.finditer(r"^    - (\S+) (\S+) .*?PLACED \( (\d+) (\d+) \)", components, re.M):
    name, master, x, y = match.group(1), match.group(2), float(match.group(3)) / units, float(match.group(4)) / units
    kind = "spare" if name in used else "register" if any(name.startswith(prefix) for prefix in registers) else None
    if kind:
        cell_width, cell_height = sizes[master]
        # small cells get a frame of a few microns, so that they show at this scale
        grow = 4.0
        top.shapes(layers[kind]).insert(pya.DBox(x - grow, y - grow, x + cell_width + grow, y + cell_height + grow))

# the changed nets' wires
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
for entry in re.findall(r"^    - .*?;\n", nets, re.M | re.S):
    if entry.split(None, 2)[1] not in changed:
        continue
    routing = entry.partition("+ ROUTED")[2]
    for statement in re.split(r"\n\s*NEW ", " " + routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens or tokens[0] not in ("Metal2", "Metal3", "Metal4", "Metal1"):
            continue
        points = []
        last = None
        position = 1
        while position < len(tokens):
            if tokens[position] == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                last = (last[0] if values[0] == "*" else float(values[0]) / units,
                        last[1] if values[1] == "*" else float(values[1]) / units)
                points.append(last)
                position = end + 1
            elif tokens[position] == "RECT":
                position = tokens.index(")", position) + 1
            elif tokens[position].startswith("Via"):
                top.shapes(layers["via"]).insert(pya.DBox(last[0] - 0.6, last[1] - 0.6, last[0] + 0.6, last[1] + 0.6))
                position += 1
            else:
                position += 1
        if len(points) > 1 and tokens[0] != "Metal1":
            path = pya.DPath([pya.DPoint(*point) for point in points], 1.2)
            top.shapes(layers[tokens[0]]).insert(path)

# draw
scratch = image + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
colours = {"outline": 0x808080, "spare": 0xff3030, "register": 0x3060ff, "Metal2": 0x20a020,
           "Metal3": 0xc08000, "Metal4": 0xa000c0, "via": 0x000000}
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("outline",) else 0
    properties.width = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
height = int(width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
view.max_hier()
view.save_image(image, width, height)
os.remove(scratch)
print(f"picture: {len(used)} spares, {len(changed)} nets, {image}")
