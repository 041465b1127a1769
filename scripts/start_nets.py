#!/usr/bin/env python3
# ============================================================================
# start_nets.py : start nets' wiring unchanged, new nets listed
# ============================================================================

import argparse
import re
import sys
from collections import Counter

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    end = text.find("END NETS", start.end() if start else 0)
    if start is None or end < 0:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for block in text[start.end():end].split(";\n"):
        block = block.strip()
        if not block:
            continue
        if not block.startswith("- "):
            raise ValueError(f"{path}: unparsed net entry {block[:60]}")
        name = block.split()[1]
        nets[name] = " ".join(block.split())
    if len(nets) != int(start.group(1)):
        raise ValueError(f"{path}: {len(nets)} nets read, the section says {start.group(1)}")
    return nets


def wiring(block):
    at = block.find("+ ROUTED")
    return block[at:] if at >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--new", default="", help="glob-free prefix that every new net must carry")
    options = parser.parse_args()

    try:
        start = read_nets(options.start)
        final = read_nets(options.final)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    changed = [name for name in start if name in final and wiring(start[name]) != wiring(final[name])]
    removed = [name for name in start if name not in final]
    added = [name for name in final if name not in start]
    for name in changed[:10]:
        problems.append(f"start net {name} has other wiring")
    for name in removed[:10]:
        problems.append(f"start net {name} is gone")
    if options.new:
        for name in [name for name in added if not name.startswith(options.new)][:10]:
            problems.append(f"new net {name} lacks the prefix {options.new}")

    layers = Counter()
    for name in added:
        layers.update(LAYER.findall(wiring(final[name])))
    print(f"start_nets: {len(start):,} start nets, {len(changed)} with other wiring, {len(removed)} gone")
    print(f"start_nets: {len(added)} new nets, wiring statements by layer (an M1 statement is a V1 via at a pin): "
          + ", ".join(f"{layer} {count:,}" for layer, count in sorted(layers.items())))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(changed)} start nets rewired, {len(removed)} removed")
        return 1
    print(f"PASS every start net keeps its wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
