# ==========================================================================
# layout_image.py   Layout picture from a DEF or GDS
# ==========================================================================

# Run as: klayout -zz -r layout_image.py -rd layout=FILE -rd image=FILE
#         [-rd lefs="A.lef B.lef"] [-rd width=PIXELS]

import pya

# Cells and macros as outlines, then M1 to M7 and the power layers
LAYERS = [
    ("M1", 19, "#3050ff"),
    ("M2", 20, "#ff3030"),
    ("M3", 30, "#20b020"),
    ("M4", 40, "#ffa000"),
    ("M5", 50, "#b000ff"),
    ("M6", 60, "#00b0b0"),
    ("M7", 70, "#806000"),
    ("M8", 80, "#a0a0a0"),
    ("M9", 90, "#606060"),
]

options = pya.LoadLayoutOptions()
if "lefs" in globals() and lefs:
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"
    config.read_lef_with_def = False
    options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
view.clear_layers()

outline = pya.LayerPropertiesNode()
outline.source = "1/0@1"
outline.frame_color = 0x404040
outline.fill_color = 0xd0d0d0
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

for name, number, color in LAYERS:
    for source in (f"{name}@1", f"{number}/0@1"):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 5
        view.insert_layer(view.end_layers(), node)

view.zoom_fit()
size = int(width) if "width" in globals() else 600
box = view.box()
height = max(1, int(size * box.height() / max(box.width(), 1e-9)))
view.save_image(image, size, height)
