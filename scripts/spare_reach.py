#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : distance from registers to complete spare clusters
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)_(\d+)$")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
ESCAPE = re.compile(r"\\(.)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
NET_OPTION = re.compile(r"\+\s*(?!SYNTHESIZED)[A-Z]")
SWAPPED_ORIENTS = {"R90", "R270", "FE", "FW", "E", "W", "FR90", "FR270"}
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
TIE_NET = re.compile(r"^spare_(\d{3})_(lo|hi)$")


# ----------------------------------------------------------------------------
# Mix, LEF and DEF readers, shared with spare_table.py
# ----------------------------------------------------------------------------

def unescape(name):
    return ESCAPE.sub(r"\1", name)


def read_mix(path):
    """Kinds of one cluster as {kind: (master, count, tie)}, in file order."""
    mix = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[2].isdigit() or int(fields[2]) < 1 or fields[3] not in ("lo", "hi", "-"):
                raise ValueError(f"{path} line {number} not understood: {line.strip()}")
            kind, master, count, tie = fields
            if kind in mix:
                raise ValueError(f"{path} line {number}: kind {kind} given twice")
            mix[kind] = (master, int(count), tie)
    if not mix:
        raise ValueError(f"{path} holds no kind")
    return mix


def lef_paths(given):
    """LEF files from --lef, or else from the variables that the Makefile exports."""
    if given:
        return [path for item in given for path in item.split()]
    paths = []
    for variable in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
        paths += os.environ.get(variable, "").split()
    if not paths:
        raise ValueError("no LEF file: TECH_LEF, CELL_LEFS and MACRO_LEFS are empty and --lef is not given")
    return paths


def read_lefs(paths):
    """Masters as {name: {"size": (w, h) in um, "class": text, "pins": {pin: direction}}}.

    Only signal pins are kept. A macro without SIZE raises ValueError.
    """
    masters = {}
    for path in paths:
        macro = pin = None
        definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = {"size": None, "class": "", "pins": {}}
                        name = words[1]
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                    elif words == ["END", pin["name"]]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            macro["pins"][pin["name"]] = pin["direction"]
                        pin = None
                    continue
                if words[0] == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words == ["END", name]:
                    if macro["size"] is None:
                        raise ValueError(f"{path}: macro {name} has no SIZE")
                    masters[name] = macro
                    macro = None
        if macro is not None:
            raise ValueError(f"{path}: macro {name} is not closed")
    if not masters:
        raise ValueError(f"no macro in {' '.join(paths)}")
    return masters


def read_def(path, with_nets=False):
    """Design name, DEF units, components and, if asked, net connections.

    Components are {name: (master, x, y, orient)}, with x and y None for an
    unplaced one. Connections are {net: [(instance, pin)]} for the nets that
    touch a spare cell or are named like a spare tie net. Names are returned
    without escapes. A section whose count differs from its statements, or a
    statement that does not parse, raises ValueError.
    """
    design = units = None
    components = {}
    connections = {}
    section = None
    declared = 0
    statement = []
    nets_seen = 0
    net_header = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if section is None:
                if line[0].isspace():
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "COMPONENTS" or (words[0] == "NETS" and with_nets):
                    section = words[0]
                    declared = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                continue

            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    if statement:
                        raise ValueError(f"{path} line {number}: component statement not closed")
                    if len(components) != declared:
                        raise ValueError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
                else:
                    if net_header is not None:
                        nets_seen += add_net(net_header, connections, path, number)
                        net_header = None
                    if nets_seen != declared:
                        raise ValueError(f"{path}: NETS {declared} declared, {nets_seen} read")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                fields = text.split()
                if fields[0] != "-" or len(fields) < 3:
                    raise ValueError(f"{path} line {number}: component not understood: {text[:100]}")
                name = unescape(fields[1])
                placement = PLACEMENT.search(text)
                if placement:
                    x, y, orient = int(placement.group(2)), int(placement.group(3)), placement.group(4)
                elif "UNPLACED" in fields:
                    x = y = orient = None
                else:
                    raise ValueError(f"{path} line {number}: component {name} has no placement")
                if name in components:
                    raise ValueError(f"{path} line {number}: component {name} given twice")
                components[name] = (fields[2], x, y, orient)
                continue

            # A net's connections come before its first option or the end of
            # its statement; the routed wires that follow are skipped.
            if words[0] == "-":
                if net_header is not None:
                    nets_seen += add_net(net_header, connections, path, number)
                net_header = line
                if NET_OPTION.search(line) or line.rstrip().endswith(";"):
                    nets_seen += add_net(net_header, connections, path, number)
                    net_header = None
            elif net_header is not None:
                if words[0].startswith("+") or words[0] == "NEW":
                    nets_seen += add_net(net_header, connections, path, number)
                    net_header = None
                else:
                    net_header += " " + line
                    if NET_OPTION.search(line) or line.rstrip().endswith(";"):
                        nets_seen += add_net(net_header, connections, path, number)
                        net_header = None

    if design is None or units is None:
        raise ValueError(f"{path}: no DESIGN or UNITS statement")
    if section is not None or not ended:
        raise ValueError(f"{path}: ends inside {section or 'the design'}, no END DESIGN")
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return design, units, components, connections


def add_net(header, connections, path, number):
    option = NET_OPTION.search(header)
    text = header[:option.start()] if option else header.rstrip().rstrip(";")
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"{path} near line {number}: net not understood: {text[:100]}")
    name = unescape(words[1])
    pins = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(text)]
    if name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in pins):
        connections[name] = pins
    return 1


def spare_cells(components, mix, masters):
    """Spare instances as {name: (cluster, kind, index)}, with the problems found."""
    spares = {}
    problems = []
    for name, (master, x, y, _) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"spare instance {name} does not follow spare_<NNN>_<kind>_<i>")
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        if kind not in mix:
            problems.append(f"spare instance {name}: kind {kind} is not in the mix")
            continue
        wanted, count, _ = mix[kind]
        if master != wanted:
            problems.append(f"spare instance {name} is {master}, the mix gives {wanted}")
        if index >= count:
            problems.append(f"spare instance {name}: index {index} beyond the count {count} of {kind}")
        if master not in masters:
            problems.append(f"spare instance {name}: master {master} is in no LEF")
            continue
        if x is None:
            problems.append(f"spare instance {name} is not placed")
            continue
        spares[name] = (cluster, kind, index)
    return spares, problems


def spare_use(spares, components, masters, mix, connections):
    """Use of each spare as {name: (used, signals, ties)}, with the wiring faults found.

    A spare is used when one of its inputs is off its cluster's tie net, or
    its output drives a net with another pin on it. A tie cell is never used.
    signals and ties hold pin=net for the other nets and the tie nets.
    """
    pin_nets = defaultdict(list)
    for net, pins in connections.items():
        for instance, pin in pins:
            pin_nets[(instance, pin)].append(net)

    problems = []
    for net, pins in sorted(connections.items()):
        match = TIE_NET.match(net)
        if not match:
            continue
        for instance, pin in pins:
            if instance not in spares or spares[instance][0] != match.group(1):
                problems.append(f"tie net {net} reaches {instance} {pin}, outside cluster {match.group(1)}")

    use = {}
    for name, (cluster, kind, _) in spares.items():
        master = components[name][0]
        tie = mix[kind][2]
        tie_master = TIE_MASTER.match(master)
        used = False
        signals = []
        ties = []
        for pin, direction in masters[master]["pins"].items():
            nets = pin_nets.get((name, pin), [])
            if len(nets) > 1:
                problems.append(f"{name} {pin} is on {len(nets)} nets: {' '.join(nets)}")
                used = True
                continue
            net = nets[0] if nets else None
            if direction == "INPUT":
                wanted = f"spare_{cluster}_{tie}"
                if net == wanted and tie in ("lo", "hi"):
                    ties.append(f"{pin}={net}")
                elif net is None:
                    problems.append(f"{name} input {pin} is not connected")
                    used = True
                else:
                    signals.append(f"{pin}={net}")
                    used = True
            elif tie_master:
                wanted = f"spare_{cluster}_{tie_master.group(1).lower()}"
                if net != wanted:
                    problems.append(f"{name} output {pin} drives {net or 'nothing'}, not the tie net {wanted}")
                else:
                    ties.append(f"{pin}={net}")
            elif net is not None:
                if TIE_NET.match(net):
                    problems.append(f"{name} {direction.lower() if direction else 'undirected'} pin {pin} "
                                    f"is connected to the tie net {net}")
                    continue
                signals.append(f"{pin}={net}")
                if any(other != (name, pin) for other in connections[net]):
                    used = True
        use[name] = (used, signals, ties)
    return use, problems


# ----------------------------------------------------------------------------
# Clusters and distances
# ----------------------------------------------------------------------------

def cell_box(name, components, masters, units):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def clusters(spares, components, masters, mix, units):
    """Centre in um and missing kinds of each cluster, as {cluster: (centre, lacking)}."""
    boxes = {}
    held = defaultdict(Counter)
    for name, (cluster, kind, _) in spares.items():
        box = cell_box(name, components, masters, units)
        old = boxes.get(cluster, box)
        boxes[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        held[cluster][kind] += 1
    result = {}
    for cluster, box in sorted(boxes.items()):
        lacking = [(kind, held[cluster][kind], count) for kind, (_, count, _) in mix.items()
                   if held[cluster][kind] < count]
        result[cluster] = (((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), lacking)
    return result


def hierarchy_unit(name):
    cut = [position for position in (name.find("."), name.find("/")) if position > 0]
    return name[:min(cut)] if cut else "top"


def read_listed(path):
    """Registers listed beyond the limit, as {instance: (distance, reason)}."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                distance = float(fields[1])
            except (IndexError, ValueError):
                distance = None
            if len(fields) != 3 or distance is None or not fields[2].strip():
                raise ValueError(f"{path} line {number} not understood: {line.strip()}")
            name = unescape(fields[0])
            if name in listed:
                raise ValueError(f"{path} line {number}: {name} listed twice")
            listed[name] = (distance, fields[2].strip())
    return listed


def rule(widths):
    return " ".join("=" * width for width in widths)


def row(values, widths, right=()):
    return " ".join(f"{value:>{width}}" if number in right else f"{value:<{width}}"
                    for number, (value, width) in enumerate(zip(values, widths))).rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--limit-um", type=float, required=True)
    parser.add_argument("--listed", help="registers allowed beyond the limit: instance, distance um, reason")
    parser.add_argument("--write-unlisted", nargs=2, metavar=("FILE", "REASON"),
                        help="write a row with REASON for every unlisted register beyond the limit")
    parser.add_argument("--lef", action="append", help="LEF files, separated by spaces")
    parser.add_argument("--kinds-for", action="append", default=[], metavar="UNIT",
                        help="hierarchy unit whose registers get the distance to each kind of unused spare")
    args = parser.parse_args()

    try:
        mix = read_mix(args.mix)
        masters = read_lefs(lef_paths(args.lef))
        design, units, components, connections = read_def(args.def_file, with_nets=True)
        listed = read_listed(args.listed) if args.listed else {}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    unknown = Counter(master for name, (master, _, _, _) in components.items()
                      if master not in masters and not name.startswith("spare_"))
    for master, count in sorted(unknown.items()):
        problems.append(f"master {master} is in no LEF ({count} instance{'s' if count > 1 else ''})")
    spares, spare_problems = spare_cells(components, mix, masters)
    problems += spare_problems
    use, use_problems = spare_use(spares, components, masters, mix, connections)
    problems += use_problems
    used = {name for name, (taken, _, _) in use.items() if taken}

    cells_per_cluster = sum(count for _, count, _ in mix.values())
    print(f"spare_reach: {os.path.basename(args.def_file)} ({design}), limit {args.limit_um:.1f} um, "
          f"{len(mix)} kinds and {cells_per_cluster} cells a cluster")
    print("Distance is Manhattan, from a register's origin to the centre of the nearest complete cluster.")
    print("A cluster is complete when it holds its whole mix and none of its cells is used.")
    print()

    # Clusters
    found = clusters(spares, components, masters, mix, units)
    used_by_cluster = defaultdict(list)
    for name in sorted(used):
        used_by_cluster[spares[name][0]].append(name)
    complete = {cluster: centre for cluster, (centre, lacking) in found.items()
                if not lacking and not used_by_cluster[cluster]}
    incomplete = {cluster: lacking for cluster, (_, lacking) in found.items()
                  if lacking or used_by_cluster[cluster]}

    # Registers and clock gates
    registers = []
    for name, (master, x, y, _) in components.items():
        if name in spares or name.startswith("spare_") or not REGISTER_MASTER.match(master):
            continue
        if x is None:
            problems.append(f"register {name} is not placed")
            continue
        registers.append((name, master, x / units, y / units))
    if not registers:
        problems.append("no register in the DEF")

    distances = {}
    if complete:
        centres = list(complete.values())
        for name, _, x, y in registers:
            distances[name] = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)

    by_unit = defaultdict(list)
    for name, master, _, _ in registers:
        by_unit[hierarchy_unit(name)].append((name, master))

    widths = [24, 9, 11, 10, 7, 60]
    print(rule(widths))
    print(row(["Unit", "Registers", "Clock gates", "Largest um", "Mean um", "Farthest"], widths, right=(1, 2, 3, 4)))
    print(rule(widths))
    for unit in sorted(by_unit, key=lambda unit: (unit == "top", unit)):
        print(unit_line(unit, by_unit[unit], distances, widths))
    print(rule(widths))
    print(unit_line("All", [member for members in by_unit.values() for member in members], distances, widths))
    print(rule(widths))
    print()

    print(f"Clusters: {len(found)}, {len(complete)} complete and {len(incomplete)} incomplete, "
          f"{len(spares)} spare cells ({len(found) * cells_per_cluster} if every cluster were complete), "
          f"{len(used)} used")
    for cluster, lacking in incomplete.items():
        reasons = []
        if lacking:
            reasons.append("lacks " + ", ".join(f"{kind} ({held} of {count})" for kind, held, count in lacking))
        if used_by_cluster[cluster]:
            reasons.append("uses " + ", ".join(f"{name} ({' '.join(use[name][1])})"
                                               for name in used_by_cluster[cluster]))
        print(f"incomplete spare_{cluster}: {'; '.join(reasons)}")
    print()

    for unit in args.kinds_for:
        members = [(name, master, x, y) for name, master, x, y in registers if hierarchy_unit(name) == unit]
        if not members:
            problems.append(f"no register or clock gate of unit {unit} in the DEF")
            continue
        print_kind_distances(unit, members, spares, used, mix, components, masters, units)

    # Registers beyond the limit, listed or not
    beyond = sorted(((distance, name) for name, distance in distances.items() if distance > args.limit_um),
                    reverse=True)
    unlisted = [(distance, name) for distance, name in beyond if name not in listed]
    for distance, name in beyond:
        if name in listed:
            print(f"listed {name} {distance:.2f} um (listed at {listed[name][0]:.2f} um): {listed[name][1]}")
    if args.write_unlisted:
        with open(args.write_unlisted[0], "w") as out:
            for distance, name in unlisted:
                out.write(f"{name}\t{distance:.2f}\t{args.write_unlisted[1]}\n")
    for distance, name in unlisted[:20]:
        problems.append(f"{name} is {distance:.2f} um from a complete cluster, beyond {args.limit_um:.1f} um, "
                        f"not listed")
    if len(unlisted) > 20:
        problems.append(f"{len(unlisted) - 20} more registers beyond {args.limit_um:.1f} um, not listed")
    if complete:
        for name, (distance, _) in listed.items():
            if name not in distances:
                problems.append(f"stale row: listed register {name} is not in the DEF")
            elif distances[name] <= args.limit_um:
                problems.append(f"stale row: listed register {name} is {distances[name]:.2f} um away, "
                                f"within {args.limit_um:.1f} um")
    else:
        problems.append("no complete spare cluster")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''} in the spare reach of "
              f"{os.path.basename(args.def_file)}")
        return 1
    print(f"PASS {len(registers):,} registers and clock gates, {len(registers) - len(beyond):,} within "
          f"{args.limit_um:.1f} um of {len(complete)} complete clusters, {len(beyond)} listed beyond, "
          f"largest {max(distances.values()):.2f} um")
    return 0


def print_kind_distances(unit, members, spares, used, mix, components, masters, units):
    """Distance from each register of a unit to the nearest unused spare of every kind."""
    centres = defaultdict(list)
    for name, (_, kind, _) in spares.items():
        if name not in used:
            x0, y0, x1, y1 = cell_box(name, components, masters, units)
            centres[kind].append(((x0 + x1) / 2, (y0 + y1) / 2))
    kinds = list(mix)

    table = []
    for name, master, x, y in sorted(members):
        distances = [min((abs(x - cx) + abs(y - cy) for cx, cy in centres[kind]), default=None)
                     for kind in kinds]
        table.append((name, master, distances))

    print(f"Unused spares near {unit}: {len(members):,} registers and clock gates")
    print("Distance is Manhattan, in um, from a register's origin to the centre of the nearest unused spare")
    print("of each kind.")
    print()
    widths = [max(len("Instance"), *(len(name) for name, _, _ in table)), 18] + \
             [max(len(kind), 6) for kind in kinds]
    right = tuple(range(2, len(widths)))
    print(rule(widths))
    print(row(["Instance", "Master"] + kinds, widths, right=right))
    print(rule(widths))
    for name, master, distances in table:
        print(row([name, master] + [f"{distance:.1f}" if distance is not None else "none" for distance in distances],
                  widths, right=right))
    print(rule(widths))
    print()

    print(f"Largest distance to an unused spare of each kind, over the {len(members):,} of {unit}:")
    print()
    widths = [8, 20, 7, 11, 8, max(8, *(len(name) for name, _, _ in table))]
    print(rule(widths))
    print(row(["Kind", "Master", "Unused", "Largest um", "Mean um", "Farthest"], widths, right=(2, 3, 4)))
    print(rule(widths))
    for number, kind in enumerate(kinds):
        measured = [(distances[number], name) for name, _, distances in table if distances[number] is not None]
        if measured:
            largest, farthest = max(measured)
            mean = sum(distance for distance, _ in measured) / len(measured)
            values = [f"{largest:.2f}", f"{mean:.2f}", farthest]
        else:
            values = ["none", "-", "-"]
        print(row([kind, mix[kind][0], f"{len(centres[kind])}"] + values, widths, right=(2, 3, 4)))
    print(rule(widths))
    print()


def unit_line(unit, members, distances, widths):
    gates = sum(1 for _, master in members if CLOCK_GATE_MASTER.match(master))
    measured = [(distances[name], name) for name, _ in members if name in distances]
    if measured:
        largest, farthest = max(measured)
        mean = f"{sum(distance for distance, _ in measured) / len(measured):.2f}"
        largest = f"{largest:.2f}"
    else:
        largest = mean = farthest = "-"
    return row([unit, f"{len(members) - gates:,}", f"{gates:,}", largest, mean, farthest], widths, right=(1, 2, 3, 4))


if __name__ == "__main__":
    sys.exit(main())
