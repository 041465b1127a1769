# ============================================================================
# power_cells.py : netlist, Liberty and cell kinds for power tables
# ============================================================================

import gzip
import re
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

FLAVOURS = ("R", "L", "SL")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps have no Liberty in the kit, so they carry no power.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clock_)")
CLOCK_GATE_CELL = re.compile(r"^ICG\w+_ASAP7_75t_")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w+_ASAP7_75t_")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV)\w+_ASAP7_75t_")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_length)\d+$")

KINDS = ("register", "clock", "hold", "repair", "logic")
KIND_TITLES = {
    "register": "Registers",
    "clock": "Clock-tree cells and clock gates",
    "hold": "Hold buffers",
    "repair": "Other repair buffers",
    "logic": "Logic",
}

UNITS = (
    ("capture buffer", re.compile(r"^u_capture_buffer\.")),
    ("scheduler", re.compile(r"^u_scheduler\.")),
    ("boundary PE", re.compile(r"^u_boundary_pe\.")),
    ("internal PE", re.compile(r"^g_pe\[\d+\]\.u_internal_pe\.")),
    ("factor store", re.compile(r"^u_factor_store\.")),
    ("flush unit", re.compile(r"^u_flush_unit\.")),
    ("weight history", re.compile(r"^u_weight_history\.")),
    ("configuration port", re.compile(r"^u_config_port\.")),
    ("reset synchronizer", re.compile(r"^u_reset_sync\.")),
)
CLOCK_TREE = "clock tree"


def flavour(cell):
    match = STANDARD_CELL.match(cell)
    return match.group(2) if match else None


def is_standard(cell):
    return STANDARD_CELL.match(cell) is not None and PHYSICAL_CELL.match(cell) is None


def in_clock_tree(name, cell):
    return bool(CLOCK_TREE_NAME.match(name) or CLOCK_GATE_CELL.match(cell))


def kind(name, cell):
    """Kind of a standard cell, from its instance name and cell."""
    if in_clock_tree(name, cell):
        return "clock"
    if REGISTER_CELL.match(cell):
        return "register"
    if BUFFER_CELL.match(cell) and HOLD_NAME.match(name):
        return "hold"
    if BUFFER_CELL.match(cell) and REPAIR_NAME.match(name):
        return "repair"
    return "logic"


def named_unit(name, cell):
    """Unit of an instance by its name, or None for an unnamed one."""
    if in_clock_tree(name, cell):
        return CLOCK_TREE
    for unit, prefix in UNITS:
        if prefix.match(name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"\s*(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARATION = ("input", "output", "inout", "wire")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}.

    A statement that is not a declaration or a cell instance, an assign or a
    constant on a pin raises ValueError, so that nothing is left out unseen.
    """
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one flat module expected")
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise ValueError(f"{path}: no module header or endmodule")
    body = text[header.end():end]

    ports = {}
    instances = {}
    for number, statement in enumerate(body.split(";")):
        if not statement.strip():
            continue
        words = statement.split()
        if words[0] in DECLARATION:
            if words[0] == "wire":
                continue
            width = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for port in (plain(p) for p in width.group(4).split(",")):
                if width.group(1):
                    high, low = int(width.group(2)), int(width.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{bit}]"] = words[0]
                else:
                    ports[port] = words[0]
            continue
        if words[0] == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement {number}: {statement.strip()[:80]}")
        cell, name, pins = plain(match.group(1)), plain(match.group(2)), match.group(3)
        leftover = CONNECTION.sub("", pins).replace(",", "").strip()
        if leftover:
            raise ValueError(f"{path}: unparsed connections of {name}: {leftover[:40]}")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                connections[pin] = plain(net)
        for pin, net in connections.items():
            if "'" in net or ":" in net:
                raise ValueError(f"{path}: {name}/{pin} is tied to {net}, which is not handled")
        if name in instances:
            raise ValueError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, connections)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return ports, instances


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r"(?P<open>[A-Za-z_]\w*)\s*\((?P<argument>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>[^;{}]*);")
POWER_PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def power_unit(text):
    match = re.fullmatch(r'"?\s*([\d.]+)\s*([munpf]?)W\s*"?', text.strip())
    if not match:
        raise ValueError(f"leakage_power_unit {text} not understood")
    return float(match.group(1)) * POWER_PREFIX[match.group(2)]


def read_liberty(path):
    """Header and cells of one Liberty file.

    Each cell gets its pin directions and its leakage in watts: the sum of
    the leakage_power groups without a 'when' condition, or else
    cell_leakage_power. Raises ValueError on a file that does not parse.
    """
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)

    library = {"path": path, "name": None, "cells": {}}
    attributes = {}
    stack = []
    cell = None
    pin = None
    leakage = None
    for token in TOKEN.finditer(text):
        if token.group("open"):
            group = token.group("open")
            argument = token.group("argument").strip().strip('"')
            stack.append(group)
            if group == "library" and len(stack) == 1:
                library["name"] = argument
            elif group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "unconditional": [], "cell_leakage": None, "clock_gate": False}
                library["cells"][argument] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = argument
                cell["pins"].setdefault(pin, None)
            elif group == "leakage_power" and cell is not None and len(stack) == 3:
                leakage = {}
            continue
        if token.group("close"):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif group == "leakage_power" and leakage is not None and len(stack) == 2:
                if "when" not in leakage:
                    if "value" not in leakage:
                        raise ValueError(f"{path}: leakage_power without value")
                    cell["unconditional"].append(float(leakage["value"]))
                leakage = None
            continue
        key, value = token.group("key"), token.group("value").strip()
        depth = len(stack)
        if depth == 1:
            attributes[key] = value.strip('"')
        elif leakage is not None and depth == 3:
            leakage[key] = value
        elif cell is not None and depth == 2:
            if key == "cell_leakage_power":
                cell["cell_leakage"] = float(value)
            elif key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
        elif pin is not None and depth == 3 and key == "direction":
            cell["pins"][pin] = value.strip('"')
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    if library["name"] is None or not library["cells"]:
        raise ValueError(f"{path}: no library group or no cells")
    for needed in ("leakage_power_unit", "nom_temperature", "nom_voltage"):
        if needed not in attributes:
            raise ValueError(f"{path}: no {needed}")

    scale = power_unit(attributes["leakage_power_unit"])
    library["temperature"] = float(attributes["nom_temperature"])
    library["voltage"] = float(attributes["nom_voltage"])
    for name, cell in library["cells"].items():
        if cell["unconditional"]:
            cell["leakage_w"] = sum(cell["unconditional"]) * scale
        elif cell["cell_leakage"] is not None:
            cell["leakage_w"] = cell["cell_leakage"] * scale
        else:
            cell["leakage_w"] = None
    return library


def read_corner(paths):
    """Cells of every Liberty file of one corner, with the corner's conditions.

    Raises ValueError when the files disagree on temperature or voltage or
    when a cell is defined twice.
    """
    cells = {}
    conditions = set()
    for path in paths:
        library = read_liberty(path)
        conditions.add((library["voltage"], library["temperature"]))
        for name, cell in library["cells"].items():
            if name in cells:
                raise ValueError(f"{path}: cell {name} is also in another file of the corner")
            cells[name] = cell
    if len(conditions) != 1:
        raise ValueError(f"Liberty files of one corner disagree: {sorted(conditions)}")
    voltage, temperature = conditions.pop()
    return {"cells": cells, "voltage": voltage, "temperature": temperature, "files": len(paths)}


def pin_direction(cells, cell, pin):
    pins = cells[cell]["pins"]
    for name in (pin, re.sub(r"\[\d+\]$", "", pin)):
        if pins.get(name):
            return pins[name]
    return None


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connectivity(instances, cells):
    """Driver and loads of every net, from the Liberty pin directions.

    Cells without Liberty (taps, fillers, decaps) have no signal pins. A pin
    without a direction raises ValueError.
    """
    driver = {}
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        if not connections:
            continue
        if cell not in cells:
            raise ValueError(f"cell {cell} of {name} has pins but is in no Liberty")
        for pin, net in connections.items():
            direction = pin_direction(cells, cell, pin)
            if direction == "output":
                if net in driver:
                    raise ValueError(f"net {net} has two drivers, {driver[net]} and {name}")
                driver[net] = name
            elif direction == "input":
                loads[net].append(name)
            else:
                raise ValueError(f"pin {cell}/{pin} of {name} has direction {direction}")
    return driver, loads
