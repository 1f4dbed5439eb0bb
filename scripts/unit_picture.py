# Unit picture

import os
import sys

import pya

units = [
    ("capture", "capture", "#ff7f0e"),
    ("engine", "engine", "#1f77b4"),
    ("combiner", "combiner", "#2ca02c"),
    ("control", "control", "#9467bd"),
    ("bist", "BIST", "#e377c2"),
    ("sram", "SRAM wrappers", "#8c564b"),
    ("clock", "clock tree, repair", "#a8a8a8"),
    ("unassigned", "no unit", "#000000"),
]
macro_colors = ("#dce3ee", "#4a5a78")
pad_colors = ("#c8c8c8", "#707070")
trunk_color = "#e00000"

dump = globals().get("dump", "")
png = globals().get("png", "")
width = int(globals().get("width", "800"))


def fail(message):
    print(f"unit_picture: FAIL, {message}")
    sys.exit(1)


if not dump or not os.path.exists(dump):
    fail(f"no box file '{dump}', run scripts/unit_picture.tcl first")
if not png:
    fail("no output file, give -rd png=FILE")

# Read the boxes
run = None
dbu = None
die = None
core = None
counts = {}
trunk_nets = None
boxes = {name: [] for name in ["macro", "pad", "wire"] + [unit for unit, _, _ in units]}
with open(dump) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "run":
                run = " ".join(fields[1:])
            elif kind == "dbu":
                dbu = 1.0 / int(fields[1])
            elif kind == "die":
                die = pya.Box(*[int(value) for value in fields[1:5]])
            elif kind == "core":
                core = pya.Box(*[int(value) for value in fields[1:5]])
            elif kind == "trunk_nets":
                trunk_nets = [int(value) for value in fields[1:4]]
            elif kind == "count":
                counts[fields[1]] = int(fields[2]) + int(fields[3])
            elif kind in ("macro", "pad"):
                boxes[kind].append(pya.Box(*[int(value) for value in fields[1:5]]))
            elif kind == "cell":
                unit = "clock" if fields[1] == "repair" else fields[1]
                boxes[unit].append(pya.Box(*[int(value) for value in fields[2:6]]))
            elif kind == "wire":
                boxes["wire"].append(pya.Box(*[int(value) for value in fields[2:6]]))
            else:
                raise ValueError(kind)
        except (ValueError, KeyError, TypeError, IndexError):
            fail(f"{dump} line {number} not understood: {line.strip()}")

if any(value is None for value in (run, dbu, die, core, trunk_nets)):
    fail(f"{dump} lacks its header lines")
if not boxes["wire"]:
    fail(f"{dump} holds no trunk wire")
cell_total = sum(len(boxes[unit]) for unit, _, _ in units)
if cell_total == 0:
    fail(f"{dump} holds no standard cell")
counts["clock"] = counts.get("clock", 0) + counts.get("repair", 0)
print(f"unit_picture: run {run}, {cell_total} cells, {len(boxes['macro'])} macros, "
      f"{len(boxes['pad'])} pad-ring cells, {len(boxes['wire'])} trunk segments")

# Size the picture
# The legend stands right of the die and the title above it, so the height follows
# from the width.
micron = round(1.0 / dbu)
margin = 60 * micron
legend_width = 1250 * micron
title_height = 260 * micron
frame = pya.Box(die.left - margin, die.bottom - margin,
                die.right + legend_width, die.top + title_height)
height = round(width * frame.height() / frame.width())
pixel = frame.width() / width

layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("UNITS")
layers = []


def add_layer(name, fill, outline, line_width=1):
    number = len(layers) + 1
    index = layout.layer(pya.LayerInfo(number, 0, name))
    layers.append((number, name, fill, outline, line_width))
    return index


# Draw the die, pad ring and macros
outline_layer = add_layer("die", "#000000", "#000000")
top.shapes(outline_layer).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.left, die.top),
                                           pya.Point(die.right, die.top), pya.Point(die.right, die.bottom),
                                           pya.Point(die.left, die.bottom)], round(2 * pixel)))
top.shapes(outline_layer).insert(pya.Path([pya.Point(core.left, core.bottom), pya.Point(core.left, core.top),
                                           pya.Point(core.right, core.top), pya.Point(core.right, core.bottom),
                                           pya.Point(core.left, core.bottom)], round(pixel)))
pad_layer = add_layer("pad ring", *pad_colors)
for box in boxes["pad"]:
    top.shapes(pad_layer).insert(box)
macro_layer = add_layer("SRAM macros", *macro_colors, 2)
for box in boxes["macro"]:
    top.shapes(macro_layer).insert(box)

# Draw the cells, the grey ones first
order = ["clock"] + [unit for unit, _, _ in units if unit != "clock"]
for unit in order:
    _, label, color = next(entry for entry in units if entry[0] == unit)
    index = add_layer(label, color, color)
    for box in boxes[unit]:
        top.shapes(index).insert(box)

# Draw the trunk as lines over the cells
trunk_layer = add_layer("clk_core trunk", trunk_color, trunk_color)
line = round(2.5 * pixel)
for box in boxes["wire"]:
    if box.width() >= box.height():
        start = pya.Point(box.left, box.center().y)
        end = pya.Point(box.right, box.center().y)
    else:
        start = pya.Point(box.center().x, box.bottom)
        end = pya.Point(box.center().x, box.top)
    top.shapes(trunk_layer).insert(pya.Path([start, end], line, line // 2, line // 2))

# Write the title and legend
text_layer = add_layer("text", "#000000", "#000000")
generator = pya.TextGenerator.default_generator()


def write(text, left, bottom, size_um, right=None):
    region = generator.text(text, dbu, size_um / generator.dheight())
    # Shrink a line that would run past the given right edge
    if right is not None and left + region.bbox().right > right:
        size_um *= (right - left) / (left + region.bbox().right - left)
        region = generator.text(text, dbu, size_um / generator.dheight())
    top.shapes(text_layer).insert(region.moved(left, bottom))


write(f"Ilmenau-ACQ, run {run}: cells by unit, clk_core trunk", die.left, die.top + 110 * micron, 105,
      right=frame.right - margin)
step = 150 * micron
swatch = 90 * micron
left = die.right + 90 * micron
row = die.top - 120 * micron
entries = [(label, color, f"{counts.get(unit, 0):,}") for unit, label, color in units]
entries.append(("SRAM macros", macro_colors[0], f"{len(boxes['macro'])}"))
entries.append(("pad ring", pad_colors[0], ""))
unrouted = f", {trunk_nets[2]} unrouted" if trunk_nets[2] else ""
entries.append(("clk_core trunk", trunk_color, f"{trunk_nets[0]} nets{unrouted}"))
for label, color, figure in entries:
    index = add_layer(f"legend {label}", color, "#000000")
    top.shapes(index).insert(pya.Box(left, row, left + swatch, row + swatch))
    write(f"{label} {figure}".strip(), left + swatch + 40 * micron, row + 15 * micron, 54)
    row -= step
write("Unnamed gates take the unit", left, row - 20 * micron, 46)
write("of the cells around them.", left, row - 90 * micron, 46)
write("Fill and antenna cells", left, row - 190 * micron, 46)
write("are left out.", left, row - 260 * micron, 46)

# Set the colours and save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, name, fill, outline, line_width in reversed(layers):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.dither_pattern = 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
view.save_image(png, width, height)
size = os.path.getsize(png)
print(f"unit_picture: wrote {png} ({width} x {height}, {size // 1024} kB)")
if size > 300 * 1024:
    fail(f"{png} is {size // 1024} kB, more than 300 kB")
