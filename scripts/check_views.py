#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import os
import re
import sys

TOP = "carpinus_nms"

# port, direction, width, edge
PORTS = [
    ("core_clk", "input", 1, "west"),
    ("core_rst_n", "input", 1, "west"),
    ("box_in_valid", "input", 1, "west"),
    ("box_in_ready", "output", 1, "west"),
    ("box_in_data", "input", 64, "west"),
    ("box_in_cmd", "input", 1, "west"),
    ("obj_out_valid", "output", 1, "east"),
    ("obj_out_ready", "input", 1, "east"),
    ("obj_out_data", "output", 64, "east"),
    ("obj_out_status", "output", 1, "east"),
    ("fbus_in_data", "input", 512, "north"),
    ("fbus_in_side", "input", 32, "north"),
    ("fbus_out_data", "output", 512, "south"),
    ("fbus_out_side", "output", 32, "south"),
    ("scan_en", "input", 1, "west"),
    ("scan_in", "input", 16, "west"),
    ("scan_out", "output", 16, "east"),
]

# corner: nominal voltage (V) and temperature (C) of the kit's standard cells
CORNERS = {"SS": (0.63, 100.0), "FF": (0.77, 0.0)}
# grade: functional period (ps); scan shift is the same in every grade
GRADES = {"1600": 625.0, "1375": 727.0}
SHIFT_PERIOD = 5000.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class ViewError(Exception):
    pass


def expected_bits():
    bits = {}
    for name, direction, width, edge in PORTS:
        for bit in range(width):
            bits[name if width == 1 else f"{name}[{bit}]"] = (direction, edge)
    return bits


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def die_size(def_path):
    with open(def_path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                left, bottom, right, top = (int(value) for value in match.groups())
                return (right - left) / units, (top - bottom) / units
    raise ViewError(f"{def_path} has no DIEAREA")


def check_gds(path, size):
    import klayout.db

    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise ViewError(f"GDS top cells are {tops}, not {TOP}")
    box = layout.top_cell().dbbox()
    if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
        raise ViewError(f"GDS extent {box.width():.3f} x {box.height():.3f} um, die {size[0]} x {size[1]} um")
    # The kit's SRAMs have no layout, so their cells stand empty in the GDS.
    placeholders = []
    for macro in ("fakeram_256x64", "fakeram7_64x256"):
        index = layout.cell_by_name(macro)
        if index is None:
            raise ViewError(f"GDS has no cell {macro}")
        placed = sum(1 for instance in layout.top_cell().each_inst() if instance.cell_index == index)
        placeholders.append(f"{placed} {macro} ({'empty' if layout.cell(index).is_empty() else 'drawn'})")
    return f"top cell {TOP}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, " \
        f"SRAMs {', '.join(placeholders)}"


def check_lef(path, bits, size):
    text = read_text(path)
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"LEF has no MACRO {TOP}")
    body = macro.group(1)
    found = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not found or abs(float(found.group(1)) - size[0]) > 0.001 or abs(float(found.group(2)) - size[1]) > 0.001:
        raise ViewError(f"LEF size is not the die's {size[0]} x {size[1]} um")
    if not re.search(r"CLASS BLOCK ;", body):
        raise ViewError("LEF macro is not CLASS BLOCK")

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin)]
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", rects)

    width, height = size
    wrong = []
    for name, (direction, edge) in bits.items():
        if name not in pins:
            wrong.append(f"{name} missing")
            continue
        lef_direction, use, rects = pins[name]
        if lef_direction != direction.upper() or not rects:
            wrong.append(f"{name} is {lef_direction} with {len(rects)} shapes")
            continue
        touches = {
            "west": all(rect[0] <= 0.001 for rect in rects),
            "east": all(rect[2] >= width - 0.001 for rect in rects),
            "south": all(rect[1] <= 0.001 for rect in rects),
            "north": all(rect[3] >= height - 0.001 for rect in rects),
        }
        if not touches[edge]:
            wrong.append(f"{name} not on the {edge} edge")
    extra = sorted(set(pins) - set(bits) - set(SUPPLIES))
    wrong += [f"{name} is no port" for name in extra]
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name][1] != use or not pins[name][2]:
            wrong.append(f"supply pin {name} missing or not USE {use}")
    # supplies on the M8 and M9 straps
    for name in SUPPLIES:
        pin = re.search(rf"^  PIN {name}\n(.*?)^  END {name}$", body, re.S | re.M)
        layers = set(re.findall(r"LAYER (\S+) ;", pin.group(1))) if pin else set()
        if layers != {"M8", "M9"}:
            wrong.append(f"supply pin {name} on {sorted(layers)}, not on M8 and M9")
    if wrong:
        raise ViewError(f"LEF pins: {len(wrong)} faults, {'; '.join(wrong[:5])}")

    # M1 to M7 blocked over the whole outline, M8 and M9 free for the chip's grid
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if not obstruction:
        raise ViewError("LEF has no obstructions")
    blocked = {}
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n?)+)", obstruction.group(1)):
        blocked[layer] = [tuple(float(value) for value in rect)
                          for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects)]
    for layer in [f"M{index}" for index in range(1, 8)]:
        if (0.0, 0.0, width, height) not in [tuple(round(value, 3) for value in rect)
                                             for rect in blocked.get(layer, [])]:
            wrong.append(f"{layer} not blocked over the outline")
    wrong += [f"{layer} blocked" for layer in ("M8", "M9") if layer in blocked]
    if wrong:
        raise ViewError(f"LEF obstructions: {'; '.join(wrong)}")
    return f"{len(bits)} port pins on their edges, VDD and VSS with {len(pins['VDD'][2])} and " \
        f"{len(pins['VSS'][2])} shapes on M8 and M9, M1 to M7 blocked"


def liberty_groups(text):
    """Check the braces and return the model's pins as {name: group text}."""
    depth = 0
    for character in text:
        depth += character == "{"
        depth -= character == "}"
        if depth < 0:
            break
    if depth != 0:
        raise ViewError("Liberty braces do not balance")
    start = re.search(rf'cell \("?{TOP}"?\) {{', text)
    if not start:
        raise ViewError(f"Liberty has no cell {TOP}")
    pins = {}
    for match in re.finditer(r'\bpin ?\("?([^")]+)"?\) {', text[start.end():]):
        begin = start.end() + match.end()
        depth = 1
        position = begin
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        pins[match.group(1)] = text[begin:position]
    return pins


def first_value(group, kind):
    match = re.search(rf"timing_type : {kind};.*?values\(\"([-\d.]+)", group, re.S)
    return float(match.group(1)) if match else None


def check_liberty(path, bits, corner):
    text = read_text(path)
    voltage = re.search(r"nom_voltage : ([\d.]+);", text)
    temperature = re.search(r"nom_temperature : ([-\d.]+);", text)
    expected = CORNERS[corner]
    if not voltage or not temperature or \
            (float(voltage.group(1)), float(temperature.group(1))) != expected:
        raise ViewError(f"Liberty {corner} is not at {expected[0]} V and {expected[1]:g} C")
    if not re.search(r'time_unit : "1ps";', text):
        raise ViewError("Liberty time unit is not 1ps")
    pins = liberty_groups(text)
    wrong = []
    for name, (direction, edge) in bits.items():
        group = pins.get(name)
        if group is None:
            wrong.append(f"{name} missing")
        elif not re.search(rf"direction : {direction};", group):
            wrong.append(f"{name} not an {direction}")
    extra = sorted(set(pins) - set(bits))
    wrong += [f"{name} is no port" for name in extra]
    clock = pins.get("core_clk", "")
    if "clock : true;" not in clock:
        wrong.append("core_clk is no clock")
    if wrong:
        raise ViewError(f"Liberty pins: {len(wrong)} faults, {'; '.join(wrong[:5])}")

    # every port's arcs: setup and hold at each input, the reset's recovery as setup,
    # and clock-to-output at each output
    for name, (direction, edge) in bits.items():
        group = pins[name]
        if name == "core_clk":
            continue
        if direction == "output":
            needed = ["rising_edge"]
        elif name == "core_rst_n":
            needed = ["setup_rising"]
        else:
            needed = ["setup_rising", "hold_rising"]
        missing = [kind for kind in needed if f"timing_type : {kind};" not in group]
        if missing:
            wrong.append(f"{name} has no {' or '.join(missing)} arc")
    if wrong:
        raise ViewError(f"Liberty arcs: {len(wrong)} ports without them, {'; '.join(wrong[:5])}")

    arcs = {}
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        arcs[kind] = sum(group.count(f"timing_type : {kind};") for group in pins.values())
        if arcs[kind] == 0:
            raise ViewError(f"Liberty {corner} has no {kind} arc")
    insertion = first_value(clock, "max_clock_tree_path")
    if insertion is None:
        raise ViewError(f"Liberty {corner} has no clock tree delay")
    minimum = re.search(r"timing_type : minimum_period;.*?values\(\"([\d.]+)", clock, re.S)
    if not minimum:
        raise ViewError(f"Liberty {corner} has no minimum period")
    outputs = [first_value(group, "rising_edge") for name, group in pins.items()
               if bits.get(name, ("",))[0] == "output"]
    outputs = [value for value in outputs if value is not None]
    return insertion, sum(outputs) / len(outputs), float(minimum.group(1)), \
        f"{len(bits)} pins, {arcs['setup_rising']} setup, {arcs['hold_rising']} hold and " \
        f"{arcs['rising_edge']} clock-to-output arcs, clock tree {insertion:.1f} ps"


def check_netlist(path, bits):
    text = read_text(path)
    header = re.search(rf"^module {TOP}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ViewError(f"netlist has no module {TOP}")
    if text.rstrip().splitlines()[-1].strip() != "endmodule" or text.count("\nendmodule") != 1:
        raise ViewError("netlist does not end with the one endmodule")
    listed = {name.strip().lstrip("\\") for name in header.group(1).split(",")}
    declared = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    wrong = [name for name, (direction, edge) in bits.items() if declared.get(name) != direction]
    wrong += sorted(set(declared) - set(bits))
    if wrong or {name.split("[")[0] for name in declared} != listed:
        raise ViewError(f"netlist ports differ from the design's: {', '.join(wrong[:5])}")
    cells = len(re.findall(r"^\s*[A-Za-z]\w*_ASAP7_75t_\w+\s", text, re.M))
    return f"{len(declared)} port bits, {cells} cells"


def check_spef(path, bits):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path} is missing or empty")
    header = []
    nets = 0
    ports = set()
    section = ""
    names = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if re.match(r"\*[A-Z]", fields[0]):
                section = fields[0]
                nets += section == "*D_NET"
                if len(header) < 12:
                    header.append(line.strip())
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif section == "*PORTS":
                ports.add(names.get(fields[0], fields[0]).replace("\\", ""))
    if f'*DESIGN "{TOP}"' not in header:
        raise ViewError(f"SPEF is not of {TOP}")
    missing = set(bits) - ports
    if missing:
        raise ViewError(f"SPEF lacks {len(missing)} ports, {', '.join(sorted(missing)[:5])}")
    if nets < len(bits):
        raise ViewError(f"SPEF has only {nets} nets")
    return f"{nets} nets, {len(ports)} ports"


def check_sdc(path, mode, period):
    text = read_text(path)
    clock = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
    if not clock or abs(float(clock.group(1)) - period) > 0.001:
        raise ViewError(f"SDC {mode} has no core_clk at {period:g} ps")
    if re.search(r"^\s*source\b", text, re.M):
        raise ViewError(f"SDC {mode} sources another file")
    inputs = len(re.findall(r"^set_input_delay", text, re.M))
    outputs = len(re.findall(r"^set_output_delay", text, re.M))
    if not inputs or not outputs:
        raise ViewError(f"SDC {mode} has no port delays")
    return f"core_clk at {clock.group(1)} ps, {inputs} input and {outputs} output delay lines"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the layout's views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die size")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("GRADE", "FOLDER"),
                        help="a grade and the folder of its models and constraints")
    args = parser.parse_args()

    bits = expected_bits()
    views = args.views
    failed = 0

    def step(label, check, *arguments):
        nonlocal failed
        try:
            result = check(*arguments)
            note = result[-1] if isinstance(result, tuple) else result
            print(f"check_views: {label}: {note}")
            return result
        except (ViewError, OSError, ValueError) as error:
            print(f"check_views: {label}: FAIL, {error}")
            failed += 1
            return None

    print(f"check_views: {views}, {len(bits)} port bits")
    try:
        size = die_size(args.def_path)
    except (ViewError, OSError) as error:
        print(f"check_views: FAIL, {error}")
        return 1
    print(f"check_views: die {size[0]} x {size[1]} um")
    step("GDS", check_gds, f"{views}/{TOP}.gds", size)
    step("LEF", check_lef, f"{views}/{TOP}.lef", bits, size)
    for corner in CORNERS:
        step(f"SPEF {corner}", check_spef, f"{views}/{TOP}_{corner}.spef", bits)
    step("netlist", check_netlist, f"{views}/{TOP}.v", bits)

    # models and constraints of each grade
    for grade, folder in args.grade:
        if grade not in GRADES:
            print(f"check_views: FAIL, no grade {grade}, only {', '.join(GRADES)}")
            return 1
        period = GRADES[grade]
        print(f"check_views: grade {grade}, {folder}, core_clk at {period:g} ps")
        models = {}
        for corner in CORNERS:
            models[corner] = step(f"{grade} Liberty {corner}", check_liberty,
                                  f"{folder}/{TOP}_{corner}.lib", bits, corner)
        step(f"{grade} SDC func", check_sdc, f"{folder}/{TOP}_func.sdc", "func", period)
        step(f"{grade} SDC shift", check_sdc, f"{folder}/{TOP}_shift.sdc", "shift", SHIFT_PERIOD)

        # A fast model with the slow corner's delays hides hold misses at the top.
        if models["SS"] and models["FF"]:
            slow, fast = models["SS"], models["FF"]
            print(f"check_views: {grade} clock tree {slow[0]:.1f} ps at SS and {fast[0]:.1f} ps at FF, "
                  f"mean clock-to-output {slow[1]:.1f} and {fast[1]:.1f} ps, "
                  f"minimum period {slow[2]:.1f} ps at SS against {period:g} ps")
            if not (fast[0] < slow[0] and fast[1] < slow[1]):
                print(f"check_views: {grade} FAIL, the FF model is not faster than the SS model")
                failed += 1

    if failed:
        print(f"check_views: FAIL, {failed} views")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
