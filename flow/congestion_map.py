#!/usr/bin/env python3
# Global-route congestion map

# The map estimates from the route guides what global routing counted on its gcell edges.
# An edge's demand is the number of nets whose guide rectangles on a layer cross that gcell
# boundary in the layer's preferred direction. An edge's capacity is the layer's tracks
# across it, less the tracks under macro obstructions, times one less the layer's
# adjustment. A tile's usage is its demand over its capacity, summed over its edges and over
# the horizontal or the vertical layers. The supply grid is not taken off the capacity, though
# the router counts it as blockage, so the map can read lower than the router where supply
# stripes run. Vias, pin access and wrong-way guides add no demand.

import argparse
import os
import re
import sys
import time

import numpy as np
import klayout.db as db
import klayout.lay as lay

TECHNOLOGY_LEF = "asap7_tech_1x_201209.lef"

# colour bins: upper bound of usage in percent, colour
BINS = [
    (10, 0xf2f5fa), (20, 0xdbe6f2), (30, 0xbcd2e8), (40, 0x97badd), (50, 0x72a3d0),
    (60, 0x62b77c), (70, 0x9fcc5c), (80, 0xdcd84a), (90, 0xf5b640), (100, 0xee7a2f),
    (110, 0xd7301f), (120, 0x99000d), (None, 0x6a1b9a),
]

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135,
}

parser = argparse.ArgumentParser(description="Global-route congestion map from route guides.")
parser.add_argument("--guide", required=True, help="route guides of global routing")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same stage")
parser.add_argument("--platform", required=True, help="platform folder, with lef/")
parser.add_argument("--route-settings", required=True, help="routing layers and adjustments (Tcl)")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--tile-gcells", type=int, default=4, help="tile side in gcells (default 4)")
parser.add_argument("--title", help="title line (default: names the guide file)")
parser.add_argument("--worse", action="store_true",
                    help="one panel with the worse of the two directions in each tile")
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
args = parser.parse_args()
start = time.time()


def fail(message):
    sys.exit(f"congestion: FAIL, {message}")


def elapsed():
    return f"{time.time() - start:.1f} s"


# Check inputs
technology_lef = os.path.join(args.platform, "lef", TECHNOLOGY_LEF)
for path in (args.guide, args.def_file, args.route_settings, technology_lef):
    if not os.path.isfile(path):
        fail(f"no file {path}")
if args.tile_gcells < 1:
    fail(f"--tile-gcells {args.tile_gcells} is not a positive number")


def read_lef(path):
    # Blank out quoted property strings and comments first, because the strings hold
    # PITCH and LAYER lines of their own.
    content = re.sub(r'"[^"]*"', '""', open(path).read())
    return [line.split("#")[0].split() for line in content.splitlines()]


# Read the technology LEF
layers = {}
order = []
name = None
for number, words in enumerate(read_lef(technology_lef), 1):
    if not words:
        continue
    if name is None:
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        continue
    if words[0] == "END" and words[1:2] == [name]:
        if layers[name].get("type") == "ROUTING":
            order.append(name)
        name = None
        continue
    try:
        if words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif words[0] == "DIRECTION":
            layers[name]["direction"] = words[1]
        elif words[0] in ("PITCH", "OFFSET"):
            values = [float(word) for word in words[1:] if word != ";"]
            layers[name][words[0].lower()] = values
    except (IndexError, ValueError):
        fail(f"{technology_lef}:{number}: can't read '{' '.join(words)}'")
if not order:
    fail(f"no routing layers in {technology_lef}")

# Read the route settings
routing = set()
adjustments = {}


def layer_names(span, source):
    if span == "*":
        return order
    ends = span.split("-")
    if len(ends) > 2 or any(end not in order for end in ends):
        fail(f"{source}: '{span}' is not a routing layer or range")
    first, last = order.index(ends[0]), order.index(ends[-1])
    return order[min(first, last):max(first, last) + 1]


for number, line in enumerate(open(args.route_settings), 1):
    words = line.split()
    source = f"{args.route_settings}:{number}"
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "set_routing_layers":
        ranges = [word for word in words[1:] if not word.startswith("-")]
        if not ranges:
            fail(f"{source}: can't read '{line.strip()}'")
        for span in ranges:
            routing.update(layer_names(span, source))
    elif words[0] == "set_global_routing_layer_adjustment":
        if len(words) != 3:
            fail(f"{source}: can't read '{line.strip()}'")
        try:
            value = float(words[2])
        except ValueError:
            fail(f"{source}: can't read '{line.strip()}'")
        for layer in layer_names(words[1], source):
            adjustments[layer] = value
if not routing:
    fail(f"no set_routing_layers line in {args.route_settings}")
routing_layers = [layer for layer in order if layer in routing]
for layer in routing_layers:
    direction = layers[layer].get("direction")
    if direction not in ("HORIZONTAL", "VERTICAL") or "pitch" not in layers[layer]:
        fail(f"{technology_lef}: no direction or pitch for {layer}")
horizontal = [layers[layer]["direction"] == "HORIZONTAL" for layer in routing_layers]
print(f"congestion: routing layers {' '.join(routing_layers)}, read in {elapsed()}")

# Read die, tracks, macros
content = open(args.def_file).read()
match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.M)
if not match:
    fail(f"no UNITS line in {args.def_file}")
units = int(match.group(1))
match = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", content, re.M)
if not match:
    fail(f"no DIEAREA line in {args.def_file}")
points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
tracks = {}
for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)([^;]*);",
                         content, re.M):
    axis, first, count, step = match.group(1), *map(int, match.group(2, 3, 4))
    names = match.group(5).split("LAYER")[-1].split()
    for layer in names:
        tracks.setdefault((layer, axis), set()).update(range(first, first + count * step, step))
match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
if not match:
    fail(f"no COMPONENTS section in {args.def_file}")
placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(1))
del content

# Read macro obstructions
# A cell is taken as a macro where the platform has a LEF file named after it.
masters = {}
for _, cell, _, _, _ in placed:
    if cell in masters:
        continue
    path = os.path.join(args.platform, "lef", f"{cell}.lef")
    masters[cell] = None
    if not os.path.isfile(path):
        continue
    size = None
    obstructions = []
    inside = False
    layer = None
    for number, words in enumerate(read_lef(path), 1):
        try:
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                values = [float(word) for word in words[1:] if word != ";"][-4:]
                obstructions.append((layer, db.DBox(*values)))
            elif inside and words:
                fail(f"{path}:{number}: can't read obstruction '{' '.join(words)}'")
        except (IndexError, ValueError):
            fail(f"{path}:{number}: can't read '{' '.join(words)}'")
    if size is None:
        fail(f"no SIZE in {path}")
    masters[cell] = (size, obstructions)

# Place macros on the die
macros = []
blockages = {}
for instance, cell, x, y, orientation in placed:
    if masters[cell] is None:
        continue
    if orientation not in ORIENTATIONS:
        fail(f"{args.def_file}: orientation {orientation} of {instance}")
    (width, height), obstructions = masters[cell]
    rotation = ORIENTATIONS[orientation]
    outline = rotation * db.Box(0, 0, round(width * units), round(height * units))
    trans = db.Trans(db.Vector(int(x) - outline.left, int(y) - outline.bottom)) * rotation
    macros.append(trans * db.Box(0, 0, round(width * units), round(height * units)))
    for layer, box in obstructions:
        blockages.setdefault(layer, []).append(trans * (box * units).to_itype(1))
cells = sorted({cell for _, cell, _, _, _ in placed if masters[cell]})
print(f"congestion: die {die.width() / units:.2f} x {die.height() / units:.2f} um, "
      f"{len(macros)} macros ({', '.join(cells) or 'none'}), blocking "
      f"{' '.join(sorted(blockages)) or 'no layer'}, read in {elapsed()}")

# Read route guides
layer_index = {layer: index for index, layer in enumerate(routing_layers)}
rectangles = []
nets = []
net = -1
inside = opened = False
with open(args.guide) as file:
    for number, line in enumerate(file, 1):
        words = line.split()
        if inside and len(words) == 5:
            if words[4] not in layers:
                fail(f"{args.guide}:{number}: unknown layer in '{line.strip()}'")
            if words[4] in layer_index:
                try:
                    rectangles.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]),
                                       layer_index[words[4]]))
                except ValueError:
                    fail(f"{args.guide}:{number}: can't read '{line.strip()}'")
                nets.append(net)
        elif inside and words == [")"]:
            inside = False
        elif not inside and words == ["("] and net >= 0 and not opened:
            inside = opened = True
        elif not inside and len(words) == 1 and words[0] not in "()":
            net += 1
            opened = False
        elif words:
            fail(f"{args.guide}:{number}: can't read '{line.strip()}'")
if inside:
    fail(f"{args.guide}: ends inside the guides of a net")
if not rectangles:
    fail(f"{args.guide}: no guides on {' '.join(routing_layers)}")
guides = np.array(rectangles, dtype=np.int64)
nets = np.array(nets, dtype=np.int64)
del rectangles
left, bottom, right, top, layer = guides.T
print(f"congestion: {net + 1} nets, {len(guides)} guide rectangles on "
      f"{routing_layers[0]}-{routing_layers[-1]}, read in {elapsed()}")

# Take the gcell size as the most common guide width.
widths, counts = np.unique(right - left, return_counts=True)
gcell = int(widths[np.argmax(counts)])
if gcell <= 0:
    fail(f"{args.guide}: no gcell size")
columns = max(1, die.width() // gcell)
rows = max(1, die.height() // gcell)
print(f"congestion: gcells {gcell / units:.3f} um, {columns} x {rows}")

# Map guides to gcells
# A remainder at the top or right die edge joins the last gcell, as in the guides.
column_first = np.clip((left - die.left) // gcell, 0, columns - 1)
column_last = np.clip((right - 1 - die.left) // gcell, 0, columns - 1)
row_first = np.clip((bottom - die.bottom) // gcell, 0, rows - 1)
row_last = np.clip((top - 1 - die.bottom) // gcell, 0, rows - 1)
is_horizontal = np.array(horizontal)[layer]
along_first = np.where(is_horizontal, column_first, row_first)
along_last = np.where(is_horizontal, column_last, row_last)
across_first = np.where(is_horizontal, row_first, column_first)
across_last = np.where(is_horizontal, row_last, column_last)


def expand(first, count):
    # Give each item's index and each value from first to first + count - 1, item by item.
    index = np.repeat(np.arange(len(first)), count)
    offset = np.arange(len(index)) - np.repeat(np.cumsum(count) - count, count)
    return index, first[index] + offset


# Count edge crossings
# Count a net once on an edge, even where two of its guides overlap there.
crossing = np.flatnonzero(along_last > along_first)
item, across = expand(across_first[crossing], (across_last - across_first + 1)[crossing])
item = crossing[item]
part, along = expand(along_first[item], (along_last - along_first)[item])
item = item[part]
across = across[part]
row = np.where(is_horizontal[item], across, along)
column = np.where(is_horizontal[item], along, across)
edges = len(routing_layers) * rows * columns
keys = np.unique(nets[item] * edges + (layer[item] * rows + row) * columns + column)
demand = np.bincount(keys % edges, minlength=edges).reshape(len(routing_layers), rows, columns)
print(f"congestion: {len(keys)} gcell edge crossings, counted in {elapsed()}")

# Compute edge capacity
capacity = np.zeros(demand.shape)
die_span = {True: (die.left, die.right, die.bottom, die.top),
            False: (die.bottom, die.top, die.left, die.right)}
for index, name in enumerate(routing_layers):
    along_low, along_high, across_low, across_high = die_span[horizontal[index]]
    along_count = columns if horizontal[index] else rows
    across_count = rows if horizontal[index] else columns
    lef_pitch = layers[name]["pitch"][-1 if horizontal[index] else 0]
    lef_offset = layers[name].get("offset", [0.0])[-1 if horizontal[index] else 0]
    # Take the DEF's tracks where it has them, since on M2 they are not evenly spaced.
    axis = "Y" if horizontal[index] else "X"
    if (name, axis) in tracks:
        positions = np.array(sorted(tracks[(name, axis)]))
        positions = positions[(positions >= across_low) & (positions <= across_high)]
        spacing = (across_high - across_low) / len(positions) / units
        source = f"{len(positions)} DEF tracks, {spacing:.4f} um apart"
    else:
        positions = np.arange(across_low + round(lef_offset * units), across_high,
                              round(lef_pitch * units))
        source = f"{len(positions)} tracks at the LEF pitch"
    bounds = np.append(across_low + gcell * np.arange(across_count), across_high + 1)
    per_gcell = np.histogram(positions, bounds)[0].astype(float)
    layer_capacity = np.repeat(per_gcell[:, None], along_count, axis=1)
    # Drop the last edge, which lies on the die edge.
    layer_capacity[:, -1] = 0
    boundaries = along_low + gcell * np.arange(1, along_count + 1)
    blocked = 0
    for box in blockages.get(name, []):
        if horizontal[index]:
            box_across, box_along = (box.bottom, box.top), (box.left, box.right)
        else:
            box_across, box_along = (box.left, box.right), (box.bottom, box.top)
        under = positions[(positions >= box_across[0]) & (positions <= box_across[1])]
        crossed = (boundaries >= box_along[0]) & (boundaries <= box_along[1])
        tracks_under = np.histogram(under, bounds)[0]
        layer_capacity -= np.outer(tracks_under, crossed)
        blocked += tracks_under.sum() * crossed.sum()
    adjustment = adjustments.get(name, 0.0)
    layer_capacity = np.clip(layer_capacity, 0, None) * (1 - adjustment)
    capacity[index] = layer_capacity if horizontal[index] else layer_capacity.T
    print(f"congestion: {name} {layers[name]['direction'].lower()}, LEF pitch {lef_pitch:.3f} um, "
          f"{source}, adjustment {adjustment:.2f}, {blocked} track crossings under macros")


def tile_sum(array):
    side = args.tile_gcells
    tile_rows, tile_columns = -(-rows // side), -(-columns // side)
    padded = np.zeros(array.shape[:-2] + (tile_rows * side, tile_columns * side))
    padded[..., :rows, :columns] = array
    shape = array.shape[:-2] + (tile_rows, side, tile_columns, side)
    return padded.reshape(shape).sum(axis=(-3, -1))


def ratio(numerator, denominator):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(denominator > 0, numerator / np.where(denominator > 0, denominator, 1),
                        np.where(numerator > 0, np.inf, np.nan))


# Sum tiles
tile_demand = tile_sum(demand)
tile_capacity = tile_sum(capacity)
layer_usage = ratio(tile_demand, tile_capacity)
is_layer_horizontal = np.array(horizontal)
usage = {}
for direction, chosen in (("horizontal", is_layer_horizontal), ("vertical", ~is_layer_horizontal)):
    usage[direction] = ratio(tile_demand[chosen].sum(0), tile_capacity[chosen].sum(0))
worse = np.fmax(usage["horizontal"], usage["vertical"])
tile_rows, tile_columns = worse.shape
tile_size = args.tile_gcells * gcell


def tile_box(tile_row, tile_column):
    x0 = die.left + tile_column * tile_size
    y0 = die.bottom + tile_row * tile_size
    return db.Box(x0, y0, die.right if tile_column == tile_columns - 1 else x0 + tile_size,
                  die.top if tile_row == tile_rows - 1 else y0 + tile_size)


print(f"congestion: {tile_columns} x {tile_rows} tiles of {args.tile_gcells} x {args.tile_gcells} "
      f"gcells ({tile_size / units:.2f} um), in {elapsed()}")

# Print shares of tiles
print("congestion: supply grid not taken off the capacity")
for direction, values in list(usage.items()) + [("worse of the two", worse)]:
    counted = values[~np.isnan(values)]
    print(f"congestion: {direction:16s} tiles above 90%: {np.mean(counted > 0.9):6.2%}, "
          f"above 100%: {np.mean(counted > 1.0):6.2%}, highest {np.max(counted):.0%}")

# Print ten worst tiles
ranked = np.argsort(np.nan_to_num(worse, nan=-1), axis=None)[::-1][:10]
print("congestion: ten worst tiles, usage in percent: horizontal, vertical, then each layer "
      "('-' where it has no tracks)")
print(f"{'':3s}{'x0':>7s}{'y0':>8s}{'x1':>8s}{'y1':>8s} um{'H':>6s}{'V':>6s}  " +
      "".join(f"{name:>6s}" for name in routing_layers))
for rank, flat in enumerate(ranked, 1):
    tile_row, tile_column = divmod(int(flat), tile_columns)
    box = tile_box(tile_row, tile_column).to_dtype(1 / units)
    per_layer = "".join(f"{'-':>6s}" if np.isnan(value) else f"{value * 100:6.0f}"
                        for value in layer_usage[:, tile_row, tile_column])
    print(f"{rank:2d} {box.left:7.2f} {box.bottom:7.2f} {box.right:7.2f} {box.top:7.2f}   "
          f"{usage['horizontal'][tile_row, tile_column] * 100:6.0f}"
          f"{usage['vertical'][tile_row, tile_column] * 100:6.0f}  {per_layer}")

# Set picture layers
picture = db.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("congestion")
micron = units
colours = []


def layer_shapes(colour):
    colours.append(colour)
    return canvas.shapes(picture.layer(len(colours), 0))


bin_shapes = [layer_shapes(colour) for _, colour in BINS]
empty_shapes = layer_shapes(0xffffff)
ink = layer_shapes(0x000000)
labels = layer_shapes(0x000000)


# Draw lines and text as shapes in microns, so that they scale with the picture.
def frame(shapes, box, width=micron * 3 // 4):
    shapes.insert(db.Region(box) - db.Region(box.enlarged(-width, -width)))


def text(string, x, y, size, align=db.HAlign.HAlignLeft):
    label = db.Text(string, db.Trans(x, y))
    label.size = round(size * micron)
    label.font = 2
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    labels.insert(label)


# Draw panels
if args.worse:
    panels = [("worse of horizontal and vertical", worse)]
else:
    panels = []
    for direction, chosen in (("horizontal", True), ("vertical", False)):
        names = [name for name, along_x in zip(routing_layers, horizontal) if along_x == chosen]
        panels.append((f"{direction}: {' '.join(names)}", usage[direction]))
gap = 20 * micron
bounds = [upper for upper, _ in BINS[:-1]]
for number, (caption, values) in enumerate(panels):
    shift = db.Vector(number * (die.width() + gap), 0)
    bin_index = np.searchsorted(bounds, np.nan_to_num(values * 100, nan=0), side="right")
    for tile_row in range(tile_rows):
        for tile_column in range(tile_columns):
            box = tile_box(tile_row, tile_column)
            if np.isnan(values[tile_row, tile_column]):
                empty_shapes.insert(box.moved(shift))
            else:
                bin_shapes[bin_index[tile_row, tile_column]].insert(box.moved(shift))
    frame(ink, die.moved(shift))
    for box in macros:
        frame(ink, box.moved(shift), micron // 2)
    # Frame the ten worst tiles in the panel of their worse direction.
    for flat in ranked:
        tile_row, tile_column = divmod(int(flat), tile_columns)
        if values[tile_row, tile_column] != worse[tile_row, tile_column]:
            continue
        frame(ink, tile_box(tile_row, tile_column).moved(shift).enlarged(micron, micron),
              micron * 3 // 4)
    text(caption, die.left + shift.x, die.top + 6 * micron, 6)
right_edge = die.right + (len(panels) - 1) * (die.width() + gap)

# Draw title
title = args.title or f"Global-route congestion from {args.guide}"
title_size = min(7, (right_edge - die.left) / micron / (0.9 * len(title)))
text(title, die.left, die.top + 18 * micron, title_size)

# Draw colour scale
y = die.bottom - 10 * micron
swatch = 18 * micron
x = die.left
for index, (upper, _) in enumerate(BINS):
    bin_shapes[index].insert(db.Box(x, y - 3 * micron, x + swatch, y + 3 * micron))
    lower = 0 if index == 0 else BINS[index - 1][0]
    text(str(lower), x, y - 8 * micron, 4.5, db.HAlign.HAlignCenter)
    x += swatch
frame(ink, db.Box(die.left, y - 3 * micron, x, y + 3 * micron), micron // 4)
text("% of capacity", x + 3 * micron, y, 5)
legend_right = x + 70 * micron

# Draw frames and scale bar
y -= 22 * micron
x = die.left
frame(ink, db.Box(x, y - 3 * micron, x + 6 * micron, y + 3 * micron), micron // 2)
text("ten worst tiles", x + 9 * micron, y, 5)
x += 72 * micron
frame(ink, db.Box(x, y - 3 * micron, x + 6 * micron, y + 3 * micron), micron // 2)
text("macro", x + 9 * micron, y, 5)
x += 40 * micron
ink.insert(db.Box(x, y - micron // 2, x + 50 * micron, y + micron // 2))
ink.insert(db.Box(x, y - 2 * micron, x + micron // 2, y + 2 * micron))
ink.insert(db.Box(x + 50 * micron, y - 2 * micron, x + 50 * micron + micron // 2, y + 2 * micron))
text("50 um", x + 55 * micron, y, 5)
legend_right = max(legend_right, x + 80 * micron)

# Write method notes
notes = [f"Tiles of {args.tile_gcells} x {args.tile_gcells} gcells ({tile_size / units:.2f} um); "
         "usage is crossings of gcell edges over tracks, summed over the tile and the layers.",
         "Capacity: tracks less macro obstructions, times one less the layer's adjustment; "
         "the supply grid is not taken off."]
y -= 4 * micron
for note in notes:
    y -= 8 * micron
    text(note, die.left, y, min(4.5, (right_edge - die.left) / micron / (0.9 * len(note))))
print(f"congestion: drawn in {elapsed()}")

# Render
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("grid-visible", "false")
for number, colour in enumerate(colours, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = db.Box(die.left - 8 * micron, y - 8 * micron, max(right_edge, legend_right) + 8 * micron,
              die.top + 26 * micron).to_dtype(picture.dbu)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
print(f"congestion: {args.out}, {args.width} x {height} px, in {elapsed()}")
