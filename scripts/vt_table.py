#!/usr/bin/env python3
# ============================================================================
# vt_table.py : leakage and delay of each cell, per flavour
# ============================================================================
"""Reads Liberty files of one corner and writes one line per cell: its
unconditional leakage and the mean of its delay tables at the third slew
and load index. The swap stage ranks threshold-voltage swaps with it."""

import argparse
import gzip
import re
import sys


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, cells):
    cell = None
    leakage_group = None
    delay_table = False
    table_rows = None
    in_values = False
    leakage_unit = None
    for line in open_liberty(path):
        unit = re.match(r'\s*leakage_power_unit\s*:\s*"?1(\w+)"?', line)
        if unit:
            leakage_unit = unit.group(1)
            continue
        start = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if start:
            cell = start.group(1)
            cells[cell] = {"leakage": None, "delays": []}
            continue
        if cell is None:
            continue
        if re.match(r"\s*leakage_power\s*\(", line):
            leakage_group = {"when": False, "value": None, "vdd": False}
            continue
        if leakage_group is not None:
            if "when" in line:
                leakage_group["when"] = True
            value = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)", line)
            if value:
                leakage_group["value"] = float(value.group(1))
            if re.search(r"related_pg_pin\s*:\s*VDD", line):
                leakage_group["vdd"] = True
            if "}" in line:
                group = leakage_group
                leakage_group = None
                if group["vdd"] and not group["when"] and group["value"] is not None:
                    cells[cell]["leakage"] = group["value"]
            continue
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            delay_table = True
            table_rows = []
            continue
        if delay_table and table_rows is not None:
            if re.match(r"\s*values\s*\(", line):
                in_values = True
            if in_values:
                numbers = re.findall(r'"([^"]+)"', line)
                for row in numbers:
                    table_rows.append([float(x) for x in row.split(",")])
                if len(table_rows) >= 3:
                    row = table_rows[2]
                    cells[cell]["delays"].append(row[2] if len(row) > 2 else row[-1])
                    delay_table = False
                    in_values = False
                    table_rows = None
    if leakage_unit != "pW":
        sys.exit(f"FAIL {path}: leakage unit {leakage_unit}, expected pW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)

    print("cell\tleakage_pw\tdelay_ps")
    missing = 0
    for name in sorted(cells):
        entry = cells[name]
        if entry["leakage"] is None or not entry["delays"]:
            if "FILLER" in name or "TAP" in name or "DECAP" in name or name.startswith("TIE"):
                continue
            print(f"FAIL {name}: no unconditional leakage or delay table", file=sys.stderr)
            missing += 1
            continue
        delay = sum(entry["delays"]) / len(entry["delays"])
        print(f"{name}\t{entry['leakage']:.3f}\t{delay:.3f}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
