#!/usr/bin/env python3
# ============================================================================
# power_table.py : workload power by unit, class and kind
# ============================================================================

import argparse
import csv
import json
import os
import sys
import tomllib
from collections import Counter, defaultdict

import power_cells
from power_cells import CLOCK_TREE, FLAVOURS, KINDS, KIND_TITLES, UNITS

CLASSES = ("internal", "switching", "leakage")
GROUPS = ("sequential", "combinational", "clock", "macro")
NOT_ATTRIBUTED = "not attributed"
PHYSICAL = "physical cells"
ROWS = [unit for unit, _ in UNITS] + [CLOCK_TREE, NOT_ATTRIBUTED, PHYSICAL]

# Sums are compared in mW, as the sign-off rounds its figures to 1 uW.
TOLERANCE_MW = 0.0005


def read_instances(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = (row["cell"],
                                     {name: float(row[f"{name}_w"]) * 1e3 for name in CLASSES + ("total",)})
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


# ----------------------------------------------------------------------------
# Attribution of unnamed cells
# ----------------------------------------------------------------------------

def attribute(ports, instances, cells):
    """Unit of every instance, and how it was found.

    Named cells take the unit of their name. An unnamed cell takes the unit
    of the named cells that it drives, through other unnamed cells; where
    those lie in several units or in none, it takes the unit of the named
    cells that drive it, the same way. A clock gate met on the way forward
    stands for the registers that it clocks. What stays undecided is not
    attributed.
    """
    driver, loads = power_cells.connectivity(instances, cells)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if driver.get(net) == name:
                outputs[name].append(net)
            else:
                inputs[name].append(net)

    units = {name: power_cells.named_unit(name, cell) for name, (cell, _) in instances.items()}

    # Units clocked by each clock-tree cell
    gated = {}

    def clocked(name):
        if name not in gated:
            gated[name] = set()
            for load in forward(name):
                if units[load] == CLOCK_TREE:
                    gated[name] |= clocked(load)
                elif units[load] is not None:
                    gated[name].add(units[load])
        return gated[name]

    def reach(start, step, through_gates):
        # Units of the first named cells reached from start, memoized on
        # every unnamed cell on the way; a loop of unnamed cells ends the walk.
        stack = [(start, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if done:
                active.discard(name)
                merged = set()
                for neighbour in step(name):
                    unit = units[neighbour]
                    if unit == CLOCK_TREE:
                        if through_gates:
                            merged |= clocked(neighbour)
                        continue
                    if unit is not None:
                        merged.add(unit)
                    elif neighbour in memo:
                        merged |= memo[neighbour]
                memo[name] = frozenset(merged)
                continue
            if name in memo or name in active:
                continue
            active.add(name)
            stack.append((name, True))
            for neighbour in step(name):
                if units[neighbour] is None and neighbour not in memo and neighbour not in active:
                    stack.append((neighbour, False))
        return memo[start]

    def forward(name):
        return [load for net in outputs[name] for load in loads.get(net, ())]

    def backward(name):
        return [driver[net] for net in inputs[name] if net in driver]

    def root_ports(start):
        # Input ports behind a cell, through unnamed cells
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            name = stack.pop()
            for net in inputs[name]:
                source = driver.get(net)
                if source is None:
                    found.add(net.split("[")[0] if net in ports else f"undriven net {net}")
                elif units[source] is None and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return found

    memo = {}
    forward_units = {}
    for name in instances:
        if units[name] is None and power_cells.is_standard(instances[name][0]):
            forward_units[name] = reach(name, forward, True)
    memo = {}
    backward_units = {}
    for name, found in forward_units.items():
        if len(found) != 1:
            backward_units[name] = reach(name, backward, False)

    result = {}
    for name, (cell, _) in instances.items():
        if units[name] == CLOCK_TREE:
            result[name] = (CLOCK_TREE, "clock tree by name or cell")
        elif units[name] is not None:
            result[name] = (units[name], "instance name")
        elif power_cells.PHYSICAL_CELL.match(cell):
            result[name] = (PHYSICAL, "physical cell")
        elif not power_cells.is_standard(cell):
            result[name] = (NOT_ATTRIBUTED, "unnamed macro")
        elif len(forward_units[name]) == 1:
            result[name] = (next(iter(forward_units[name])), "cells driven")
        elif len(backward_units[name]) == 1:
            result[name] = (next(iter(backward_units[name])), "driving cells")
        else:
            roots = sorted(root_ports(name))
            source = f"from port {', '.join(roots)}" if roots else f"from {len(backward_units[name])} units"
            result[name] = (NOT_ATTRIBUTED, f"loads in {len(forward_units[name])} units, {source}")
    return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def group(name, cell):
    if not power_cells.STANDARD_CELL.match(cell):
        return "macro"
    if power_cells.in_clock_tree(name, cell):
        return "clock"
    if power_cells.REGISTER_CELL.match(cell):
        return "sequential"
    return "combinational"


def rule(widths):
    return " ".join("=" * width for width in widths)


def table(headings, rows, widths):
    lines = [rule(widths), " ".join(f"{h:<{w}}" for h, w in zip(headings, widths)).rstrip(), rule(widths)]
    for row in rows:
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{value:>{width}}" for value, width in zip(row[1:], widths[1:])]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule(widths))
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist that the sign-off read")
    parser.add_argument("--liberty", required=True, help="Liberty files for the pin directions, separated by spaces")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    args = parser.parse_args()

    problems = []
    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        with open(args.limits, "rb") as handle:
            estimates = tomllib.load(handle)["power"]["macro_mw"]
        cells = {}
        for path in args.liberty.split():
            cells.update(power_cells.read_liberty(path)["cells"])
        ports, instances = power_cells.read_netlist(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    # The per-instance file must be this netlist's
    only_netlist = sorted(set(instances) - set(power))
    only_power = sorted(set(power) - set(instances))
    if only_netlist or only_power:
        print(f"FAIL {len(only_netlist)} instances only in the netlist (first {only_netlist[:3]}), "
              f"{len(only_power)} only in the power file (first {only_power[:3]})")
        return 1
    changed = [name for name in instances if instances[name][0] != power[name][0]]
    if changed:
        print(f"FAIL {len(changed)} instances have another cell in the power file, first {changed[0]}")
        return 1

    try:
        units = attribute(ports, instances, cells)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    # Sums by unit, group, method, flavour and kind
    by_unit = defaultdict(Counter)
    by_group = defaultdict(Counter)
    methods = Counter()
    method_power = Counter()
    leakage = defaultdict(float)
    leakage_cells = Counter()
    totals = Counter()
    macros = Counter()
    for name, (cell, _) in instances.items():
        values = power[name][1]
        unit, method = units[name]
        row = by_unit[unit]
        row["cells"] += 1
        for name_class in CLASSES + ("total",):
            row[name_class] += values[name_class]
            by_group[group(name, cell)][name_class] += values[name_class]
            totals[name_class] += values[name_class]
        methods[method] += 1
        method_power[method] += values["total"]
        if not power_cells.STANDARD_CELL.match(cell):
            if cell not in estimates:
                problems.append(f"macro {cell} of {name} has no estimate in the limits")
                continue
            macros[cell] += 1
            row["macros"] += values["total"]
            row["estimate"] += estimates[cell]
        elif power_cells.is_standard(cell):
            key = (power_cells.flavour(cell), power_cells.kind(name, cell))
            leakage[key] += values["leakage"]
            leakage_cells[key] += 1
    estimate_total = sum(count * estimates[cell] for cell, count in macros.items())

    print(f"power_table: {args.signoff}")
    print(f"netlist: {args.netlist}, {len(instances)} instances, each in the power file with the same cell")
    print()

    print("Power by unit, mW. The class columns are the sign-off's per-instance power (Liberty,")
    print("typical corner, workload activity); the SRAM estimates of the limits are added per macro.")
    print()
    rows = []
    for unit in ROWS:
        row = by_unit[unit]
        rows.append([unit, f"{int(row['cells']):,}"] + [mw(row[c]) for c in CLASSES] +
                    [mw(row["total"]), mw(row["macros"]), mw(row["estimate"]), mw(row["total"] + row["estimate"])])
    rows.append(["total", f"{int(sum(by_unit[u]['cells'] for u in ROWS)):,}"] + [mw(totals[c]) for c in CLASSES] +
                [mw(totals["total"]), mw(by_group["macro"]["total"]), mw(estimate_total),
                 mw(totals["total"] + estimate_total)])
    print(table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Liberty", "Macros", "Estimate", "Total"], rows,
                [20, 7, 9, 9, 9, 9, 9, 9, 9]))
    print()
    left = by_unit[NOT_ATTRIBUTED]
    reasons = sorted({method.split(", ")[-1] for method in methods if method.startswith("loads in")})
    print(f"Not attributed: {int(left['cells'])} cells, {left['total'] * 1e3:.3f} uW "
          f"({left['leakage'] * 1e3:.3f} uW leakage), buffers with loads in several units "
          f"and driven {' and '.join(reasons) or 'from nothing'}")
    print()

    print("Attribution of the instances")
    print()
    rows = [[method, f"{count:,}", mw(method_power[method])] for method, count in sorted(methods.items())]
    print(table(["Method", "Cells", "Power mW"], rows, [40, 8, 9]))
    print()

    print("Power by the sign-off's groups, mW")
    print()
    rows = [[name] + [mw(by_group[name][c]) for c in CLASSES] + [mw(by_group[name]["total"])] for name in GROUPS]
    rows.append(["macro estimates", "", "", "", mw(estimate_total)])
    print(table(["Group", "Internal", "Switching", "Leakage", "Total"], rows, [16, 9, 9, 9, 9]))
    print()

    print("Standard-cell leakage by flavour and kind, uW (sign-off, typical corner, workload states)")
    print()
    rows = []
    for kind in KINDS:
        rows.append([KIND_TITLES[kind]] + [f"{leakage[(f, kind)] * 1e3:.2f}" for f in FLAVOURS] +
                    [f"{sum(leakage[(f, kind)] for f in FLAVOURS) * 1e3:.2f}"])
    rows.append(["Total"] + [f"{sum(leakage[(f, k)] for k in KINDS) * 1e3:.2f}" for f in FLAVOURS] +
                [f"{sum(leakage.values()) * 1e3:.2f}"])
    print(table(["Kind", "R", "L", "SL", "All"], rows, [34, 9, 9, 9, 9]))
    print()
    rows = []
    for kind in KINDS:
        rows.append([KIND_TITLES[kind]] + [f"{leakage_cells[(f, kind)]:,}" for f in FLAVOURS] +
                    [f"{sum(leakage_cells[(f, kind)] for f in FLAVOURS):,}"])
    print(table(["Cells", "R", "L", "SL", "All"], rows, [34, 9, 9, 9, 9]))
    print()

    # Agreement with the sign-off's own figures
    checks = [(f"{c}_power_mw", totals[c]) for c in CLASSES]
    checks += [(f"{g}_power_mw", by_group[g]["total"]) for g in ("sequential", "combinational", "clock")]
    checks += [("macro_power_mw", by_group["macro"]["total"] + estimate_total),
               ("power_mw", totals["total"] + estimate_total)]
    for figure, value in checks:
        if figure not in figures:
            problems.append(f"{figure} is not in report.json")
            continue
        difference = value - figures[figure]
        state = "ok" if abs(difference) <= TOLERANCE_MW else "FAIL"
        print(f"{figure:<24} table {value:11.4f}  sign-off {figures[figure]:11.4f}  difference {difference:+.6f} mW {state}")
        if state != "ok":
            problems.append(f"{figure} differs by {difference:+.6f} mW")
    unit_sum = sum(by_unit[u]["total"] + by_unit[u]["estimate"] for u in ROWS)
    if abs(unit_sum - figures.get("power_mw", 0.0)) > TOLERANCE_MW:
        problems.append(f"units add up to {unit_sum:.4f} mW")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS every unit, class and group adds up to the sign-off's figures within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
