#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : changed cones of a resynthesized netlist, as edits
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

OUTPUT = "output"

# A new register is placed as the scan twin that the floorplan gives every
# flop, with the same threshold flavour and drive.
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")


def read_liberty(paths):
    """Pin directions of every cell, and whether the cell holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                cell = {"pins": {}, "state": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]:.]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                cell["pins"].setdefault(pin, None)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            if line.startswith("function") and pin is not None:
                cell.setdefault("functions", set()).add(pin)
                continue
            if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or \
               line.startswith("clock_gating_integrated_cell"):
                cell["state"] = True
    return cells


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        raise KeyError(f"cell {master} is in no library")
    base = re.sub(r"\[\d+\]$", "", pin)
    for name in (pin, base):
        if name in cell["pins"] and cell["pins"][name] is not None:
            return cell["pins"][name]
    raise KeyError(f"pin {master}/{pin} has no direction")


def combinational(cells, master):
    """A cell without state whose every output has a function."""
    cell = cells.get(master)
    if cell is None or cell["state"]:
        return False
    outputs = [pin for pin, direction in cell["pins"].items() if direction == OUTPUT]
    return bool(outputs) and all(pin in cell.get("functions", ()) for pin in outputs)


def read_netlist(path):
    """Ports, instances and their pin connections of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in (n.strip() for n in names.split(",")):
            if not width:
                ports[name] = direction
                continue
            high, low = (int(v) for v in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction

    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"(" + identifier + r")\s+(" + identifier + r")\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    instances = {}
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                # A bus pin of a macro, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    if not re.search(r"'[bhd]", bit):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\").strip()
                continue
            if net.startswith("\\"):
                net = net[1:].strip()
            if re.search(r"'[bhd]", net):
                raise ValueError(f"{path}: constant on {name}/{pin}: {net}")
            connections[pin] = net
        instances[name] = (master, connections)
    if re.search(r"\bassign\b", body):
        raise ValueError(f"{path}: assign statements are not handled")
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--old-synth", help="synthesized netlist of the layout, whose register inputs may be reused")
    parser.add_argument("--layout", required=True, help="netlist of the layout to be patched")
    parser.add_argument("--points", required=True, help="changed compare points, one a line")
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = open(args.report, "w")

    def fail(message):
        report.write(f"FAIL {message}\n")
        report.close()
        sys.exit(1)

    cells = read_liberty(args.liberty.split())
    ports, instances = read_netlist(args.new_synth)
    layout_ports, layout_instances = read_netlist(args.layout)

    # Driver of each net of the new netlist
    driver = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin_direction(cells, master, pin) == OUTPUT:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # Buffers of the new netlist are looked through, so that the cone copies
    # logic and not the new netlist's buffer trees
    def resolve(net):
        while net in driver:
            name, _ = driver[net]
            master, connections = instances[name]
            if not re.match(r"BUFx", master):
                break
            net = connections["A"]
        return net

    # Endpoints: register inputs whose next state changed. A new register
    # (":new") joins the cone, and its input is traced like an endpoint.
    endpoints = []
    new_registers = []
    for line in open(args.points):
        point = line.strip()
        if not point:
            continue
        if point.endswith(":new"):
            register = point[: -len(":new")]
            if register not in instances:
                fail(f"new register {register} is not in the new netlist")
            if register in layout_instances:
                fail(f"new register {register} is already in the layout")
            master, connections = instances[register]
            if not SCAN_TWIN.match(master) or "D" not in connections:
                fail(f"new register {register} ({master}) has no scan twin or no D input")
            new_registers.append(register)
            continue
        if not point.endswith(":data"):
            fail(f"compare point {point} is not a register input, which this script does not patch")
        register = point[: -len(":data")]
        if register not in instances:
            fail(f"register {register} is not in the new netlist")
        if register not in layout_instances:
            fail(f"register {register} is not in the layout")
        master, connections = instances[register]
        if "D" not in connections:
            fail(f"register {register} has no D input")
        endpoints.append((register, "D", resolve(connections["D"])))
    if not endpoints and not new_registers:
        fail("no changed point")

    # Register inputs of the old netlist that the new cones compute again.
    # A cone net with the same gates over the same leaves as the old input of
    # a changed register is taken from that register's input net in the
    # layout, so that the old logic and its repair buffers are kept.
    reusable = {}
    if args.old_synth:
        old_ports, old_instances = read_netlist(args.old_synth)
        old_driver = {}
        for name, (master, connections) in old_instances.items():
            for pin, net in connections.items():
                if pin_direction(cells, master, pin) == OUTPUT:
                    old_driver[net] = (name, pin)

        def signature(net, drivers, netlist, seen=None):
            seen = set() if seen is None else seen
            while net in drivers and re.match(r"BUFx", netlist[drivers[net][0]][0]):
                net = netlist[drivers[net][0]][1]["A"]
            if net not in drivers:
                return ("port", net)
            name, pin = drivers[net]
            master, connections = netlist[name]
            if not combinational(cells, master) or name in seen:
                return ("register", name, pin)
            seen = seen | {name}
            function = re.sub(r"x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$", "", master)
            inputs = tuple((input_pin, signature(input_net, drivers, netlist, seen))
                           for input_pin, input_net in sorted(connections.items())
                           if pin_direction(cells, master, input_pin) != OUTPUT)
            return (function, pin, inputs)

        for register, _, _ in endpoints:
            if register in old_instances and "D" in old_instances[register][1]:
                key = signature(old_instances[register][1]["D"], old_driver, old_instances)
                reusable[key] = register

        def new_signature(net):
            return signature(net, driver, instances)
    else:
        def new_signature(net):
            return None

    # Fan-in cones, back to registers, macros and ports
    cone = []
    seen = set()
    leaves = {}
    stack = [net for _, _, net in endpoints]
    for register in new_registers:
        cone.append(register)
        seen.add(register)
        stack.append(resolve(instances[register][1]["D"]))
    visited_nets = set()
    while stack:
        net = stack.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        key = new_signature(net)
        if key is not None and key in reusable:
            leaves[net] = ("data", reusable[key], "D")
            continue
        if net in ports:
            if ports[net] != "input":
                fail(f"cone net {net} is an output port")
            if net not in layout_ports:
                fail(f"port {net} is not in the layout")
            leaves[net] = ("port", net, "")
            continue
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        master, connections = instances[name]
        if name in new_registers:
            continue
        if not combinational(cells, master):
            if name not in layout_instances:
                fail(f"leaf {name} is not in the layout")
            leaves[net] = ("pin", name, pin)
            continue
        if name not in seen:
            seen.add(name)
            cone.append(name)
        for input_pin, input_net in connections.items():
            if pin_direction(cells, master, input_pin) != OUTPUT:
                stack.append(resolve(input_net))

    # Names of the patch must be new to the layout. A new register keeps the
    # name that synthesis gives it, so that the comparisons with the RTL pair it.
    def instance_name(name):
        return name if name in new_registers else args.prefix + name

    def instance_master(name):
        master = instances[name][0]
        match = SCAN_TWIN.match(master)
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if name in new_registers else master

    layout_nets = {net for _, connections in layout_instances.values() for net in connections.values()}
    for name in cone:
        if instance_name(name) in layout_instances:
            fail(f"instance {instance_name(name)} is already in the layout")
    internal = sorted({net if pin_direction(cells, instances[name][0], pin) == OUTPUT else resolve(net)
                       for name in cone for pin, net in instances[name][1].items()
                       if not (name in new_registers and pin == "CLK")} - set(leaves))
    for net in internal:
        if args.prefix + net in layout_nets:
            fail(f"net {args.prefix + net} is already in the layout")

    # Old cones in the layout, for the report: gates that feed only the
    # changed registers
    layout_driver = {}
    layout_loads = defaultdict(int)
    for name, (master, connections) in layout_instances.items():
        for pin, net in connections.items():
            if master in cells and pin_direction(cells, master, pin) == OUTPUT:
                layout_driver[net] = name
            else:
                layout_loads[net] += 1
    old_cone = set()
    stack = [layout_instances[register][1]["D"] for register, _, _ in endpoints]
    for net in stack:
        layout_loads[net] -= 1
    while stack:
        net = stack.pop()
        if layout_loads[net] > 0 or net in layout_ports or net not in layout_driver:
            continue
        name = layout_driver[net]
        master, connections = layout_instances[name]
        if name in old_cone or not combinational(cells, master):
            continue
        old_cone.add(name)
        for pin, input_net in connections.items():
            if pin_direction(cells, master, pin) != OUTPUT:
                layout_loads[input_net] -= 1
                stack.append(input_net)

    # Edits
    def braced(value):
        if any(c in value for c in "{}\\"):
            fail(f"name {value} can't be braced")
        return "{" + value + "}"

    with open(args.edits, "w") as out:
        out.write("# Edits of the functional ECO, written by scripts/eco_cone.py from\n")
        out.write(f"# {args.new_synth} and the changed points in {args.points}.\n\n")
        out.write("set eco_instances {\n")
        for name in cone:
            out.write(f"  {{{braced(instance_name(name))} {instance_master(name)}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for net in internal:
            out.write(f"  {braced(args.prefix + net)}\n")
        out.write("}\n\nset eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{braced(net)} {kind} {braced(name)} {braced(pin) if pin else '{}'}}}\n")
        out.write("}\n\nset eco_registers {\n")
        for name in new_registers:
            out.write(f"  {braced(name)}\n")
        out.write("}\n\nset eco_connections {\n")
        for name in cone:
            master = instances[name][0]
            for pin, net in sorted(instances[name][1].items()):
                # The clock of a new register is taken from the tree in the layout
                if name in new_registers and pin == "CLK":
                    continue
                if pin_direction(cells, master, pin) != OUTPUT:
                    net = resolve(net)
                target = net if net in leaves else args.prefix + net
                out.write(f"  {{{braced(instance_name(name))} {pin} {braced(target)}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for register, pin, net in endpoints:
            target = net if net in leaves else args.prefix + net
            out.write(f"  {{{braced(register)} {pin} {braced(target)}}}\n")
        out.write("}\n")

    masters = defaultdict(int)
    for name in cone:
        masters[instance_master(name)] += 1
    report.write(f"changed registers   {len(endpoints)}\n")
    report.write(f"new registers       {len(new_registers)}\n")
    report.write(f"new cone cells      {len(cone)}\n")
    report.write(f"new cone nets       {len(internal)}\n")
    report.write(f"cone leaves         {len(leaves)}\n")
    report.write(f"old cone cells      {len(old_cone)} (in the layout, feeding only the changed registers)\n")
    report.write("leaves:\n")
    for net, (kind, name, pin) in sorted(leaves.items()):
        report.write(f"  {kind:4} {name} {pin}\n")
    report.write("new cells by master:\n")
    for master, count in sorted(masters.items()):
        report.write(f"  {master:28} {count}\n")
    report.write("PASS cones written\n")
    report.close()


if __name__ == "__main__":
    main()
