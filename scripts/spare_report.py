#!/usr/bin/env python3
"""Spare cells of a Carpinus-NMS layout."""

import argparse
import math
import re
import sys
import time
from pathlib import Path

import numpy as np

from check_floorplan import FLOP, MACRO_HALO, DefError, box_of, overlaps, read_def, read_macros, section, section_items
from gated_share import CLOCK_BUFFER, GATE
from scan_flush import ScanFlushError, read_chains, traced_chain
from timing_triage import checkout_commit, layout_digest, paragraph, shown_path, table, unit_of

# one cluster: type, master, count, tie on its inputs
FLAVOUR = "_ASAP7_75t_L"
MIX = [
    ("inv", "INVx1", 2, "low"),
    ("nand2", "NAND2x1", 2, "high"),
    ("nor2", "NOR2x1", 2, "low"),
    ("aoi22", "AOI22x1", 1, "high"),
    ("oai22", "OAI22x1", 1, "low"),
    ("xor2", "XOR2x1", 1, "low"),
    ("buf", "BUFx2", 1, "low"),
    ("delay", "HB1xp67", 1, "low"),
    ("flop", "SDFHx1", 2, None),
    ("tiehi", "TIEHIx1", 1, None),
    ("tielo", "TIELOx1", 1, None),
]
TYPES = [kind for kind, _, _, _ in MIX]
TIES = {"tiehi": ("H", "high"), "tielo": ("L", "low")}
SPARE = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")
INVERTER = re.compile(r"^(CK)?INV")

# nearest-spare limits in um
CONTROL_UNITS = ("u_ingest", "u_control", "u_merge", "u_assign", "u_track_update", "u_egress")
CONTROL_LIMIT = 10.0
OTHER_LIMIT = 25.0
PERCENTILE = 95

MEASURE = (f"A distance is the Euclidean distance in um between the cell centres of a register and of the "
           f"nearest placed spare of one type. Each cell of the table gives the largest distance over the "
           f"unit's registers and the {PERCENTILE}th percentile by nearest rank. Registers are the design's "
           f"flops without the spares, and the feature-bus stages and the reset synchronizer count as units "
           f"of their own. The limit is {CONTROL_LIMIT:.0f} um for {', '.join(CONTROL_UNITS)} and "
           f"{OTHER_LIMIT:.0f} um for every other unit, and it applies to the largest distance.")


def log(text):
    print(f"spare report: {text}", flush=True)


def read_nets(text):
    """Connections of every net, with a port's net named after its port."""
    nets = {}
    for item in section_items(text, "NETS"):
        head = item.partition("+")[0]
        words = head.split()
        groups = words[2:]
        if len(groups) % 4 or any(groups[i] != "(" or groups[i + 3] != ")" for i in range(0, len(groups), 4)):
            raise DefError(f"unparsed connections of net {words[1]}: {head[:80]}")
        pins = [(groups[i + 1].replace("\\", ""), groups[i + 2]) for i in range(0, len(groups), 4)]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        name = ports[0] if len(ports) == 1 else words[1].replace("\\", "")
        nets[name] = {"pins": [(inst, pin) for inst, pin in pins if inst != "PIN"], "ports": ports}
    return nets


def read_blockages(text, units):
    """Placement blockages as (kind, box); routing blockages do not hold cells out."""
    if not re.search(r"^BLOCKAGES\s", text, re.M):
        return []
    blockages = []
    for words in section(text, "BLOCKAGES"):
        if words[1] == "LAYER":
            continue
        kind = "hard"
        index = 2
        while words[1] == "PLACEMENT" and index < len(words):
            if words[index:index + 2] == ["+", "SOFT"]:
                kind, index = "soft", index + 2
            elif words[index:index + 2] == ["+", "PARTIAL"]:
                kind, index = f"partial {words[index + 2]}%", index + 3
            elif words[index:index + 2] == ["+", "PUSHDOWN"]:
                index += 2
            elif words[index:index + 2] == ["+", "COMPONENT"]:
                index += 3
            elif words[index] == "RECT" and len(words) >= index + 9:
                values = [float(words[index + offset]) / units for offset in (2, 3, 6, 7)]
                blockages.append((kind, (min(values[0], values[2]), min(values[1], values[3]),
                                         max(values[0], values[2]), max(values[1], values[3]))))
                index += 9
            else:
                break
        if words[1] != "PLACEMENT" or index < len(words):
            raise DefError(f"unparsed blockage: {' '.join(words)[:80]}")
    return blockages


class Layout:
    def __init__(self, def_path, lef_dir):
        self.macros = read_macros(lef_dir)
        sizes = {name: macro["size"] for name, macro in self.macros.items() if macro["size"]}
        _, _, components, _ = read_def(def_path)
        text = Path(def_path).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.nets = read_nets(text)
        self.blockages = read_blockages(text, units)

        unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
        if unknown:
            raise DefError(f"no LEF size for {', '.join(unknown[:4])}")
        self.components = {c["name"]: c for c in components}
        self.masters = {c["name"]: c["master"] for c in components}
        self.boxes = {c["name"]: box_of(c, sizes) for c in components if c["placed"]}
        self.connections = {}
        self.drivers = {}
        for net, info in self.nets.items():
            for inst, pin in info["pins"]:
                if inst not in self.masters:
                    raise DefError(f"net {net} reaches {inst}, which is not a component")
                self.connections.setdefault(inst, {})[pin] = net
                if self.macros[self.masters[inst]]["pins"].get(pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def centre(self, name):
        box = self.boxes[name]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def pins_of(self, name, direction):
        return [pin for pin, way in self.macros[self.masters[name]]["pins"].items() if way == direction]

    def source(self, net):
        """Follow a net back through buffers and inverters to a port or to the first other cell."""
        inversions = 0
        for _ in range(64):
            if net not in self.nets:
                return None, "no net", inversions
            if self.nets[net]["ports"]:
                return "port", self.nets[net]["ports"][0], inversions
            if net not in self.drivers:
                return None, f"undriven net {net}", inversions
            inst, _ = self.drivers[net]
            if not CLOCK_BUFFER.match(self.masters[inst]):
                return "cell", inst, inversions
            inversions += bool(INVERTER.match(self.masters[inst]))
            net = self.connections[inst].get("A")
        return None, f"a loop at {net}", inversions


def check_cluster(layout, tag, spares, fault):
    """Masters, placement and every connection of one cluster but its scan links."""
    allowed = {"high": set(), "low": set()}
    for kind, master, count, tie in MIX:
        inputs = [pin for pin, way in layout.macros[master + FLAVOUR]["pins"].items() if way == "INPUT"]
        for n in range(count):
            name = f"spare_{tag}_{kind}_{n}"
            if tie:
                allowed[tie].update((name, pin) for pin in inputs)
            elif kind == "flop":
                allowed["low"].add((name, "D"))

    for kind, master, count, tie in MIX:
        for n in range(count):
            name = f"spare_{tag}_{kind}_{n}"
            if name not in spares:
                fault(f"{name} is missing")
                continue
            actual = layout.masters[name]
            if actual != master + FLAVOUR:
                fault(f"{name} is {actual}, the mix has {master + FLAVOUR} (resized or replaced)")
            status = layout.components[name]["status"]
            if status is None:
                fault(f"{name} is unplaced")
            elif status != "FIXED":
                fault(f"{name} is {status}, not FIXED")
            pins = layout.connections.get(name, {})

            if tie:
                for pin in layout.pins_of(name, "INPUT"):
                    if pins.get(pin) != f"spare_{tag}_{tie}":
                        fault(f"{name}/{pin} is on {pins.get(pin) or 'no net'}, not spare_{tag}_{tie}")
                for pin in layout.pins_of(name, "OUTPUT"):
                    net = pins.get(pin)
                    others = [f"{inst}/{other}" for inst, other in layout.nets.get(net, {"pins": []})["pins"]
                              if inst != name] + layout.nets.get(net, {"ports": []})["ports"]
                    if others:
                        fault(f"{name}/{pin} drives {net}, which reaches {counted(others, 'other pin')}, {others[0]} first")
            elif kind in TIES:
                pin, level = TIES[kind]
                net = f"spare_{tag}_{level}"
                if pins.get(pin) != net:
                    fault(f"{name}/{pin} is on {pins.get(pin) or 'no net'}, not {net}")
                elif layout.nets[net]["ports"]:
                    fault(f"{net} reaches the port {layout.nets[net]['ports'][0]}")
                else:
                    for other in layout.nets[net]["pins"]:
                        if other != (name, pin) and other not in allowed[level]:
                            fault(f"{net} reaches {other[0]}/{other[1]}, outside its cluster's spare inputs")
            else:
                if pins.get("D") != f"spare_{tag}_low":
                    fault(f"{name}/D is on {pins.get('D') or 'no net'}, not spare_{tag}_low")
                kind_found, found, inversions = layout.source(pins.get("CLK"))
                if kind_found == "cell" and GATE.match(layout.masters[found]):
                    fault(f"{name}/CLK is behind the clock gate {found}")
                elif (kind_found, found, inversions % 2) != ("port", "core_clk", 0):
                    fault(f"{name}/CLK is not on the core_clk tree, from {found} through {inversions} inverters")
                kind_found, found, inversions = layout.source(pins.get("SE"))
                if (kind_found, found, inversions % 2) != ("port", "scan_en", 0):
                    fault(f"{name}/SE is not on the scan_en network, from {found} through {inversions} inverters")


def check_links(layout, flops, chains_path, fault):
    """Hold each spare flop's SI and QN to its neighbours in the chain file; return its places."""
    chains, _ = read_chains(chains_path)
    places = {name: (chain, position) for chain, members in chains.items()
              for position, (name, _) in enumerate(members)}
    traced = {}
    for name in flops:
        if name not in places:
            fault(f"{name} is not in the chain file")
            continue
        chain, position = places[name]
        if chain not in traced:
            traced[chain] = traced_chain(chain, layout.masters, layout.connections, layout.drivers)
        members = [member for member, _ in chains[chain]]
        before = members[position - 1] if position else f"scan_in[{chain}]"
        after = members[position + 1] if position + 1 < len(members) else f"scan_out[{chain}]"
        found, _, error = traced[chain]
        walk = ([f"scan_in[{chain}]"] if error is None else []) + found + [f"scan_out[{chain}]"]
        if name not in walk:
            fault(f"{name} is not on chain {chain} as traced back from scan_out[{chain}] ({error or 'other order'})")
            continue
        index = walk.index(name)
        if index == 0 or walk[index - 1] != before:
            fault(f"{name}/SI is not linked from {before} (chain {chain} position {position})")
        if walk[index + 1] != after:
            fault(f"{name}/QN is not linked to {after} (chain {chain} position {position})")
    return places


def nearest(points, targets):
    """Distance from each point to the nearest target."""
    best = np.full(len(points), np.inf)
    for start in range(0, len(targets), 256):
        block = targets[start:start + 256]
        squared = ((points[:, None, :] - block[None, :, :]) ** 2).sum(axis=2)
        best = np.minimum(best, squared.min(axis=1))
    return np.sqrt(best)


def counted(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 'es' if noun.endswith('s') else 's'}"


def percentile(values):
    ordered = np.sort(values)
    return ordered[max(0, math.ceil(PERCENTILE / 100 * len(ordered)) - 1)]


def find_spares(layout, fault):
    """Spares by name, as (cluster, type), and the cluster numbers."""
    spares = {}
    for name in layout.components:
        match = SPARE.match(name)
        if match and match.group(2) in TYPES:
            spares[name] = (match.group(1), match.group(2))
        elif name.startswith("spare_"):
            fault(f"{name} is not named as a spare of the mix")
    if not spares:
        raise DefError("no spare cells in the layout")
    tags = sorted({tag for tag, _ in spares.values()})
    for tag in [f"{number:03d}" for number in range(int(tags[-1]) + 1) if f"{number:03d}" not in tags]:
        fault(f"cluster {tag} is missing, between clusters 000 and {tags[-1]}")
    for name, (tag, kind) in spares.items():
        count = next(count for other, _, count, _ in MIX if other == kind)
        if int(name.rsplit("_", 1)[1]) >= count:
            fault(f"{name} is more than the mix's {count} {kind}")
    return spares, tags


def check_geometry(layout, spares, fault):
    """Keep every placed spare out of the macro halos and the placement blockages."""
    halos = []
    for name, component in layout.components.items():
        if layout.macros[component["master"]]["class"] == "BLOCK" and name in layout.boxes:
            box = layout.boxes[name]
            margin = [max(MACRO_HALO, value) for value in (component["halo"] or [0.0] * 4)]
            halos.append((name, (box[0] - margin[0], box[1] - margin[1], box[2] + margin[2], box[3] + margin[3])))
    for name in sorted(spares):
        box = layout.boxes.get(name)
        for macro, halo in halos if box else []:
            if overlaps(box, halo):
                fault(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) lies in the halo of {macro}")
        for kind, blockage in layout.blockages if box else []:
            if overlaps(box, blockage):
                fault(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) lies in a {kind} placement blockage "
                      f"({blockage[0]:.3f} {blockage[1]:.3f}) ({blockage[2]:.3f} {blockage[3]:.3f})")
    return len(halos)


def cluster_places(layout, spares, tags, registers, units, points):
    """Centre of each cluster and the unit of the register nearest to it."""
    rows = []
    for tag in tags:
        boxes = [layout.boxes[name] for name, (other, _) in spares.items() if other == tag and name in layout.boxes]
        if not boxes:
            rows.append([tag, "--", "--", "unplaced"])
            continue
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        distances = np.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1])
        index = int(distances.argmin())
        rows.append([tag, f"{centre[0]:.2f}", f"{centre[1]:.2f}", f"{units[index]} ({distances[index]:.1f})"])
    return rows


def measure(layout, spares, registers, units, points, fault):
    """Largest and percentile distance of each unit's registers to each type, and the units over their limit."""
    targets = {}
    for kind in TYPES:
        targets[kind] = np.array([layout.centre(name) for name, (_, other) in spares.items()
                                  if other == kind and name in layout.boxes])
        if not len(targets[kind]):
            fault(f"no placed spare of type {kind}, so its distances cannot be measured")
    order = {}
    for name, unit in zip(registers, units):
        order.setdefault(unit, unit_of(f"{name}/CLK")[1] or (99, 0))
    rows = []
    misses = []
    for unit in sorted(order, key=order.get):
        members = [index for index, other in enumerate(units) if other == unit]
        limit = CONTROL_LIMIT if unit in CONTROL_UNITS else OTHER_LIMIT
        row = [unit, len(members), f"{limit:.0f}"]
        over = []
        beyond = np.zeros(len(members), dtype=bool)
        worst = (0.0, None, None)
        for kind in TYPES:
            if not len(targets[kind]):
                row.append("--")
                continue
            distances = nearest(points[members], targets[kind])
            row.append(f"{distances.max():.1f} / {percentile(distances):.1f}")
            if distances.max() > limit:
                over.append(f"{kind} {distances.max():.1f}")
                beyond |= distances > limit
                worst = max(worst, (distances.max(), registers[members[int(distances.argmax())]], kind))
        rows.append(row)
        if over:
            misses.append(f"{unit}: over the {limit:.0f} um limit for {', '.join(over)} um, "
                          f"{int(beyond.sum())} of {len(members)} registers beyond it, "
                          f"worst {worst[1]} at {worst[0]:.1f} um from a spare {worst[2]}")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the layout")
    parser.add_argument("--platform", required=True, help="kit folder, with the LEFs in lef/")
    parser.add_argument("--chains", required=True, help="scan chain file of the layout")
    parser.add_argument("--rst", help="reStructuredText report to write")
    parser.add_argument("--distance-limits", choices=("fail", "report"), default="fail",
                        help="whether a distance over its limit fails the report")
    args = parser.parse_args()
    start = time.time()
    faults = []

    def fault(text):
        faults.append(text)
        log(f"FAULT {text}")

    # read the layout and find the spares
    log(f"reading {args.def_file} and the LEFs of {args.platform}")
    layout = Layout(args.def_file, Path(args.platform) / "lef")
    log(f"{len(layout.components)} components, {len(layout.nets)} nets, {len(layout.blockages)} placement "
        f"blockages, in {time.time() - start:.0f} s")
    spares, tags = find_spares(layout, fault)
    log(f"{len(spares)} spares in {len(tags)} clusters")

    # check the cells and their connections, the scan links and the places
    for tag in tags:
        check_cluster(layout, tag, spares, fault)
    log(f"checked masters, placement and connections of {len(tags)} clusters, {counted(faults, 'fault')} so far")
    flops = sorted(name for name, (_, kind) in spares.items() if kind == "flop")
    places = check_links(layout, flops, args.chains, fault)
    log(f"checked the scan links of {len(flops)} spare flops against {args.chains}")
    halos = check_geometry(layout, spares, fault)
    log(f"checked {len(spares)} spares against {halos} macro halos and {len(layout.blockages)} blockages")

    # count the spares of each type against the mix
    count_rows = []
    for kind, master, count, _ in MIX:
        found = [name for name, (_, other) in spares.items() if other == kind]
        right = sum(layout.masters[name] == master + FLAVOUR for name in found)
        count_rows.append([kind, master + FLAVOUR, count, len(tags) * count, len(found), right])
        log(f"{kind}: {len(found)} found, {len(tags) * count} expected, {right} of the mix's master")

    # measure the registers to the spares
    registers = sorted(name for name, master in layout.masters.items() if FLOP.match(master) and name not in spares)
    for name in registers:
        if name not in layout.boxes:
            fault(f"register {name} is unplaced, so its distances cannot be measured")
    registers = [name for name in registers if name in layout.boxes]
    if not registers:
        raise DefError("no placed registers in the layout")
    units = [unit_of(f"{name}/CLK")[0] or "other" for name in registers]
    points = np.array([layout.centre(name) for name in registers])
    log(f"measuring {len(registers)} registers to the nearest spare of each type")
    cluster_rows = cluster_places(layout, spares, tags, registers, units, points)
    distance_rows, misses = measure(layout, spares, registers, units, points, fault)
    log(f"measured {len(distance_rows)} units in {time.time() - start:.0f} s")

    # list the spare flops with their chain places
    flop_rows = []
    for name in flops:
        chain, position = places.get(name, ("--", "--"))
        x, y = (f"{value:.2f}" for value in layout.centre(name)) if name in layout.boxes else ("--", "--")
        flop_rows.append([name, x, y, chain, position])

    # print the tables, the faults and the misses
    sections = [
        ("Counts", f"{len(tags)} clusters of {sum(count for _, _, count, _ in MIX)} cells.",
         table(["Type", "Master", "Per cluster", "Expected", "Found", "Of the master"], count_rows)),
        ("Clusters", "Centre of each cluster's cells in um, and the unit of the register nearest to it "
         "with its distance.", table(["Cluster", "X", "Y", "Nearest unit (um)"], cluster_rows)),
        ("Distances", MEASURE,
         table(["Unit", "Registers", "Limit"] + TYPES, distance_rows)),
        ("Spare flops", f"Centre in um, and place in the chain file {args.chains}.",
         table(["Flop", "X", "Y", "Chain", "Position"], flop_rows)),
    ]
    verdict = "FAIL" if faults or (misses and args.distance_limits == "fail") else "PASS"
    for title, text, lines in sections:
        print("\n" + "\n".join(paragraph(f"{title}. {text}") + lines))
    print(f"\nFaults: {len(faults)}")
    print("\n".join(f"  {text}" for text in faults))
    print(f"Distance misses: {len(misses)} (--distance-limits {args.distance_limits})")
    print("\n".join(f"  {text}" for text in misses))

    # write the same as reStructuredText
    if args.rst:
        text = [f"Spare cells of ``{shown_path(args.def_file, 'build')}`` (SHA-256 {layout_digest(args.def_file)}...) "
                f"from the checkout at ``{checkout_commit()}``: {verdict}, {counted(faults, 'fault')}, "
                f"{counted(misses, 'distance miss')} with the limits set to {args.distance_limits}.", ""]
        for title, words, lines in sections:
            text += [title, "-" * len(title), ""] + paragraph(words) + lines + [""]
        for title, items in (("Faults", faults), ("Distance misses", misses)):
            text += [title, "-" * len(title), ""]
            text += ["::", ""] + [f"    {item}" for item in items] + [""] if items else ["None.", ""]
        Path(args.rst).write_text("\n".join(text))
        log(f"wrote {args.rst}")

    reported = " (reported only)" if misses and args.distance_limits == "report" else ""
    log(f"{verdict}, {counted(faults, 'fault')}, {counted(misses, 'distance miss')}{reported}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, DefError, ScanFlushError) as error:
        log(f"FAIL, cannot run: {error}")
        sys.exit(1)
