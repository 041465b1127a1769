#!/usr/bin/env python3
# ============================================================================
# trunk_layers.py : routed length of the clock trunk nets per layer
# ============================================================================

import argparse
import re
import sys


def read_nets(path, rule):
    """Return {net: {layer: [rule_length, taper_length]}} in DEF units."""
    nets = {}
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"\s*NETS \d+", line):
                in_nets = True
                continue
            if not in_nets:
                continue
            if re.match(r"\s*END NETS", line):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                if f"NONDEFAULTRULE {rule}" in text:
                    name = text.split()[1]
                    nets[name] = wire_lengths(text)
    if units is None:
        sys.exit("FAIL no UNITS line in the DEF")
    return nets, units


def wire_lengths(text):
    lengths = {}
    routed = text.split("+ ROUTED", 1)
    if len(routed) < 2:
        return lengths
    for segment in re.split(r"\bNEW\b", routed[1]):
        match = re.match(r"\s*(\w+)\s+(TAPER\s+)?(.*)", segment)
        if not match:
            continue
        layer, taper, rest = match.groups()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
        if len(points) < 2 or "RECT" in rest:
            continue
        length = 0
        x0, y0 = int(points[0][0]), int(points[0][1])
        for xs, ys in points[1:]:
            x1 = x0 if xs == "*" else int(xs)
            y1 = y0 if ys == "*" else int(ys)
            length += abs(x1 - x0) + abs(y1 - y0)
            x0, y0 = x1, y1
        entry = lengths.setdefault(layer, [0, 0])
        entry[1 if taper else 0] += length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk")
    args = parser.parse_args()

    nets, units = read_nets(args.def_file, args.rule)
    if not nets:
        print(f"FAIL no net with the rule {args.rule} in {args.def_file}")
        return 1

    print(f"{'net':24s} {'layer':5s} {'rule um':>9s} {'taper um':>9s}")
    totals = {}
    for name in sorted(nets):
        for layer in sorted(nets[name]):
            rule_length, taper_length = (value / units for value in nets[name][layer])
            total = totals.setdefault(layer, [0.0, 0.0])
            total[0] += rule_length
            total[1] += taper_length
            print(f"{name:24s} {layer:5s} {rule_length:9.1f} {taper_length:9.1f}")
    for layer in sorted(totals):
        print(f"{'all trunk nets':24s} {layer:5s} {totals[layer][0]:9.1f} {totals[layer][1]:9.1f}")
    if not totals:
        print("FAIL the trunk nets have no routed wires")
        return 1
    print(f"PASS {len(nets)} trunk nets read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
