#!/usr/bin/env python3
# ============================================================================
# cell_share.py : cell count and threshold flavour shares of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_cells(path):
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL)|fakeram\w+|fakeregfile\w+)\s+\S+\s*\(")
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and not found.group(1).startswith(PHYSICAL):
                counts[FLAVOURS.get(found.group(2), "macro")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True)
    args = parser.parse_args()

    counts = count_cells(args.netlist)
    cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    if cells == 0:
        print(f"FAIL no standard cells found in {args.netlist}")
        return 1

    print(f"standard cells  {cells}")
    print(f"macros          {counts['macro']}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<15} {counts[flavour]:>6}  {100.0 * counts[flavour] / cells:5.1f} %")

    share = counts["SLVT"] / cells
    if share > args.max_slvt:
        print(f"FAIL SLVT share {100 * share:.1f} % is above {100 * args.max_slvt:.0f} %")
        return 1
    print(f"PASS SLVT share {100 * share:.1f} % (at most {100 * args.max_slvt:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
