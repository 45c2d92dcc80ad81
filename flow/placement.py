#!/usr/bin/env python3
"""Placement picture of Carpinus-NMS."""

import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# units in data-flow order: legend text, colour, instance name prefixes
UNITS = [
    ("ingest", 0x8c564b, ("u_ingest.",)),
    ("band sorters", 0x1f77b4, ("g_band[",)),
    ("merge, control", 0x9467bd, ("u_merge.", "u_control.")),
    ("register file", 0xff7f0e, ("u_kept_rf.",)),
    ("IoU lanes", 0xd62728, ("g_lane[",)),
    ("cost build", 0xe377c2, ("u_cost_build.",)),
    ("assignment", 0x2ca02c, ("u_assign.",)),
    ("track update", 0x17becf, ("u_track_update.",)),
    ("egress", 0xbcbd22, ("u_egress.",)),
    ("bus stage 1", 0x000000, ("u_fbus_north.",)),
    ("bus stage 2", 0xf0c000, ("u_fbus_south.",)),
]
UNIT_NAMES = [name for name, _, _ in UNITS]
OTHER = 0xc7c7c7
MACRO = 0xeeeeee
SPARE = 0xff00ff
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# ports: name prefix, caption, unit that drives or takes them
PORTS = [
    ("box_in_", "boxes in", "ingest"),
    ("obj_out_", "objects out", "egress"),
    ("fbus_in_", "feature bus in", "bus stage 1"),
    ("fbus_out_", "feature bus out", "bus stage 2"),
]

# macro labels by wrapper instance
MACRO_LABELS = {"u_band_a": "A", "u_band_b": "B", "u_tracks": "tracks", "u_costs": "costs"}

# placed boxes: unit, caption, corner of the caption
BOXES = [
    ("register file", "register file", "top left"),
    ("bus stage 1", "bus 1", "top right"),
    ("bus stage 2", "bus 2", "bottom right"),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()
start = time.time()

# Read cell outlines and pins only. The kit's LEF marks every cell FOREIGN, and
# without LEF geometry forced the cells would stay empty. Warnings are off, because
# the reader warns once for every layer and purpose that it skips.
lef = f"{args.platform}/lef"
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [f"{lef}/asap7_tech_1x_201209.lef"] + \
    [f"{lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{lef}/fakeram_256x64.lef", f"{lef}/fakeram7_64x256.lef"]
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.pin_property_name = 1
for switch in ("routing", "special_routing", "via_geometry", "lef_pins", "obstructions",
               "blockages", "labels", "lef_labels"):
    setattr(config, f"produce_{switch}", False)
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"placement: read {args.def_file} in {time.time() - start:.0f} s")

# picture layers, drawn in this order
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placement")
micron = round(1 / picture.dbu)
colours = []


def layer(colour):
    colours.append(colour)
    return canvas.shapes(picture.layer(len(colours), 0))


macro_shapes = layer(MACRO)
other_shapes = layer(OTHER)
unit_shapes = [layer(colour) for _, colour, _ in UNITS]
spare_shapes = layer(SPARE)
ink = layer(0x000000)
plates = layer(0xffffff)
labels = layer(0x000000)

# cells by unit, and the cell centres of each instance of the top level
unit_boxes = [db.Box() for _ in UNITS]
unit_cells = [0] * len(UNITS)
centres = {}
macros = []
clusters = {}
for inst in top.each_inst():
    name = inst.property(1)
    if name is None or inst.cell.name.startswith(PHYSICAL):
        continue
    box = inst.bbox()
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, db.Box()) + box
        continue
    if inst.cell.name.startswith("fakeram"):
        macros.append((name, box))
        continue
    for unit, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            unit_shapes[unit].insert(box)
            unit_boxes[unit] += box
            unit_cells[unit] += 1
            centres.setdefault(name.split(".")[0], (unit, []))[1].append(box.center())
            break
    else:
        other_shapes.insert(box)
for name, cells in zip(UNIT_NAMES, unit_cells):
    print(f"placement: {cells:6d} cells in {name}")
    if cells == 0:
        sys.exit(f"placement: FAIL, no cells of {name}")
print(f"placement: {other_shapes.size():6d} buffers and top-level cells, {len(macros)} macros")
print(f"placement: {len(clusters):6d} spare clusters")

# port windows
ports = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.property(1):
            name = str(shape.property(1))
            ports[name] = ports.get(name, db.Box()) + shape.bbox()


# Draw lines and text as shapes in microns, so that they scale with the picture.
plate_boxes = []


def frame(shapes, box, width=micron * 3 // 4):
    shapes.insert(db.Region(box) - db.Region(box.enlarged(-width, -width)))


def text(string, x, y, size, rotate=False, align=db.HAlign.HAlignCenter, plate=False):
    label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    label.size = round(size * micron)
    label.font = 2
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    if plate:
        width = round(0.85 * size * micron * len(string)) + 2 * micron
        height = round(1.4 * size * micron)
        left = x - width // 2
        if align == db.HAlign.HAlignLeft:
            left = x - micron
        elif align == db.HAlign.HAlignRight:
            left = x + micron - width
        box = db.Box(left, y - height // 2, left + width, y + height // 2)
        # Move a plate down below the plates that it would cover.
        while any(box.overlaps(other) for other in plate_boxes):
            box.move(0, -height)
            label.move(0, -height)
        plate_boxes.append(box)
        plates.insert(box)
        frame(labels, box, micron // 4)
    labels.insert(label)


def arrow(shapes, tail, head):
    along = (head - tail) * (1 / tail.distance(head))
    across = db.Vector(-along.y, along.x)
    neck = head - along * (4 * micron)
    points = [tail + across * micron, neck + across * micron, neck + across * (3 * micron), head,
              neck - across * (3 * micron), neck - across * micron, tail - across * micron]
    shapes.insert(db.Polygon(points))


# die and macros, named by their wrapper
die = top.bbox()
frame(ink, die)
for name, box in macros:
    label = MACRO_LABELS[name.split(".")[-2]]
    band = re.match(r"g_band\[(\d+)\]", name)
    if band:
        label += band.group(1)
    macro_shapes.insert(box)
    frame(ink, box)
    text(label, box.center().x, box.center().y, 6, rotate=box.width() < 5 * len(label) * micron)

# placed boxes
for unit, caption, corner in BOXES:
    box = unit_boxes[UNIT_NAMES.index(unit)]
    frame(ink, box)
    y = box.top - 5 * micron if corner.startswith("top") else box.bottom + 5 * micron
    if corner.endswith("left"):
        text(caption, box.left + micron, y, 6, align=db.HAlign.HAlignLeft, plate=True)
    else:
        text(caption, box.right - micron, y, 6, align=db.HAlign.HAlignRight, plate=True)

# Number each instance of the top level at the centre of its cells, in data-flow
# order. The band sorters go without, because their banks are labelled.
for unit, points in centres.values():
    if UNIT_NAMES[unit] != "band sorters":
        x = sum(point.x for point in points) // len(points)
        y = sum(point.y for point in points) // len(points)
        text(str(unit + 1), x, y, 6, plate=True)

# ports as bars on the edge, with arrows in the direction of the data
for prefix, caption, unit in PORTS:
    window = db.Box()
    for name, box in ports.items():
        if name.startswith(prefix):
            window += box
    if window.empty():
        sys.exit(f"placement: FAIL, no port named {prefix}*")
    if window.left <= die.left:
        outward = db.Vector(-1, 0)
    elif window.right >= die.right:
        outward = db.Vector(1, 0)
    elif window.top >= die.top:
        outward = db.Vector(0, 1)
    else:
        outward = db.Vector(0, -1)
    bar = window.enlarged(abs(outward.x) * micron, abs(outward.y) * micron)
    bar.move(outward * (2 * micron))
    unit_shapes[UNIT_NAMES.index(unit)].insert(bar)
    near = bar.center() + outward * (2 * micron)
    far = near + outward * (10 * micron)
    if caption.endswith(" in"):
        arrow(ink, far, near)
    else:
        arrow(ink, near, far)
    if outward.x:
        text(caption, far.x + outward.x * 5 * micron, far.y, 7, rotate=True)
    else:
        text(caption, far.x - 5 * micron, (near.y + far.y) // 2, 7, align=db.HAlign.HAlignRight)

# spare clusters, drawn larger than they are so that they show
for box in clusters.values():
    marker = box.enlarged(micron, micron)
    spare_shapes.insert(marker)
    frame(ink, marker, micron // 4)

# legend below the die, down the columns in data-flow order
entries = [(f"{unit + 1} {name}", unit_shapes[unit]) for unit, name in enumerate(UNIT_NAMES)]
entries += [("buffers, top level", other_shapes), ("spare cells", spare_shapes),
            ("An, Bn band banks", macro_shapes), ("placed box", ink)]
rows = 6
legend_top = die.bottom - 26 * micron
x = die.left
for column in range(0, len(entries), rows):
    for row, (label, shapes) in enumerate(entries[column:column + rows]):
        y = legend_top - row * 9 * micron
        swatch = db.Box(x, y - 3 * micron, x + 6 * micron, y + 3 * micron)
        if shapes is ink:
            frame(ink, swatch)
        else:
            shapes.insert(swatch)
            frame(ink, swatch, micron // 4)
        text(label, x + 9 * micron, y, 6, align=db.HAlign.HAlignLeft)
    longest = max(len(label) for label, _ in entries[column:column + rows])
    legend_right = x + round((9 + 5.5 * longest) * micron)
    x = legend_right + 5 * micron
print(f"placement: drawn in {time.time() - start:.0f} s")

# render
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
area = db.Box(die.left - 26 * micron, legend_top - (rows * 9 + 2) * micron,
              max(legend_right, die.right + 26 * micron), die.top + 22 * micron)
area = area.to_dtype(picture.dbu)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
print(f"placement: {args.out}, {args.width} x {height} px, in {time.time() - start:.0f} s")
