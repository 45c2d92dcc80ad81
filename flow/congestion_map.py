#!/usr/bin/env python3
# Global-route congestion map

# The map estimates from the route guides what global routing counted on its gcell edges.
# An edge's demand is the number of nets whose guide rectangles on a layer cross that gcell
# boundary in the layer's preferred direction. An edge's capacity is the layer's tracks
# across it, less the tracks under macro obstructions and under the supply grid, times one
# less the layer's adjustment, rounded down as the router does. A tile's usage is its demand
# over its capacity, summed over its edges and over the horizontal or the vertical layers.
# Vias, pin access and wrong-way guides add no demand.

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
parser.add_argument("--no-supply", action="store_true",
                    help="leave the supply grid out of the capacity, for a DEF without SPECIALNETS")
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
lef_vias = {}
rule_vias = set()
name = via = None
for number, words in enumerate(read_lef(technology_lef), 1):
    if not words:
        continue
    if via is not None:
        try:
            if words[0] == "END":
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != ";"][-4:]
                lef_vias[via].append((via_layer, *values))
            elif words[0] == "VIARULE":
                rule_vias.add(via)
        except (IndexError, ValueError):
            fail(f"{technology_lef}:{number}: can't read '{' '.join(words)}'")
        continue
    if name is None:
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
            via = words[1]
            lef_vias[via] = []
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
        elif words[0] in ("WIDTH", "SPACING") and len(words) == 3 and words[2] == ";":
            value = float(words[1])
            key = words[0].lower()
            layers[name][key] = min(value, layers[name].get(key, value))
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


def via_values(text, key, count, default=None):
    found = re.search(r"\+\s*" + key + r"((?:\s+-?\d+){%d})" % count, text)
    if found is None and default is None:
        raise ValueError(key)
    return [int(value) for value in found.group(1).split()] if found else default


# Read vias
# Keep each via's metal rectangles about its origin, in database units. A DEF via replaces a
# LEF via of the same name.
vias = {}
for name, shapes in lef_vias.items():
    vias[name] = [(layer, *(round(value * units) for value in box)) for layer, *box in shapes]
match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", content, re.M | re.S)
for entry in (match.group(1).split(";") if match else []):
    words = entry.split()
    if len(words) < 2:
        continue
    name, text = words[1], " ".join(words[2:])
    shapes = []
    try:
        if re.search(r"\+\s*VIARULE\b", text):
            cut_x, cut_y = via_values(text, "CUTSIZE", 2)
            space_x, space_y = via_values(text, "CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = via_values(text, "ENCLOSURE", 4)
            cut_rows, cut_columns = via_values(text, "ROWCOL", 2, [1, 1])
            origin_x, origin_y = via_values(text, "ORIGIN", 2, [0, 0])
            shift = via_values(text, "OFFSET", 4, [0, 0, 0, 0])
            bottom, _, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text).groups()
            half_x = (cut_columns * cut_x + (cut_columns - 1) * space_x) / 2
            half_y = (cut_rows * cut_y + (cut_rows - 1) * space_y) / 2
            for layer, (enclosure_x, enclosure_y), (dx, dy) in (
                    (bottom, (bottom_x, bottom_y), shift[:2]), (top, (top_x, top_y), shift[2:])):
                x, y = origin_x + dx, origin_y + dy
                shapes.append((layer, x - half_x - enclosure_x, y - half_y - enclosure_y,
                               x + half_x + enclosure_x, y + half_y + enclosure_y))
        else:
            for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?\s*"
                                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                x0, y0, x1, y1 = map(int, corners)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    except (AttributeError, ValueError):
        fail(f"{args.def_file}: can't read via {name}")
    vias[name] = shapes
    rule_vias.discard(name)

# Read the supply grid
# Special wires end flush with their end points, unless a point gives an extension.
STATEMENT = re.compile(
    r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\+\s*SHIELD\s+\S+|\bNEW)\s+(\S+)\s+(\d+)"
    r"(?:\s*\+\s*(?:SHAPE|STYLE|MASK)\s+\S+)*"
    r"((?:\s*(?:\([^()]*\)|MASK\s+\d+|DO\s+\d+\s+BY\s+\d+\s+STEP\s+-?\d+\s+-?\d+|"
    r"(?!NEW\b)[^\s()+;]+))+)")
PATH = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)|MASK\s+\d+|"
                  r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+)|(\S+)")
wires = []
placements = {}
statements = 0
match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", content, re.M | re.S)
if args.no_supply:
    match = None
elif match is None:
    fail(f"no SPECIALNETS in {args.def_file}, so the supply grid can't be taken off the "
         f"capacity: give a DEF with the supply grid, or --no-supply")
for statement in (STATEMENT.finditer(match.group(1)) if match else []):
    statements += 1
    layer, width, path = statement.group(1), int(statement.group(2)), statement.group(3)
    point = extension = via_name = None
    for x, y, point_extension, count_x, count_y, step_x, step_y, via in PATH.findall(path):
        if via:
            if point is None:
                fail(f"{args.def_file}: via {via} before a point in SPECIALNETS")
            via_name = via
            placements.setdefault(via, []).append(point)
        elif count_x and via_name:
            # Place the rest of a via array, whose first via is placed already.
            placements[via_name].extend(
                (point[0] + column * int(step_x), point[1] + row * int(step_y))
                for column in range(int(count_x)) for row in range(int(count_y)) if column or row)
        elif x:
            try:
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
            except (TypeError, ValueError):
                fail(f"{args.def_file}: can't read point ({x} {y}) in SPECIALNETS")
            end_extension = int(point_extension) if point_extension else 0
            if point is not None and width > 0:
                half = width / 2
                (x0, x1), (y0, y1) = sorted((point[0], x)), sorted((point[1], y))
                low, high = (extension, end_extension) if (x, y) >= point else \
                    (end_extension, extension)
                if y0 == y1:
                    wires.append((layer, x0 - low, y0 - half, x1 + high, y1 + half))
                else:
                    wires.append((layer, x0 - half, y0 - low, x1 + half, y1 + high))
            point, extension = (x, y), end_extension
del content

# Place supply shapes
supply = {}
if wires:
    wire_layers = np.array([wire[0] for wire in wires])
    wire_boxes = np.array([wire[1:] for wire in wires], dtype=float)
    for layer in np.unique(wire_layers):
        supply[str(layer)] = [wire_boxes[wire_layers == layer]]
for via, points in placements.items():
    if via not in vias or via in rule_vias:
        fail(f"{args.def_file}: no shapes for via {via}, neither in its VIAS nor in "
             f"{technology_lef}")
    points = np.array(points, dtype=float)
    for layer, *box in vias[via]:
        supply.setdefault(layer, []).append(np.tile(points, 2) + box)
supply = {layer: np.concatenate(boxes) for layer, boxes in supply.items()}
if match and not supply:
    fail(f"no supply wires or vias in the SPECIALNETS of {args.def_file}; "
         f"give a DEF with the supply grid, or --no-supply")
if supply:
    print(f"congestion: supply grid of {statements} SPECIALNETS statements, {len(wires)} wires, "
          f"{sum(map(len, placements.values()))} vias, shapes per layer " +
          " ".join(f"{layer} {len(supply[layer])}" for layer in order if layer in supply) +
          f", read in {elapsed()}")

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


def add_boxes(coverage, first_track, last_track, first_edge, last_edge):
    # Count boxes on a difference array, whose cumulative sums over both axes give the number
    # of boxes over each track crossing, so that boxes that overlap take a track once.
    keep = (last_track > first_track) & (last_edge > first_edge)
    for track, edge, sign in ((first_track, first_edge, 1), (first_track, last_edge, -1),
                              (last_track, first_edge, -1), (last_track, last_edge, 1)):
        np.add.at(coverage, (track[keep], edge[keep]), sign)


def blocked_per_gcell(coverage, starts, ends):
    covered = coverage.cumsum(axis=0).cumsum(axis=1)[:-1, :-1] > 0
    running = np.vstack([np.zeros((1, covered.shape[1]), dtype=np.int64), covered.cumsum(axis=0)])
    return running[ends] - running[starts]


# Check supply rules
if supply:
    for name in routing_layers:
        if "width" not in layers[name] or "spacing" not in layers[name]:
            fail(f"{technology_lef}: no WIDTH or SPACING for {name}")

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
    starts = np.searchsorted(positions, bounds[:-1])
    ends = np.searchsorted(positions, bounds[1:])
    boundaries = along_low + gcell * np.arange(1, along_count + 1)
    coverage = np.zeros((len(positions) + 1, along_count + 1), dtype=np.int32)

    # Block tracks under macros
    # An obstruction takes its tracks from the gcell edges that it spans.
    boxes = np.array([[box.left, box.bottom, box.right, box.top]
                      for box in blockages.get(name, [])], dtype=float).reshape(-1, 4)
    across, along = (boxes[:, 1::2], boxes[:, 0::2]) if horizontal[index] else \
        (boxes[:, 0::2], boxes[:, 1::2])
    add_boxes(coverage, np.searchsorted(positions, across[:, 0], "left"),
              np.searchsorted(positions, across[:, 1], "right"),
              np.searchsorted(boundaries, along[:, 0], "left"),
              np.searchsorted(boundaries, along[:, 1], "right"))
    under_macros = blocked_per_gcell(coverage, starts, ends)

    # Block tracks near supply shapes
    # A supply shape takes its tracks from every gcell that it touches, on the gcell's edge to
    # the right or above, where the router keeps a gcell's capacity. Widen each shape by the
    # layer's spacing and a whole wire width, which gives the router's capacities: with half
    # a width, M2 keeps a third more.
    boxes = supply.get(name, np.zeros((0, 4)))
    across, along = (boxes[:, 1::2], boxes[:, 0::2]) if horizontal[index] else \
        (boxes[:, 0::2], boxes[:, 1::2])
    widening = round((layers[name].get("spacing", 0) + layers[name].get("width", 0)) * units)
    first_gcell = np.clip((along[:, 0] - widening - along_low) // gcell, 0, along_count - 1)
    last_gcell = np.clip((along[:, 1] + widening - along_low) // gcell, 0, along_count - 1)
    add_boxes(coverage, np.searchsorted(positions, across[:, 0] - widening, "left"),
              np.searchsorted(positions, across[:, 1] + widening, "right"),
              first_gcell.astype(np.int64), last_gcell.astype(np.int64) + 1)
    blocked = blocked_per_gcell(coverage, starts, ends)

    # Drop the last edge, which lies on the die edge.
    layer_capacity = per_gcell[:, None] - blocked
    layer_capacity[:, -1] = 0
    # Round down each edge's capacity, as the router does: without it M6 and M7 keep a
    # tenth more.
    adjustment = adjustments.get(name, 0.0)
    layer_capacity = np.floor(np.clip(layer_capacity, 0, None) * (1 - adjustment) + 1e-6)
    capacity[index] = layer_capacity if horizontal[index] else layer_capacity.T
    print(f"congestion: {name} {layers[name]['direction'].lower()}, LEF pitch {lef_pitch:.3f} um, "
          f"{source}, adjustment {adjustment:.2f}, track crossings blocked: "
          f"{under_macros[:, :-1].sum()} under macros, "
          f"{(blocked - under_macros)[:, :-1].sum()} more by the supply grid; "
          f"capacity {layer_capacity.sum():.0f}")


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
print("congestion: supply grid taken off the capacity" if supply else
      "congestion: supply grid not taken off the capacity (--no-supply)")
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
         "Capacity: tracks less macro obstructions" +
         (" and the supply grid" if supply else ", with the supply grid not taken off") +
         ", times one less the layer's adjustment, rounded down per edge."]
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
