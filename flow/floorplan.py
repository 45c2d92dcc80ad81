#!/usr/bin/env python3
"""Carpinus-NMS floorplan geometry."""

import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Eight rows (2.16 um) are also 45 M4 tracks, so a macro flush with the north edge
# keeps its pins on track, and 1.5 times that is 60 sites.
HEIGHT_STEP = 2.16
HEIGHT_STEPS = 78
DIE_MARGIN = 2.16
SORTER_CHANNEL = 12.0
TRACK_TABLE_GAP = 10.0
MACRO_HALO = 2.0
BUS_PITCH = 0.192
SIDE_PIN_PITCH = 0.576

# pin layers: tracks as offset and pitch across the edge
EDGE_LAYERS = {
    "west": ("M4", 0.012, 0.048),
    "east": ("M4", 0.012, 0.048),
    "north": ("M7", 0.016, 0.064),
    "south": ("M7", 0.016, 0.064),
}

# port groups by prefix, in edge order (west and east from north to south)
WEST_GROUPS = ["core_clk", "core_rst_n", "box_in_", "scan_en", "scan_in"]
EAST_GROUPS = ["obj_out_", "scan_out"]

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x64.lef", "fakeram7_64x256.lef"]


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    found = []
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def scan_twin(master):
    return re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)


def track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height-steps", type=int, default=HEIGHT_STEPS)
    parser.add_argument("--die-margin", type=float, default=DIE_MARGIN)
    args = parser.parse_args()

    lef_dir = Path(args.platform) / "lef"
    sizes = read_sizes([lef_dir / name for name in CELL_LEFS + MACRO_LEFS])

    # count areas, flops as their scan twins
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    for master, name in read_instances(args.netlist):
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macro_area += width * height
            macros.append((master, name))
            continue
        twin = scan_twin(master)
        if twin not in sizes:
            sys.exit(f"floorplan: no LEF size for {twin}")
        width, height = sizes[twin]
        cell_area += width * height
    print(f"floorplan: standard cells {cell_area:.1f} um2 with scan flops, "
          f"{len(macros)} macros {macro_area:.1f} um2")

    # core of whole height steps, 3:2 with the long edges north and south
    core_height = round(args.height_steps * HEIGHT_STEP, 3)
    core_width = round(core_height * ASPECT, 3)
    x0 = args.die_margin
    y0 = args.die_margin
    x1 = x0 + core_width
    y1 = y0 + core_height
    die = (0.0, 0.0, x1 + args.die_margin, y1 + args.die_margin)
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um "
          f"({core_width * core_height:.0f} um2), die {die[2]:.3f} x {die[3]:.3f} um, "
          f"({die[2] * die[3]:.0f} um2), "
          f"utilization {(cell_area + macro_area) / (core_width * core_height):.3f}")

    band_width, band_height = sizes["fakeram_256x64"]
    cost_width, cost_height = sizes["fakeram7_64x256"]
    unit_width = 2 * band_width + SORTER_CHANNEL

    # band units: 0 to 3 on the north edge, 4 to 7 on the south edge beside the track table
    places = {}
    south_span = core_width - band_width - TRACK_TABLE_GAP
    for band in range(8):
        north = band < 4
        slot = band % 4
        span = core_width if north else south_span
        centre = x0 + span * (2 * slot + 1) / 8
        left = round(centre - unit_width / 2, 3)
        bottom = round(y1 - band_height if north else y0, 3)
        places[f"band_a_{band}"] = ("MY", left, bottom)
        places[f"band_b_{band}"] = ("R0", round(left + band_width + SORTER_CHANNEL, 3), bottom)
    places["tracks"] = ("R0", round(x1 - band_width, 3), round(y0, 3))
    places["costs"] = ("R0", round(x1 - cost_width, 3),
                       round((y0 + y1) / 2 - cost_height / 2, 3))

    # feature bus: one window in the middle of the north edge, the south one below it
    bus_bits = 544
    bus_centre = (x0 + x1) / 2
    bus_start = track(bus_centre - bus_bits * BUS_PITCH / 2, *EDGE_LAYERS["north"][1:])
    print(f"floorplan: bus window {bus_start:.3f} to {bus_start + bus_bits * BUS_PITCH:.3f} um")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "geometry.mk", "w") as mk:
        mk.write(f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n")
        mk.write(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")

    with open(out / "geometry.tcl", "w") as tcl:
        tcl.write("# Carpinus-NMS floorplan geometry, written by flow/floorplan.py\n\n")
        tcl.write(f"set core_box {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")
        tcl.write(f"set die_box {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}\n")
        tcl.write(f"set macro_halo {MACRO_HALO}\n")
        tcl.write(f"set cell_area {cell_area:.3f}\n")
        tcl.write(f"set macro_area {macro_area:.3f}\n\n")
        tcl.write("set macro_places [dict create]\n")
        for role, (orient, left, bottom) in sorted(places.items()):
            tcl.write(f"dict set macro_places {role} {{{orient} {left:.3f} {bottom:.3f}}}\n")
        tcl.write("\n# pin windows: prefixes, edge, layer, track offset, first position, pitch\n")
        tcl.write("set pin_windows {}\n")
        for edge, groups, first, pitch in (
                ("north", ["fbus_in_"], bus_start, BUS_PITCH),
                ("south", ["fbus_out_"], bus_start, BUS_PITCH),
                ("west", WEST_GROUPS, None, SIDE_PIN_PITCH),
                ("east", EAST_GROUPS, None, SIDE_PIN_PITCH)):
            layer, offset, track_pitch = EDGE_LAYERS[edge]
            if first is None:
                first = track((y0 + y1) / 2, offset, track_pitch)
            tcl.write(f"lappend pin_windows {{{{{' '.join(groups)}}} {edge} {layer} "
                      f"{first:.3f} {pitch}}}\n")

    # the geometry also goes to the floorplan check
    with open(out / "geometry.txt", "w") as text:
        text.write(f"core {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
        text.write(f"cell_area {cell_area:.3f}\nmacro_area {macro_area:.3f}\n")
        text.write(f"bus_window {bus_start:.3f} {bus_start + bus_bits * BUS_PITCH:.3f}\n")


if __name__ == "__main__":
    main()
