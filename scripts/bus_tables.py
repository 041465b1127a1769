#!/usr/bin/env python3
# ============================================================================
# bus_tables.py : bus segment tables for the bus plan
# ============================================================================

import argparse
import sys

BUSES = [
    ("Pilot write bus", ["P1", "P2", "P3"]),
    ("Capture read bus", ["C1", "C2", "C3"]),
    ("Crossbar", ["X1", "X2", "X3", "X4", "X5", "X6"]),
    ("Weight bus", ["H1", "H2", "H3", "H4"]),
]
SHARE_SHOWN = 10.0


def read_report(path):
    rows = {}
    failures = []
    passed = False
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("FAIL"):
                failures.append(line)
            elif line.startswith("PASS"):
                passed = True
            elif line:
                fields = line.split("\t")
                if len(fields) != len(header):
                    failures.append(f"FAIL unparsed line in {path}: {line}")
                    continue
                row = dict(zip(header, fields))
                rows[(row["seg"], row["bank"])] = row
    if not passed and not failures:
        failures.append(f"FAIL {path} has no result line")
    return rows, failures


def layers(text):
    lengths = {}
    for word in text.split():
        layer, value = word.split("=")
        lengths[layer] = lengths.get(layer, 0.0) + float(value)
    return lengths


def add(total, lengths):
    for layer, value in lengths.items():
        total[layer] = total.get(layer, 0.0) + value
    return total


def shares(lengths):
    total = sum(lengths.values())
    if total <= 0.0:
        return "none"
    words = [f"{layer} {100.0 * value / total:.0f}%"
             for layer, value in sorted(lengths.items(), key=lambda item: -item[1])
             if 100.0 * value / total >= SHARE_SHOWN]
    return ", ".join(words)


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values, text="{:.1f}"):
    low, high = min(values), max(values)
    return text.format(low) if low == high else f"{text.format(low)} to {text.format(high)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup", help="segment report of the slow corner")
    parser.add_argument("hold", help="segment report of the fast corner")
    parser.add_argument("--run", default="this run", help="name of the run for the headings")
    arguments = parser.parse_args()

    setup, failures = read_report(arguments.setup)
    hold, hold_failures = read_report(arguments.hold)
    failures += hold_failures
    for key in sorted(set(setup) ^ set(hold)):
        failures.append(f"FAIL {key[0]} {key[1]} is measured at one corner only")
    known = {segment for _, segments in BUSES for segment in segments}
    for key in sorted(setup):
        if key[0] not in known:
            failures.append(f"FAIL {key[0]} {key[1]} belongs to no bus")

    # Rows of every segment and bank
    print(f"Bus segments of {arguments.run}: routed length along the wire of each timed")
    print("path (longest and shortest), drawn wire of the segment's nets, setup slack")
    print("at the slow corner and hold slack at the fast corner, each corner in a")
    print("session of its own")
    print()
    full = []
    for key, row in setup.items():
        if key not in hold:
            continue
        full.append([row["seg"], row["bank"], row["paths"], row["end_x"], row["end_y"], row["shortest_um"],
                     row["median_um"], row["longest_um"], row["wire_um"], row["over_macros_um"],
                     row["setup_ps"], hold[key]["hold_ps"], shares(layers(row["layers_um"])),
                     shares(layers(row["over_macros_um_by_layer"])), row["longest_to"]])
    print(table(["Seg", "Bank", "Paths", "End x", "End y", "Shortest", "Median", "Longest", "Wire", "Over",
                 "Setup", "Hold", "Layers", "Layers over the macros", "Longest to"], full))

    # Tables ready for the bus plan
    print()
    print(f"Bus lengths, {arguments.run}: sums of the segments' median and longest routed paths in um")
    print()
    rows = []
    chains = {"Pilot write bus": [["P1", "P2", "P3"]], "Capture read bus": [["C1", "C2", "C3"]],
              "Crossbar": [["X1", "X2"], ["X3", "X4"], ["X5", "X6"]], "Weight bus": [["H1", "H2", "H3", "H4"]]}
    for bus, _ in BUSES:
        best = None
        for chain in chains[bus]:
            for bank in sorted({key[1] for key in setup if key[0] == chain[0]}):
                keys = [(segment, bank) for segment in chain]
                if not all(key in setup for key in keys):
                    continue
                median = sum(float(setup[key]["median_um"]) for key in keys)
                longest = sum(float(setup[key]["longest_um"]) for key in keys)
                if best is None or median > best[0]:
                    best = (median, longest, "+".join(chain) + ("" if bank == "-" else f" {bank}"))
        if best is None:
            failures.append(f"FAIL {bus} has no measured chain of segments")
            continue
        rows.append([bus, best[2], f"{best[0]:.1f}", f"{best[1]:.1f}"])
    print(table(["Bus", "Segments", "Median", "Longest"], rows))
    for bus, segments in BUSES:
        print()
        print(f"{bus}, {arguments.run}")
        print()
        rows = []
        for segment in segments:
            banks = [key for key in setup if key[0] == segment and key in hold]
            if not banks:
                failures.append(f"FAIL {segment} has no measured bank")
                continue
            median = [float(setup[key]["median_um"]) for key in banks]
            longest = [float(setup[key]["longest_um"]) for key in banks]
            setup_worst = min(banks, key=lambda key: float(setup[key]["setup_ps"]))
            hold_worst = min(banks, key=lambda key: float(hold[key]["hold_ps"]))
            wire = {}
            over = {}
            for key in banks:
                add(wire, layers(setup[key]["layers_um"]))
                add(over, layers(setup[key]["over_macros_um_by_layer"]))
            setup_text = setup[setup_worst]["setup_ps"]
            hold_text = hold[hold_worst]["hold_ps"]
            if len(banks) > 1:
                setup_text += f" ({setup_worst[1]})"
                hold_text += f" ({hold_worst[1]})"
            rows.append([segment, span(median), span(longest), shares(wire), shares(over), setup_text, hold_text])
        print(table(["Seg", "Median um", "Longest um", "Layers", "Layers over the macros", "Setup ps, SS",
                     "Hold ps, FF"], rows))

    print()
    print(f"Crossbar by bank, {arguments.run} (longest routed path in um, setup slack in ps)")
    print()
    rows = []
    for bank in sorted({key[1] for key in setup if key[0] == "X1"}):
        row = [bank, setup[("X2", bank)]["end_x"], setup[("X2", bank)]["end_y"]]
        for segment in ["X1", "X2", "X4", "X5", "X6"]:
            key = (segment, bank)
            row.append(f"{setup[key]['longest_um']} / {setup[key]['setup_ps']}" if key in setup else "n/a")
        rows.append(row)
    print(table(["Bank", "Pins x", "Pins y", "X1", "X2", "X4", "X5", "X6"], rows))

    print()
    for failure in failures:
        print(failure)
    if failures:
        print(f"FAIL {len(failures)} problems in the bus segment reports")
        return 1
    print(f"PASS {len(full)} segments measured at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
