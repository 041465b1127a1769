#!/usr/bin/env python3
# ============================================================================
# eco_cut.py : new registers of a resynthesized netlist as free inputs
# ============================================================================

"""A register that only the new netlist holds has no partner for a paired
comparison. Its output is cut into a free input of both netlists, so that the
comparison pairs every other register and reports only the points whose
logic changed. The register itself and its input cone are listed apart."""

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def flops(text):
    found = {}
    for match in STATEMENT.finditer(text):
        master, name, pins = match.groups()
        if FLOP.match(master):
            found[clean(name)] = (master, dict((pin, clean(net)) for pin, net in CONNECTION.findall(pins)), match)
    return found


def add_input(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\(", text)
    if not header:
        sys.exit("FAIL no module header")
    text = text[: header.end()] + port + ", " + text[header.end():]
    declaration = re.search(r"\)\s*;\s*\n", text[header.end():])
    position = header.end() + declaration.end()
    return text[:position] + f"  input {port};\n" + text[position:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--old-out", required=True)
    parser.add_argument("--new-out", required=True)
    parser.add_argument("--list", required=True, help="new registers: name, master, output and data nets")
    args = parser.parse_args()

    old = open(args.old).read()
    new = open(args.new).read()
    old_flops = flops(old)
    new_flops = flops(new)

    gone = sorted(set(old_flops) - set(new_flops))
    if gone:
        sys.exit(f"FAIL {len(gone)} registers of the old netlist are not in the new one, first {gone[0]}")

    added = sorted(set(new_flops) - set(old_flops))
    lines = []
    # Cut from the end, so that earlier match positions stay valid
    for index, name in sorted(enumerate(added), key=lambda item: -new_flops[item[1]][2].start()):
        master, pins, match = new_flops[name]
        output = pins.get("QN") or pins.get("Q")
        if not output or "D" not in pins:
            sys.exit(f"FAIL new register {name} has no output or no D input")
        port = f"eco_cut_{index}"
        new = new[: match.start()] + f"  assign {output} = {port};\n" + new[match.end():]
        lines.append(f"{name} {master} {output} {pins['D']} {port}")

    for line in sorted(lines, key=lambda entry: entry.split()[-1]):
        port = line.split()[-1]
        new = add_input(new, port)
        old = add_input(old, port)

    open(args.old_out, "w").write(old)
    open(args.new_out, "w").write(new)
    with open(args.list, "w") as out:
        for line in sorted(lines):
            out.write(line + "\n")
    print(f"{len(added)} new registers cut into free inputs")


if __name__ == "__main__":
    main()
