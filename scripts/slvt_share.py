#!/usr/bin/env python3
"""SLVT share of a netlist."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

LIMIT = 0.25
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    print(f"slvt_share: reading {args.netlist}")
    try:
        top, inputs, instances, assigns = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"slvt_share: FAIL, cannot read the netlist: {error}")
        return 2

    # count standard cells by flavour
    flavours = Counter()
    left_out = Counter()
    unknown = Counter()
    for cell, name, pins in instances:
        if MACRO.match(cell):
            left_out["macro"] += 1
        elif PHYSICAL.match(cell):
            left_out["tap or fill"] += 1
        elif match := KIT_CELL.match(cell):
            flavours[match.group(2)] += 1
        else:
            unknown[cell] += 1
    cells = sum(flavours.values())
    print(f"module {top}: {len(instances)} instances, left out {dict(left_out)}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        count = flavours[flavour]
        print(f"  {label:5s} {count:7d}  {count / cells if cells else 0.0:7.2%}")

    if unknown:
        print(f"slvt_share: FAIL, cells outside the kit: {dict(unknown.most_common(5))}")
        return 2
    share = flavours["SL"] / cells if cells else 1.0
    print(f"SLVT share {share:.2%} ({flavours['SL']} of {cells} standard cells), "
          f"limit at most {args.limit:.0%}")
    if not cells or share > args.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
