#!/usr/bin/env python3
# ============================================================================
# start_nets.py : start nets' wiring unchanged but for a listed few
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


def pins(block):
    at = block.find("+")
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block[:at] if at >= 0 else block))


def read_listed(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 2 or fields[1] not in ("new", "existing"):
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            listed[fields[0]] = fields[1]
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--new", default="", help="glob-free prefix that every new net must carry")
    parser.add_argument("--listed", help="nets that the change may rewire: name, new or existing")
    options = parser.parse_args()

    try:
        start = read_nets(options.start)
        final = read_nets(options.final)
        listed = read_listed(options.listed) if options.listed else {}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    changed = [name for name in start if name in final and
               (wiring(start[name]) != wiring(final[name]) or pins(start[name]) != pins(final[name]))]
    removed = [name for name in start if name not in final]
    added = [name for name in final if name not in start]
    for name in [name for name in changed if listed.get(name) != "existing"][:10]:
        problems.append(f"start net {name} has other wiring or pins and is not listed")
    for name in [name for name, kind in listed.items() if kind == "existing" and name not in changed]:
        problems.append(f"listed start net {name} is unchanged")
    for name in [name for name, kind in listed.items() if kind == "new" and name not in added]:
        problems.append(f"listed new net {name} is not in the final DEF")
    if listed:
        for name in [name for name in added if listed.get(name) != "new"][:10]:
            problems.append(f"new net {name} is not listed")
    for name in removed[:10]:
        problems.append(f"start net {name} is gone")
    if options.new:
        for name in [name for name in added if not name.startswith(options.new)][:10]:
            problems.append(f"new net {name} lacks the prefix {options.new}")

    layers = Counter()
    for name in added:
        layers.update(LAYER.findall(wiring(final[name])))
    print(f"start_nets: {len(start):,} start nets, {len(changed)} with other wiring or pins, {len(removed)} gone")
    if listed:
        print(f"start_nets: {len(listed)} nets listed, {sum(kind == 'existing' for kind in listed.values())} start nets"
              f" and {sum(kind == 'new' for kind in listed.values())} new nets")
    print(f"start_nets: {len(added)} new nets, wiring statements by layer (an M1 statement is a V1 via at a pin): "
          + ", ".join(f"{layer} {count:,}" for layer, count in sorted(layers.items())))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(changed)} start nets rewired, {len(removed)} removed")
        return 1
    if listed:
        print(f"PASS every start net keeps its wiring and pins but the {len(changed)} listed, each of which changed,"
              f" and the {len(added)} new nets are the listed ones")
    else:
        print(f"PASS every start net keeps its wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
