#!/usr/bin/env python3
# ============================================================================
# view_figures.py : figures of the hand-off views for the notes
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from bisect import bisect_right

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Conditions of the figures (ps, fF): clock and data slew at the pins, and the
# loads of the constraints.
SLEW = 20.0
LOADS = (("weight_", 10.0), ("", 4.0))

# Port groups of the tables, in the order of the integration notes
INPUT_GROUPS = (("pilot_*", r"pilot_"), ("cfg_* inputs", r"cfg_(in_valid|in_data|out_ready)"),
                ("beam_*", r"beam_"), ("scan_in", r"scan_in"), ("rst_n", r"rst_n$"))
OUTPUT_GROUPS = (("weight_*", r"weight_"), ("cfg_* outputs", r"cfg_(in_ready|out_valid|out_data)"),
                 ("scan_out", r"scan_out"))


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                group.attributes[name] = stream[position + 1].strip('"')
                position += 3 if stream[position + 2] == ";" else 2
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    position += 1
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, values)
                    if stream[position] == ";":
                        position += 1
            else:
                raise ViewError(f"{path}: unexpected '{stream[position]}' after {name}")
        position += 1

    if stream[0] != "library":
        raise ViewError(f"{path}: no library group")
    position = 1
    library = Group("library", arguments())
    position += 1
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, templates, first, second=None):
    """Value of an NLDM table at one or two index values, interpolated."""
    template = templates.get(table.args[0]) if table.args else None
    index_1 = numbers(table.attributes["index_1"][0]) if "index_1" in table.attributes else None
    index_2 = numbers(table.attributes["index_2"][0]) if "index_2" in table.attributes else None
    if template is not None:
        index_1 = index_1 or numbers(template.attributes["index_1"][0])
        if "index_2" in template.attributes:
            index_2 = index_2 or numbers(template.attributes["index_2"][0])
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")] if template else []

    def axis(values, point):
        if len(values) == 1:
            return 0, 0, 0.0
        at = min(max(bisect_right(values, point) - 1, 0), len(values) - 2)
        return at, at + 1, (point - values[at]) / (values[at + 1] - values[at])

    # The first argument always means the slew of the related (clock) pin or the input.
    if len(rows) == 1:
        low, high, share = axis(index_1, first)
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    if variables and variables[0] == "total_output_net_capacitance":
        first, second = second, first
    low_1, high_1, share_1 = axis(index_1, first)
    low_2, high_2, share_2 = axis(index_2, second)
    below = rows[low_1][low_2] + share_2 * (rows[low_1][high_2] - rows[low_1][low_2])
    above = rows[high_1][low_2] + share_2 * (rows[high_1][high_2] - rows[high_1][low_2])
    return below + share_1 * (above - below)


def liberty_figures(path, top):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ViewError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {top}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin

    def load_of(name):
        return next(load for prefix, load in LOADS if name.startswith(prefix))

    def arcs(pin, kind):
        return [arc for arc in pin.find("timing") if arc.attributes.get("timing_type") == kind]

    def worst(arc_list, tables, pick, *point):
        values = [table_value(table, templates, *point)
                  for arc in arc_list for table in arc.groups if table.kind in tables]
        return pick(values) if values else None

    clock = pins.get("clk")
    if clock is None:
        raise ViewError(f"{path}: no clk pin")
    figures = {
        "pins": len(pins),
        "period": worst(arcs(clock, "minimum_period"), ("rise_constraint",), max, 0.0),
        "insertion_min": worst(arcs(clock, "min_clock_tree_path"), ("cell_rise",), min, SLEW),
        "insertion_max": worst(arcs(clock, "max_clock_tree_path"), ("cell_rise",), max, SLEW),
    }
    for label, pattern in INPUT_GROUPS:
        group = [pin for name, pin in pins.items() if re.match(pattern, name)]
        if not group:
            raise ViewError(f"{path}: no pin of {label}")
        for kind, key in (("setup_rising", "setup"), ("hold_rising", "hold")):
            values = [worst(arcs(pin, kind), ("rise_constraint", "fall_constraint"), max, SLEW, SLEW)
                      for pin in group]
            values = [value for value in values if value is not None]
            figures[(label, key)] = max(values) if values else None
    for label, pattern in OUTPUT_GROUPS:
        group = [(name, pin) for name, pin in pins.items() if re.match(pattern, name)]
        if not group:
            raise ViewError(f"{path}: no pin of {label}")
        late, early = [], []
        for name, pin in group:
            for arc in arcs(pin, "rising_edge"):
                for table in arc.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    value = table_value(table, templates, SLEW, load_of(name))
                    (early if "sdf_cond" in arc.attributes else late).append(value)
        if not late or not early:
            raise ViewError(f"{path}: {label} lacks early or late clock to output arcs")
        figures[(label, "late")] = max(late)
        figures[(label, "early")] = min(early)
    for key in ("period", "insertion_min", "insertion_max"):
        if figures[key] is None:
            raise ViewError(f"{path}: no {key} arc on clk")
    return figures


# ----------------------------------------------------------------------------
# LEF, netlist, SPEF, GDS and SDC
# ----------------------------------------------------------------------------

def lef_figures(path, top):
    with open(path) as handle:
        text = handle.read()
    size = re.search(rf"MACRO {re.escape(top)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        raise ViewError(f"{path}: no SIZE of {top}")
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$.*?^\s*USE\s+(\w+)", text, re.S | re.M)
    layers = re.findall(r"^\s*PIN\s+\S+\s*$.*?LAYER\s+(\w+)", text, re.S | re.M)
    signal = [name for name, use in pins if use not in ("POWER", "GROUND")]
    straps = {}
    for rail in ("VDD", "VSS"):
        body = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", text, re.S | re.M)
        if not body:
            raise ViewError(f"{path}: no supply pin {rail}")
        places = sorted(float(x) for x in re.findall(r"RECT\s+([\d.]+)", body.group(1)))
        steps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
        straps[rail] = (len(places), steps)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    blocked = sorted(set(re.findall(r"LAYER\s+(M\d+)", obstruction.group(1)))) if obstruction else []
    return {"width": float(size.group(1)), "height": float(size.group(2)),
            "signal_pins": len(signal), "supply_pins": len(pins) - len(signal),
            "pin_layers": sorted(set(layers)), "straps": straps, "blocked": blocked}


def netlist_figures(path, top):
    cells = macros = physical = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                inside = False
            elif inside:
                match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.\[\]]*)\s*\(", line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    cells += 1
                    macros += match.group(1).startswith("fake")
                    physical += bool(re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)))
    if cells == 0:
        raise ViewError(f"{path}: no instance in module {top}")
    return {"cells": cells, "macros": macros, "physical": physical}


def spef_figures(path, top):
    design = None
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    if design != top or nets == 0:
        raise ViewError(f"{path}: design {design}, {nets} nets")
    return {"nets": nets}


def gds_figures(path, top):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ViewError(f"{path}: the klayout module is missing ({error})")
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ViewError(f"{path}: no cell {top}")
    box = cell.dbbox()
    others = [other.name for other in layout.top_cells() if other.name != top]
    return {"top_cells": len(others) + 1, "unreferenced": len(others), "width": box.width(), "height": box.height()}


def sdc_mean(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"mean clock arrival at\s*#?\s*the block's registers, ([\d.]+) ps", text)
    if not match:
        raise ViewError(f"{path}: no mean clock arrival in its header")
    return float(match.group(1))


def readback_slacks(path):
    """Worst port slacks per SDC from the read-back verdicts; every SDC must have passed."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(PASS|FAIL) \S+_(func|shift)_(slow|typical|fast)\.sdc", line)
            if not match:
                raise ViewError(f"{path}: unread line {line.strip()}")
            if match.group(1) != "PASS":
                raise ViewError(f"{path}: {line.strip()}")
            slacks = dict(re.findall(r"(input setup|input hold|output setup|output hold) worst slack (-?[\d.]+)", line))
            found[(match.group(2), match.group(3))] = slacks
    missing = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in found]
    if missing:
        raise ViewError(f"{path}: no verdict for {' '.join(missing)}")
    return found


def read_csv(path, header):
    import csv
    with open(path) as handle:
        title = handle.readline()
        if not title.startswith("#"):
            raise ViewError(f"{path}: no title line")
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0].keys()) != header:
        raise ViewError(f"{path}: empty or with other columns than {','.join(header)}")
    return rows


def pin_groups(rows):
    """One row per bus or single pin and edge, in the order along the edge."""
    groups = {}
    for row in rows:
        base = re.sub(r"\[\d+\]$", "", row["pin"])
        bit = re.search(r"\[(\d+)\]$", row["pin"])
        key = (row["edge"], base)
        group = groups.setdefault(key, {"edge": row["edge"], "name": base, "layer": set(), "orders": [],
                                         "places": [], "bits": []})
        group["layer"].add(row["layer"])
        group["orders"].append(int(row["order"]))
        along = float(row["y_um"] if row["edge"] in ("west", "east") else row["x_um"])
        group["places"].append(along)
        if bit:
            group["bits"].append((int(row["order"]), int(bit.group(1))))
    result = []
    for group in list(groups.values()):
        orders = group["orders"]
        # A bus whose bits are not adjacent is listed pin by pin.
        if max(orders) - min(orders) + 1 != len(orders):
            for order, place, (_, bit) in zip(orders, group["places"], sorted(group["bits"])):
                result.append([group["edge"], order, f"{group['name']}[{bit}]", " ".join(sorted(group["layer"])),
                               1, f"{place:.3f}", str(order)])
            continue
        bits = [bit for _, bit in sorted(group["bits"])]
        if len(bits) > 1:
            rising = bits == sorted(bits)
            name = f"{group['name']}[{bits[0]}] to [{bits[-1]}]" if rising or bits == sorted(bits, reverse=True) \
                else f"{group['name']}[*] (mixed)"
        else:
            name = group["name"] + (f"[{bits[0]}]" if bits else "")
        contiguous = max(orders) - min(orders) + 1 == len(orders)
        if len(orders) == 1:
            span, order = f"{group['places'][0]:.3f}", str(orders[0])
        else:
            span = f"{min(group['places']):.3f} to {max(group['places']):.3f}"
            order = f"{min(orders)} to {max(orders)}" + ("" if contiguous else " (interleaved)")
        result.append([group["edge"], min(orders), name, " ".join(sorted(group["layer"])), len(orders), span, order])
    edges = ("west", "south", "east", "north")
    return sorted(result, key=lambda row: (edges.index(row[0]), row[1]))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def value(number, digits=1):
    return "no check" if number is None else f"{number:,.{digits}f}"


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Print the figures of the hand-off views.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--readback", required=True, help="verdicts of the SDC read-back")
    args = parser.parse_args()
    base = os.path.join(args.views, args.top)

    try:
        lef = lef_figures(base + ".lef", args.top)
        netlist = netlist_figures(base + ".v", args.top)
        spef = spef_figures(base + ".spef", args.top)
        gds = gds_figures(base + ".gds", args.top)
        liberty = {corner: liberty_figures(f"{base}_{corner}.lib", args.top) for corner in CORNERS}
        means = {(mode, corner): sdc_mean(f"{base}_{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS}
        readback = readback_slacks(args.readback)
        pins = read_csv(base + "_pins.csv", ["pin", "direction", "layer", "edge", "order", "x_um", "y_um"])
        macros = read_csv(base + "_macros.csv", ["name", "instance", "master", "x_um", "y_um", "x_max_um",
                                                  "y_max_um", "orientation", "status"])
    except (OSError, ViewError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    if abs(lef["width"] - gds["width"]) > 0.001 or abs(lef["height"] - gds["height"]) > 0.001:
        problems.append(f"LEF outline {lef['width']} x {lef['height']} against GDS {gds['width']} x {gds['height']}")
    if len(pins) != lef["signal_pins"]:
        problems.append(f"pin table has {len(pins)} pins, LEF {lef['signal_pins']}")
    if len(macros) != netlist["macros"]:
        problems.append(f"macro table has {len(macros)} macros, netlist {netlist['macros']}")
    for corner in CORNERS:
        if liberty[corner]["pins"] != lef["signal_pins"]:
            problems.append(f"{corner} Liberty has {liberty[corner]['pins']} pins, LEF {lef['signal_pins']}")

    print_table("Layout views", ["Figure", "Value", "Read from"], [
        ["Outline (um)", f"{lef['width']:.3f} x {lef['height']:.3f}", "LEF"],
        ["Die in the GDS (um)", f"{gds['width']:.3f} x {gds['height']:.3f}", "GDS"],
        ["Top cells in the GDS", f"{args.top} and {gds['unreferenced']} unreferenced cells", "GDS"],
        ["Signal pins", lef["signal_pins"], "LEF"],
        ["Supply pins", lef["supply_pins"], "LEF"],
        ["Pin layers", " ".join(lef["pin_layers"]), "LEF"],
        ["Obstructed metal layers", " ".join(lef["blocked"]) or "none", "LEF"],
    ] + [
        [f"{rail} straps, pitch (um)", f"{count}, " + " ".join(f"{step:g}" for step in steps), "LEF"]
        for rail, (count, steps) in lef["straps"].items()
    ] + [
        ["Instances", f"{netlist['cells']:,}", "netlist"],
        ["Fill, decap and tap cells among them", f"{netlist['physical']:,}", "netlist"],
        ["Macros", netlist["macros"], "netlist"],
        ["Nets with parasitics", f"{spef['nets']:,}", "SPEF"],
    ])

    rows = [
        ["Signal pins"] + [str(liberty[c]["pins"]) for c in CORNERS],
        ["Minimum period of clk"] + [value(liberty[c]["period"]) for c in CORNERS],
        ["Clock insertion, early"] + [value(liberty[c]["insertion_min"]) for c in CORNERS],
        ["Clock insertion, late"] + [value(liberty[c]["insertion_max"]) for c in CORNERS],
    ]
    for label, _ in INPUT_GROUPS:
        rows.append([f"Setup at {label}"] + [value(liberty[c][(label, "setup")]) for c in CORNERS])
        rows.append([f"Hold at {label}"] + [value(liberty[c][(label, "hold")]) for c in CORNERS])
    for label, _ in OUTPUT_GROUPS:
        rows.append([f"clk to {label}, late"] + [value(liberty[c][(label, "late")]) for c in CORNERS])
        rows.append([f"clk to {label}, early"] + [value(liberty[c][(label, "early")]) for c in CORNERS])
    print_table(f"Liberty views (ps), clock and data slew {SLEW:.0f} ps, loads of the constraints",
                ["Figure"] + [c.capitalize() for c in CORNERS], rows)

    print_table("Mean clock arrival in the standalone SDC (ps)", ["Mode"] + [c.capitalize() for c in CORNERS],
                [[mode] + [value(means[(mode, c)]) for c in CORNERS] for mode in MODES])

    kinds = ("input setup", "input hold", "output setup", "output hold")
    print_table("Worst port slack with the standalone SDC on the netlist and SPEF (ps)",
                ["Mode", "Corner"] + [kind.capitalize() for kind in kinds],
                [[mode, corner] + [readback[(mode, corner)].get(kind, "none") for kind in kinds]
                 for mode in MODES for corner in CORNERS])

    print_table("Pin order (um along the edge from its south or west end)",
                ["Edge", "Pins", "Layer", "Count", "Span (um)", "Order"],
                [[row[0].capitalize()] + row[2:] for row in pin_groups(pins)])

    print_table("Macro placement (lower left corner, um)", ["Name", "Master", "x", "y", "Orientation"],
                [[row["name"], row["master"], row["x_um"], row["y_um"], row["orientation"]] for row in macros])

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    print("PASS the views agree on outline and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
