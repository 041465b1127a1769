#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare cluster centres and sites in free rows
# ============================================================================
"""Chooses spare cluster centres so that every register and clock gate lies
within reach of one, and packs each cluster's cells into filler space.

Reads the table that flow/spares.tcl writes from the layout (rows, fill cells,
registers and the widths of the spare masters) and writes one line a spare
cell: cluster, kind, index, master, x, y and orientation in database units.
"""

import argparse
import bisect
import sys

import numpy as np


def fail(message):
    print(f"spare_sites: FAIL {message}")
    sys.exit(1)


def read_mix(path):
    mix = []
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed mix line: {line.strip()}")
            kind, master, count, tie = fields
            mix.append((kind, master, int(count), tie))
    if not mix:
        fail(f"no kinds in {path}")
    return mix


def read_sites(path):
    rows, fills, registers, widths = {}, {}, [], {}
    shapes, wires, pins = {}, {}, {}
    dbu = placed = None
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "dbu":
                dbu = int(fields[1])
            elif tag == "placed":
                placed = int(fields[1])
            elif tag == "row":
                _, name, x0, y0, orient, site, count = fields
                rows[int(y0)] = (int(x0), orient, int(site), int(count))
            elif tag == "fill":
                _, name, x0, y0, x1, y1 = fields
                fills.setdefault(int(y0), []).append((int(x0), int(x1)))
            elif tag == "register":
                _, name, master, x, y = fields
                registers.append((name, int(x), int(y)))
            elif tag == "master":
                _, name, width, height = fields
                widths[name] = int(width)
            elif tag == "shape":
                _, name, layer, x0, y0, x1, y1 = fields
                shapes.setdefault(name, []).append((layer, int(x0), int(y0), int(x1), int(y1)))
            elif tag == "pin":
                _, name, pin, x0, y0, x1, y1 = fields
                pins.setdefault(name, {}).setdefault(pin, []).append((int(x0), int(y0), int(x1), int(y1)))
            elif tag == "wire":
                _, layer, x0, y0, x1, y1 = fields
                wires.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
            else:
                fail(f"unparsed line: {line.strip()}")
    if dbu is None or placed is None or not rows or not fills or not registers or not wires:
        fail(f"{path} lacks the database units, placed cells, rows, fill, registers or wires")
    return dbu, placed, rows, fills, registers, widths, shapes, wires, pins


# Contiguous fill cells make one free segment of a row
def free_segments(fills):
    segments = {}
    for y, cells in fills.items():
        merged = []
        for x0, x1 in sorted(cells):
            if merged and merged[-1][1] == x0:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        segments[y] = merged
    return segments


def free_width_near(segments, row_height, x, y, half_x, half_rows):
    total = 0
    for row in range(-half_rows, half_rows + 1):
        for x0, x1 in segments.get(y + row * row_height, []):
            total += max(0, min(x1, x + half_x) - max(x0, x - half_x))
    return total


class Clearance:
    """Start wires by layer and row, to refuse a site where a spare's own
    shapes would come too close to them."""

    def __init__(self, wires, rows, row_height, clearance):
        self.clearance = clearance
        self.row_height = row_height
        self.index = {}
        for layer, rects in wires.items():
            for rect in rects:
                first = (rect[1] - clearance) // row_height - 1
                last = (rect[3] + clearance) // row_height + 1
                for band in range(first, last + 1):
                    self.index.setdefault((layer, band), []).append(rect)
        for key in self.index:
            self.index[key].sort()
        self.starts = {key: [rect[0] for rect in rects] for key, rects in self.index.items()}
        self.widest = {key: max(rect[2] - rect[0] for rect in rects) for key, rects in self.index.items()}

    def hits(self, layer, box, y):
        key = (layer, y // self.row_height)
        rects = self.index.get(key)
        if not rects:
            return False
        low = bisect.bisect_left(self.starts[key], box[0] - self.widest[key])
        high = bisect.bisect_right(self.starts[key], box[2])
        for rect in rects[low:high]:
            if rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]:
                return True
        return False

    def free(self, master_shapes, x, y, orient, height):
        for layer, x0, y0, x1, y1 in master_shapes:
            if orient == "MX":
                y0, y1 = height - y1, height - y0
            box = (x + x0 - self.clearance, y + y0 - self.clearance,
                   x + x1 + self.clearance, y + y1 + self.clearance)
            if self.hits(layer, box, y):
                return False
        return True

    # A pin can be reached when an M2 landing over one of its shapes keeps
    # clear of the start wires on V1 and M2.
    def reachable(self, master_pins, x, y, orient, height, landing, step):
        for shapes in master_pins.values():
            found = False
            for x0, y0, x1, y1 in shapes:
                if orient == "MX":
                    y0, y1 = height - y1, height - y0
                centre = x + (x0 + x1) // 2
                for level in range(y + y0 + step, y + y1 - step + 1, step):
                    box = (centre - landing - self.clearance, level - step - self.clearance,
                           centre + landing + self.clearance, level + step + self.clearance)
                    if not self.hits("M2", box, y) and not self.hits("V1", box, y):
                        found = True
                        break
                if found:
                    break
            if not found:
                return False
        return True


# Greedy cover: the candidate that reaches most of the uncovered registers
# first, ties broken by free width
def choose_centres(points, candidates, free, radius):
    covered = np.zeros(len(points), dtype=bool)
    chosen = []
    reach = [np.nonzero(np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y) <= radius)[0]
             for x, y in candidates]
    while True:
        gains = np.array([np.count_nonzero(~covered[index]) for index in reach])
        if gains.max() == 0:
            break
        best = max(range(len(candidates)), key=lambda i: (gains[i], free[i]))
        chosen.append(candidates[best])
        covered[reach[best]] = True
    return chosen, covered


# Cells go widest first, each to the free position nearest the centre. A
# position must keep the cell inside one segment, on the site grid and clear
# of the start wires.
def pack(segments, rows, row_height, centre, cells, widths, heights, shapes, pins, clearance, window):
    cx, cy = centre
    placed = []
    for kind, index, master in sorted(cells, key=lambda cell: -widths[cell[2]]):
        width = widths[master]
        best = None
        for row in range(-window, window + 1):
            y = cy + row * row_height
            if y not in rows:
                continue
            x0_row, orient, site, _ = rows[y]
            for number, (x0, x1) in enumerate(segments.get(y, [])):
                if x1 - x0 < width:
                    continue
                first = x0_row + -(-(x0 - x0_row) // site) * site
                last = x1 - width
                if first > last:
                    continue
                wanted = min(max(cx - width // 2, first), last)
                wanted = first + ((wanted - first) // site) * site
                offsets = sorted(range(first, last + 1, site), key=lambda x: abs(x - wanted))
                for x in offsets:
                    cost = abs(x + width // 2 - cx) + abs(y + row_height // 2 - cy)
                    if best is not None and cost >= best[0]:
                        break
                    if clearance.free(shapes.get(master, []), x, y, orient, heights[master]) and \
                            clearance.reachable(pins.get(master, {}), x, y, orient, heights[master],
                                                 clearance.landing, clearance.step):
                        best = (cost, y, number, x, orient)
                        break
        if best is None:
            return None
        _, y, number, x, orient = best
        x0, x1 = segments[y][number]
        pieces = [piece for piece in ([x0, x], [x + width, x1]) if piece[1] > piece[0]]
        segments[y][number:number + 1] = pieces
        placed.append((kind, index, master, x, y, orient, width))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--margin-um", type=float, required=True)
    parser.add_argument("--step-um", type=float, required=True)
    parser.add_argument("--max-share", type=float, required=True)
    parser.add_argument("--clearance-um", type=float, required=True)
    parser.add_argument("--regions", default="", help="name and west edge in um of each region, west to east")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    mix = read_mix(options.mix)
    dbu, placed_count, rows, fills, registers, widths, shapes, wires, pins = read_sites(options.sites)
    for kind, master, count, tie in mix:
        if master not in widths:
            fail(f"master {master} of kind {kind} is not in the libraries")
    row_height = sorted(rows)[1] - sorted(rows)[0]
    segments = free_segments(fills)
    heights = {master: row_height for master in widths}
    clearance = Clearance(wires, rows, row_height, int(round(options.clearance_um * dbu)))

    # Half width of a via landing on M2, and the step along an M1 pin
    clearance.landing = int(round(0.025 * dbu))
    clearance.step = int(round(0.009 * dbu))
    cells = [(kind, index, master) for kind, master, count, tie in mix for index in range(count)]
    cluster_width = sum(widths[master] for _, _, master in cells)

    # Candidates on a grid, where the free width of a small window holds the
    # cluster twice over
    ys = sorted(rows)
    x_low = min(rows[y][0] for y in ys)
    x_high = max(rows[y][0] + rows[y][2] * rows[y][3] for y in ys)
    step = int(options.step_um * dbu)
    half_x = int(4 * dbu)
    half_rows = 4
    candidates, free = [], []
    for y in ys[half_rows:len(ys) - half_rows:max(1, step // row_height)]:
        for x in range(x_low + half_x, x_high - half_x, step):
            width = free_width_near(segments, row_height, x, y, half_x, half_rows)
            if width >= 2 * cluster_width:
                candidates.append((x, y))
                free.append(width)
    if not candidates:
        fail("no window holds a cluster")
    points = np.array([(x, y) for _, x, y in registers], dtype=np.int64)
    radius = int((options.reach_um - options.margin_um) * dbu)
    centres, covered = choose_centres(points, candidates, np.array(free), radius)
    print(f"spare_sites: {len(candidates)} candidate centres, {len(centres)} chosen, "
          f"{np.count_nonzero(~covered)} of {len(points)} registers beyond "
          f"{options.reach_um - options.margin_um:.1f} um of a candidate")

    # Clusters are numbered from west to east, then from south to north.
    centres.sort(key=lambda centre: (centre[0] // (10 * dbu), centre[1]))
    placements = []
    for number, centre in enumerate(centres):
        placed = pack(segments, rows, row_height, centre, cells, widths, heights, shapes, pins, clearance, window=8)
        if placed is None:
            fail(f"cluster {number} does not fit near {centre[0] / dbu:.2f} {centre[1] / dbu:.2f} um")
        placements.append(placed)

    total = len(cells) * len(centres)
    if total > options.max_share * placed_count:
        fail(f"{total} spare cells exceed {options.max_share:.1%} of the {placed_count} placed cells")
    with open(options.out, "w") as out:
        for number, placed in enumerate(placements):
            for kind, index, master, x, y, orient, width in placed:
                print(f"spare_{number:03d}_{kind}_{index}\t{number}\t{kind}\t{master}\t{x}\t{y}\t{orient}",
                      file=out)

    # Free area, spares and registers by region, from west to east
    if options.regions:
        fields = options.regions.split()
        edges = [(fields[index], float(fields[index + 1]) * dbu) for index in range(0, len(fields), 2)]
        print("spare_sites: region  west_um  fill_um2  spare_um2  clusters  registers")
        for number, (name, west) in enumerate(edges):
            east = edges[number + 1][1] if number + 1 < len(edges) else float("inf")
            fill = sum(x1 - x0 for y, cells in fills.items() for x0, x1 in cells if west <= x0 < east)
            spare = sum(width for placed in placements for _, _, _, x, _, _, width in placed if west <= x < east)
            clusters = sum(1 for placed in placements if west <= min(cell[3] for cell in placed) < east)
            count = sum(1 for _, x, _ in registers if west <= x < east)
            print(f"spare_sites: {name:8s} {west / dbu:7.1f} {fill * row_height / dbu ** 2:9.1f} "
                  f"{spare * row_height / dbu ** 2:10.1f} {clusters:9d} {count:10d}")

    # Reach from the packed clusters' own centres
    centres_placed = []
    for placed in placements:
        x0 = min(x for _, _, _, x, _, _, _ in placed)
        x1 = max(x + width for _, _, _, x, _, _, width in placed)
        y0 = min(y for _, _, _, _, y, _, _ in placed)
        y1 = max(y for _, _, _, _, y, _, _ in placed) + row_height
        centres_placed.append(((x0 + x1) / 2, (y0 + y1) / 2))
    array = np.array(centres_placed)
    distance = np.min(np.abs(points[:, None, 0] - array[None, :, 0])
                      + np.abs(points[:, None, 1] - array[None, :, 1]), axis=1) / dbu
    print(f"spare_sites: {len(centres)} clusters of {len(cells)} cells, {total} cells, "
          f"{total / placed_count:.2%} of {placed_count} placed cells, cluster width {cluster_width / dbu:.3f} um")
    print(f"spare_sites: reach largest {distance.max():.2f} um, mean {distance.mean():.2f} um, "
          f"{np.count_nonzero(distance > options.reach_um)} registers beyond {options.reach_um:.1f} um")
    for index in np.argsort(-distance)[:10]:
        if distance[index] > options.reach_um:
            print(f"spare_sites: beyond reach {registers[index][0]} {distance[index]:.2f} um")


if __name__ == "__main__":
    main()
