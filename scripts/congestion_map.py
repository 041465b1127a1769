#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of a global route's congested gcells
# ============================================================================

"""Draws the die, the macros and each gcell of a congestion report.

Usage: congestion_map.py DEF CONGESTION_REPORT PICTURE --lef LEF...

Horizontal overflow is drawn red and vertical blue, darker for more tracks
over the adjusted capacity. The picture is drawn by ImageMagick.
"""

import argparse
import re
import subprocess
import sys

SCALE = 3.0


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        print("FAIL congestion_map: no DIEAREA in the DEF")
        return 1
    width = int(die.group(1)) / units
    height = int(die.group(2)) / units

    sizes = macro_sizes(args.lef)
    macros = []
    for match in re.finditer(r"- (\S+) (fakeram\S+|fakeregfile\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", text):
        w, h = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        macros.append((x, y, x + w, y + h))
    if not macros:
        print("FAIL congestion_map: no macro in the DEF")
        return 1

    with open(args.report) as handle:
        report = handle.read()
    entries = re.findall(
        r"violation type: (\S+) congestion.*?capacity:(\d+) usage:(\d+).*?"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S)
    if report.count("violation type") != len(entries):
        print("FAIL congestion_map: unparsed entries in the congestion report")
        return 1

    def box(x0, y0, x1, y1):
        return (f"{x0 * SCALE:.1f},{(height - y1) * SCALE:.1f} "
                f"{x1 * SCALE:.1f},{(height - y0) * SCALE:.1f}")

    draw = ["fill none", "stroke gray70", f"rectangle {box(0, 0, width, height)}",
            "fill gray30", "stroke gray60"]
    for macro in macros:
        draw.append(f"rectangle {box(*macro)}")
    draw.append("stroke none")
    for kind, capacity, usage, x0, y0, x1, y1 in entries:
        over = int(usage) - int(capacity)
        level = min(255, 120 + 45 * over)
        colour = f"rgb({level},0,0)" if kind == "Horizontal" else f"rgb(0,0,{level})"
        x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
        grow = max(0.0, 1.5 - (x1 - x0) / 2)
        draw.append(f"fill {colour}")
        draw.append(f"rectangle {box(x0 - grow, y0 - grow, x1 + grow, y1 + grow)}")

    # The primitives go on the command line, since the installed security
    # policy refuses drawing files.
    size = f"{int(width * SCALE) + 1}x{int(height * SCALE) + 1}"
    subprocess.run(["convert", "-size", size, "xc:black", "-draw", " ".join(draw), args.picture], check=True)
    horizontal = sum(1 for entry in entries if entry[0] == "Horizontal")
    print(f"congestion_map: {len(entries)} congested gcells ({horizontal} horizontal), "
          f"{len(macros)} macros, {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
