#!/usr/bin/env python3
# ============================================================================
# mask_changes.py : layer-by-layer comparison of two GDS streams
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

LYP_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s+")
LYP_SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
LEFDEF_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")
TILE_UM = 20.0
THREADS = 8


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_names(technology):
    """Names of the platform's layers as {(layer, datatype): (name, purpose)}.

    The layer properties file that the technology file names gives the names,
    and the technology's LEF/DEF layer map fills in the pairs that it leaves
    unnamed (the die area, for one).
    """
    root = ElementTree.parse(technology).getroot()
    properties = root.findtext("layer-properties_file")
    if not properties:
        raise ValueError(f"{technology} names no layer properties file")
    properties = os.path.join(os.path.dirname(os.path.abspath(technology)), properties.strip())

    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = LYP_SOURCE.match(entry.findtext("source") or "")
        text = LYP_PREFIX.sub("", entry.findtext("name") or "").split()
        if source and text:
            names[(int(source.group(1)), int(source.group(2)))] = (text[0], " ".join(text[1:]) or "drawing")

    for text in root.iter("layer-map"):
        for name, layer, datatype in LEFDEF_ENTRY.findall(text.text or ""):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    if not names:
        raise ValueError(f"no layer name in {technology} or {properties}")
    return names


def allowed_pairs(entries, names):
    """Pairs that may change: NAME admits the drawing datatype, NAME.PURPOSE that purpose."""
    pairs = set()
    unknown = []
    for entry in entries:
        base, _, purpose = entry.partition(".")
        purpose = purpose.lower() or "drawing"
        found = [pair for pair, (name, kind) in names.items() if name == base and kind.lower() == purpose]
        if not found:
            unknown.append(entry)
        pairs.update(found)
    return pairs, unknown


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class TileSum(kdb.TileOutputReceiver):
    """Adds up the XOR area of every tile and the box around the differences."""

    def __init__(self):
        self.area = 0
        self.box = kdb.Box()

    def put(self, ix, iy, tile, result, dbu, clip):
        area, box = result
        if area > 0:
            self.area += area
            self.box += box


def read_stream(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    return layout, top, others


def flat_counts(layout, top):
    """Shapes and texts of each layer as seen flat from the top, as {(layer, datatype): (shapes, texts)}.

    Every cell's own count is multiplied by the number of its placements
    under the top, so that nothing is flattened.
    """
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = 0
        for cell_index, count in placements.items():
            if count == 0:
                continue
            held = layout.cell(cell_index).shapes(index)
            if held.is_empty():
                continue
            own_texts = sum(1 for _ in held.each(kdb.Shapes.STexts))
            shapes += count * (held.size() - own_texts)
            texts += count * own_texts
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def flat_texts(layout, top, pair):
    """Texts of one layer under the top, as a Counter of (string, x, y) in dbu."""
    found = Counter()
    index = layout.find_layer(kdb.LayerInfo(*pair))
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def layer_input(layout, top, pair):
    index = layout.find_layer(kdb.LayerInfo(*pair))
    if index is None:
        return kdb.RecursiveShapeIterator(layout, top, [])
    return top.begin_shapes_rec(index)


def xor_areas(old, new, pairs, threads):
    """XOR area and box of the differences for each pair, computed tile by tile."""
    (old_layout, old_top), (new_layout, new_top) = old, new
    processor = kdb.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    receivers = {}
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", layer_input(old_layout, old_top, pair))
        processor.input(f"b{number}", layer_input(new_layout, new_top, pair))
        receivers[pair] = TileSum()
        processor.output(f"o{number}", receivers[pair])
        processor.queue(f"var x = (a{number} ^ b{number}) & _tile; _output(o{number}, [x.area, x.bbox], false)")
    processor.execute("mask changes")
    return receivers


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def rule(widths):
    return " ".join("=" * width for width in widths)


def row(values, widths, right=()):
    return " ".join(f"{value:>{width}}" if number in right else f"{value:<{width}}"
                    for number, (value, width) in enumerate(zip(values, widths))).rstrip()


def box_text(box, dbu):
    if box.empty():
        return "-"
    box = box.to_dtype(dbu)
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--top", required=True, help="top cell, compared flat")
    parser.add_argument("--layer-map", required=True, help="the platform's technology file (.lyt)")
    parser.add_argument("--allowed", default="",
                        help="layers that may change, such as M2,V1; a name alone admits its drawing "
                             "datatype, NAME.PURPOSE another purpose (M2.pin)")
    parser.add_argument("--report", help="copy of the printed report")
    parser.add_argument("--threads", type=int, default=THREADS)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def finish(status):
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    started = time.time()
    entries = [entry.strip() for entry in args.allowed.split(",") if entry.strip()]
    try:
        names = read_layer_names(args.layer_map)
        old_layout, old_top, old_others = read_stream(args.old_gds, args.top)
        new_layout, new_top, new_others = read_stream(args.new_gds, args.top)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        say(f"FAIL {error}")
        return finish(1)

    allowed, unknown = allowed_pairs(entries, names)
    problems = [f"allowed layer {entry} is not in the layer map {args.layer_map}" for entry in unknown]
    if old_layout.dbu != new_layout.dbu:
        problems.append(f"database units differ: {old_layout.dbu} um old, {new_layout.dbu} um new")
        for problem in problems:
            say(f"FAIL {problem}")
        return finish(1)
    dbu = old_layout.dbu

    try:
        old_counts = flat_counts(old_layout, old_top)
        new_counts = flat_counts(new_layout, new_top)
    except RuntimeError as error:
        say(f"FAIL shapes not counted: {error}")
        return finish(1)
    pairs = sorted(set(old_counts) | set(new_counts))
    for pair in pairs:
        if pair not in names:
            problems.append(f"GDS layer {pair[0]}/{pair[1]} is not in the layer map {args.layer_map}")

    say(f"mask_changes: {os.path.basename(args.old_gds)} against {os.path.basename(args.new_gds)}, "
        f"top {args.top} compared flat, {len(pairs)} layers")
    say(f"Allowed to change: {', '.join(entries) if entries else 'nothing'}")
    say(f"Other top cells, not placed and not compared: {len(old_others)} old, {len(new_others)} new")
    say()

    read_seconds = time.time() - started
    try:
        xor = xor_areas((old_layout, old_top), (new_layout, new_top), pairs, args.threads)
    except RuntimeError as error:
        say(f"FAIL XOR not computed: {error}")
        return finish(1)
    xor_seconds = time.time() - started - read_seconds

    widths = [18, 7, 18, 10, 10, 12, 13, 36]
    say(rule(widths))
    say(row(["Layer", "GDS", "Status", "Old shapes", "New shapes", "XOR (um2)", "Texts changed",
             "Differences within (um)"], widths, right=(3, 4, 5, 6)))
    say(rule(widths))
    changed_outside = []
    changed_inside = []
    text_started = time.time()
    for pair in pairs:
        old_shapes, old_texts = old_counts.get(pair, (0, 0))
        new_shapes, new_texts = new_counts.get(pair, (0, 0))
        texts_changed = 0
        box = kdb.Box(xor[pair].box)
        if old_texts or new_texts:
            old_set = flat_texts(old_layout, old_top, pair)
            new_set = flat_texts(new_layout, new_top, pair)
            difference = (old_set - new_set) + (new_set - old_set)
            texts_changed = sum(difference.values())
            for _, x, y in difference:
                box += kdb.Point(x, y)
        name, purpose = names.get(pair, ("not in map", ""))
        label = f"{name} {purpose}".strip()
        changed = xor[pair].area > 0 or texts_changed > 0
        if not changed:
            status = "identical"
        elif pair in allowed:
            status = "changed, allowed"
            changed_inside.append(label)
        else:
            status = "changed"
            changed_outside.append((label, pair, xor[pair].area * dbu * dbu, texts_changed))
        say(row([label, f"{pair[0]}/{pair[1]}", status, f"{old_shapes + old_texts:,}", f"{new_shapes + new_texts:,}",
                 f"{xor[pair].area * dbu * dbu:.4f}" if changed else "-",
                 f"{texts_changed:,}" if changed else "-", box_text(box, dbu)],
                widths, right=(3, 4, 5, 6)))
    say(rule(widths))
    say("Shape counts are flat and include texts. XOR is the area of the merged geometry of one file")
    say("and not the other, and texts are compared by string and place.")
    say()
    say(f"Times: reading and counting {read_seconds:.1f} s, XOR on {args.threads} threads {xor_seconds:.1f} s, "
        f"texts {time.time() - text_started:.1f} s, total {time.time() - started:.1f} s")

    for label, pair, area, texts in changed_outside:
        problems.append(f"{label} ({pair[0]}/{pair[1]}) changed, not allowed: XOR {area:.4f} um2, "
                        f"{texts} texts")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        changed_text = ", ".join(label for label, _, _, _ in changed_outside) or "none"
        say(f"FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}; layers changed outside the "
            f"allowed list: {changed_text}")
        return finish(1)
    if changed_inside:
        say(f"PASS {len(pairs)} layers compared, {len(changed_inside)} changed, all within the allowed list: "
            f"{', '.join(changed_inside)}")
    else:
        say(f"PASS {len(pairs)} layers compared, none changed")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
