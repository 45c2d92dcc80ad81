#!/usr/bin/env python3
"""Timing triage of the final layout by unit and path class."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
SESSIONS = [(mode, corner) for mode in MODES for corner in CORNERS]
NEAR_SHARE = 0.05

# stages that can be triaged, with the clock and wires that their sessions time
STAGES = {
    "3_place": "an ideal clock and wires estimated from the placement",
    "4_cts": "a propagated clock and wires estimated from the placement",
    "6_final": "a propagated clock and one corner's extracted wires",
}

# Full paths agree with the list to within these, in ps. A full path rounds each
# pin's delay to 0.01 ps, so its sums drift a little.
SLACK_TOLERANCE = 0.011
DELAY_TOLERANCE = 0.3

# units by top-level instance, in the order of the data flow
UNITS = [
    re.compile(r"^(u_reset_sync)\."),
    re.compile(r"^(u_ingest)\."),
    re.compile(r"^(g_band\[(\d+)\]\.u_sort)\."),
    re.compile(r"^(sort_waiting|sorted)\$"),
    re.compile(r"^(u_merge)\."),
    re.compile(r"^(u_control)\."),
    re.compile(r"^(u_kept_rf)\."),
    re.compile(r"^(g_lane\[(\d+)\]\.u_lane)\."),
    re.compile(r"^(u_cost_build)\."),
    re.compile(r"^(u_assign)\."),
    re.compile(r"^(u_track_update)\."),
    re.compile(r"^(u_egress)\."),
    re.compile(r"^(u_fbus_north)\."),
    re.compile(r"^(u_fbus_south)\."),
    re.compile(r"^(spare)_(\d+)_"),
]

# port paths by interface, from the port that starts or ends them
INTERFACES = [
    ("box_in_", "box_in_ ports", "from or to a ``box_in_`` port"),
    ("obj_out_", "obj_out_ ports", "from or to an ``obj_out_`` port"),
    ("fbus_in_", "fbus_in_ ports", "from a ``fbus_in_`` port"),
    ("fbus_out_", "fbus_out_ ports", "to a ``fbus_out_`` port"),
    ("scan_", "scan_ ports", "from or to a ``scan_`` port, ``scan_en`` included"),
    ("core_rst_n", "reset", "from ``core_rst_n``, and within ``u_reset_sync``"),
]

SRAM = re.compile(r"\.u_mem$")
RF_SELECT = re.compile(r"^u_kept_rf\.(lane_select_q|surv_select_q|clockgate\$)")
RF_ENTRY = re.compile(r"^u_kept_rf\.(entry_word|entry_valid|entry_band|g_entry\[)")


def ends_in(pattern):
    return lambda end, start: re.match(pattern, end) is not None


def touches(pattern):
    return lambda end, start: bool(pattern.search(instance(end)) or pattern.search(instance(start)))


# other paths by class, each taking the first that matches
RULES = [
    ("scan chain", "into a scan flop's SI pin", lambda end, start: end.endswith("/SI")),
    ("SRAM pins", "into an SRAM's pins or from its read data", touches(SRAM)),
    ("feature bus", "from the north stage into the south stage", ends_in(r"u_fbus_(north|south)\.")),
    ("divider", "into a lane's divider stages", ends_in(r"g_lane\[\d+\]\.u_lane\.u_divider\.")),
    ("register-file read", "from or into the read-select registers of ``u_kept_rf``", touches(RF_SELECT)),
    ("register-file write-to-read", "into the entries of ``u_kept_rf`` (keep) or out of them", touches(RF_ENTRY)),
    ("lane datapath", "into the rest of an IoU lane", ends_in(r"g_lane\[\d+\]\.u_lane\.")),
    ("reset", "", ends_in(r"u_reset_sync\.")),
    ("ingest", "into the rest of ``u_ingest``", ends_in(r"u_ingest\.")),
    ("band sort", "into the rest of a band sorter", ends_in(r"g_band\[\d+\]\.u_sort\.")),
    ("sort wait", "into the top level's sort-wait registers", ends_in(r"(sort_waiting|sorted)\$")),
    ("eight-way merge compare", "into the rest of ``u_merge``", ends_in(r"u_merge\.")),
    ("candidate loop control", "into the rest of ``u_control``", ends_in(r"u_control\.")),
    ("cost build", "into the rest of ``u_cost_build``", ends_in(r"u_cost_build\.")),
    ("assignment", "into the rest of ``u_assign``", ends_in(r"u_assign\.")),
    ("track update", "into the rest of ``u_track_update``", ends_in(r"u_track_update\.")),
    ("egress", "into the rest of ``u_egress``", ends_in(r"u_egress\.")),
]

# classes in table order, with the paths that each takes
CLASSES = [(label, paths) for _, label, paths in INTERFACES]
CLASSES += [(label, paths) for label, paths, _ in RULES if label not in dict(CLASSES)]

HEADER = re.compile(r"^triage paths: mode (\w+) corner (\w+) period ([\d.]+)$")
PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[-\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")


class TriageError(Exception):
    pass


class Endpoint:
    def __init__(self, end, slack, start, depth, cell, wire):
        self.end = end
        self.slack = slack
        self.start = start
        self.depth = depth
        self.cell = cell
        self.wire = wire


def instance(name):
    return name.rpartition("/")[0]


def unit_of(end):
    """Return the unit's name and its place in the table."""
    if "/" not in end:
        return "output ports", (len(UNITS), 0)
    for position, pattern in enumerate(UNITS):
        match = pattern.match(instance(end))
        if match:
            name = match.group(1)
            if name in ("sort_waiting", "sorted"):
                name = "top level"
            elif name == "spare":
                name = "spare cells"
            index = int(match.group(2)) if pattern.groups > 1 else 0
            return name, (position, index)
    return None, None


def class_of(end, start):
    port = end if "/" not in end else start if "/" not in start else None
    if port is not None:
        return next((label for prefix, label, _ in INTERFACES if port.startswith(prefix)), None)
    return next((label for label, _, test in RULES if test(end, start)), None)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise TriageError(f"cannot read {path}: {error.strerror}")


def parse_endpoints(lines, index, path, check):
    match = re.fullmatch(rf"begin endpoints {check} (\d+)", lines[index] if index < len(lines) else "")
    if not match:
        raise TriageError(f"{path}:{index + 1}: expected the {check} endpoint list")
    count = int(match.group(1))
    endpoints = []
    index += 1
    while index < len(lines) and lines[index] != f"end endpoints {check}":
        fields = lines[index].split("\t")
        try:
            end, slack, start, depth, cell, wire = fields
            endpoints.append(Endpoint(end, float(slack), start, int(depth), float(cell), float(wire)))
        except ValueError:
            raise TriageError(f"{path}:{index + 1}: unparsed endpoint line: {lines[index][:120]}")
        index += 1
    if index >= len(lines):
        raise TriageError(f"{path}: {check} endpoint list ends without its end line (truncated)")
    if len(endpoints) != count:
        raise TriageError(f"{path}: {check} endpoint list has {len(endpoints)} lines, its header {count}")
    return endpoints, index + 1


def parse_full_path(block, path):
    start = end = None
    slack = None
    pins = []
    in_data = False
    for line in block:
        text = line.strip()
        if text.startswith("Startpoint:"):
            start = text.split()[1]
        elif text.startswith("Endpoint:"):
            end = text.split()[1]
        elif text.endswith(("clock network delay (propagated)", "clock network delay (ideal)", "input external delay")):
            in_data = not pins and slack is None
        elif text.endswith("data arrival time"):
            in_data = False
        elif re.search(r"slack \((MET|VIOLATED)\)$", text):
            slack = float(text.split()[0])
        elif in_data:
            match = PIN_LINE.match(line)
            if not match:
                raise TriageError(f"{path}: unparsed line in the full path to {end}: {text}")
            pins.append((match.group(3), float(match.group(1))))
    if start is None or end is None or slack is None or not pins:
        raise TriageError(f"{path}: incomplete full path ({start} to {end})")

    # Split the delay as the session does: the first arc of a register start is its launch.
    depth = 0
    cell = 0.0
    wire = 0.0
    for position in range(1, len(pins)):
        name, delay = pins[position]
        here = instance(name)
        if here and here == instance(pins[position - 1][0]):
            cell += delay
            if position > 1 or not instance(pins[0][0]):
                depth += 1
        else:
            wire += delay
    return {"start": start, "end": end, "slack": slack, "last": pins[-1][0],
            "depth": depth, "cell": cell, "wire": wire}


def parse_paths(lines, index, path, check, by_end):
    match = re.fullmatch(rf"begin paths {check} (\d+)", lines[index] if index < len(lines) else "")
    if not match:
        raise TriageError(f"{path}:{index + 1}: expected the {check} full paths")
    count = int(match.group(1))
    blocks = []
    index += 1
    while index < len(lines) and lines[index] != f"end paths {check}":
        if lines[index].startswith("Startpoint:"):
            blocks.append([])
        elif lines[index].strip() and not blocks:
            raise TriageError(f"{path}:{index + 1}: unparsed line before the first {check} path: {lines[index]}")
        if blocks:
            blocks[-1].append(lines[index])
        index += 1
    if index >= len(lines):
        raise TriageError(f"{path}: {check} full paths end without their end line (truncated)")
    if len(blocks) != count:
        raise TriageError(f"{path}: {len(blocks)} full {check} paths, its header {count}")

    # Hold each full path to the list's line for its endpoint.
    for block in blocks:
        full = parse_full_path(block, path)
        listed = by_end.get(full["last"])
        if listed is None:
            raise TriageError(f"{path}: full {check} path to {full['last']} is not in the endpoint list")
        start_name = instance(listed.start) or listed.start
        if full["start"] != start_name or abs(full["slack"] - listed.slack) > SLACK_TOLERANCE:
            raise TriageError(f"{path}: full {check} path to {full['last']} ({full['start']}, "
                              f"{full['slack']:+.2f} ps) differs from the list ({listed.start}, {listed.slack:+.2f} ps)")
        if (full["depth"] != listed.depth or abs(full["cell"] - listed.cell) > DELAY_TOLERANCE
                or abs(full["wire"] - listed.wire) > DELAY_TOLERANCE):
            raise TriageError(f"{path}: full {check} path to {full['last']} has depth {full['depth']}, "
                              f"cell {full['cell']:.2f}, wire {full['wire']:.2f} ps; the list {listed.depth}, "
                              f"{listed.cell:.2f}, {listed.wire:.2f}")
    return count, index + 1


def read_report(path, mode, corner):
    lines = read_lines(path)
    if not lines:
        raise TriageError(f"{path} is empty")
    match = HEADER.match(lines[0])
    if not match:
        raise TriageError(f"{path}:1: unparsed header: {lines[0]}")
    if (match.group(1), match.group(2)) != (mode, corner):
        raise TriageError(f"{path} holds {match.group(1)} {match.group(2)}, not {mode} {corner}")
    period = float(match.group(3))
    files = {}
    for number, expected in enumerate(("layout", "parasitics", "constraints"), start=1):
        key, _, value = lines[number].partition(": ") if number < len(lines) else ("", "", "")
        if key != expected or not value:
            raise TriageError(f"{path}:{number + 1}: expected the {expected}")
        files[key] = value

    endpoints = {}
    index = 4
    for check in CHECKS:
        endpoints[check], index = parse_endpoints(lines, index, path, check)
    full_paths = 0
    for check in CHECKS:
        by_end = {endpoint.end: endpoint for endpoint in endpoints[check]}
        count, index = parse_paths(lines, index, path, check, by_end)
        full_paths += count

    match = re.fullmatch(r"worst setup ([-\d.]+) hold ([-\d.]+)", lines[index] if index < len(lines) else "")
    if not match or index + 1 >= len(lines) or lines[index + 1] != "end triage paths":
        raise TriageError(f"{path}: no closing lines (truncated)")
    for check, worst in zip(CHECKS, (float(match.group(1)), float(match.group(2)))):
        listed = min(endpoint.slack for endpoint in endpoints[check])
        if abs(listed - worst) > SLACK_TOLERANCE:
            raise TriageError(f"{path}: worst {check} slack {worst:+.2f} ps, but the list's worst is {listed:+.2f}")
    return period, files, endpoints, full_paths


class Group:
    def __init__(self):
        self.endpoints = set()
        self.worst = {}
        self.near = {}
        self.failing = {}
        self.negative = {}

    def add(self, key, endpoint, limit):
        self.endpoints.add(endpoint.end)
        if key not in self.worst or endpoint.slack < self.worst[key].slack:
            self.worst[key] = endpoint
        self.near[key] = self.near.get(key, 0) + (endpoint.slack < limit)
        self.failing[key] = self.failing.get(key, 0) + (endpoint.slack < 0)
        self.negative[key] = self.negative.get(key, 0.0) + min(endpoint.slack, 0.0)


def paragraph(text):
    return textwrap.wrap(text, width=92, break_long_words=False, break_on_hyphens=False) + [""]


def rst_label(label):
    """Set a port prefix as a literal, since a word ending in _ is a link in the table."""
    prefix, space, rest = label.partition(" ")
    return f"``{prefix}``{space}{rest}" if prefix.endswith("_") else label


def slack_text(value):
    return f"{value:+.1f}"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack_rows(groups, order):
    rows = []
    for label in order:
        group = groups[label]
        row = [rst_label(label), f"{len(group.endpoints):,}"]
        for check in CHECKS:
            for mode, corner in SESSIONS:
                key = (mode, corner, check)
                if key in group.worst:
                    row.append(f"{slack_text(group.worst[key].slack)} ({group.near[key]})")
                else:
                    row.append("--")
        rows.append(row)
    return rows


def failing_rows(groups, order, key):
    """Failing endpoints and total negative slack of each group in one session and check."""
    rows = []
    for label in order:
        group = groups[label]
        if key not in group.worst:
            continue
        rows.append([rst_label(label), f"{group.failing[key]:,}", f"{group.negative[key]:.1f}",
                     slack_text(group.worst[key].slack)])
    return rows


def path_rows(groups, order):
    rows = []
    for label in order:
        group = groups[label]
        for check in CHECKS:
            keys = [key for key in group.worst if key[2] == check]
            if not keys:
                continue
            key = min(keys, key=lambda item: group.worst[item].slack)
            worst = group.worst[key]
            rows.append([rst_label(label), check, f"{key[0]} {key[1]}", slack_text(worst.slack), str(worst.depth),
                         f"{worst.cell:.1f} / {worst.wire:.1f}", f"``{worst.start}``", f"``{worst.end}``"])
    return rows


def layout_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise TriageError(f"cannot read the layout {path}: {error.strerror}")
    return digest.hexdigest()[:16]


def checkout_commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def shown_path(path, build):
    build_real = os.path.realpath(build)
    real = os.path.realpath(path)
    if real.startswith(build_real + os.sep):
        return os.path.join(os.path.normpath(build), os.path.relpath(real, build_real))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the sessions' path reports")
    parser.add_argument("--build", required=True, help="build folder that holds the final layout")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    parser.add_argument("--stage", default="6_final", choices=STAGES, help="flow stage of the layout")
    args = parser.parse_args()

    units = {}
    unit_places = {}
    classes = {label: Group() for label, _ in CLASSES}
    summary = []
    layouts = set()
    constraint_files = []
    parasitics = []
    periods = {}
    for mode, corner in SESSIONS:
        path = os.path.join(args.reports, f"paths_{mode}_{corner}.rpt")
        print(f"timing triage: reading {path}")
        if not os.path.exists(path):
            raise TriageError(f"missing report {path}")
        period, files, endpoints, full_paths = read_report(path, mode, corner)
        periods[mode] = period
        layouts.add(files["layout"])
        constraint = os.path.relpath(files["constraints"])
        if constraint not in constraint_files:
            constraint_files.append(constraint)
        parasitics.append((files["parasitics"], corner))
        limit = NEAR_SHARE * period
        row = [mode, corner, f"{period:.0f}"]
        for check in CHECKS:
            near = 0
            for endpoint in endpoints[check]:
                unit, place = unit_of(endpoint.end)
                path_class = class_of(endpoint.end, endpoint.start)
                if unit is None or path_class is None:
                    raise TriageError(f"{mode} {corner} {check}: endpoint {endpoint.end} (from {endpoint.start}) "
                                      f"falls in no {'unit' if unit is None else 'path class'}")
                key = (mode, corner, check)
                units.setdefault(unit, Group()).add(key, endpoint, limit)
                unit_places[unit] = place
                classes[path_class].add(key, endpoint, limit)
                near += endpoint.slack < limit
            worst = min(endpoints[check], key=lambda item: item.slack)
            row += [f"{len(endpoints[check]):,}", slack_text(worst.slack), str(near)]
            print(f"timing triage: {mode} {corner} {check}, {len(endpoints[check])} endpoints, "
                  f"worst {worst.slack:+.2f} ps, {near} within {limit:.2f} ps")
        print(f"timing triage: {mode} {corner}, {full_paths} full paths agree with the list")
        summary.append(row)
    if len(layouts) != 1:
        raise TriageError(f"the sessions read different layouts: {', '.join(sorted(layouts))}")
    layout = layouts.pop()
    print(f"timing triage: hashing {layout}")
    digest = layout_digest(layout)

    unit_labels = sorted(units, key=unit_places.get)
    class_labels = [label for label, _ in CLASSES if classes[label].endpoints]
    session_headers = [f"{check.capitalize()} {mode} {corner}" for check in CHECKS for mode, corner in SESSIONS]
    func_limit = NEAR_SHARE * periods["func"]
    shift_limit = NEAR_SHARE * periods["shift"]

    corners = sorted(set(parasitics), key=lambda item: CORNERS.index(item[1]))
    text = ["Timing triage", "=============", ""]
    target = "make triage" if args.stage == "6_final" else f"make triage TRIAGE_STAGE={args.stage}"
    text += paragraph(
        f"This file is generated by ``{target}``, which runs ``flow/triage_paths.tcl`` in one "
        "session for each mode and corner, then ``scripts/timing_triage.py`` on the sessions' "
        "reports. Edit neither the file nor its figures by hand.")
    wires = ", ".join(f"``{shown_path(spef, args.build)}`` at {corner}" for spef, corner in corners)
    if args.stage != "6_final":
        wires = "wires estimated from the placement"
    text += paragraph(
        f"The layout is ``{shown_path(layout, args.build)}`` (SHA-256 {digest}...) in the build "
        f"folder ``{os.path.normpath(args.build)}/``, triaged from the checkout at ``{checkout_commit()}``. "
        f"Each session reads the mode's constraints ({', '.join(f'``{name}``' for name in constraint_files)}), "
        f"{STAGES[args.stage]}, and one corner's Liberty ({wires}).")
    text += paragraph(
        "Every endpoint is listed with its worst path, and counted under its unit, by the top-level "
        "instance in its name, and under the class of that path. A slack cell gives the group's worst "
        "slack in ps and, in parentheses, its endpoints within 5% of the period of failing "
        f"({func_limit:.2f} ps in ``func``, {shift_limit:.0f} ps in ``shift``). An endpoint takes the "
        "class of its worst path in each check, so its class can differ between sessions. Cell delay "
        "includes the launching clock-to-output delay. Wire delay is the interconnect delay between "
        "pins, because a wire's load shows in its driver's delay.")
    text += ["Sessions", "--------", ""]
    text += table(["Mode", "Corner", "Period", "Setup endpoints", "Setup", "Near", "Hold endpoints",
                   "Hold", "Near"], summary)
    text += ["", "Units", "-----", ""]
    text += table(["Unit", "Endpoints"] + session_headers, slack_rows(units, unit_labels))
    text += ["", f"Failing setup endpoints in ``func`` at SS, with their total negative slack in ps:", ""]
    text += table(["Unit", "Failing", "TNS", "Worst"], failing_rows(units, unit_labels, ("func", "SS", "setup")))
    text += ["", "Worst path of each unit, over the four sessions:", ""]
    text += table(["Unit", "Check", "Session", "Slack", "Depth", "Cell / wire", "Startpoint", "Endpoint"],
                  path_rows(units, unit_labels))
    text += ["", "Path classes", "------------", "",
             "A path takes the first class of this list that it matches:", ""]
    text += table(["Class", "Paths"], [[rst_label(label), paths] for label, paths in CLASSES])
    text += [""]
    text += table(["Class", "Endpoints"] + session_headers, slack_rows(classes, class_labels))
    text += ["", f"Failing setup endpoints in ``func`` at SS, by class:", ""]
    text += table(["Class", "Failing", "TNS", "Worst"], failing_rows(classes, class_labels, ("func", "SS", "setup")))
    text += ["", "Worst path of each class, over the four sessions:", ""]
    text += table(["Class", "Check", "Session", "Slack", "Depth", "Cell / wire", "Startpoint", "Endpoint"],
                  path_rows(classes, class_labels))

    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"timing triage: wrote {args.output}, {len(unit_labels)} units and {len(class_labels)} path classes")


if __name__ == "__main__":
    try:
        main()
    except TriageError as error:
        print(f"timing triage: FAIL, {error}")
        sys.exit(1)
