#!/usr/bin/env python3
"""Wiring splice and held-net comparison of the metal-only change stage."""

import argparse
import hashlib
import re
import sys

WIRE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    """Split a DEF into the lines outside NETS and SPECIALNETS and the nets of each."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    layout = []
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(" ", 1)[0]
        if word in ("NETS", "SPECIALNETS"):
            nets, index = read_nets(lines, index + 1, word, path)
            sections[word] = nets
            layout.append((word, None))
            continue
        layout.append((None, line))
        index += 1
    for word in ("NETS", "SPECIALNETS"):
        if word not in sections:
            raise DefError(f"{path} has no {word} section")
    return layout, sections


def read_nets(lines, index, word, path):
    """Read the net statements up to END, keeping each one's lines as written."""
    nets = {}
    current = None
    while index < len(lines):
        line = lines[index]
        if line.strip() == f"END {word}":
            return nets, index + 1
        if line.startswith("    - "):
            name = line[6:].split(" ", 1)[0]
            if name in nets:
                raise DefError(f"{path}: net {name} is written twice in {word}")
            current = [line]
            nets[name] = current
        elif current is None:
            raise DefError(f"{path}: {word} line {index + 1} lies outside a net")
        else:
            current.append(line)
        index += 1
    raise DefError(f"{path}: {word} has no END")


def write_def(path, layout, sections):
    lines = []
    for word, line in layout:
        if word is None:
            lines.append(line)
            continue
        nets = sections[word]
        lines.append(f"{word} {len(nets)} ;")
        for statement in nets.values():
            lines.extend(statement)
        lines.append(f"END {word}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_changes(path):
    changes = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "change"]:
            raise DefError(f"{path} is no list of changed nets")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            changes[fields[0]] = fields[1]
    if not changes:
        raise DefError(f"{path} lists no net")
    return changes


def connections(lines):
    """The name, pins and properties of a net, up to its routing statements."""
    text = "\n".join(lines)
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    return text[:match.start()] if match else text


def is_clock(lines):
    return "+ USE CLOCK" in connections(lines)


def wiring(lines):
    """The routing statements of a net, from its first ROUTED or FIXED word on."""
    text = "\n".join(lines)
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    return text[match.start():] if match else ""


def wire_length(lines):
    """Length of a net's wire paths in DEF units, vias and patches left out."""
    total = 0
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", wiring(lines)):
        if " RECT " in statement:
            continue
        previous = None
        for x, y in WIRE_POINT.findall(statement):
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (int(x), int(y))
    return total


def splice(arguments):
    layout, sections = read_def(arguments.start)
    _, routed = read_def(arguments.routed)
    changes = read_changes(arguments.nets)
    wanted = {name for name, kind in changes.items() if kind != "removed"}
    missing = sorted(wanted - set(routed["NETS"]))
    if missing:
        raise DefError(f"the routed design lacks changed nets: {missing[:10]}")

    # Held nets are special in the routed design, so their ordinary statements
    # must hold connections alone.
    wired = sorted(name for name, lines in routed["NETS"].items() if name not in wanted and wiring(lines))
    if wired:
        raise DefError(f"the routed design has ordinary wires on held nets: {wired[:10]}")
    nets = {}
    for name, lines in sections["NETS"].items():
        kind = changes.get(name)
        if kind == "removed":
            continue
        nets[name] = routed["NETS"][name] if kind else lines
    for name, lines in routed["NETS"].items():
        if changes.get(name) == "new":
            nets[name] = lines
    sections["NETS"] = nets
    write_def(arguments.out, layout, sections)
    print(f"metal eco splice: {len(wanted)} nets routed anew, {len(changes) - len(wanted)} removed, "
          f"{len(nets) - len(wanted)} held as in {arguments.start}; written to {arguments.out}")


def compare(arguments):
    start_layout, start = read_def(arguments.start)
    final_layout, final = read_def(arguments.final)
    changes = read_changes(arguments.nets)
    report = []
    faults = []

    # The first line names the tool that wrote the file, so it is left out.
    outside_start = [line for word, line in start_layout[1:] if word is None]
    outside_final = [line for word, line in final_layout[1:] if word is None]
    if outside_start == outside_final:
        report.append(f"outside the nets: {len(outside_start)} lines, identical "
                      "(die, rows, tracks, vias, components, pins, blockages)")
    else:
        changed_lines = sum(1 for a, b in zip(outside_start, outside_final) if a != b)
        changed_lines += abs(len(outside_start) - len(outside_final))
        faults.append(f"{changed_lines} lines outside the nets differ")

    digest_start = hashlib.sha256()
    digest_final = hashlib.sha256()
    rows = []
    clocks = []
    for word in ("SPECIALNETS", "NETS"):
        before = start[word]
        after = final[word]
        identical = 0
        clock_nets = clock_identical = clock_lines = 0
        for name in sorted(set(before) | set(after)):
            old = before.get(name)
            new = after.get(name)
            if (old and is_clock(old)) or (new and is_clock(new)):
                clocks.append((name, len(old or []), len(new or []), wire_length(old) if old else 0,
                               wire_length(new) if new else 0, "identical" if old == new else "differs"))
            if old == new:
                identical += 1
                if is_clock(old):
                    clock_nets += 1
                    clock_identical += 1
                    clock_lines += len(old)
                continue
            kind = changes.get(name)
            if old is not None and is_clock(old) or new is not None and is_clock(new):
                clock_nets += 1
                clock_lines += len(old or new)
            if old is None:
                state = "new"
            elif new is None:
                state = "removed"
            elif connections(old) != connections(new):
                state = "pins and wiring" if wiring(old) != wiring(new) else "pins"
            else:
                state = "wiring"
            rows.append((word, name, state, kind or "held",
                         wire_length(old) if old else 0, wire_length(new) if new else 0,
                         "clock" if (old and is_clock(old)) or (new and is_clock(new)) else ""))
            if kind is None:
                faults.append(f"{word} {name}: {state} changed, but the change does not touch it")
        for name, lines in before.items():
            if name not in changes:
                digest_start.update("\n".join(lines).encode() + b"\n")
        for name, lines in after.items():
            if name not in changes:
                digest_final.update("\n".join(lines).encode() + b"\n")
        report.append(f"{word}: {len(before)} before, {len(after)} after, {identical} identical, "
                      f"{len(set(before) | set(after)) - identical} differ")
        report.append(f"{word} clock nets: {clock_nets}, {clock_identical} identical in full "
                      f"({clock_lines} lines of connections and wiring)")

    changed_names = {row[1] for row in rows}
    for name, kind in sorted(changes.items()):
        if name not in changed_names and kind != "wires":
            faults.append(f"NETS {name}: listed as {kind}, but the final layout has it as before")
    report.append(f"held nets in file order: SHA-256 {digest_start.hexdigest()[:16]} before, "
                  f"{digest_final.hexdigest()[:16]} after")
    if digest_start.digest() != digest_final.digest():
        faults.append("the held nets' statements differ in content or order")

    with open(arguments.clocks, "w") as handle:
        handle.write("net\tlines_before\tlines_after\twire_before_um\twire_after_um\twiring\n")
        for name, old_lines, new_lines, old, new, state in clocks:
            handle.write(f"{name}\t{old_lines}\t{new_lines}\t{old / 1000:.2f}\t{new / 1000:.2f}\t{state}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"Held nets of the metal-only change: {arguments.start} against {arguments.final}\n\n")
        for line in report:
            handle.write(line + "\n")
        handle.write(f"\nnets whose wiring changed: {len(rows)}\n")
        handle.write(f"{'section':12} {'net':48} {'what changed':16} {'change':8} "
                     f"{'wire before um':>14} {'wire after um':>14}\n")
        for word, name, state, kind, old, new, clock in rows:
            handle.write(f"{word:12} {name:48} {state:16} {kind:8} {old / 1000:14.2f} {new / 1000:14.2f}"
                         f"{'  clock net' if clock else ''}\n")
        handle.write("\n")
        for fault in faults:
            handle.write(f"FAIL {fault}\n")
        handle.write("held nets: FAIL\n" if faults else "held nets: PASS\n")
    for line in report:
        print(f"metal eco compare: {line}")
    print(f"metal eco compare: {len(rows)} nets changed their wiring, report in {arguments.report}")
    if faults:
        for fault in faults[:20]:
            print(f"metal eco compare: FAIL {fault}")
        sys.exit(1)
    print("metal eco compare: PASS, every other net keeps its wiring exactly")


def read_timing(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return {fields[0]: dict(zip(header, fields))
                for fields in (line.rstrip("\n").split("\t") for line in handle)}


def timing(arguments):
    before = read_timing(arguments.before)
    after = read_timing(arguments.after)

    def change(old, new):
        return f"{float(new) - float(old):+.1f}" if "-" not in (old, new) else "-"

    lines = [f"Worst slack through the changed pins, ps: {arguments.title}", ""]
    lines.append(f"{'pin':56} {'setup before':>12} {'after':>8} {'change':>8} "
                 f"{'hold before':>12} {'after':>8} {'change':>8}  setup path after")
    for pin in ["design"] + sorted((before.keys() | after.keys()) - {"design"}):
        old = before.get(pin, {})
        new = after.get(pin, {})
        # tied spare inputs lie on no path before or after
        if all(table.get(key, "-") == "-" for table in (old, new) for key in ("setup_ps", "hold_ps")):
            continue
        setup = (old.get("setup_ps", "-"), new.get("setup_ps", "-"))
        hold = (old.get("hold_ps", "-"), new.get("hold_ps", "-"))
        path = f"{new.get('setup_from', '-')} to {new.get('setup_to', '-')}" if pin != "design" else ""
        lines.append(f"{pin:56} {setup[0]:>12} {setup[1]:>8} {change(*setup):>8} "
                     f"{hold[0]:>12} {hold[1]:>8} {change(*hold):>8}  {path}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"metal eco timing: {arguments.title}: design setup {setup_of(before)} to {setup_of(after)} ps, "
          f"table in {arguments.report}")


def setup_of(table):
    return table.get("design", {}).get("setup_ps", "-")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice", help="put the changed nets' new wiring into the start DEF")
    splicing.add_argument("--start", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--nets", required=True)
    splicing.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="compare every net of two DEFs")
    comparing.add_argument("--start", required=True)
    comparing.add_argument("--final", required=True)
    comparing.add_argument("--nets", required=True)
    comparing.add_argument("--report", required=True)
    comparing.add_argument("--clocks", required=True, help="table of every clock net")
    timed = commands.add_parser("timing", help="table of the slack through the changed pins")
    timed.add_argument("--before", required=True)
    timed.add_argument("--after", required=True)
    timed.add_argument("--title", required=True)
    timed.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"splice": splice, "compare": compare, "timing": timing}[arguments.command](arguments)
    except DefError as error:
        print(f"metal eco: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
