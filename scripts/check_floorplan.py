#!/usr/bin/env python3
"""Floorplan and scan check of a placed Carpinus-NMS layout."""

import argparse
import re
import sys
from pathlib import Path

# Release 2.0 starts at 70% in its smaller outline, where 1.x started at 62%.
UTILIZATION = 0.70
UTILIZATION_BELOW = 0.03
UTILIZATION_ABOVE = 0.06
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_HALO = 2.0
BUS_WINDOW = 115.0
BUS_CENTRE_TOLERANCE = 10.0
SIGNAL_LAYERS = ("M2", "M7")

PIN_SIDES = [
    ("fbus_in_", "north"), ("fbus_out_", "south"),
    ("box_in_", "west"), ("scan_in", "west"), ("scan_en", "west"),
    ("core_clk", "west"), ("core_rst_n", "west"),
    ("obj_out_", "east"), ("scan_out", "east"),
]

# DEF orientation of each macro role: A mirrored (pins east), B and the rest pins west
ORIENTATIONS = {"band_a": "FN", "band_b": "N", "tracks": "N", "costs": "N"}

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
SYNCHRONIZER = re.compile(r"^u_reset_sync\.u_(first|second)$")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


class DefError(Exception):
    pass


def read_macros(lef_dir):
    """Size, class and pin directions of every LEF macro of the kit."""
    macros = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = macros[words[1]] = {"size": None, "class": None, "pins": {}}
            elif macro is None or not words:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
    return macros


def read_sizes(lef_dir):
    return {name: macro["size"] for name, macro in read_macros(lef_dir).items() if macro["size"]}


def section_items(text, name):
    """Statements of one DEF section as text, checked against the section's count."""
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    unread = next((item for item in items if not item.startswith("-")), None)
    if unread is not None:
        raise DefError(f"unparsed line in {name}: {unread[:80]}")
    if len(items) != int(match.group(1)):
        raise DefError(f"{name} holds {len(items)} statements, its header {match.group(1)}")
    return items


def section(text, name):
    return [item.split() for item in section_items(text, name)]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [[float(v) / units for v in match.groups()] for match in re.finditer(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+", text, re.M)]

    components = []
    for words in section(text, "COMPONENTS"):
        entry = {"name": words[1].replace("\\", ""), "master": words[2], "placed": None, "status": None,
                 "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units,
                                   words[index + 5])
            elif word == "HALO":
                offset = index + 2 if words[index + 1] == "SOFT" else index + 1
                entry["halo"] = [float(v) / units for v in words[offset:offset + 4]]
        components.append(entry)

    pins = []
    for words in section(text, "PINS"):
        entry = {"name": words[1].replace("\\", ""), "layer": None, "placed": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                entry["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins.append(entry)
    return die, rows, components, pins


def macro_role(name):
    match = re.match(r"^g_band\[(\d)\]\.u_sort\.u_band_(a|b)\.u_mem$", name)
    if match:
        return f"band_{match.group(2)}", int(match.group(1))
    if name == "u_track_update.u_tracks.u_mem":
        return "tracks", None
    if name == "u_assign.u_costs.u_mem":
        return "costs", None
    return None, None


def box_of(entry, sizes):
    x, y, orient = entry["placed"]
    width, height = sizes[entry["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--route", required=True)
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    sizes = read_sizes(Path(args.platform) / "lef")
    die, rows, components, pins = read_def(args.def_file)

    # core outline as planned, holding every row and held by the die
    core = [float(v) for v in open(args.geometry).readline().split()[1:5]]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} "
          f"({core_width:.3f} x {core_height:.3f} um), die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    rows_inside = all(r[0] >= core[0] - 1e-3 and r[1] >= core[1] - 1e-3
                      and r[0] + r[2] * 0.054 <= core[2] + 1e-3 and r[1] + 0.27 <= core[3] + 1e-3
                      for r in rows)
    check(bool(rows) and rows_inside, f"{len(rows)} rows inside the core")
    check(die[0] <= core[0] and die[1] <= core[1] and die[2] >= core[2] and die[3] >= core[3],
          "core inside the die")
    check(abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE,
          f"aspect {core_width / core_height:.3f} is 3:2, long edges north and south")

    # utilization: standard cells and macros over the core
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    check(not missing, f"every master has a LEF size {missing[:3] if missing else ''}")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components
                    if c["master"] in sizes and not c["master"].startswith("fakeram")
                    and not SKIPPED.match(c["master"]))
    macros = [c for c in components if c["master"].startswith("fakeram")]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check(UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_ABOVE,
          f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) "
          f"within {UTILIZATION - UTILIZATION_BELOW:.2f} to {UTILIZATION + UTILIZATION_ABOVE:.2f}")
    unplaced = [c["name"] for c in components if c["placed"] is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} not)")

    # macros: roles, orientation, inside the core, halos apart
    check(len(macros) == 18, f"18 macros found ({len(macros)})")
    boxes = {}
    for macro in macros:
        role, band = macro_role(macro["name"])
        if role is None:
            check(False, f"macro {macro['name']} has a role in the data flow")
            continue
        box = box_of(macro, sizes)
        boxes[macro["name"]] = box
        orient = macro["placed"][2]
        check(orient == ORIENTATIONS[role], f"{macro['name']} orientation {orient}")
        inside = (box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
                  and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3)
        check(inside, f"{macro['name']} inside the core")
        halo = macro["halo"]
        check(halo is not None and min(halo) >= MACRO_HALO - 1e-3, f"{macro['name']} halo {halo}")
        if band is not None:
            edge_ok = (abs(box[3] - core[3]) < 1e-3) if band < 4 else (abs(box[1] - core[1]) < 1e-3)
            check(edge_ok, f"{macro['name']} flush with the {'north' if band < 4 else 'south'} edge")
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            grown = (boxes[first][0] - MACRO_HALO, boxes[first][1] - MACRO_HALO,
                     boxes[first][2] + MACRO_HALO, boxes[first][3] + MACRO_HALO)
            if overlaps(grown, boxes[second]):
                check(False, f"{first} and {second} keep their halos apart")
    for band in range(8):
        first = boxes.get(f"g_band[{band}].u_sort.u_band_a.u_mem")
        second = boxes.get(f"g_band[{band}].u_sort.u_band_b.u_mem")
        if first and second:
            channel = second[0] - first[2]
            check(10.0 <= channel <= 14.0, f"band {band} sorter channel {channel:.2f} um, A west of B")

    # pins: sides, bus windows, layers
    sides = {"north": die[3], "south": die[1], "west": die[0], "east": die[2]}

    def side_of(pin):
        x, y = pin["placed"]
        distances = {"north": abs(y - die[3]), "south": abs(y - die[1]),
                     "west": abs(x - die[0]), "east": abs(x - die[2])}
        return min(distances, key=distances.get)

    wrong = []
    pins = [pin for pin in pins if pin["name"] not in ("VDD", "VSS")]
    for pin in pins:
        if pin["placed"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        expected = next((side for prefix, side in PIN_SIDES if pin["name"].startswith(prefix)), None)
        if expected is None:
            wrong.append(f"{pin['name']} has no side")
        elif side_of(pin) != expected:
            wrong.append(f"{pin['name']} on the {side_of(pin)} edge")
    check(not wrong, f"{len(pins)} pins on their edges by prefix {wrong[:4]}")
    high = [p["name"] for p in pins if p["layer"] in ("M8", "M9", "Pad")]
    check(not high, f"no signal pin above {SIGNAL_LAYERS[1]} {high[:4]}")
    centre = (core[0] + core[2]) / 2
    north = sorted(round(p["placed"][0], 3) for p in pins if p["name"].startswith("fbus_in_"))
    south = sorted(round(p["placed"][0], 3) for p in pins if p["name"].startswith("fbus_out_"))
    if north:
        window = north[-1] - north[0]
        middle = (north[-1] + north[0]) / 2
        check(window <= BUS_WINDOW and abs(middle - centre) <= BUS_CENTRE_TOLERANCE,
              f"bus window {north[0]:.2f} to {north[-1]:.2f} um in the middle of the north edge")
    check(bool(north) and north == south, "south bus window exactly below the north one")

    # routing layers in the flow's settings
    config = open(args.config).read()
    low = re.search(r"^export MIN_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    check(low is not None and top is not None and (low.group(1), top.group(1)) == SIGNAL_LAYERS,
          f"routing layers {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} in the flow settings")
    route = open(args.route).read()
    check(re.search(rf"set_routing_layers\s+-signal\s+{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}", route)
          is not None, f"signal routing {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} in the router settings")

    # scan: every flop but the reset synchronizer's two is a scan flop
    flops = [c for c in components if FLOP.match(c["master"])]
    plain = [c["name"] for c in flops if not SCAN_FLOP.match(c["master"])]
    synchronizer = [name for name in plain if SYNCHRONIZER.match(name)]
    others = [name for name in plain if not SYNCHRONIZER.match(name)]
    share = (len(flops) - len(plain)) / len(flops) if flops else 0.0
    check(len(synchronizer) == 2 and not others,
          f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops ({share:.2%}); "
          f"plain: {len(synchronizer)} synchronizer, {len(others)} other {others[:3]}")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks missed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"check_floorplan: FAIL, {error}")
