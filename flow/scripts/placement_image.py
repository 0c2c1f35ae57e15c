# ==========================================================================
# placement_image.py   Labelled placement picture coloured by unit
# ==========================================================================

# Run as: klayout -zz -r placement_image.py -rd boxes=FILE -rd image=FILE [-rd width=PIXELS]

import math
import struct
import zlib
import pya

COLORS = ["#3a6ee8", "#e8553a", "#2fa84f", "#d6a11c", "#9b4fd0", "#1fb5b5",
          "#c2447a", "#6b8e23", "#8b5a2b", "#4682b4", "#b8860b", "#708090"]
OTHER_COLOR = "#c8c8c8"
MACRO_COLOR = "#909090"
MACRO_FRAME = "#505050"
BLACK       = "#000000"
WHITE       = "#ffffff"

LABEL_PIXELS       = 12
MACRO_LABEL_PIXELS = 16
HALO_PIXELS        = 2
BOLD_PIXELS        = 0.15
MARGIN             = 2.0
MINOR_SHARE        = 0.01

# --------------------------------------------------------------------------
# Boxes
# --------------------------------------------------------------------------

source = None
die = None
macros = []
cells = {}

with open(boxes) as handle:
    for line in handle:
        kind, group, *values = line.split()
        if kind == "source":
            source = group
            continue
        box = pya.DBox(*(float(value) for value in values))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((group, box))
        else:
            cells.setdefault(group, []).append(box)

# Units under 1% of the cell area go to other, as their labels would only
# crowd the picture
areas = {group: sum(box.area() for box in group_boxes) for group, group_boxes in cells.items()}
total_area = sum(areas.values())
for group in [name for name in cells if name != "other"]:
    if areas[group] < MINOR_SHARE * total_area:
        cells.setdefault("other", []).extend(cells.pop(group))

groups = sorted(cells, key=lambda name: (name == "other", name))
colors = {group: COLORS[number % len(COLORS)] for number, group in enumerate(groups)}
colors["other"] = OTHER_COLOR

# --------------------------------------------------------------------------
# Scale
# --------------------------------------------------------------------------

size = int(width) if "width" in globals() else 500
pixel = (die.width() + 2 * MARGIN) / size
caption_height = (LABEL_PIXELS + 4 * HALO_PIXELS) * pixel
frame = pya.DBox(die.left - MARGIN, die.bottom - MARGIN - caption_height,
                 die.right + MARGIN, die.top + MARGIN)
height = int(round(frame.height() / pixel))

# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
generator = pya.TextGenerator.default_generator()

cell_layers = {group: layout.layer(number + 1, 0) for number, group in enumerate(groups)}
macro_layer = layout.layer(90, 0)
die_layer = layout.layer(91, 0)
leader_layer = layout.layer(92, 0)
halo_layer = layout.layer(93, 0)
text_layers = {}

for group in groups:
    shapes = top.shapes(cell_layers[group])
    for box in cells[group]:
        shapes.insert(box)
for group, box in macros:
    top.shapes(macro_layer).insert(box)
top.shapes(die_layer).insert(die)


def label_name(group):
    return group.replace("_", " ")


# The built-in font has strokes only 1.5 pixels wide at label size, so they
# are thickened a little
def text_region(text, pixels):
    glyphs = generator.text(text, layout.dbu, pixels * pixel / generator.dheight())
    return glyphs.sized(int(BOLD_PIXELS * pixel / layout.dbu))


def label_box(text, pixels, center, rotated):
    extent = text_region(text, pixels).bbox()
    half_width = extent.width() * layout.dbu / 2 + HALO_PIXELS * pixel
    half_height = extent.height() * layout.dbu / 2 + HALO_PIXELS * pixel
    if rotated:
        half_width, half_height = half_height, half_width
    return pya.DBox(center.x - half_width, center.y - half_height,
                    center.x + half_width, center.y + half_height)


def text_color(fill):
    value = int(fill[1:], 16)
    channels = [int(((value >> shift) & 0xff) * 0.7) for shift in (16, 8, 0)]
    return "#{:02x}{:02x}{:02x}".format(*channels)


def put_label(text, pixels, center, rotated, color, anchor=None):
    if color not in text_layers:
        text_layers[color] = layout.layer(100 + len(text_layers), 0)
    layer = text_layers[color]

    glyphs = text_region(text, pixels)
    middle = pya.DVector(glyphs.bbox().width(), glyphs.bbox().height()) * (-0.5 * layout.dbu)
    turn = pya.DCplxTrans(1.0, 90.0 if rotated else 0.0, False, center - pya.DPoint())
    glyphs.transform((turn * pya.DCplxTrans(middle)).to_itrans(layout.dbu))
    top.shapes(layer).insert(glyphs)
    top.shapes(halo_layer).insert(glyphs.sized(int(HALO_PIXELS * pixel / layout.dbu)))

    if anchor is not None:
        top.shapes(leader_layer).insert(pya.DPath([anchor, center], pixel))
        top.shapes(leader_layer).insert(pya.DBox(anchor, anchor).enlarged(1.5 * pixel, 1.5 * pixel))

# --------------------------------------------------------------------------
# Macro labels
# --------------------------------------------------------------------------

# Centred on the macro, and turned upright when wider than the macro
placed = []
for group, box in macros:
    if group == "macro":
        continue
    name = label_name(group)
    pixels = MACRO_LABEL_PIXELS if group.startswith("lane") else LABEL_PIXELS
    rotated = label_box(name, pixels, box.center(), False).width() > box.width()
    put_label(name, pixels, box.center(), rotated, BLACK)
    placed.append(label_box(name, pixels, box.center(), rotated))

# --------------------------------------------------------------------------
# Unit labels
# --------------------------------------------------------------------------

# The anchor is the middle of the unit's densest 50 x 50 pixel window. A
# unit split between channels has its centroid on a macro.
def anchor_of(group_boxes):
    bin_size = 10 * pixel
    bins = {}
    for box in group_boxes:
        key = (int(box.center().x / bin_size), int(box.center().y / bin_size))
        bins[key] = bins.get(key, 0.0) + box.area()

    best, best_area = None, -1.0
    for column, row in bins:
        window = sum(bins.get((column + dx, row + dy), 0.0) for dx in range(-2, 3) for dy in range(-2, 3))
        if window > best_area:
            best, best_area = (column, row), window

    window = pya.DBox((best[0] - 2) * bin_size, (best[1] - 2) * bin_size,
                      (best[0] + 3) * bin_size, (best[1] + 3) * bin_size)
    inside = [box for box in group_boxes if window.contains(box.center())]
    area = sum(box.area() for box in inside)
    return pya.DPoint(sum(box.center().x * box.area() for box in inside) / area,
                      sum(box.center().y * box.area() for box in inside) / area)


def overlap(first, second):
    common = first & second
    return 0.0 if common.empty() else common.area()


# Search 80 pixels around the anchor for the spot that touches no earlier
# label and covers the least macro, preferring upright text and short moves
def place_unit_label(name, anchor):
    step = 4 * pixel
    best, best_cost = None, math.inf
    for rotated in (False, True):
        origin = label_box(name, LABEL_PIXELS, pya.DPoint(0, 0), rotated)
        for dx in range(-20, 21):
            for dy in range(-20, 21):
                center = anchor + pya.DVector(dx * step, dy * step)
                box = origin.moved(center - pya.DPoint(0, 0))
                if not die.contains(box.p1) or not die.contains(box.p2):
                    continue
                if any(box.overlaps(other) for other in placed):
                    continue
                cost = sum(overlap(box, macro) for _, macro in macros) / pixel ** 2
                cost += 80 * math.hypot(dx, dy) + (300 if rotated else 0)
                if cost < best_cost:
                    best, best_cost = (center, rotated, box), cost
    return best or (anchor, False, label_box(name, LABEL_PIXELS, anchor, False))


units = [group for group in groups if group != "other"]
for group in sorted(units, key=lambda name: -areas[name]):
    name = label_name(group)
    anchor = anchor_of(cells[group])
    center, rotated, box = place_unit_label(name, anchor)
    far = not box.enlarged(2 * pixel, 2 * pixel).contains(anchor)
    put_label(name, LABEL_PIXELS, center, rotated, text_color(colors[group]), anchor if far else None)
    placed.append(box)

# Die size under the lower right corner
size_text = f"die {die.width():.1f} x {die.height():.1f} um"
size_box = label_box(size_text, LABEL_PIXELS, pya.DPoint(0, 0), False)
put_label(size_text, LABEL_PIXELS, pya.DPoint(die.right - size_box.width() / 2,
                                              die.bottom - MARGIN - caption_height / 2), False, BLACK)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", WHITE)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()
view.clear_layers()


def add_layer(layer, fill, outline, dither, line_width):
    node = pya.LayerPropertiesNode()
    node.source_layer = layout.get_info(layer).layer
    node.source_datatype = 0
    node.source_cellview = index
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(outline[1:], 16)
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# Layers further down the list are drawn on top
for group in groups:
    add_layer(cell_layers[group], colors[group], colors[group], 0, 1)
add_layer(macro_layer, MACRO_COLOR, MACRO_FRAME, 0, 1)
add_layer(die_layer, BLACK, BLACK, 1, 2)
add_layer(leader_layer, BLACK, BLACK, 0, 0)
add_layer(halo_layer, WHITE, WHITE, 0, 0)
for color, layer in text_layers.items():
    add_layer(layer, color, color, 0, 0)

# Twofold oversampling smooths the text and keeps the file under 100 kB
view.save_image_with_options(image, size, height, 0, 2, 0, frame, False)

# Generator note
with open(image, "rb") as handle:
    data = handle.read()
note = f"Comment\0placement_image.py from {source}".encode("latin-1")
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 25  # signature and IHDR
with open(image, "wb") as handle:
    handle.write(data[:header_end] + chunk + data[header_end:])
