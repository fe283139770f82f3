#!/usr/bin/env python3
# Picture of the spare groups over the placed cells

import argparse
import collections
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_classes import read_lef
from own_check import CheckFailed

SCALE = 5.0
MARGIN = 40
TOP = 60
FONT = "DejaVu-Sans"

# Margin in um around a group's footprint, so that each group shows as a marker at half size
GROUP_MARGIN = 1.2
CLOCK_MARKER = 6

COLOURS = {
    "logic": "#d0d0d0",
    "exempt": "#a9c4a0",
    "zone": "#e6550d",
    "group": "#d7191c",
    "clock_clk": "#2b5fab",
    "clock_reg_clk": "#8c2d9e",
    "region": "#404040",
}

SPARE_GROUP = re.compile(r"^spare_(\d{3})_[a-z0-9_]+$")
SPARE_CLOCK = re.compile(r"^spare_clock_(clk|reg_clk)_\d+$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    print(f"spare_picture: {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="draw the spare groups and spare clock buffers over the placed cells")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed or a later stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's cells or of a macro")
    parser.add_argument("--record", required=True, help="spare record of the placement stage, reports/spares.txt")
    parser.add_argument("--clock-record", help="record of the spare clock buffers, reports/spare_clocks.txt, if written")
    parser.add_argument("--regions", required=True, help="region boxes, reports/regions.txt")
    parser.add_argument("--run", required=True, help="name of the run, for the caption")
    parser.add_argument("--output", required=True, help="PNG to write")
    return parser.parse_args()


def need_file(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path


# Read the die and the placed components
def read_def(path):
    units = die = None
    components = {}
    section = False
    statement = []
    with open(need_file(path)) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if not section:
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif fields[0] == "COMPONENTS":
                    section = True
                continue
            if fields[0] == "END" and fields[1] == "COMPONENTS":
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            tokens = text.split()
            if tokens[0] != "-":
                fail(f"{path}: unparsed component statement: {text[:120]}")
            placement = PLACEMENT.search(text)
            if placement:
                components[tokens[1]] = (tokens[2], int(placement.group(1)), int(placement.group(2)), placement.group(3))
    if units is None or die is None or len(die) != 4 or not components:
        fail(f"{path} gives no units, die or placed components")
    return units, die, components


# Read the reach, exempt zones, exempt cells and groups of the placement stage's record
def read_record(path):
    record = {"reach": None, "cover_reach": None, "zones": [], "exempt": set(), "groups": {}, "cells": {}, "revision": {}}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "reach_um" and len(fields) == 2:
            record["reach"] = float(fields[1])
        elif fields[0] == "cover_reach_um" and len(fields) == 2:
            record["cover_reach"] = float(fields[1])
        elif fields[0] == "exempt_zone" and len(fields) == 5:
            record["zones"].append([float(value) for value in fields[1:]])
        elif fields[0] == "exempt" and len(fields) == 2:
            record["exempt"].add(fields[1])
        elif fields[0] == "group" and len(fields) == 5:
            record["groups"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "cell" and len(fields) == 6:
            record["cells"][fields[1]] = fields[2]
        elif fields[0] == "revision_cell" and len(fields) == 6:
            record["revision"][fields[1]] = fields[2]
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if record["reach"] is None or not record["groups"]:
        fail(f"{path} gives no reach or no groups")

    # Take the zones from their own file where the record leaves them out
    zone_file = pathlib.Path(path).with_name("spares_exempt_zone.txt")
    if not record["zones"] and zone_file.is_file():
        for number, line in enumerate(zone_file.read_text().splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                record["zones"].append([float(value) for value in fields[:4]])
            except ValueError:
                fail(f"{zone_file}:{number}: unparsed line: {line.strip()}")
    return record


# Read the spare clock buffers, lower-left corners in um, by clock
def read_clock_record(path):
    buffers = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "cell" or len(fields) != 8 or not SPARE_CLOCK.match(fields[1]):
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        buffers.append((fields[1], fields[2], float(fields[3]), float(fields[4]), fields[6]))
    return buffers


def read_regions(path):
    regions = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("die", "core", "macro"):
            continue
        if fields[0] != "region" or len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        regions.append((fields[1], [float(value) for value in fields[2:]]))
    if not regions:
        fail(f"{path} gives no regions")
    return regions


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def main():
    arguments = parse_arguments()
    try:
        masters = read_lef(arguments.lef)
    except CheckFailed as failure:
        fail(failure.reason)
    units, die, components = read_def(arguments.def_file)
    record = read_record(arguments.record)
    regions = read_regions(arguments.regions)
    recorded_clocks = []
    if arguments.clock_record and pathlib.Path(arguments.clock_record).is_file():
        recorded_clocks = read_clock_record(arguments.clock_record)
    print(f"spare_picture: {len(components)} placed components in {arguments.def_file}, {len(record['groups'])} groups "
          f"in {arguments.record}, {len(recorded_clocks)} spare clock buffers in the clock record", flush=True)
    missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
    if missing:
        fail(f"no LEF defines {', '.join(missing[:3])}")

    # Sort the components into macros, spares, exempt cells and other logic
    def box(instance):
        master, x, y, orientation = components[instance]
        cell = masters[master]
        width, height = (cell.height, cell.width) if orientation in ("E", "W", "FE", "FW") else (cell.width, cell.height)
        return [x / units, y / units, x / units + width, y / units + height]

    macros, logic, exempt, spare_clocks = [], [], [], []
    groups = collections.defaultdict(list)
    for instance, (master, _, _, _) in components.items():
        kind = masters[master].kind
        group = SPARE_GROUP.match(instance)
        if kind.startswith("BLOCK"):
            macros.append(instance)
        elif kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER"):
            continue
        elif SPARE_CLOCK.match(instance):
            spare_clocks.append(instance)
        elif group:
            groups[group.group(1)].append(instance)
        elif instance.startswith("spare_"):
            fail(f"{instance} is named as a spare but is neither a group cell nor a spare clock buffer")
        elif instance in record["exempt"]:
            exempt.append(instance)
        else:
            logic.append(instance)
    group_cells = sum(len(cells) for cells in groups.values())

    # Take the spare clock buffers from the layout once it holds them, before that from the clock-tree stage's record
    if spare_clocks:
        clock_buffers = [(name, components[name][0], *box(name)[:2], SPARE_CLOCK.match(name).group(1)) for name in spare_clocks]
        clock_source = f"Spare clock buffers as placed in {pathlib.Path(arguments.def_file).name}."
    elif recorded_clocks:
        clock_buffers = recorded_clocks
        clock_source = f"Spare clock buffers from {pathlib.Path(arguments.clock_record).name}, made later by the clock-tree stage."
    else:
        clock_buffers = []
        clock_source = "No spare clock buffers, as the layout holds none and no record of the clock-tree stage was found."
    notes = []
    if set(groups) != set(record["groups"]) or group_cells != len(record["cells"]):
        notes.append(f"The layout holds {len(groups)} groups of {group_cells} cells, the record {len(record['groups'])} "
                     f"of {len(record['cells'])}.")
        print(f"spare_picture: {notes[-1]}", flush=True)

    # Lay out the die with the legend beside it
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in die)
    panel_width = (die_x1 - die_x0) * SCALE
    panel_height = (die_y1 - die_y0) * SCALE
    legend_x = MARGIN + panel_width + 40
    width = int(legend_x + 560)
    height = int(TOP + panel_height + 130)

    def place(x0, y0, x1, y1):
        return (MARGIN + (x0 - die_x0) * SCALE, TOP + (die_y1 - y1) * SCALE,
                MARGIN + (x1 - die_x0) * SCALE, TOP + (die_y1 - y0) * SCALE)

    def point(x, y):
        return MARGIN + (x - die_x0) * SCALE, TOP + (die_y1 - y) * SCALE

    def rectangle(corners, digits=2):
        return "rectangle " + " ".join(f"{value:.{digits}f}" for value in place(*corners))

    commands = [f"viewbox 0 0 {width} {height}", "stroke none", "fill white", f"rectangle 0 0 {width} {height}",
                "fill #f7f7f7", "stroke #999999", rectangle((die_x0, die_y0, die_x1, die_y1), 1)]

    # Draw the macros, the logic cells and the exempt cells
    commands += ["fill #bdbdbd", "stroke #525252", "stroke-width 1"]
    commands += [rectangle(box(instance), 1) for instance in macros]
    commands += ["stroke none", f"fill {COLOURS['logic']}"]
    commands += [rectangle(box(instance)) for instance in logic]
    commands.append(f"fill {COLOURS['exempt']}")
    commands += [rectangle(box(instance)) for instance in exempt]

    # Outline the regions and the exempt zones
    commands += ["push graphic-context", "fill none", f"stroke {COLOURS['region']}", "stroke-width 1.5", "stroke-dasharray 8 5"]
    commands += [rectangle(corners, 1) for _, corners in regions]
    commands += ["pop graphic-context", "push graphic-context", f"stroke {COLOURS['zone']}", "stroke-width 1.5",
                 "fill #fdd0a2", "fill-opacity 0.35"]
    commands += [rectangle(corners, 1) for corners in record["zones"]]
    commands.append("pop graphic-context")

    # Mark each group by a filled box a little larger than its cells
    commands += [f"fill {COLOURS['group']}", "stroke #67000d", "stroke-width 1"]
    for cells in groups.values():
        boxes = [box(instance) for instance in cells]
        commands.append(rectangle((min(b[0] for b in boxes) - GROUP_MARGIN, min(b[1] for b in boxes) - GROUP_MARGIN,
                                   max(b[2] for b in boxes) + GROUP_MARGIN, max(b[3] for b in boxes) + GROUP_MARGIN), 1))

    # Mark the spare clock buffers: circles for clk, triangles for reg_clk
    clock_counts = collections.Counter(clock for _, _, _, _, clock in clock_buffers)
    for name, master, x, y, clock in clock_buffers:
        cell = masters.get(master)
        if cell is None:
            fail(f"no LEF defines {master} of {name}")
        centre_x, centre_y = point(x + cell.width / 2, y + cell.height / 2)
        size = CLOCK_MARKER
        commands += [f"fill {COLOURS.get('clock_' + clock, '#000000')}", "stroke white", "stroke-width 1.5"]
        if clock == "reg_clk":
            commands.append(f"polygon {centre_x:.1f},{centre_y - size - 1:.1f} {centre_x + size + 1:.1f},{centre_y + size:.1f} "
                            f"{centre_x - size - 1:.1f},{centre_y + size:.1f}")
        else:
            commands.append(f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + size:.1f},{centre_y:.1f}")

    # Name each region at its box's upper left corner, below another name that stands there
    commands += ["stroke none", f"font {quote(FONT)}", "font-size 12"]
    labels = []
    for name, (x0, y0, x1, y1) in regions:
        if name in (label for label, _, _ in labels):
            continue
        left, top, _, _ = place(x0, y0, x1, y1)
        top += 2
        while any(abs(left - x) < 60 and abs(top - y) < 15 for _, x, y in labels):
            top += 15
        labels.append((name, left + 2, top))
    for name, x, y in labels:
        commands += ["fill white", "fill-opacity 0.8", f"rectangle {x:.0f} {y:.0f} {x + 7 * len(name) + 6:.0f} {y + 15:.0f}",
                     "fill-opacity 1", f"fill {COLOURS['region']}", f"text {x + 3:.0f} {y + 12:.0f} {quote(name)}"]

    # Legend with the counts
    reach = record["reach"]
    entries = [
        ("box", COLOURS["group"], f"spare group, {len(record['cells']) // max(1, len(record['groups']))} cells, drawn "
                                  f"{GROUP_MARGIN:g} um wider ({len(groups)})"),
        ("circle", COLOURS["clock_clk"], f"spare clock buffer on clk ({clock_counts['clk']})"),
        ("triangle", COLOURS["clock_reg_clk"], f"spare clock buffer on reg_clk ({clock_counts['reg_clk']})"),
        ("box", COLOURS["logic"], f"logic cell ({len(logic):,})"),
        ("box", COLOURS["exempt"], f"fold loop and map flops' core, exempt ({len(exempt):,})"),
        ("zone", COLOURS["zone"], f"exempt zone, kept free of groups ({len(record['zones'])})"),
        ("region", COLOURS["region"], "region box"),
        ("box", "#bdbdbd", f"macro ({len(macros)})"),
    ]
    commands += ["stroke none", "fill black", "font-size 18", f"text {legend_x:.0f} {TOP + 10} {quote('Spare groups and clock buffers')}",
                 "font-size 13"]
    for index, (shape, colour, text) in enumerate(entries):
        y = TOP + 40 + 26 * index
        if shape == "circle":
            commands += [f"fill {colour}", "stroke none", f"circle {legend_x + 8} {y - 5} {legend_x + 14} {y - 5}"]
        elif shape == "triangle":
            commands += [f"fill {colour}", "stroke none",
                         f"polygon {legend_x + 8},{y - 12} {legend_x + 15},{y + 1} {legend_x + 1},{y + 1}"]
        elif shape == "zone":
            commands += ["fill #fdd0a2", f"stroke {colour}", "stroke-width 1.5", f"rectangle {legend_x} {y - 13} {legend_x + 16} {y + 3}"]
        elif shape == "region":
            commands += ["push graphic-context", "fill none", f"stroke {colour}", "stroke-width 1.5", "stroke-dasharray 4 3",
                         f"rectangle {legend_x} {y - 13} {legend_x + 16} {y + 3}", "pop graphic-context"]
        else:
            commands += [f"fill {colour}", "stroke #333333", "stroke-width 1", f"rectangle {legend_x} {y - 13} {legend_x + 16} {y + 3}"]
        commands += ["stroke none", "fill black", f"text {legend_x + 24} {y} {quote(text)}"]

    # Inset with the figures of the record and a diamond of the reach to scale
    figures = [
        f"{len(groups)} groups with {group_cells:,} cells",
        f"{len(clock_buffers)} spare clock buffers",
        f"Reach of {reach:g} um per leg",
    ]
    if record["cover_reach"]:
        figures.append(f"Each group covers the cells within {record['cover_reach']:.2f} um of its centre")
    inset_y = TOP + 40 + 26 * len(entries) + 20
    commands += ["font-size 15", f"text {legend_x:.0f} {inset_y} {quote('Figures of the record')}", "font-size 13"]
    for index, line in enumerate(figures):
        commands.append(f"text {legend_x:.0f} {inset_y + 24 + 20 * index} {quote(line)}")
    radius = (record["cover_reach"] or reach) * SCALE
    centre_x, centre_y = legend_x + radius + 10, inset_y + 120 + radius
    commands += ["fill none", f"stroke {COLOURS['group']}", "stroke-width 1.5",
                 f"polygon {centre_x:.1f},{centre_y - radius:.1f} {centre_x + radius:.1f},{centre_y:.1f} "
                 f"{centre_x:.1f},{centre_y + radius:.1f} {centre_x - radius:.1f},{centre_y:.1f}",
                 f"fill {COLOURS['group']}", "stroke none", f"rectangle {centre_x - 6:.1f} {centre_y - 3:.1f} {centre_x + 6:.1f} {centre_y + 3:.1f}",
                 "fill black", f"text {centre_x + radius + 12:.0f} {centre_y + 5:.0f} {quote('the reach of one group, to scale')}"]

    # Caption
    caption = [
        f"Spare groups of run {arguments.run} over the cells of {pathlib.Path(arguments.def_file).name}, "
        f"{len(logic) + len(exempt):,} logic cells besides the spares, with taps left out and macros as grey boxes.",
        "The record does not say which pass placed a group, so the groups of the control units are drawn as the others. "
        + clock_source,
        "Exempt cells and zones from the placement stage's record, regions from regions.txt. "
        "Drawn by scripts/spare_picture.py. " + " ".join(notes),
    ]
    commands += ["fill black", "font-size 13"]
    for index, line in enumerate(caption):
        commands.append(f"text {MARGIN} {TOP + panel_height + 40 + 22 * index:.0f} {quote(line)}")

    # Render with ImageMagick
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    script = output.with_suffix(".mvg")
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run(["convert", f"mvg:{script}", "-colors", "64", f"PNG8:{output}"], capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"convert exited with {result.returncode}: {result.stderr.strip()}")
    script.unlink()
    print(f"spare_picture: {len(groups)} groups of {group_cells} cells, {len(clock_buffers)} spare clock buffers, "
          f"{len(exempt)} exempt cells, {len(record['zones'])} exempt zones, reach {reach:g} um", flush=True)
    print(f"spare_picture: wrote {output}", flush=True)


if __name__ == "__main__":
    main()
