#!/usr/bin/env python3
"""Gated flop share of a netlist."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

LIMIT = 0.90
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FABRIC = re.compile(r"^u_fbus_(north|south)\.")
SYNCHRONIZER = re.compile(r"^u_reset_sync\.u_(first|second)$")
FABRIC_FLOPS = 2 * 544
SYNCHRONIZER_FLOPS = 2


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 and parts[0].startswith("g_") else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    print(f"gated_share: reading {args.netlist}")
    try:
        top, inputs, instances, assigns = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"gated_share: FAIL, cannot read the netlist: {error}")
        return 2

    # map every net to its driver
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        drivers[net] = (cell, name, pins)
    aliases = {}
    for left, right in assigns:
        for target, source in zip(left, right):
            aliases[target] = source

    def clock_source(net):
        """Follow a clock net back through buffers to a gate, a port or another cell."""
        for _ in range(64):
            net = aliases.get(net, net)
            if net is None:
                return "constant", None
            if net in inputs:
                return "port", net
            if net not in drivers:
                return "undriven", net
            cell, name, pins = drivers[net]
            if GATE.match(cell):
                return "gate", name
            if CLOCK_BUFFER.match(cell) and "A" in pins and len(pins["A"]) == 1:
                net = pins["A"][0]
                continue
            return "cell", f"{name} ({cell})"
        return "loop", net

    # sort the flops
    flops = [(cell, name, pins) for cell, name, pins in instances if FLOP.match(cell)]
    fabric = [name for cell, name, pins in flops if FABRIC.match(name)]
    synchronizer = [name for cell, name, pins in flops if SYNCHRONIZER.match(name)]
    counted = [(cell, name, pins) for cell, name, pins in flops
               if not FABRIC.match(name) and not SYNCHRONIZER.match(name)]
    gates = sum(1 for cell, name, pins in instances if GATE.match(cell))
    print(f"module {top}: {len(instances)} instances, {len(flops)} flops, {gates} clock gates")
    print(f"left out: {len(fabric)} fabric stage flops (expected {FABRIC_FLOPS}), "
          f"{len(synchronizer)} synchronizer flops (expected {SYNCHRONIZER_FLOPS})")

    # trace each counted flop's clock
    sources = Counter()
    ungated_units = Counter()
    unexpected = []
    for cell, name, pins in counted:
        nets = pins.get("CLK", [])
        if len(nets) != 1:
            print(f"gated_share: FAIL, flop {name} ({cell}) has no single clock pin")
            return 2
        kind, source = clock_source(nets[0])
        sources[kind] += 1
        if kind != "gate":
            ungated_units[unit_of(name)] += 1
        if kind not in ("gate", "port"):
            unexpected.append(f"{name} from {kind} {source}")

    gated = sources["gate"]
    share = gated / len(counted) if counted else 0.0
    print(f"clock sources: {dict(sources)}")
    for note in unexpected[:5]:
        print(f"  clock from neither a gate nor the clock port: {note}")
    if ungated_units:
        print("ungated flops by unit:")
        for unit, count in ungated_units.most_common(12):
            print(f"  {unit:32s} {count:6d}")
    print(f"gated share {share:.2%} ({gated} of {len(counted)} flops), limit at least {args.limit:.0%}")

    if unexpected:
        print(f"gated_share: FAIL, {len(unexpected)} flops with a clock that cannot be traced")
        return 1
    if len(fabric) != FABRIC_FLOPS or len(synchronizer) != SYNCHRONIZER_FLOPS:
        print("gated_share: FAIL, the left-out flops are not the fabric stages and the synchronizer")
        return 1
    if not counted or share < args.limit:
        print("gated_share: FAIL")
        return 1
    print("gated_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
