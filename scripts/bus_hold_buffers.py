#!/usr/bin/env python3
"""Buffers between the feature bus inputs and the first bus stage."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

BUS_INPUT = re.compile(r"^fbus_in_(data|side)\[\d+\]$")
FIRST_STAGE = re.compile(r"^u_fbus_north\.")
BUFFER = re.compile(r"^(BUF|HB|INV)")
OUTPUT_PINS = {"Y", "Q", "QN"}
BUS_BITS = 544


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"bus hold buffers: reading {args.netlist}")
    try:
        top, inputs, instances, assigns = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"bus hold buffers: FAIL, cannot read the netlist: {error}")
        return 2

    # map every net to its driver
    driver = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        driver[net] = (cell, name, pins)
    alias = {}
    for left, right in assigns:
        for target, source in zip(left, right):
            if target is not None and source is not None:
                alias[target] = source

    # Walk back from each first-stage flop's D pin through buffers to its port.
    # Hold repair puts its buffers on these wires, because stage 1's clock
    # arrives later than the mean arrival that the input budgets reference.
    buffers = Counter()
    reached = 0
    for cell, name, pins in instances:
        if not FIRST_STAGE.match(name) or not cell.startswith(("DFF", "SDF")):
            continue
        net = pins.get("D", [None])[0]
        chain = []
        while net is not None:
            net = alias.get(net, net)
            if BUS_INPUT.match(net):
                reached += 1
                for buffer_cell, buffer_name in chain:
                    kind = "port buffers" if buffer_name.startswith("input") else "other buffers"
                    buffers[kind, buffer_cell] += 1
                break
            source = driver.get(net)
            if source is None or not BUFFER.match(source[0]):
                break
            chain.append((source[0], source[1]))
            net = source[2].get("A", [None])[0]

    if reached != BUS_BITS:
        print(f"bus hold buffers: FAIL, {reached} of {BUS_BITS} first-stage flops trace back to a bus input")
        return 1
    for (kind, cell), count in sorted(buffers.items()):
        print(f"  {kind:14s} {cell:28s} {count:6d}")
    ports = sum(count for (kind, cell), count in buffers.items() if kind == "port buffers")
    others = sum(buffers.values()) - ports
    print(f"bus hold buffers: {others} buffers on the {BUS_BITS} bus inputs beside {ports} port buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
