# ---------------------------------------------------------------------------
# clock_tree_image.py : picture of a clock tree file
# ---------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

# Arguments: tree file from clock_tree.tcl, PNG, width in pixels
tree, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

COLOURS = {
    "clk_ch": 0x1f4fd0,
    "clk_d2": 0x18963a,
    "clk_d4": 0xe07800,
    "clk_wr": 0xb0279a,
    "pclk":   0xc0302b,
}
OUTLINE = 0x707070


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# ============================================================================
#  Tree file
# ============================================================================
die = None
macros = []
roots = []
cells = []
sinks = []
joins = []
with open(tree) as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "die":
            die = [float(value) for value in fields[1:5]]
        elif kind == "macro":
            macros.append([float(value) for value in fields[2:6]])
        elif kind == "root":
            roots.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind == "cell":
            cells.append((fields[1], float(fields[3]), float(fields[4]), fields[5], fields[7]))
        elif kind == "sink":
            sinks.append((fields[1], float(fields[2]), float(fields[3]), fields[4], fields[6]))
        elif kind == "join":
            joins.append((fields[1], fields[2]))
        else:
            sys.exit(f"{tree}: unknown line: {line.strip()}")
if die is None or not roots:
    sys.exit(f"{tree}: no die or no clock roots")
unknown = {root[0] for root in roots} - set(COLOURS)
if unknown:
    sys.exit(f"{tree}: no colour for {', '.join(sorted(unknown))}")

# Clocks with most sinks are drawn first, so that sparse trees such as the
# engine trunk stay visible over dense ones.
counts = {root[0]: 0 for root in roots}
for pin, x, y, clock, driver in sinks:
    counts[clock] += 1
drawn = sorted(counts, key=lambda clock: -counts[clock])

points = {name: (x, y) for clock, name, x, y in roots}
points.update({name: (x, y) for name, x, y, clock, driver in cells})
clock_of = {name: clock for name, x, y, clock, driver in cells}

# ============================================================================
#  Layout
# ============================================================================
# Marks are sized in pixels, so that a cell stays visible at any die size.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
pixel = (die[2] - die[0]) / width
clocks = [root[0] for root in roots]
layers = {}
number = 0


def layer(name):
    global number
    if name not in layers:
        layers[name] = layout.layer(number, 0)
        number += 1
    return layers[name]


def mark(name, x, y, size):
    half = size * pixel / 2
    top.shapes(layer(name)).insert(db.DBox(x - half, y - half, x + half, y + half))


def line(name, start, end):
    top.shapes(layer(name)).insert(db.DEdge(start[0], start[1], end[0], end[1]))


top.shapes(layer("die")).insert(db.DBox(*die))
for box in macros:
    top.shapes(layer("macros")).insert(db.DBox(*box))

for clock in clocks:
    layer(f"{clock}.lines")
for name, x, y, clock, driver in cells:
    line(f"{clock}.lines", points[driver], (x, y))
for pin, x, y, clock, driver in sinks:
    line(f"{clock}.lines", points[driver], (x, y))
for driver, load in joins:
    line(f"{clock_of[driver]}.lines", points[driver], points[load])

for pin, x, y, clock, driver in sinks:
    mark(f"{clock}.sinks", x, y, 2)
for name, x, y, clock, driver in cells:
    mark(f"{clock}.cells", x, y, 4)
for clock, name, x, y in roots:
    mark(f"{clock}.roots", x, y, 9)

# Legend below the die
legend_y = die[1] - 14 * pixel
step = (die[2] - die[0]) / (len(clocks) + 1)
for index, clock in enumerate(clocks):
    x = die[0] + step * (index + 0.5)
    mark(f"{clock}.cells", x, legend_y, 8)
    # The view marks a text origin with a dot, which the mark then covers.
    text = db.DText(" " + clock, db.DTrans(x + 2 * pixel, legend_y))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer("legend")).insert(text)

# ============================================================================
#  View
# ============================================================================
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(10 * pixel))
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

styles = {"die": (OUTLINE, 1, 1), "macros": (OUTLINE, 1, 1), "legend": (0x000000, 1, 1)}
for clock in clocks:
    colour = COLOURS[clock]
    styles[f"{clock}.lines"] = (lighter(colour, 0.4), 1, 1)
    styles[f"{clock}.sinks"] = (lighter(colour, 0.2), 1, 0)
    styles[f"{clock}.cells"] = (colour, 1, 0)
    styles[f"{clock}.roots"] = (0x000000, 2, 1)

# Later layers are drawn over earlier ones.
order = ["die", "macros", "legend"] + [f"{clock}.{kind}" for clock in drawn for kind in ("lines", "sinks", "cells")] \
    + [f"{clock}.roots" for clock in drawn]
for name in order:
    if name not in layers:
        continue
    colour, line_width, pattern = styles[name]
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

margin = 4 * pixel
box = db.DBox(die[0] - margin, die[1] - 24 * pixel, die[2] + margin, die[3] + margin)
height = round(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels, {len(cells)} cells and {len(sinks)} sinks of {', '.join(clocks)}")
