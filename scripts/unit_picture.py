# Unit placement picture
# Usage: klayout -zz -r scripts/unit_picture.py -rd boxes=FILE -rd output=PNG
#   [-rd window="X0 Y0 X1 Y1"] [-rd outline="NAME X0 Y0 X1 Y1"] [-rd width=1600]

import math
import os

import pya

box_file = boxes
picture = output
image_width = int(globals().get("width", "1600"))
window_text = globals().get("window", "")
outline_text = globals().get("outline", "")

# Read the boxes
if not os.path.isfile(box_file):
    raise RuntimeError(f"unit_picture: no box file {box_file}")
print(f"unit_picture: reading {box_file}")
title = ""
die = None
groups = []
cells = []
macros = []
with open(box_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "title":
            title = " ".join(fields[1:])
        elif fields[0] == "die" and len(fields) == 5:
            die = pya.DBox(*map(float, fields[1:]))
        elif fields[0] == "group" and len(fields) >= 4:
            groups.append((fields[1], fields[2], " ".join(fields[3:])))
        elif fields[0] == "cell" and len(fields) == 6:
            cells.append((fields[1], pya.DBox(*map(float, fields[2:]))))
        elif fields[0] == "macro" and len(fields) == 6:
            macros.append((fields[1], pya.DBox(*map(float, fields[2:]))))
        else:
            raise RuntimeError(f"unit_picture: {box_file}:{number}: cannot read '{line.strip()}'")
if die is None:
    raise RuntimeError(f"unit_picture: {box_file} gives no die area")
if not groups:
    raise RuntimeError(f"unit_picture: {box_file} lists no unit group")

# Pick the window
# A dash in the window takes that coordinate from the die
window = die
if window_text:
    edges = [die.left, die.bottom, die.right, die.top]
    fields = window_text.split()
    if len(fields) != 4:
        raise RuntimeError(f"unit_picture: window '{window_text}' needs four coordinates")
    window = pya.DBox(*[edge if field == "-" else float(field) for edge, field in zip(edges, fields)])
group_index = {key: index for index, (key, colour, label) in enumerate(groups)}
shown = [(key, box) for key, box in cells if box.overlaps(window)]
if not shown:
    raise RuntimeError("unit_picture: no cell inside the window")
for key, box in shown:
    if key not in group_index:
        raise RuntimeError(f"unit_picture: cell of unknown group {key}")
print(f"unit_picture: {len(shown)} of {len(cells)} cells inside the window")
for key, colour, label in groups:
    count = sum(1 for shown_key, box in shown if shown_key == key)
    print(f"unit_picture: {key:<14} {count:6d} cells")

# Build one layer per group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
group_layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

# Sizes scale with the window width, so both levels get the same text size in pixels
text_height = window.width() / 80
line_width = window.width() / 900


def draw_text(string, x, y, size):
    text = pya.DText(string, x, y)
    text.size = size
    top.shapes(text_layer).insert(text)


def draw_outline(box):
    # Clip each edge on its own, so a box cut by the window shows no false edge at the cut
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top)]
    for start, end in zip(corners, corners[1:] + corners[:1]):
        edge = pya.DEdge(start, end).clipped(window)
        if edge is not None and edge.length() > 0:
            top.shapes(outline_layer).insert(pya.DPath([edge.p1, edge.p2], line_width))


# Draw the cells
for key, box in shown:
    top.shapes(group_layers[group_index[key]]).insert(box & window)

# Draw the die, macros and marked region
draw_outline(die)
for name, box in macros:
    if box.overlaps(window):
        draw_outline(box)
        inside = box & window
        size = min(0.7 * text_height, 0.6 * inside.height(), 0.9 * inside.width() / len(name))
        draw_text(name, inside.left + size / 2, inside.top - 1.4 * size, size)
if outline_text:
    fields = outline_text.split()
    region = pya.DBox(*map(float, fields[1:5]))
    draw_outline(region)
    draw_text(fields[0], region.left + text_height / 2, region.top - 1.6 * text_height, text_height)

# Draw the title and legend
if title:
    draw_text(title, window.left, window.top + text_height, text_height)

# Fit as many legend columns as the longest label allows
longest = max(len(label) for key, colour, label in groups)
columns = max(1, min(6, int(window.width() / ((longest + 3) * 0.85 * text_height))))
column_width = window.width() / columns
row_pitch = 1.8 * text_height
for index, (key, colour, label) in enumerate(groups):
    x = window.left + (index % columns) * column_width
    y = window.bottom - 2.5 * text_height - (index // columns) * row_pitch
    top.shapes(group_layers[index]).insert(pya.DBox(x, y, x + text_height, y + text_height))
    draw_text(label, x + 1.6 * text_height, y, text_height)

# Open a plain white view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

# Draw texts in the scalable sans-serif font at their own size
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.show_layout(layout, False)

# Set one colour per layer
styles = [(layer, colour) for layer, (key, colour, label) in zip(group_layers, groups)]
styles += [(outline_layer, "#000000"), (text_layer, "#000000")]
for layer, colour in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Save the picture
extent = top.dbbox()
margin = extent.width() / 60
extent = extent.enlarged(margin, margin)
image_height = math.ceil(image_width * extent.height() / extent.width())
view.max_hier()
view.zoom_box(extent)
print(f"unit_picture: writing {picture} ({image_width} x {image_height})")
view.save_image(picture, image_width, image_height)
