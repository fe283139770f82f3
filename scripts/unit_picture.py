#!/usr/bin/env python3
# Picture of the placed cells by unit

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

# Groups in legend order: name, colour, legend text
GROUPS = (
    ("u_input", "#9467bd", "IN, u_input"),
    ("u_depend", "#e377c2", "DEP, u_depend"),
    ("u_map", "#b2182b", "map flops and write select, u_map"),
    ("map_read", "#ff7f0e", "map read ports and fold, from the map flops to OUT"),
    ("u_output", "#1f77b4", "OUT, u_output"),
    ("u_retire", "#2ca02c", "retirement map, u_retire"),
    ("u_freelist", "#bcbd22", "free list, u_freelist"),
    ("u_checkpoint", "#8c564b", "checkpoint and recovery, u_checkpoint"),
    ("u_regport", "#17becf", "register port, u_regport"),
    ("u_mbist", "#393b79", "BIST, u_mbist"),
    ("reset", "#000000", "reset synchronisers, u_*_reset"),
    ("several", "#cccccc", "logic that drives several units or none"),
)
COLOURS = {name: colour for name, colour, _ in GROUPS}

# Output ports by prefix, each counted as a register of its unit
PORT_UNITS = {"dec_": "u_input", "dsp_": "u_output", "reg_": "u_regport"}

UNIT_NAME = re.compile(r"^(u_[a-z0-9_]+?)\.")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"unit_picture: {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="draw the placed cells of a DEF coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's cells or of a macro")
    parser.add_argument("--run", required=True, help="name of the run, for the caption")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--counts", required=True, help="table of cells by group to write")
    return parser.parse_args()


# Read the die, the placed components and the connections of each net
def read_def(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    units = die = None
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            tokens = text.split()
            if tokens[0] != "-":
                fail(f"{path}: unparsed {section.lower()} statement: {text[:120]}")
            if section == "COMPONENTS":
                placement = PLACEMENT.search(text)
                if placement:
                    components[tokens[1]] = (tokens[2], int(placement.group(1)), int(placement.group(2)), placement.group(3))
            else:
                nets.append(CONNECTION.findall(text.split(" + ")[0]))
    if units is None or die is None or len(die) != 4 or not components:
        fail(f"{path} gives no units, die or placed components")
    return units, die, components, nets


# Follow the nets from each cell to the named cells and output ports that it drives, and back to the map flops
def group_cells(components, nets, masters):
    drives = collections.defaultdict(set)
    driven_by = collections.defaultdict(set)
    for connections in nets:
        drivers = []
        loads = []
        for instance, pin in connections:
            if instance == "PIN":
                loads.append(("PIN", pin))
                continue
            if instance not in components:
                fail(f"net pin {instance}/{pin} on no placed component")
            master = masters.get(components[instance][0])
            if master is None:
                fail(f"no LEF defines {components[instance][0]}")
            direction = master.pins.get(re.sub(r"\[\d+\]$", "", pin))
            (drivers if direction == "output" else loads).append((instance, pin))
        for driver, _ in drivers:
            for load in loads:
                drives[driver].add(load)
                if load[0] != "PIN":
                    driven_by[load[0]].add(driver)

    def unit_of(instance):
        match = UNIT_NAME.match(instance)
        return match.group(1) if match else None

    def port_unit(port):
        return next((unit for prefix, unit in PORT_UNITS.items() if port.startswith(prefix)), None)

    # Collect the units that each unnamed cell reaches, through other unnamed cells only
    reached = {}

    def reach(instance):
        stack = [(instance, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in reached and not expanded:
                continue
            if not expanded:
                reached[cell] = set()
                stack.append((cell, True))
                stack.extend((load, False) for load, _ in drives[cell] if load != "PIN" and not unit_of(load))
                continue
            found = set()
            for load, pin in drives[cell]:
                unit = port_unit(pin) if load == "PIN" else unit_of(load)
                if unit:
                    found.add(unit)
                elif load != "PIN":
                    found |= reached.get(load, set())
            reached[cell] = found
        return reached[instance]

    # Mark the unnamed cells that the map flops feed, through other unnamed cells only
    fed_by_map = set()
    frontier = [load for cell in components if unit_of(cell) == "u_map" for load, _ in drives[cell]]
    while frontier:
        cell = frontier.pop()
        if cell == "PIN" or cell in fed_by_map or unit_of(cell):
            continue
        fed_by_map.add(cell)
        frontier.extend(load for load, _ in drives[cell])

    groups = {}
    for instance, (master, _, _, _) in components.items():
        if masters[master].kind.startswith("BLOCK") or masters[master].kind.startswith("CORE WELLTAP"):
            continue
        unit = unit_of(instance)
        if unit and re.fullmatch(r"u_[a-z]+_reset", unit):
            groups[instance] = "reset"
        elif unit:
            if unit not in COLOURS:
                fail(f"{instance} is of unit {unit}, which this picture has no colour for")
            groups[instance] = unit
        else:
            units = reach(instance)
            if instance in fed_by_map and "u_output" in units:
                groups[instance] = "map_read"
            elif len(units) == 1:
                groups[instance] = next(iter(units))
            else:
                groups[instance] = "several"
    return groups


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def main():
    arguments = parse_arguments()
    try:
        masters = read_lef(arguments.lef)
    except CheckFailed as failure:
        fail(failure.reason)
    units, die, components, nets = read_def(arguments.def_file)
    print(f"unit_picture: {len(components)} placed components and {len(nets)} nets in {arguments.def_file}", flush=True)
    missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
    if missing:
        fail(f"no LEF defines {', '.join(missing[:3])}")
    groups = group_cells(components, nets, masters)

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

    commands = [f"viewbox 0 0 {width} {height}", "stroke none", "fill white", f"rectangle 0 0 {width} {height}",
                "fill #f7f7f7", "stroke #999999", "rectangle {:.1f} {:.1f} {:.1f} {:.1f}".format(*place(die_x0, die_y0, die_x1, die_y1))]

    # Draw the macros, then each group's cells in one colour
    commands += ["fill #bdbdbd", "stroke #525252", "stroke-width 1"]
    for instance, (master, x, y, orientation) in components.items():
        if masters[master].kind.startswith("BLOCK"):
            cell = masters[master]
            commands.append("rectangle {:.1f} {:.1f} {:.1f} {:.1f}".format(
                *place(x / units, y / units, x / units + cell.width, y / units + cell.height)))
    commands.append("stroke none")
    counts = collections.Counter(groups.values())
    for name, colour, _ in GROUPS:
        commands.append(f"fill {colour}")
        for instance, group in groups.items():
            if group != name:
                continue
            master, x, y, orientation = components[instance]
            cell = masters[master]
            width_um, height_um = (cell.height, cell.width) if orientation in ("E", "W", "FE", "FW") else (cell.width, cell.height)
            commands.append("rectangle {:.2f} {:.2f} {:.2f} {:.2f}".format(
                *place(x / units, y / units, x / units + width_um, y / units + height_um)))

    # Legend and caption
    commands += [f"font {quote(FONT)}", "fill black", "font-size 18",
                 f"text {legend_x:.0f} {TOP + 10} {quote('Placed cells by unit')}", "font-size 13"]
    lines = [f"{'group':14}{'cells':>8}  legend"]
    for index, (name, colour, text) in enumerate(GROUPS):
        y = TOP + 40 + 26 * index
        commands += [f"fill {colour}", "stroke #333333", f"rectangle {legend_x} {y - 13} {legend_x + 16} {y + 3}",
                     "stroke none", "fill black", f"text {legend_x + 24} {y} {quote(f'{text} ({counts[name]:,})')}"]
        lines.append(f"{name:14}{counts[name]:8d}  {text}")
    lines.append(f"{'all':14}{sum(counts.values()):8d}")
    caption = [
        f"Placed cells of run {arguments.run}, {sum(counts.values()):,} without taps and macros (grey boxes). Registers, "
        "clock gates and ties carry their unit in their names.",
        "Synthesis logic, repair and port buffers and inferred clock gates take the unit of the registers and ports they "
        "drive through other unnamed logic,",
        "and those that the map flops feed and that reach OUT are drawn as the map's read ports and fold. "
        "Drawn by scripts/unit_picture.py from the placed DEF.",
    ]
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
    pathlib.Path(arguments.counts).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"unit_picture: wrote {output} and {arguments.counts}", flush=True)


if __name__ == "__main__":
    main()
