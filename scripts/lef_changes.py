#!/usr/bin/env python3
# ============================================================================
# lef_changes.py : block abstracts of two releases compared
# ============================================================================

import argparse
import sys
from collections import defaultdict

SHOWN_PROBLEMS = 10


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.shapes = []


class Abstract:
    def __init__(self):
        self.name = None
        self.units = None
        self.width = None
        self.height = None
        self.statements = {}
        self.pins = {}
        self.obstructions = defaultdict(list)

    def edge(self, pin):
        """Die edges that the shapes of a pin touch, or none."""
        edges = set()
        for _, (left, bottom, right, top) in pin.shapes:
            if left <= 0:
                edges.add("west")
            if right >= self.width:
                edges.add("east")
            if bottom <= 0:
                edges.add("south")
            if top >= self.height:
                edges.add("north")
        return "+".join(sorted(edges)) or "none"


def centre(pin):
    """Centre of the box around the shapes of a pin, in database units."""
    boxes = [box for _, box in pin.shapes]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def shift(old_pin, new_pin, edge):
    """Move of a pin along its edge; a corner pin counts its larger move."""
    (old_x, old_y), (new_x, new_y) = centre(old_pin), centre(new_pin)
    if edge in ("west", "east"):
        return abs(new_y - old_y)
    if edge in ("south", "north"):
        return abs(new_x - old_x)
    return max(abs(new_x - old_x), abs(new_y - old_y))


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_lef(path):
    abstract = Abstract()
    context = ["library"]
    pin = None
    layer = None
    ended = False
    line_number = 0

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"{path}:{line_number}: '{word}' is not a number") from None

    def rectangle(words):
        if abstract.units is None:
            raise LefError(f"{path}:{line_number}: RECT before DATABASE MICRONS")
        if layer is None:
            raise LefError(f"{path}:{line_number}: RECT before LAYER")
        corners = [round(number(word) * abstract.units) for word in words]
        left, right = sorted((corners[0], corners[2]))
        bottom, top = sorted((corners[1], corners[3]))
        return layer, (left, bottom, right, top)

    with open(path) as handle:
        lines = handle.read().splitlines()

    for line_number, text in enumerate(lines, 1):
        line = text.strip()
        if not line or line.startswith("#"):
            continue
        if ended:
            raise LefError(f"{path}:{line_number}: text after END LIBRARY: {line}")
        statement = line.endswith(";")
        words = line.rstrip(";").split()
        keyword = words[0]
        form = (statement, len(words))
        where = context[-1]

        # Library level
        if where == "library" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and form == (True, 2):
            abstract.statements[("library", keyword)] = words[1]
        elif where == "library" and line == "UNITS":
            context.append("units")
        elif where == "units" and keyword == "DATABASE" and form == (True, 3) and words[1] == "MICRONS":
            abstract.units = int(number(words[2]))
            abstract.statements[("library", "DATABASE MICRONS")] = words[2]
        elif where == "units" and line == "END UNITS":
            context.pop()
        elif where == "library" and keyword == "MACRO" and form == (False, 2):
            if abstract.name is not None:
                raise LefError(f"{path}:{line_number}: second macro {words[1]} after {abstract.name}")
            abstract.name = words[1]
            abstract.statements[("library", "MACRO")] = words[1]
            context.append("macro")
        elif where == "library" and line == "END LIBRARY":
            ended = True

        # Macro level
        elif where == "macro" and keyword in ("FOREIGN", "CLASS") and statement and len(words) >= 2:
            abstract.statements[("macro", keyword)] = " ".join(words[1:])
        elif where == "macro" and keyword == "SIZE" and form == (True, 4) and words[2] == "BY":
            if abstract.units is None:
                raise LefError(f"{path}:{line_number}: SIZE before DATABASE MICRONS")
            abstract.width = round(number(words[1]) * abstract.units)
            abstract.height = round(number(words[3]) * abstract.units)
        elif where == "macro" and keyword == "PIN" and form == (False, 2):
            if words[1] in abstract.pins:
                raise LefError(f"{path}:{line_number}: pin {words[1]} given twice")
            pin = Pin(words[1])
            abstract.pins[pin.name] = pin
            context.append("pin")
        elif where == "macro" and line == "OBS":
            layer = None
            context.append("obs")
        elif where == "macro" and form == (False, 2) and keyword == "END" and words[1] == abstract.name:
            context.pop()

        # Pins
        elif where == "pin" and keyword == "DIRECTION" and form == (True, 2):
            pin.direction = words[1]
        elif where == "pin" and keyword == "USE" and form == (True, 2):
            abstract.statements[(f"pin {pin.name}", "USE")] = words[1]
        elif where == "pin" and line == "PORT":
            layer = None
            context.append("port")
        elif where == "pin" and form == (False, 2) and keyword == "END" and words[1] == pin.name:
            pin = None
            context.pop()

        # Shapes of ports and obstructions
        elif where in ("port", "obs") and keyword == "LAYER" and form == (True, 2):
            layer = words[1]
        elif where == "port" and keyword == "RECT" and form == (True, 5):
            pin.shapes.append(rectangle(words[1:]))
        elif where == "obs" and keyword == "RECT" and form == (True, 5):
            found_layer, box = rectangle(words[1:])
            abstract.obstructions[found_layer].append(box)
        elif where in ("port", "obs") and line == "END":
            context.pop()

        else:
            raise LefError(f"{path}:{line_number}: unparsed line in {where}: {line}")

    if not ended:
        raise LefError(f"{path}: ends inside {context[-1]}, without END LIBRARY")
    if abstract.name is None or abstract.width is None:
        raise LefError(f"{path}: no macro with a SIZE")
    for name, found in abstract.pins.items():
        if found.direction is None or not found.shapes:
            raise LefError(f"{path}: pin {name} has no DIRECTION or no shape")
    return abstract


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def covered_area(boxes):
    """Area of the union of rectangles, by a sweep across x."""
    events = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0
    for left, right in zip(events, events[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        reach = None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


def pin_layers(pin):
    return " ".join(sorted({layer for layer, _ in pin.shapes}))


def compare(old, new):
    problems = []
    units = old.units

    def microns(value):
        return value / units

    if old.units != new.units:
        problems.append(f"database units differ: {old.units} and {new.units}")
        return problems

    # Size
    print("Size (um)")
    print(f"  {'old':4} {microns(old.width):10.3f} x {microns(old.height):.3f}")
    print(f"  {'new':4} {microns(new.width):10.3f} x {microns(new.height):.3f}")
    print()

    # Pins: ports, direction, layer and edge
    missing = [name for name in old.pins if name not in new.pins]
    added = [name for name in new.pins if name not in old.pins]
    common = {name for name in old.pins if name in new.pins}
    print(f"Pins: {len(old.pins)} old, {len(new.pins)} new, {len(common)} in both")
    problems += [f"port {name} missing" for name in missing]
    problems += [f"port {name} added" for name in added]

    groups = defaultdict(list)
    for name in sorted(common):
        old_pin, new_pin = old.pins[name], new.pins[name]
        old_edge, new_edge = old.edge(old_pin), new.edge(new_pin)
        if old_pin.direction != new_pin.direction:
            problems.append(f"pin {name} direction {old_pin.direction} -> {new_pin.direction}")
        if pin_layers(old_pin) != pin_layers(new_pin):
            problems.append(f"pin {name} layer {pin_layers(old_pin)} -> {pin_layers(new_pin)}")
        if old_edge != new_edge:
            problems.append(f"pin {name} edge {old_edge} -> {new_edge}")
            continue
        groups[(old_edge, pin_layers(new_pin))].append(name)

    # Position along each edge
    print(f"  {'Edge':12} {'Layer':6} {'Pins':>5} {'Moved':>6} {'Largest shift (um)':>19}  Pin")
    edge_order = {"west": 0, "south": 1, "east": 2, "north": 3}
    ordered = sorted(groups.items(), key=lambda item: (edge_order.get(item[0][0], 4), item[0]))
    for (edge, layer), names in ordered:
        if edge == "none":
            continue
        shifts = [(shift(old.pins[name], new.pins[name], edge), name) for name in names]
        moved = sum(1 for distance, _ in shifts if distance)
        largest, largest_pin = max(shifts)
        shown = f"{microns(largest):19.3f}  {largest_pin}" if moved else f"{'-':>19}"
        print(f"  {edge:12} {layer:6} {len(names):5d} {moved:6d} {shown}")

    # Pins on no edge, such as the supply straps
    inner_names = [name for (edge, _), names in sorted(groups.items()) if edge == "none" for name in names]
    if inner_names:
        print(f"  {'Inner pin':12} {'Layer':6} {'Rects old':>10} {'new':>5} {'Area old (um2)':>15} {'new':>10}")
    for name in inner_names:
        old_boxes = [box for _, box in old.pins[name].shapes]
        new_boxes = [box for _, box in new.pins[name].shapes]
        print(f"  {name:12} {pin_layers(new.pins[name]):6} {len(old_boxes):10d} {len(new_boxes):5d} "
              f"{microns(microns(covered_area(old_boxes))):15.1f} "
              f"{microns(microns(covered_area(new_boxes))):10.1f}")
    print()

    # Obstructions
    print("Obstructions")
    print(f"  {'Layer':8} {'Rects old':>10} {'new':>5} {'Area old (um2)':>15} {'new':>10}")
    for layer in sorted(set(old.obstructions) | set(new.obstructions)):
        old_boxes = old.obstructions.get(layer, [])
        new_boxes = new.obstructions.get(layer, [])
        print(f"  {layer:8} {len(old_boxes):10d} {len(new_boxes):5d} "
              f"{microns(microns(covered_area(old_boxes))):15.1f} "
              f"{microns(microns(covered_area(new_boxes))):10.1f}")
    print()

    # Other statements, those of a missing or added port aside
    differing = []
    for key in sorted(set(old.statements) | set(new.statements)):
        if key[0].startswith("pin ") and key[0][4:] not in common:
            continue
        before = old.statements.get(key, "-")
        after = new.statements.get(key, "-")
        if before != after:
            differing.append(f"  {key[0]} {key[1]}: {before} -> {after}")
    print(f"Other statements: {len(differing)} differ")
    for line in differing:
        print(line)
    print()
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="LEF of the earlier release")
    parser.add_argument("new", help="LEF of this release")
    args = parser.parse_args()

    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except (OSError, LefError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    print(f"Abstract {new.name}: {args.old} -> {args.new}")
    print()
    problems = compare(old, new)
    for line in problems[:SHOWN_PROBLEMS]:
        print(f"FAIL {line}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"FAIL ... {len(problems) - SHOWN_PROBLEMS} more")
    if problems:
        print(f"FAIL {len(problems)} problems in the ports, pin layers, edges or directions")
        sys.exit(1)
    print(f"PASS {len(new.pins)} ports in both, with the same direction, layer and edge")


if __name__ == "__main__":
    main()
