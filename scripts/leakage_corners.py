#!/usr/bin/env python3
# ============================================================================
# leakage_corners.py : standard-cell leakage of a netlist at each corner
# ============================================================================

import argparse
import fnmatch
import sys
from collections import Counter, defaultdict

import power_cells
from power_cells import FLAVOURS, KINDS, KIND_TITLES


def leakage(instances, corners, macro_cells):
    """Leakage in uW by corner, flavour and kind, with the problems found.

    Every standard cell must be in each corner's Liberty with a leakage
    value, and every other cell but the physical ones in the macro Liberty.
    The what-if sums give, by corner and flavour, the leakage of the cells
    outside the clock tree taken as their R twins.
    """
    sums = defaultdict(float)
    counts = Counter()
    as_r = Counter()
    macros = Counter()
    physical = Counter()
    problems = []
    missing = defaultdict(list)
    for name, (cell, _) in instances.items():
        if power_cells.PHYSICAL_CELL.match(cell):
            physical[cell.split("_")[0]] += 1
            continue
        flavour = power_cells.flavour(cell)
        if flavour is None:
            if cell in macro_cells:
                macros[cell] += 1
            else:
                missing[(cell, "in no macro Liberty")].append(name)
            continue
        kind = power_cells.kind(name, cell)
        counts[(flavour, kind)] += 1
        twin = cell if kind == "clock" else power_cells.STANDARD_CELL.sub(r"\1_ASAP7_75t_R", cell)
        for corner, library in corners.items():
            for wanted in dict.fromkeys((cell, twin)):
                if wanted not in library["cells"]:
                    missing[(wanted, f"in no Liberty of corner {corner}")].append(name)
                elif library["cells"][wanted]["leakage_w"] is None:
                    missing[(wanted, f"without a leakage value at corner {corner}")].append(name)
            if cell in library["cells"] and library["cells"][cell]["leakage_w"] is not None:
                sums[(corner, flavour, kind)] += library["cells"][cell]["leakage_w"] * 1e6
            if kind != "clock" and twin in library["cells"] and library["cells"][twin]["leakage_w"] is not None:
                as_r[(corner, flavour, kind)] += library["cells"][twin]["leakage_w"] * 1e6
    for (cell, where), names in sorted(missing.items()):
        problems.append(f"cell {cell} is {where} ({len(names)} instance{'s' if len(names) > 1 else ''}, first {names[0]})")
    return sums, counts, as_r, macros, physical, problems


def total(sums, corner):
    return sum(value for (name, _, _), value in sums.items() if name == corner)


def rule(widths):
    return " ".join("=" * width for width in widths)


def print_table(sums, counts, corners):
    headings = ["Kind", "Flavour", "Cells"] + [f"{corner} uW" for corner in corners]
    widths = [34, 7, 7] + [10] * len(corners)
    print(rule(widths))
    print(" ".join(f"{h:<{w}}" for h, w in zip(headings, widths)).rstrip())
    print(rule(widths))
    for kind in KINDS:
        for flavour in FLAVOURS + ("all",):
            flavours = FLAVOURS if flavour == "all" else (flavour,)
            cells = sum(counts[(f, kind)] for f in flavours)
            values = [sum(sums[(corner, f, kind)] for f in flavours) for corner in corners]
            title = KIND_TITLES[kind] if flavour == "R" else ""
            print(" ".join([f"{title:<{widths[0]}}", f"{flavour:<{widths[1]}}", f"{cells:>{widths[2]},}"] +
                           [f"{value:>{width}.2f}" for value, width in zip(values, widths[3:])]).rstrip())
    for flavour in FLAVOURS + ("all",):
        flavours = FLAVOURS if flavour == "all" else (flavour,)
        cells = sum(counts[(f, k)] for f in flavours for k in KINDS)
        values = [sum(sums[(corner, f, k)] for f in flavours for k in KINDS) for corner in corners]
        title = "Standard cells" if flavour == "R" else ""
        print(" ".join([f"{title:<{widths[0]}}", f"{flavour:<{widths[1]}}", f"{cells:>{widths[2]},}"] +
                       [f"{value:>{width}.2f}" for value, width in zip(values, widths[3:])]).rstrip())
    print(rule(widths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "FILES"),
                        help="corner name and its standard-cell Liberty files, separated by spaces")
    parser.add_argument("--macro-liberty", default="", help="Liberty files of the macros, separated by spaces")
    parser.add_argument("--before", help="netlist before a change; the reduction is printed for each corner")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN",
                        help="instances whose names match a glob pattern; their leakage and share are printed")
    args = parser.parse_args()

    try:
        corners = {}
        for name, files in args.corner:
            corners[name] = power_cells.read_corner(files.split())
        macro_cells = {}
        for path in args.macro_liberty.split():
            macro_cells.update(power_cells.read_liberty(path)["cells"])
        _, instances = power_cells.read_netlist(args.netlist)
        before = power_cells.read_netlist(args.before)[1] if args.before else None
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"leakage_corners: {args.netlist}")
    for name, corner in corners.items():
        print(f"corner {name}: {corner['voltage']:.2f} V, {corner['temperature']:.0f} C, "
              f"{corner['files']} Liberty files, {len(corner['cells'])} cells")
    print("Leakage of a cell is the sum of its leakage_power groups without a 'when' condition.")
    print()

    sums, counts, as_r, macros, physical, problems = leakage(instances, corners, macro_cells)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    print_table(sums, counts, corners)
    print()
    print(f"Physical cells without Liberty, no leakage counted: "
          f"{', '.join(f'{kind} {count:,}' for kind, count in sorted(physical.items()))}")
    macro_leakage = sum(count * (macro_cells[cell]["leakage_w"] or 0.0) * 1e6 for cell, count in macros.items())
    print(f"Macros, typical views only, leakage at the other corners not known: "
          f"{', '.join(f'{cell} {count}' for cell, count in sorted(macros.items()))}, "
          f"{macro_leakage:.2f} uW in their own Liberty")
    print()

    # Machine-readable lines
    for corner in corners:
        for kind in KINDS:
            for flavour in FLAVOURS:
                print(f"leakage corner={corner} flavour={flavour} kind={kind} cells={counts[(flavour, kind)]} "
                      f"uw={sums[(corner, flavour, kind)]:.4f}")
        for flavour in FLAVOURS:
            print(f"leakage corner={corner} flavour={flavour} kind=all "
                  f"cells={sum(counts[(flavour, k)] for k in KINDS)} "
                  f"uw={sum(sums[(corner, flavour, k)] for k in KINDS):.4f}")
        for kind in KINDS:
            print(f"leakage corner={corner} flavour=all kind={kind} "
                  f"cells={sum(counts[(f, kind)] for f in FLAVOURS)} "
                  f"uw={sum(sums[(corner, f, kind)] for f in FLAVOURS):.4f}")
        print(f"total corner={corner} cells={sum(counts.values())} uw={total(sums, corner):.4f}")
        whole = total(sums, corner)
        for kind in KINDS:
            if kind == "clock":
                continue
            for flavour in ("SL", "L"):
                saved = sums[(corner, flavour, kind)] - as_r[(corner, flavour, kind)]
                print(f"as_rvt corner={corner} from={flavour} kind={kind} saved_uw={saved:.4f} "
                      f"reduction_pct={100.0 * saved / whole:.2f}")
        saved = {f: sum(sums[(corner, f, k)] - as_r[(corner, f, k)] for k in KINDS if k != "clock")
                 for f in FLAVOURS}
        for flavour in ("SL", "L"):
            print(f"as_rvt corner={corner} from={flavour} uw={whole - saved[flavour]:.4f} "
                  f"reduction_pct={100.0 * saved[flavour] / whole:.2f}")
        print(f"as_rvt corner={corner} from=all uw={whole - sum(saved.values()):.4f} "
              f"reduction_pct={100.0 * sum(saved.values()) / whole:.2f}")

    for group in args.group:
        name, _, pattern = group.partition("=")
        members = {key: value for key, value in instances.items() if fnmatch.fnmatchcase(key, pattern)}
        if not name or not pattern or not members:
            print(f"FAIL group {group}: no instance matches")
            return 1
        group_sums, group_counts = leakage(members, corners, macro_cells)[:2]
        print()
        for corner in corners:
            part = total(group_sums, corner)
            print(f"group name={name} corner={corner} cells={sum(group_counts.values())} uw={part:.4f} "
                  f"share_pct={100.0 * part / total(sums, corner):.3f}")

    if before is not None:
        old_sums, _, _, _, _, problems = leakage(before, corners, macro_cells)
        if problems:
            for problem in problems:
                print(f"FAIL before: {problem}")
            return 1
        print()
        print(f"before: {args.before}")
        for corner in corners:
            old, new = total(old_sums, corner), total(sums, corner)
            print(f"reduction corner={corner} before_uw={old:.4f} after_uw={new:.4f} "
                  f"pct={100.0 * (1.0 - new / old):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
