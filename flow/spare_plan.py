#!/usr/bin/env python3
"""Plan the spare groups on the globally placed design"""

import argparse
import math
import re
import sys

import numpy

SITE = 0.054
ROW_HEIGHT = 0.27

# Cells of a group in three rows, south to north and west to east
GROUP_ROWS = [
    [("flop", "SDFHx1"), ("tie", "TIELOx1"), ("clock_gate", "ICGx1")],
    [("xor2", "XOR2x1"), ("xnor2", "XNOR2x1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1")],
    [("inverter_1", "INVx1"), ("inverter_2", "INVx2"), ("buffer_2", "BUFx2"), ("buffer_4", "BUFx4"),
     ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("and2", "AND2x2"), ("or2", "OR2x2")],
]
FLAVOUR = "_ASAP7_75t_R"


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    rows, obstacles, cells = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "row":
                rows.append((float(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
            elif fields[0] == "fixed":
                obstacles.append([float(value) for value in fields[2:6]])
            elif fields[0] == "cell":
                cells.append((plain(fields[1]), fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] in ("width", "revision"):
                pass
            else:
                sys.exit(f"spare_plan: unparsed line in {path}: {line.strip()}")
    return core, rows, obstacles, cells


def read_widths(path):
    widths = {}
    readers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "width":
                widths[fields[1]] = float(fields[2])
            elif fields and fields[0] == "revision":
                readers[int(fields[1])] = (float(fields[2]), float(fields[3]))
    return widths, readers


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            boxes.append([float(value) for value in line.split()[:4]])
    return boxes


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "region":
                regions.append((fields[1], [float(value) for value in fields[2:6]]))
    return regions


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "outside"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="rows, fixed cells and placed cells of the design")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--fold-loop", required=True, help="fold-loop cells from synthesis")
    parser.add_argument("--overflow", required=True, help="gcells to keep free of groups")
    parser.add_argument("--reach", type=float, required=True, help="Manhattan reach per leg in um")
    parser.add_argument("--control-units", required=True, help="instance prefixes that get half the reach")
    parser.add_argument("--control-share", type=float, required=True, help="share of the reach for the control units")
    parser.add_argument("--exempt-share", type=float, default=0.5)
    parser.add_argument("--exempt-tile", type=float, default=5.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    core, rows, obstacles, cells = read_layout(args.layout)
    widths, revision_readers = read_widths(args.layout)
    if len(revision_readers) != 8:
        sys.exit(f"spare_plan: {len(revision_readers)} revision bits with readers in {args.layout}, expected 8")
    regions = read_regions(args.regions)
    overflow = read_boxes(args.overflow)
    with open(args.fold_loop) as handle:
        fold_loop = {line.strip() for line in handle if line.strip()}
    print(f"spare_plan: {len(cells)} logic cells, {len(rows)} rows, {len(obstacles)} fixed cells, "
          f"{len(overflow)} gcells to avoid, {len(fold_loop)} fold-loop cells")

    # Mark the tiles that the fold loop holds most of
    x0, y0, x1, y1 = core
    tile = args.exempt_tile
    columns = int(math.ceil((x1 - x0) / tile))
    lines = int(math.ceil((y1 - y0) / tile))
    all_count = numpy.zeros((columns, lines))
    loop_count = numpy.zeros((columns, lines))
    for name, master, x, y in cells:
        i, j = int((x - x0) / tile), int((y - y0) / tile)
        all_count[i, j] += 1
        if name in fold_loop:
            loop_count[i, j] += 1
    exempt_tiles = (loop_count >= args.exempt_share * numpy.maximum(all_count, 1)) & (loop_count > 0)
    exempt_boxes = [[x0 + i * tile, y0 + j * tile, min(x1, x0 + (i + 1) * tile), min(y1, y0 + (j + 1) * tile)]
                    for i, j in zip(*numpy.nonzero(exempt_tiles))]

    # Split the cells into those the groups must reach and the exempt ones
    exempt = []
    reached = []
    for name, master, x, y in cells:
        i, j = int((x - x0) / tile), int((y - y0) / tile)
        if name in fold_loop or exempt_tiles[i, j]:
            exempt.append(name)
        else:
            reached.append((name, x, y))
    print(f"spare_plan: {len(exempt_boxes)} exempt tiles of {tile:g} um, {len(exempt)} exempt cells, "
          f"{len(reached)} cells to reach")

    # Size a group from its cells
    for kind, master in sum(GROUP_ROWS, []):
        if master + FLAVOUR not in widths:
            sys.exit(f"spare_plan: no width for {master + FLAVOUR}")
    group_width = max(sum(widths[master + FLAVOUR] for kind, master in row) for row in GROUP_ROWS)
    group_rows = len(GROUP_ROWS)
    # The farthest cell of a group lies this far from its centre, so the cover keeps the reach less this
    group_offset = (group_width + group_rows * ROW_HEIGHT) / 2
    cover_reach = args.reach - group_offset

    # Index the rows by their lower edge, and the keep-out boxes by tile
    rows_at = {}
    for row_x0, row_y0, row_x1, orient in rows:
        rows_at.setdefault(round(row_y0 / ROW_HEIGHT), []).append((row_x0, row_x1, orient))
    index_tile = 5.0
    keep_out = {}

    def add_box(box):
        for i in range(int(box[0] // index_tile), int(box[2] // index_tile) + 1):
            for j in range(int(box[1] // index_tile), int(box[3] // index_tile) + 1):
                keep_out.setdefault((i, j), []).append(box)

    for box in obstacles + overflow + exempt_boxes:
        add_box(box)

    # Find a legal footprint for a group centred near a point, clear of fixed cells, the overflowed
    # gcells, the exempt tiles and a margin around the other groups
    def footprint(x, y, width=None, height=None):
        width = width or group_width
        height = height or group_rows
        row = round((y - height * ROW_HEIGHT / 2 - y0) / ROW_HEIGHT)
        row_y = y0 + row * ROW_HEIGHT
        left = x0 + round((x - width / 2 - x0) / SITE) * SITE
        box = [left, row_y, left + width, row_y + height * ROW_HEIGHT]
        orients = []
        for level in range(row, row + height):
            spans = [span for span in rows_at.get(round((y0 + level * ROW_HEIGHT) / ROW_HEIGHT), [])
                     if span[0] <= box[0] + 1e-6 and box[2] <= span[1] + 1e-6]
            if not spans:
                return None
            orients.append(spans[0][2])
        padded = [box[0] - 1.0, box[1] - ROW_HEIGHT, box[2] + 1.0, box[3] + ROW_HEIGHT]
        for i in range(int(padded[0] // index_tile), int(padded[2] // index_tile) + 1):
            for j in range(int(padded[1] // index_tile), int(padded[3] // index_tile) + 1):
                for other in keep_out.get((i, j), []):
                    if overlaps(box, other) or (other[4:] == ["group"] and overlaps(padded, other)):
                        return None
        return box, orients

    # Search outwards from a point for the nearest legal footprint
    search_step = 0.27
    search = sorted(((dx, dy) for dx in range(-40, 41) for dy in range(-40, 41)), key=lambda d: abs(d[0]) + abs(d[1]))

    def nearest_footprint(x, y, limit, width=None, height=None):
        for dx, dy in search:
            if (abs(dx) + abs(dy)) * search_step > limit:
                return None
            spot = footprint(x + dx * search_step, y + dy * search_step, width, height)
            if spot:
                return spot
        return None

    groups = []

    def keep_out_remove(box):
        for cells in keep_out.values():
            for other in cells:
                if other[:4] == box[:4] and other[4:] == ["group"]:
                    cells.remove(other)
                    break

    def place(spot, label):
        box, orients = spot
        add_box(box + ["group"])
        groups.append((box, orients, label))
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    # Cover points with groups within a reach of their centres
    # Diamonds of a Manhattan radius tile the plane on a lattice turned by 45 degrees, so groups go first
    # on the lattice points whose diamonds hold cells, each on the nearest legal footprint. Groups for the
    # cells that the moved footprints leave out then go where they reach most of them.
    def cover(points, reach, label, phase=(0.0, 0.0), quiet=False):
        points = numpy.array(points)
        open_points = numpy.ones(len(points), dtype=bool)
        for centre_x, centre_y in [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box, orients, name in groups]:
            open_points &= numpy.abs(points[:, 0] - centre_x) + numpy.abs(points[:, 1] - centre_y) > reach
        lattice = 0
        # Space the lattice 1 um inside the reach, so that a footprint moved that far still covers its diamond
        spacing = reach - 1.0
        u = (points[:, 0] - x0 + points[:, 1] - y0) / (2 * spacing) - phase[0]
        v = (points[:, 0] - x0 - points[:, 1] + y0) / (2 * spacing) - phase[1]
        cells = {}
        for index in numpy.nonzero(open_points)[0]:
            cells.setdefault((math.floor(u[index] + 0.5), math.floor(v[index] + 0.5)), []).append(index)
        for (a, b), members in sorted(cells.items(), key=lambda item: -len(item[1])):
            if not open_points[members].any():
                continue
            point_x = x0 + spacing * (a + phase[0] + b + phase[1])
            point_y = y0 + spacing * (a + phase[0] - b - phase[1])
            spot = nearest_footprint(point_x, point_y, reach / 2)
            if spot is None:
                continue
            centre_x, centre_y = place(spot, label)
            lattice += 1
            open_points &= numpy.abs(points[:, 0] - centre_x) + numpy.abs(points[:, 1] - centre_y) > reach
        patches = 0
        while open_points.any():
            candidates = points[open_points]
            sample = candidates[:: max(1, len(candidates) // 400)]
            gain = [(numpy.count_nonzero(numpy.abs(candidates[:, 0] - x) + numpy.abs(candidates[:, 1] - y) <= reach), x, y)
                    for x, y in sample]
            placed = False
            for count, x, y in sorted(gain, key=lambda item: -item[0]):
                spot = nearest_footprint(x, y, reach)
                if spot is None:
                    continue
                box = spot[0]
                newly = open_points & (numpy.abs(points[:, 0] - (box[0] + box[2]) / 2)
                                       + numpy.abs(points[:, 1] - (box[1] + box[3]) / 2) <= reach)
                if not newly.any():
                    continue
                place(spot, label)
                patches += 1
                open_points &= ~newly
                placed = True
                break
            if not placed:
                break

        # Drop the groups whose cells all lie within reach of other groups, the emptiest first
        removed = 0
        while True:
            centres = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box, orients, name in groups])
            within = (numpy.abs(points[:, None, 0] - centres[None, :, 0])
                      + numpy.abs(points[:, None, 1] - centres[None, :, 1])) <= reach
            counts = within.sum(axis=1)
            sole = (within & (counts == 1)[:, None]).sum(axis=0)
            spare = [index for index, (box, orients, name) in enumerate(groups) if name == label and sole[index] == 0]
            if not spare:
                break
            index = min(spare, key=lambda index: within[:, index].sum())
            box = groups[index][0]
            keep_out_remove(box)
            del groups[index]
            removed += 1
        if not quiet:
            print(f"spare_plan: {label}: {lattice} groups on the lattice, {patches} more, {removed} dropped, "
                  f"{int(open_points.sum())} cells out of reach")
        return lattice + patches - removed, int(open_points.sum())

    # Try the lattice at several phases and keep the one that needs fewest groups
    def best_cover(points, reach, label):
        nonlocal groups, keep_out
        results = []
        for phase in [(a / 4, b / 4) for a in range(4) for b in range(4)]:
            saved = (list(groups), {key: list(value) for key, value in keep_out.items()})
            count, left = cover(points, reach, label, phase, quiet=True)
            results.append((left, count, phase))
            groups, keep_out = saved
        left, count, phase = min(results)
        print(f"spare_plan: {label}: lattice phase {phase[0]:g} {phase[1]:g} of {len(results)} tried")
        cover(points, reach, label, phase)

    best_cover([(x, y) for name, x, y in reached], cover_reach, "logic")

    # Cover the control units again at a shorter reach, counting the groups already placed
    prefixes = args.control_units.split(",")
    control_points = [(x, y) for name, x, y in reached if any(name.startswith(prefix) for prefix in prefixes)]
    full_reach = cover_reach
    best_cover(control_points, args.control_share * args.reach - group_offset, "control units")
    cover_reach = full_reach

    # Check the reach from every cell to its nearest group centre
    centres = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box, orients, label in groups])
    points = numpy.array([(x, y) for name, x, y in reached])
    farthest = 0.0
    farthest_name = "-"
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        distance = numpy.abs(block[:, None, 0] - centres[None, :, 0]) + numpy.abs(block[:, None, 1] - centres[None, :, 1])
        nearest = distance.min(axis=1)
        index = int(numpy.argmax(nearest))
        if nearest[index] > farthest:
            farthest = float(nearest[index])
            farthest_name = reached[start + index][0]
    print(f"spare_plan: farthest cell to a group centre {farthest:.2f} um ({farthest_name}), "
          f"cover reach {full_reach:.2f} um")

    # Put each revision bit's tie pair side by side in one row, nearest the bit net's readers
    pairs = []
    pair_width = widths["TIEHIx1" + FLAVOUR] + widths["TIELOx1" + FLAVOUR]
    for bit, (x, y) in sorted(revision_readers.items()):
        spot = nearest_footprint(x, y, args.reach, pair_width, 1)
        if spot is None:
            sys.exit(f"spare_plan: no place for revision bit {bit}'s tie pair within {args.reach:g} um of its readers")
        box, orients = spot
        add_box(box + ["group"])
        pairs.append((bit, box, orients[0]))
    print(f"spare_plan: {len(pairs)} revision tie pairs placed beside their readers")

    # Write the groups west to east within each row band, south first
    groups.sort(key=lambda group: (round(group[0][1] / 10), group[0][0]))
    with open(args.output, "w") as handle:
        handle.write(f"reach_um {args.reach:g}\n")
        handle.write(f"cover_reach_um {full_reach:.3f}\n")
        for box in exempt_boxes:
            handle.write("exempt_zone {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*box))
        for name in sorted(exempt):
            handle.write(f"exempt {name}\n")
        for index, (box, orients, label) in enumerate(groups):
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            handle.write(f"group {index:03d} {region_of(regions, centre_x, centre_y)} {centre_x:.3f} {centre_y:.3f}\n")
            for level, row_cells in enumerate(GROUP_ROWS):
                x = box[0]
                for kind, master in row_cells:
                    handle.write(f"cell spare_{index:03d}_{kind} {master + FLAVOUR} {x:.3f} "
                                 f"{box[1] + level * ROW_HEIGHT:.3f} {orients[level]}\n")
                    x += widths[master + FLAVOUR]
        for bit, box, orient in pairs:
            x = box[0]
            for side, master in (("low", "TIELOx1"), ("high", "TIEHIx1")):
                handle.write(f"revision_cell u_regport.u_block.u_revision.g_bit[{bit}].u_{side} {master + FLAVOUR} "
                             f"{x:.3f} {box[1]:.3f} {orient}\n")
                x += widths[master + FLAVOUR]
    print(f"spare_plan: {len(groups)} groups written to {args.output}")


if __name__ == "__main__":
    main()
