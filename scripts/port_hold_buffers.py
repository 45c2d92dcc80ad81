#!/usr/bin/env python3
"""Buffers between input ports and the first cell that is not a buffer."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

BUFFER = re.compile(r"^(BUF|HB)")
INPUT_PINS = {"A"}
OUTPUT_PINS = {"Y"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--ports", required=True, help="regular expression for the input ports")
    parser.add_argument("--count", type=int, required=True, help="ports that the expression must match")
    args = parser.parse_args()
    ports = re.compile(args.ports)

    print(f"port hold buffers: reading {args.netlist}")
    try:
        top, inputs, instances, assigns = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"port hold buffers: FAIL, cannot read the netlist: {error}")
        return 2

    # map every net to the cells that it drives
    loads = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS and pin not in {"Q", "QN", "H", "L", "GCLK"}:
                for net in nets:
                    if net is not None:
                        loads.setdefault(net, []).append((cell, name, pins, pin))
    alias = {}
    for left, right in assigns:
        for target, source in zip(left, right):
            if target is not None and source is not None:
                alias.setdefault(source, []).append(target)

    # Walk forward from each port through buffers. Hold repair and port buffering
    # put their buffers on these wires, and the first other cell ends the walk.
    matched = sorted(net for net in inputs if ports.match(net))
    buffers = Counter()
    for port in matched:
        pending = [port]
        while pending:
            net = pending.pop()
            pending.extend(alias.get(net, []))
            for cell, name, pins, pin in loads.get(net, []):
                if not BUFFER.match(cell) or pin not in INPUT_PINS:
                    continue
                kind = "port buffers" if name.startswith("input") else "other buffers"
                buffers[kind, cell] += 1
                pending.extend(net for net in pins.get("Y", []) if net is not None)

    if len(matched) != args.count:
        print(f"port hold buffers: FAIL, {len(matched)} input ports match {args.ports}, not {args.count}")
        return 1
    for (kind, cell), count in sorted(buffers.items()):
        print(f"  {kind:14s} {cell:28s} {count:6d}")
    port_buffers = sum(count for (kind, cell), count in buffers.items() if kind == "port buffers")
    others = sum(buffers.values()) - port_buffers
    print(f"port hold buffers: {others} buffers on the {len(matched)} inputs beside {port_buffers} port buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
