#!/usr/bin/env python3
"""Port arc tables of the timing models."""

import argparse
import os
import re
import sys

TOP = "carpinus_nms"
CORNERS = ("SS", "FF")
CLOCK = "core_clk"

# The figures are read at zero slew on the clock and the data pin, and at the
# specification's output load beyond the pin's own capacitance.
OUTPUT_LOAD = 5.0

# table row: label and the ports that it covers
INPUT_ROWS = [
    ("``box_in_*``", ("box_in_cmd", "box_in_valid", "box_in_data")),
    ("``obj_out_ready``", ("obj_out_ready",)),
    ("``fbus_in_*``", ("fbus_in_data", "fbus_in_side")),
    ("``scan_in``", ("scan_in",)),
    ("``scan_en``", ("scan_en",)),
    ("``core_rst_n``", ("core_rst_n",)),
]
OUTPUT_ROWS = [
    ("``box_in_ready``", ("box_in_ready",)),
    ("``obj_out_*``", ("obj_out_data", "obj_out_status", "obj_out_valid")),
    ("``fbus_out_*``", ("fbus_out_data", "fbus_out_side")),
    ("``scan_out``", ("scan_out",)),
]

# timing types that the tables leave out, all on the clock pin
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class ArcError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not token.isspace() and token != "\\\n" and not token.startswith("/*"):
            tokens.append((token, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ArcError(f"{path}: cannot read line {line}")
    return tokens


def parse_liberty(path):
    if not os.path.isfile(path):
        raise ArcError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    tokens = tokenize(text, path)

    def fail(index, message):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise ArcError(f"{path}, line {text.count(chr(10), 0, offset) + 1}: {message}")

    def word(index):
        return tokens[index][0] if index < len(tokens) else None

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    # Read the statements of one group body up to its closing brace.
    def statements(index, group):
        while True:
            name = word(index)
            if name is None:
                fail(index, f"group {group.kind} is not closed")
            if name == "}":
                return index + 1
            following = word(index + 1)
            if following == ":":
                end = index + 2
                while word(end) not in (";", None, "}"):
                    end += 1
                value = " ".join(unquote(token) for token, _ in tokens[index + 2:end])
                group.attributes[name] = value
                index = end + 1 if word(end) == ";" else end
            elif following == "(":
                end = index + 2
                arguments = []
                while word(end) != ")":
                    if word(end) is None:
                        fail(index, f"{name} has no closing parenthesis")
                    if word(end) != ",":
                        arguments.append(unquote(word(end)))
                    end += 1
                end += 1
                if word(end) == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    index = statements(end + 1, child)
                else:
                    group.attributes[name] = arguments
                    index = end + 1 if word(end) == ";" else end
            else:
                fail(index, f"unexpected {name}")

    root = Group("file", [])
    index = 0
    while index < len(tokens):
        if word(index + 1) != "(":
            fail(index, "no library group")
        end = index + 2
        while word(end) not in (")", None):
            end += 1
        if word(end + 1) != "{":
            fail(index, "no library group")
        child = Group(word(index), [unquote(word(index + 2))])
        root.groups.append(child)
        index = statements(end + 2, child)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ArcError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for value in values.split(",")]
    except ValueError:
        raise ArcError(f"{where}: values that are not numbers") from None


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(table, templates, point, where):
    """Read one table at the given value of each of its variables."""
    template = table.names[0] if table.names else ""
    if "values" not in table.attributes:
        raise ArcError(f"{where}: {table.kind} has no values")
    rows = [numbers(row, where) for row in table.attributes["values"]]
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise ArcError(f"{where}: {table.kind} uses unknown template {template}")
    variables, template_axes = templates[template]
    axes = dict(template_axes)
    for key in ("index_1", "index_2"):
        if key in table.attributes:
            axes[key] = numbers(table.attributes[key][0], where)
    for variable in variables:
        if variable not in point:
            raise ArcError(f"{where}: {table.kind} varies with {variable}")
    if len(variables) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes["index_1"]):
            raise ArcError(f"{where}: {table.kind} does not fit its template")
        return interpolate(axes["index_1"], rows[0], point[variables[0]])
    first, second = axes["index_1"], axes["index_2"]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ArcError(f"{where}: {table.kind} does not fit its template")
    column = [interpolate(second, row, point[variables[1]]) for row in rows]
    return interpolate(first, column, point[variables[0]])


def row_of(name, rows):
    base = name.split("[")[0]
    for label, ports in rows:
        if base in ports:
            return label
    return None


def read_model(path, corner):
    """Worst setup and hold of each input row and the clock-to-output range of each output row."""
    print(f"arc table: reading {path}", file=sys.stderr)
    library = parse_liberty(path)
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        axes = {key: numbers(template.attributes[key][0], template.names[0])
                for key in ("index_1", "index_2") if key in template.attributes}
        templates[template.names[0]] = (variables, axes)

    cells = [cell for cell in library.children("cell") if cell.names == [TOP]]
    if len(cells) != 1:
        raise ArcError(f"{path}: no cell {TOP}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    setup = {}
    hold = {}
    delays = {}
    timed = {"setup": set(), "hold": set(), "clock to output": set()}
    counts = {"setup": 0, "hold": 0, "clock to output": 0}
    for pin in pins:
        name = pin.names[0]
        direction = pin.attributes.get("direction")
        where = f"{path}, pin {name}"
        arcs = pin.children("timing")
        if name == CLOCK:
            for arc in arcs:
                if arc.attributes.get("timing_type") not in CLOCK_TYPES:
                    raise ArcError(f"{where}: arc {arc.attributes.get('timing_type')} not read")
            continue

        label = row_of(name, INPUT_ROWS if direction == "input" else OUTPUT_ROWS)
        if label is None:
            raise ArcError(f"{where}: {direction} port in no row of the table")
        for arc in arcs:
            kind = arc.attributes.get("timing_type")
            if arc.attributes.get("related_pin") != CLOCK:
                raise ArcError(f"{where}: arc {kind} not related to {CLOCK}")
            tables = {table.kind: table for table in arc.groups}
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                expected = CONSTRAINT_TABLES
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif direction == "output" and kind == "rising_edge":
                expected = DELAY_TABLES + SLEW_TABLES
                try:
                    capacitance = float(pin.attributes["capacitance"])
                except (KeyError, ValueError):
                    raise ArcError(f"{where}: no capacitance") from None
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance + OUTPUT_LOAD}
            else:
                raise ArcError(f"{where}: arc {kind} not read")
            if set(tables) != set(expected):
                raise ArcError(f"{where}: arc {kind} has tables {sorted(tables)}, not {sorted(expected)}")
            worst = [table_value(tables[table], templates, point, f"{where}, {kind}")
                     for table in expected if table not in SLEW_TABLES]
            if kind == "setup_rising":
                setup[label] = max(setup.get(label, -float("inf")), *worst)
                timed["setup"].add(name)
                counts["setup"] += 1
            elif kind == "hold_rising":
                hold[label] = max(hold.get(label, -float("inf")), *worst)
                timed["hold"].add(name)
                counts["hold"] += 1
            else:
                early, late = delays.get(label, (float("inf"), -float("inf")))
                delays[label] = (min(early, *worst), max(late, *worst))
                timed["clock to output"].add(name)
                counts["clock to output"] += 1

    # Every port needs its arcs. A row has hold arcs at all of its pins or at none.
    for label, ports in INPUT_ROWS + OUTPUT_ROWS:
        direction = "input" if (label, ports) in INPUT_ROWS else "output"
        row_pins = {pin.names[0] for pin in pins if pin.names[0].split("[")[0] in ports
                    and pin.attributes.get("direction") == direction}
        if not row_pins:
            raise ArcError(f"{path}: no {direction} pin in row {label}")
        needed = ["setup"] if direction == "input" else ["clock to output"]
        if direction == "input" and row_pins & timed["hold"]:
            needed.append("hold")
        for kind in needed:
            missing = sorted(row_pins - timed[kind])
            if missing:
                raise ArcError(f"{path}: no {kind} arc at {', '.join(missing[:3])}")

    print(f"arc table: {corner} at {voltage} V, {len(pins)} pins, {counts['setup']} setup, {counts['hold']} hold "
          f"and {counts['clock to output']} clock-to-output arcs", file=sys.stderr)
    return setup, hold, delays


def figure(value):
    return f"{value:,.1f}"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def grade_tables(models, run):
    inputs = []
    for label, ports in INPUT_ROWS:
        cells = [label]
        for corner in CORNERS:
            setup, hold, delays = models[corner]
            cells.append(f"{figure(setup[label])} / {figure(hold[label]) if label in hold else 'none'}")
        inputs.append(cells + [run])
    outputs = []
    for label, ports in OUTPUT_ROWS:
        cells = [label]
        for corner in CORNERS:
            early, late = models[corner][2][label]
            cells.append(f"{figure(early)} to {figure(late)}")
        outputs.append(cells + [run])
    lines = table(["Inputs (ps)"] + [f"Setup / hold, {corner}" for corner in CORNERS] + ["Run"], inputs)
    lines.append("")
    lines += table(["Outputs (ps)"] + [f"Clock to output, {corner}" for corner in CORNERS] + ["Run"], outputs)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("GRADE", "FOLDER"),
                        help="a grade and the folder of its models")
    parser.add_argument("--run", required=True, help="the run that wrote the models")
    parser.add_argument("--output", help="file to write, else standard output")
    args = parser.parse_args()

    # read every model
    grades = {}
    try:
        for grade, folder in args.grade:
            grades[grade] = {corner: read_model(os.path.join(folder, f"{TOP}_{corner}.lib"), corner)
                             for corner in CORNERS}
    except ArcError as error:
        print(f"arc table: FAIL, {error}", file=sys.stderr)
        return 1

    # one table where every grade gives the same figures
    tables = {grade: grade_tables(models, args.run) for grade, models in grades.items()}
    sources = " and ".join(folder for grade, folder in args.grade)
    lines = [f".. Generated by make arc-table (scripts/arc_table.py) from the models in {sources}.",
             "   Run make arc-table again when the views change, and do not edit this file.", ""]
    if len({tuple(grade_lines) for grade_lines in tables.values()}) == 1:
        lines += next(iter(tables.values()))
        lines += ["", f"The models of the {' and '.join(grades)} grades give the same figures."]
        print("arc table: every grade gives the same figures", file=sys.stderr)
    else:
        for grade, grade_lines in tables.items():
            lines += [f"The {grade} grade:", ""] + grade_lines + [""]
        print("arc table: the grades give different figures, one table each", file=sys.stderr)
    text = "\n".join(lines).rstrip() + "\n"

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"arc table: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
