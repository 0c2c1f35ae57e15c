# ==========================================================================
# layout_image_routed.py   Routed layout picture from a GDS
# ==========================================================================

# Run as: klayout -zz -r layout_image_routed.py -rd gds=FILE -rd image=FILE
#         [-rd width=PIXELS -rd height=PIXELS]

import pya

# ASAP7 stream layers M2 to M5 and the top's M6 and M7, drawn from the
# bottom up. M1 is left out, since the cells' own M1 fills every row.
LAYERS = [
    (20, 0, "#ff0000"),
    (30, 0, "#00c000"),
    (40, 0, "#ffa000"),
    (50, 0, "#c000ff"),
    (60, 0, "#00b0b0"),
    (70, 0, "#806000"),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier_levels = 30
view.clear_layers()

# Every via and cell is an instance, whose frame would cover the picture
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-color", "#ffffff")

for layer, datatype, color in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
width = int(globals().get("width", 600))
height = int(globals().get("height", 1200))
view.save_image(image, width, height)
