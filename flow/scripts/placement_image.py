# ==========================================================================
# placement_image.py   Placement picture coloured by unit
# ==========================================================================

# Run as: klayout -zz -r placement_image.py -rd boxes=FILE -rd image=FILE [-rd width=PIXELS]

import pya

COLORS = ["#3a6ee8", "#e8553a", "#2fa84f", "#d6a11c", "#9b4fd0", "#1fb5b5",
          "#c2447a", "#6b8e23", "#8b5a2b", "#4682b4", "#b8860b", "#708090"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
die = None

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        group = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        box = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            die = box
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(box)

die_layer = layout.layer(100, 0, "die")
top.shapes(die_layer).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()
view.clear_layers()

# Macros in grey, each unit in its own colour
for number, group in enumerate(sorted(layers, key=lambda name: (name == "macro", name))):
    node = pya.LayerPropertiesNode()
    node.source_layer = layout.get_info(layers[group]).layer
    node.source_datatype = 0
    node.source_cellview = index
    color = 0x909090 if group == "macro" else int(COLORS[number % len(COLORS)][1:], 16)
    node.fill_color = color
    node.frame_color = 0x505050 if group == "macro" else color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

node = pya.LayerPropertiesNode()
node.source_layer = 100
node.source_datatype = 0
node.source_cellview = index
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)

view.zoom_box(die.enlarged(2.0, 2.0))
size = int(width) if "width" in globals() else 500
height = int(size * (die.height() + 4.0) / (die.width() + 4.0))
view.save_image(image, size, height)
