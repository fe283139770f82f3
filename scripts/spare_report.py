#!/usr/bin/env python3
# Spare groups and revision field of the synthesized netlist or a layout stage

import argparse
import collections
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_classes import Graph, buffer_kind, read_lef, read_netlist
from own_check import Check

check = Check("spare_report")

LAYOUT_STAGES = ("placed", "stitched", "cts", "global_route", "routed", "eco", "final")
CLOCK_STAGES = LAYOUT_STAGES[LAYOUT_STAGES.index("cts"):]
LOGIC_REGIONS = ("west", "middle", "east", "north", "south")
CLOCKS = ("clk", "reg_clk")

# Spare types and their masters
SPARE_TYPES = {
    "inverter_1": "INVx1_ASAP7_75t_R",
    "inverter_2": "INVx2_ASAP7_75t_R",
    "buffer_2": "BUFx2_ASAP7_75t_R",
    "buffer_4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "clock_gate": "ICGx1_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
LOGIC_TYPES = tuple(name for name in SPARE_TYPES if name != "tie")
CLOCK_BUFFER_MASTER = "BUFx4_ASAP7_75t_R"

GROUP_CELL = re.compile(r"^spare_(\d{3,})_(" + "|".join(SPARE_TYPES) + r")$")
CLOCK_CELL = re.compile(r"^spare_clock_(" + "|".join(CLOCKS) + r")_\d+$")

# DEF names of database orientations
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

REVISION_PREFIX = "u_regport.u_block.u_revision."
REVISION_BITS = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description="report the spare groups and the revision field of a netlist or layout")
    parser.add_argument("--netlist", help="synthesized netlist, read before placement")
    parser.add_argument("--def", dest="def_file", help="DEF of a layout stage from placement on")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the kit's cells or of a macro")
    parser.add_argument("--revision-rtl", required=True, help="RTL of the revision field, for the REVISION default")
    parser.add_argument("--record", help="spare record of the placement stage (spares.txt)")
    parser.add_argument("--clock-record", help="spare clock buffer record of the clock-tree stage (spare_clocks.txt)")
    parser.add_argument("--regions", help="region boxes (regions.txt)")
    parser.add_argument("--stage", help="layout stage of the DEF: " + ", ".join(LAYOUT_STAGES))
    parser.add_argument("--output", required=True, help="report file to write")
    args = parser.parse_args()
    if bool(args.netlist) == bool(args.def_file):
        check.fail("-", "give either --netlist or --def")
    if not args.lef:
        check.fail("-", "no --lef given, so pin directions are unknown")
    if args.def_file:
        for option in ("record", "regions", "stage"):
            if not getattr(args, option):
                check.fail("-", f"--def needs --{option.replace('_', '-')}")
        if args.stage not in LAYOUT_STAGES:
            check.fail("-", f"unknown layout stage {args.stage}, expected one of {', '.join(LAYOUT_STAGES)}")
    return args


def revision_names(bit):
    prefix = f"{REVISION_PREFIX}g_bit[{bit}]"
    return f"{prefix}.u_high", f"{prefix}.u_low"


def bit_net_name(bit):
    return f"u_regport.u_block.revision[{bit}]"


# Read the REVISION default
def read_revision(path):
    text = check.need_file(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bparameter\b[^;=]*?\bREVISION\s*=\s*([^,;)\s]+)", text)
    if not match:
        check.fail("-", f"{path} sets no REVISION parameter")
    literal = match.group(1).replace("_", "")
    sized = re.fullmatch(r"(\d*)'([dDhHbBoO])([0-9a-fA-F]+)", literal)
    bases = {"d": 10, "h": 16, "b": 2, "o": 8}
    try:
        value = int(sized.group(3), bases[sized.group(2).lower()]) if sized else int(literal, 10)
    except ValueError:
        check.fail("-", f"{path}: unparsed REVISION value {match.group(1)}")
    if not 0 <= value < 1 << REVISION_BITS:
        check.fail("-", f"{path}: REVISION {match.group(1)} does not fit {REVISION_BITS} bits")
    return value


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def master_family(master):
    return re.sub(r"x\d.*$", "", master)


def write_report(path, lines):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def table(headings, rows, widths):
    lines = ["  ".join(f"{heading:{width}}" for heading, width in zip(headings, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(f"{str(value):{width}}" for value, width in zip(row, widths)).rstrip())
    return lines


# Check the netlist's revision pairs
def netlist_revision(graph, revision):
    problems = []
    rows = []
    expected = set()
    for bit in range(REVISION_BITS):
        high, low = revision_names(bit)
        expected.update((high, low))
        named, other = (high, low) if revision >> bit & 1 else (low, high)
        bit_net = graph.netlist.net(bit_net_name(bit))
        for cell, family in ((high, "TIEHI"), (low, "TIELO")):
            if cell not in graph.netlist.instances:
                problems.append(f"revision bit {bit}: {cell} missing")
            elif master_family(graph.netlist.instances[cell][0]) != family:
                problems.append(f"revision bit {bit}: {cell} is a {graph.netlist.instances[cell][0]}, not a {family}")
        if named not in graph.netlist.instances or other not in graph.netlist.instances:
            rows.append((bit, "-", "-", "-", "incomplete"))
            continue
        driver = graph.drivers.get(bit_net, ("none", None))[0]
        if driver != named:
            problems.append(f"revision bit {bit}: net {bit_net_name(bit)} is driven by {driver}, not {named}")
        if not graph.loads.get(bit_net):
            problems.append(f"revision bit {bit}: nothing reads net {bit_net_name(bit)}")
        other_nets = [net for nets in graph.outputs[other].values() for net in nets]
        if len(other_nets) != 1:
            problems.append(f"revision bit {bit}: {other} drives no net of its own")
            other_net = "-"
        else:
            other_net = other_nets[0]
            if other_net == bit_net:
                problems.append(f"revision bit {bit}: {other} also drives the bit net")
            elif graph.loads.get(other_net):
                problems.append(f"revision bit {bit}: net {other_net} of {other} is read by "
                                f"{len(graph.loads[other_net])} pins")
        rows.append((bit, revision >> bit & 1, named.rsplit(".", 1)[1], other_net,
                     len(graph.loads.get(bit_net, []))))
    found = sorted(name for name in graph.netlist.instances if name.startswith(REVISION_PREFIX))
    extra = sorted(set(found) - expected)
    if extra:
        problems.append(f"{len(extra)} cells in the revision field beyond its pairs, such as {extra[0]}")
    return found, rows, problems


# Follow the bit nets to the first registers
def read_multiplexer(graph):
    cells = collections.defaultdict(set)
    ends = collections.defaultdict(set)
    for bit in range(REVISION_BITS):
        pending = [graph.netlist.net(bit_net_name(bit))]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                if load == "port":
                    ends[f"port {pin}"].add(bit)
                    continue
                master = graph.master(load)
                if master.clock_pins or master.kind == "BLOCK":
                    ends[f"{load} ({master.name}, pin {pin})"].add(bit)
                    continue
                cells[load].add(bit)
                for nets in graph.outputs[load].values():
                    pending.extend(nets)
    return cells, ends


def bit_list(bits):
    return ",".join(str(bit + 8) for bit in sorted(bits))


def synth_report(args):
    revision = read_revision(args.revision_rtl)
    check.progress(f"{args.revision_rtl}: REVISION = 8'h{revision:02x}")
    masters = read_lef(args.lef)
    check.progress(f"{len(masters)} masters from {len(args.lef)} LEF files")
    netlist = read_netlist(args.netlist)
    check.progress(f"{args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")
    graph = Graph(netlist, masters)

    # Check the pairs and the multiplexer
    found, rows, problems = netlist_revision(graph, revision)
    if problems:
        check.progress(f"{len(found)} revision tie cells, {counted(len(problems), 'problem')}")
    else:
        check.progress(f"{len(found)} revision tie cells, each bit net on the cell that REVISION names")
    mux_cells, mux_ends = read_multiplexer(graph)
    check.progress(f"read multiplexer of ID bits [15:8]: {len(mux_cells)} combinational cells up to "
                   f"{len(mux_ends)} registers, macros or ports")
    spares = sorted(name for name in netlist.instances if name.startswith("spare_"))
    if spares:
        problems.append(f"{len(spares)} spare cells in the netlist before placement, such as {spares[0]}")
    else:
        check.progress("no spares before placement")
    if len(found) != 2 * REVISION_BITS:
        problems.insert(0, f"{len(found)} revision tie cells, expected {2 * REVISION_BITS}")
    if not mux_cells:
        problems.append("the bit nets reach no read multiplexer cell")

    # Write the report
    lines = [f"Spare report of {args.netlist}", "",
             f"Revision field: REVISION = 8'h{revision:02x} ({args.revision_rtl}), {len(found)} tie cells",
             "The bit net of each pair must be on the cell that REVISION names, and the other cell's net unread.", ""]
    lines += table(("bit", "value", "bit net on", "other cell's net", "bit net loads"), rows, (3, 5, 10, 52, 13))
    lines += ["", f"Read multiplexer of ID register bits [15:8]: {len(mux_cells)} combinational cells",
              "These are the cells in the fan-out of the eight bit nets up to the first registers.", ""]
    lines += table(("cell", "master", "ID bits"),
                   [(name, netlist.instances[name][0], bit_list(bits)) for name, bits in sorted(mux_cells.items())],
                   (60, 24, 24))
    lines += ["", f"First registers, macros and ports behind the multiplexer: {len(mux_ends)}", ""]
    lines += table(("end", "ID bits"), [(name, bit_list(bits)) for name, bits in sorted(mux_ends.items())], (80, 24))
    lines += ["", "Spares: no spares before placement" if not spares else f"Spares: {len(spares)} in the netlist", ""]
    lines += ["Problems:"] + [f"  {problem}" for problem in problems] if problems else ["No problems found."]
    write_report(args.output, lines)
    check.progress(f"report in {args.output}")

    figure = f"REVISION 8'h{revision:02x}, {len(found)} tie cells, read multiplexer {len(mux_cells)} cells"
    if problems:
        check.fail(figure, "- " + ", ".join(problems))
    return figure + ", no spares before placement"


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pins = collections.defaultdict(dict)


PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# Read components and net pins, skipping wiring
def read_def(path):
    layout = Layout()
    section = None
    statement = []
    in_wiring = False
    number = 0
    with open(check.need_file(path)) as handle:
        for line in handle:
            number += 1
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if not statement and line.startswith("END "):
                if line.split()[1] != section:
                    check.fail("-", f"{path}:{number}: unparsed line: {line.strip()}")
                section = None
                continue

            # Keep the net's pins and skip its wiring, which follows the first '+'
            if in_wiring:
                if line.rstrip().endswith(";"):
                    in_wiring = False
                    add_statement(layout, section, " ".join(statement), path, number)
                    statement = []
                continue
            text = line.strip()
            if not text:
                continue
            ends = text.endswith(";")
            if section == "NETS":
                plus = text.find("+")
                if plus >= 0:
                    statement.append(text[:plus])
                    if not ends:
                        in_wiring = True
                        continue
                    add_statement(layout, section, " ".join(statement), path, number)
                    statement = []
                    continue
            statement.append(text[:-1] if ends else text)
            if ends:
                add_statement(layout, section, " ".join(statement), path, number)
                statement = []
    if section is not None or statement:
        check.fail("-", f"{path} ends inside its {section or 'last'} section")
    if layout.units is None or not layout.components or not layout.nets:
        check.fail("-", f"{path} gives no units, components or nets")
    return layout


def add_statement(layout, section, text, path, number):
    text = text.replace("\\", "")
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-":
        check.fail("-", f"{path}:{number}: unparsed {section.lower()} statement: {text[:120]}")
    if section == "COMPONENTS":
        if len(tokens) < 3:
            check.fail("-", f"{path}:{number}: unparsed component: {text[:120]}")
        placement = PLACEMENT.search(text)
        if placement:
            status, x, y, orientation = placement.groups()
            layout.components[tokens[1]] = (tokens[2], int(x), int(y), orientation, status)
        else:
            layout.components[tokens[1]] = (tokens[2], None, None, None, "UNPLACED")
        return
    name = tokens[1]
    rest = text.split(None, 2)[2] if len(tokens) > 2 else ""
    connections = CONNECTION.findall(rest)
    if CONNECTION.sub("", rest).strip():
        check.fail("-", f"{path}:{number}: unparsed connections of net {name}: {rest[:120]}")
    layout.nets[name] = connections
    for instance, pin in connections:
        if instance == "*":
            check.fail("-", f"{path}:{number}: net {name} connects pin {pin} of every cell, which this report does not read")
        if instance != "PIN":
            layout.pins[instance][pin] = name


# Read the region boxes
def read_regions(path):
    boxes = []
    for number, line in enumerate(check.need_file(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "region" and len(fields) == 6:
                boxes.append((fields[1], tuple(float(value) for value in fields[2:])))
            elif fields[0] in ("die", "core") and len(fields) == 5 or fields[0] == "macro" and len(fields) == 6:
                [float(value) for value in fields[-4:]]
            else:
                raise ValueError
        except ValueError:
            check.fail("-", f"{path}:{number}: unparsed line: {line}")
    names = {name for name, _ in boxes}
    missing = [name for name in LOGIC_REGIONS if name not in names]
    if missing:
        check.fail("-", f"{path} names no {', '.join(missing)} region")
    return boxes


def region_of(boxes, x, y):
    for name, (x0, y0, x1, y1) in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "none"


def region_array(boxes, points):
    regions = numpy.full(len(points), "none", dtype=object)
    open_points = numpy.ones(len(points), dtype=bool)
    for name, (x0, y0, x1, y1) in boxes:
        inside = open_points & (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
        regions[inside] = name
        open_points &= ~inside
    return regions


# Read the spare record
def read_record(path):
    record = {"reach": None, "cover": None, "groups": {}, "cells": {}, "revision": {}, "exempt": [], "zones": []}
    for number, line in enumerate(check.need_file(path).read_text().splitlines(), 1):
        fields = line.replace("\\", "").split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "reach_um" and len(fields) == 2:
                record["reach"] = float(fields[1])
            elif fields[0] == "cover_reach_um" and len(fields) == 2:
                record["cover"] = float(fields[1])
            elif fields[0] == "exempt_zone" and len(fields) == 5:
                record["zones"].append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "group" and len(fields) == 5:
                record["groups"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "cell" and len(fields) == 6:
                record["cells"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]),
                                              ORIENTATIONS.get(fields[5], fields[5]))
            elif fields[0] == "revision_cell" and len(fields) == 6:
                record["revision"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]),
                                                 ORIENTATIONS.get(fields[5], fields[5]))
            elif fields[0] == "exempt" and len(fields) == 2:
                record["exempt"].append(fields[1])
            else:
                raise ValueError
        except ValueError:
            check.fail("-", f"{path}:{number}: unparsed line: {line}")
    if record["reach"] is None or not record["cells"]:
        check.fail("-", f"{path} gives no reach_um or no cells")
    return record


# Read the spare clock record
def read_clock_record(path):
    cells = {}
    for number, line in enumerate(check.need_file(path).read_text().splitlines(), 1):
        fields = line.replace("\\", "").split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] != "cell" or len(fields) != 8 or fields[6] not in CLOCKS:
                raise ValueError
            cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), ORIENTATIONS.get(fields[5], fields[5]),
                                fields[6], fields[7])
        except ValueError:
            check.fail("-", f"{path}:{number}: unparsed line: {line}")
    if not cells:
        check.fail("-", f"{path} records no spare clock buffers")
    return cells


# Find the nearest target of each point by Manhattan distance
# The points are taken a tile at a time. Every point of a tile lies within one tile width of the tile's
# centre, so its nearest target lies within the centre's nearest distance plus two tile widths of it.
def nearest(points, targets, tile=8.0):
    distances = numpy.zeros(len(points))
    indices = numpy.zeros(len(points), dtype=int)
    if not len(points):
        return distances, indices
    origin = points.min(axis=0)
    keys = numpy.floor((points - origin) / tile).astype(int)
    key = keys[:, 0] * (keys[:, 1].max() + 1) + keys[:, 1]
    order = numpy.argsort(key, kind="stable")
    for members in numpy.split(order, numpy.flatnonzero(numpy.diff(key[order])) + 1):
        centre = origin + (keys[members[0]] + 0.5) * tile
        to_centre = numpy.abs(targets - centre).sum(axis=1)
        candidates = numpy.flatnonzero(to_centre <= to_centre.min() + 2 * tile + 1e-6)
        block = points[members]
        span = (numpy.abs(block[:, None, 0] - targets[None, candidates, 0])
                + numpy.abs(block[:, None, 1] - targets[None, candidates, 1]))
        chosen = span.argmin(axis=1)
        indices[members] = candidates[chosen]
        distances[members] = span[numpy.arange(len(members)), chosen]
    return distances, indices


class Placement:
    """Centre, box, class and region of every placed component, and the spares by group."""

    def __init__(self, layout, masters, exempt, boxes, zones):
        self.names = []
        centres = []
        corners = []
        kinds = []
        unknown = collections.Counter()
        unplaced = []
        units = layout.units
        for name, (master_name, x, y, orientation, _) in layout.components.items():
            master = masters.get(master_name)
            if master is None:
                unknown[master_name] += 1
                continue
            if x is None:
                unplaced.append(name)
                continue
            width, height = master.width, master.height
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            if master.kind == "BLOCK":
                kind = "macro"
            elif master.kind in ("CORE WELLTAP", "CORE SPACER"):
                kind = "physical"
            elif not master.kind.startswith("CORE"):
                check.fail("-", f"{name} is of {master_name}, LEF class {master.kind or 'none'}, "
                                "which the report does not sort")
            elif name.startswith("spare_"):
                kind = "spare"
            elif name.startswith(REVISION_PREFIX):
                kind = "revision"
            else:
                kind = "logic"
            centre = (x / units + width / 2, y / units + height / 2)
            # Exempt the named cells and every cell that stands in an exempt zone, repair's cells too
            if kind == "logic" and (name in exempt or any(x0 <= centre[0] <= x1 and y0 <= centre[1] <= y1
                                                          for x0, y0, x1, y1 in zones)):
                kind = "exempt"
            self.names.append(name)
            centres.append(centre)
            corners.append((x / units, y / units, x / units + width, y / units + height))
            kinds.append(kind)
        if unknown:
            master_name, count = unknown.most_common(1)[0]
            check.fail("-", f"{sum(unknown.values())} components of masters that no LEF defines, "
                            f"such as {master_name} ({count})")
        if unplaced:
            check.fail("-", f"{len(unplaced)} components without a place, such as {unplaced[0]}")
        self.centres = numpy.array(centres)
        self.corners = numpy.array(corners)
        self.kinds = numpy.array(kinds)
        self.regions = region_array(boxes, self.centres)
        self.index = {name: position for position, name in enumerate(self.names)}
        self.logic = self.kinds == "logic"

        # Sort spares into groups
        self.groups = collections.defaultdict(dict)
        self.clock_buffers = {}
        self.stray = []
        for name in self.names:
            if not name.startswith("spare_"):
                continue
            group = GROUP_CELL.match(name)
            clock = CLOCK_CELL.match(name)
            if group:
                self.groups[group.group(1)][group.group(2)] = name
            elif clock:
                self.clock_buffers[name] = clock.group(1)
            else:
                self.stray.append(name)
        self.group_list = sorted(self.groups, key=int)

        # Find group centres and regions
        self.group_centre = {}
        self.group_region = {}
        for group, cells in self.groups.items():
            group_corners = self.corners[[self.index[name] for name in cells.values()]]
            x = (group_corners[:, 0].min() + group_corners[:, 2].max()) / 2
            y = (group_corners[:, 1].min() + group_corners[:, 3].max()) / 2
            self.group_centre[group] = (x, y)
            self.group_region[group] = region_of(boxes, x, y)

    def centre(self, name):
        return self.centres[self.index[name]]

    def count(self, kind):
        return int((self.kinds == kind).sum())


# Compare the spares with the records
def check_spares(layout, masters, placement, record, clock_record):
    changes = []
    notes = []
    statuses = collections.Counter()
    units = layout.units

    def position(x, y):
        return f"({x / units:.3f}, {y / units:.3f})"

    def compare(name, master_name, x, y, orientation):
        if name not in layout.components:
            changes.append(f"{name} missing")
            return
        placed_master, placed_x, placed_y, placed_orientation, status = layout.components[name]
        if placed_master != master_name:
            changes.append(f"{name} changed master from {master_name} to {placed_master}")
        recorded_x, recorded_y = round(x * units), round(y * units)
        if (placed_x, placed_y) != (recorded_x, recorded_y):
            changes.append(f"{name} moved from {position(recorded_x, recorded_y)} to {position(placed_x, placed_y)}")
        if placed_orientation != orientation:
            changes.append(f"{name} changed orientation from {orientation} to {placed_orientation}")
        statuses[status] += 1

    def pins_of(name, direction):
        master = masters[layout.components[name][0]]
        return [pin for pin, pin_direction in master.pins.items() if pin_direction == direction]

    def used_outputs(name):
        return [(pin, layout.pins[name][pin]) for pin in pins_of(name, "output") if pin in layout.pins.get(name, {})]

    # Check the group cells
    groups = placement.groups
    for name, (master_name, x, y, orientation) in sorted(record["cells"].items()):
        compare(name, master_name, x, y, orientation)

    # Hold the revision pairs where the placement put them, if the record names them
    for name, (master_name, x, y, orientation) in sorted(record["revision"].items()):
        compare(name, master_name, x, y, orientation)
    for name in sorted({name for cells in groups.values() for name in cells.values()} - set(record["cells"])):
        changes.append(f"{name} is not in the record")
    for name in placement.stray:
        changes.append(f"{name} is a spare of no known group or clock")
    for group in sorted(set(record["groups"]) - set(groups), key=int):
        changes.append(f"group {group} of the record has no cells in the layout")
    for group in placement.group_list:
        if group in record["groups"] and record["groups"][group][0] != placement.group_region[group]:
            notes.append(f"group {group} stands in region {placement.group_region[group]}, "
                         f"the record says {record['groups'][group][0]}")

    # Check each group's tie net
    for group in placement.group_list:
        cells = groups[group]
        tie = cells.get("tie")
        net_name = f"spare_{group}_low"
        connections = set(layout.nets.get(net_name, []))
        if tie is None:
            changes.append(f"group {group} has no tie cell")
        elif (tie, "L") not in connections:
            changes.append(f"{tie} does not drive {net_name}")
        for spare_type, name in sorted(cells.items()):
            if spare_type == "tie":
                continue
            for pin in pins_of(name, "input"):
                net = layout.pins.get(name, {}).get(pin)
                if net is None:
                    changes.append(f"{name} lost its tie: input {pin} is floating")
                elif net != net_name:
                    changes.append(f"{name} lost its tie: input {pin} is on net {net}")
            for pin, net in used_outputs(name):
                changes.append(f"{name} output {pin} is on net {net}")
        members = set(cells.values())
        foreign = sorted(f"{instance}/{pin}" for instance, pin in connections if instance not in members)
        if foreign:
            changes.append(f"net {net_name} reaches {len(foreign)} pins outside group {group}, such as {foreign[0]}")

    # Check the spare clock buffers
    if clock_record is not None:
        for name, (master_name, x, y, orientation, _, net) in sorted(clock_record.items()):
            compare(name, master_name, x, y, orientation)
            if name not in layout.components:
                continue
            if master_name != CLOCK_BUFFER_MASTER:
                notes.append(f"{name} is recorded as {master_name}, not {CLOCK_BUFFER_MASTER}")
            placed_net = layout.pins.get(name, {}).get("A")
            if placed_net != net:
                changes.append(f"{name} input A is on {placed_net or 'no net'}, the record says {net}")
            for pin, output in used_outputs(name):
                changes.append(f"{name} output {pin} is on net {output}")
        for name in sorted(set(placement.clock_buffers) - set(clock_record)):
            changes.append(f"{name} is not in the clock record")
    elif placement.clock_buffers:
        notes.append(f"{len(placement.clock_buffers)} spare clock buffers before the clock-tree stage")
    for status, count in sorted(statuses.items()):
        if status != "FIXED":
            notes.append(f"{count} recorded spares are {status}, not FIXED")
    return changes, notes


# Check the layout's revision pairs
def check_revision(layout, placement, revision, reach):
    rows = []
    problems = []
    notes = []
    complete_pairs = 0
    for bit in range(REVISION_BITS):
        high, low = revision_names(bit)
        named = high if revision >> bit & 1 else low
        complete = True
        readers = [placement.index[instance] for instance, _ in layout.nets.get(bit_net_name(bit), [])
                   if instance in placement.index and instance not in (high, low)]
        for cell, family, pin in ((high, "TIEHI", "H"), (low, "TIELO", "L")):
            if cell not in layout.components:
                problems.append(f"revision bit {bit}: {cell} missing")
                complete = False
                rows.append((bit, cell, "missing", "-", "-", "-", "-", "-"))
                continue
            master_name = layout.components[cell][0]
            if master_family(master_name) != family:
                problems.append(f"revision bit {bit}: {cell} is a {master_name}, not a {family}")
                complete = False
            x, y = placement.centre(cell)
            to_reader = "-"
            if readers:
                distance = float(numpy.abs(placement.centres[readers] - (x, y)).sum(axis=1).min())
                if cell != named and distance > reach:
                    problems.append(f"revision bit {bit}: {cell} stands {distance:.1f} um from the bit net's reader, "
                                    f"beyond the reach of {reach:g} um")
                to_reader = f"{distance:.2f}"
            rows.append((bit, cell, master_name, f"{x:.3f}", f"{y:.3f}", placement.regions[placement.index[cell]],
                         to_reader, layout.pins.get(cell, {}).get(pin, "-")))
        # Expect the pair side by side in one row
        if high in layout.components and low in layout.components:
            (high_x, high_y), (low_x, low_y) = placement.centre(high), placement.centre(low)
            if abs(high_y - low_y) > 0.01 or abs(high_x - low_x) > 0.5:
                problems.append(f"revision bit {bit}: {high} and {low} do not stand side by side "
                                f"({high_x:.2f}, {high_y:.2f}) and ({low_x:.2f}, {low_y:.2f})")
        if named in layout.components:
            net = layout.pins.get(named, {}).get("H" if named == high else "L")
            if net != bit_net_name(bit):
                problems.append(f"revision bit {bit}: net {bit_net_name(bit)} is not on {named}, "
                                f"which carries {net or 'no net'}")
                complete = False
            elif not readers:
                problems.append(f"revision bit {bit}: nothing reads net {net}")
                complete = False
        complete_pairs += complete
    cells = [name for name in placement.names if name.startswith(REVISION_PREFIX)]
    extra = sorted(set(cells) - {name for bit in range(REVISION_BITS) for name in revision_names(bit)})
    if extra:
        problems.append(f"revision field: {len(extra)} cells beyond its pairs, such as {extra[0]}")
    return cells, rows, complete_pairs, problems, notes


# Measure the reach of each type
def measure_reach(placement, record):
    reach = record["reach"]
    logic_names = numpy.array(placement.names, dtype=object)[placement.logic]
    logic_centres = placement.centres[placement.logic]
    logic_regions = placement.regions[placement.logic]
    rows = []
    over = []
    missing = []
    worst = (0.0, "-", "-")
    beyond = numpy.zeros(len(logic_centres), dtype=bool)
    farthest_any = numpy.zeros(len(logic_centres))
    for spare_type in LOGIC_TYPES:
        spare_names = [cells[spare_type] for cells in placement.groups.values() if spare_type in cells]
        if not spare_names:
            missing.append(spare_type)
            rows.append((spare_type, 0, "-", "-", "-", "-", "-", "-", "no spares"))
            continue
        distances, chosen = nearest(logic_centres, placement.centres[[placement.index[name] for name in spare_names]])
        beyond |= distances > reach
        farthest_any = numpy.maximum(farthest_any, distances)
        farthest = int(distances.argmax())
        distance = float(distances[farthest])
        cell = logic_names[farthest]
        x, y = logic_centres[farthest]
        if distance > reach:
            over.append(spare_type)
        if distance > worst[0]:
            worst = (distance, spare_type, cell)
        rows.append((spare_type, len(spare_names), f"{distance:.2f}", int((distances > reach).sum()), cell,
                     f"({x:.1f}, {y:.1f})", logic_regions[farthest], spare_names[chosen[farthest]],
                     "over" if distance > reach else "within"))

    # Count the misses in the exempt zones
    # The plan exempts only the cells that it saw, so cells that repair adds later in a zone are not exempt.
    notes = []
    if beyond.any() and record["zones"]:
        in_zones = numpy.zeros(len(logic_centres), dtype=bool)
        for x0, y0, x1, y1 in record["zones"]:
            in_zones |= ((logic_centres[:, 0] >= x0) & (logic_centres[:, 0] <= x1)
                         & (logic_centres[:, 1] >= y0) & (logic_centres[:, 1] <= y1))
        outside = farthest_any[~in_zones]
        notes.append(f"{int((beyond & in_zones).sum())} of the {int(beyond.sum())} logic cells beyond the reach of "
                     f"some type stand in the record's exempt zones, and outside them the farthest cell is "
                     f"{float(outside.max()) if len(outside) else 0.0:.2f} um from a spare")
    return rows, over, missing, worst, notes


# Collect the gated clock nets
def gated_clock_nets(layout, masters, placement):
    gates = [name for name in placement.names
             if not name.startswith("spare_") and layout.components[name][0].startswith("ICG")]
    nets = set()
    pending = [layout.pins[name]["GCLK"] for name in gates if "GCLK" in layout.pins.get(name, {})]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in layout.nets.get(net, []):
            if instance not in layout.components:
                continue
            master = masters[layout.components[instance][0]]
            if master.pins.get(pin) == "input" and buffer_kind(master):
                pending.extend(output for output_pin, output in layout.pins[instance].items()
                               if master.pins.get(output_pin) == "output")
    return gates, nets


# Measure the groups' clock distances
def measure_clocks(layout, masters, placement, clocked):
    problems = []
    group_points = numpy.array([placement.group_centre[group] for group in placement.group_list]).reshape(-1, 2)
    rows = len(placement.group_list)
    columns = {}
    for clock in CLOCKS:
        buffers = sorted(name for name, owner in placement.clock_buffers.items() if owner == clock)
        if not clocked:
            columns[clock] = [("not yet built", "-")] * rows
        elif not buffers:
            columns[clock] = [("none", "-")] * rows
            problems.append(f"no spare clock buffers of {clock}")
        else:
            distances, chosen = nearest(group_points, placement.centres[[placement.index[name] for name in buffers]])
            columns[clock] = [(buffers[chosen[row]], f"{distances[row]:.2f}") for row in range(rows)]

    # Place gated nets at their cells
    gates, nets = gated_clock_nets(layout, masters, placement)
    points = []
    owners = []
    for net in sorted(nets):
        for instance, _ in layout.nets[net]:
            if instance in placement.index:
                points.append(placement.centre(instance))
                owners.append(net)
    if not gates:
        columns["gated"] = [("no clock gates", "-")] * rows
    elif not points:
        columns["gated"] = [("no gated nets", "-")] * rows
        problems.append(f"{len(gates)} clock gates drive no gated clock net")
    else:
        distances, chosen = nearest(group_points, numpy.array(points))
        columns["gated"] = [(owners[chosen[row]], f"{distances[row]:.2f}") for row in range(rows)]
    return columns, gates, nets, problems


def farthest_of(column):
    return max((float(distance) for _, distance in column if distance != "-"), default=0.0)


def layout_report(args):
    revision = read_revision(args.revision_rtl)
    check.progress(f"{args.revision_rtl}: REVISION = 8'h{revision:02x}")
    masters = read_lef(args.lef)
    check.progress(f"{len(masters)} masters from {len(args.lef)} LEF files")
    record = read_record(args.record)
    reach = record["reach"]
    check.progress(f"{args.record}: reach {reach:g} um, {len(record['groups'])} groups, "
                   f"{len(record['cells'])} cells, {len(record['exempt'])} exempt cells")
    clocked = args.stage in CLOCK_STAGES
    clock_record = None
    if clocked:
        if not args.clock_record:
            check.fail("-", f"the {args.stage} stage needs --clock-record, the spare clock buffers exist from cts on")
        clock_record = read_clock_record(args.clock_record)
        check.progress(f"{args.clock_record}: {len(clock_record)} spare clock buffers")
    else:
        check.progress(f"the {args.stage} stage comes before the clock tree, so its spare clock buffers are not yet built")
    boxes = read_regions(args.regions)
    layout = read_def(args.def_file)
    check.progress(f"{args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets")
    placement = Placement(layout, masters, set(record["exempt"]), boxes, record["zones"])
    check.progress(f"{int(placement.logic.sum())} logic cells, {placement.count('spare')} spares, "
                   f"{placement.count('exempt')} exempt, {placement.count('macro')} macros")

    # Count cells and groups by region
    region_names = list(dict.fromkeys(name for name, _ in boxes))
    logic_counts = collections.Counter(placement.regions[placement.logic])
    group_counts = collections.Counter(placement.group_region.values())
    spare_counts = collections.defaultdict(collections.Counter)
    for group, cells in placement.groups.items():
        for spare_type in cells:
            spare_counts[spare_type][placement.group_region[group]] += 1
    clock_counts = collections.defaultdict(collections.Counter)
    for name, clock in placement.clock_buffers.items():
        clock_counts[clock][placement.regions[placement.index[name]]] += 1

    # Check spares, pairs and reach
    changes, notes = check_spares(layout, masters, placement, record, clock_record)
    revision_cells, revision_rows, complete_pairs, revision_problems, revision_notes = check_revision(
        layout, placement, revision, reach)
    notes += revision_notes
    check.progress(f"revision field REVISION = 8'h{revision:02x}: {len(revision_cells)} tie cells, "
                   f"{complete_pairs} of {REVISION_BITS} pairs complete")
    reach_rows, over, missing_types, worst, reach_notes = measure_reach(placement, record)
    notes += reach_notes
    check.progress(f"farthest logic cell from a spare: {worst[0]:.2f} um ({worst[1]}), from {worst[2]}, "
                   f"reach {reach:g} um, {counted(len(over), 'type')} over")

    # Write the exempt list
    output = pathlib.Path(args.output)
    exempt_file = output.with_name(output.stem + "_exempt.txt")
    named = set(record["exempt"])
    exempt_names = [name for name, kind in zip(placement.names, placement.kinds) if kind == "exempt"]
    present = sum(1 for name in exempt_names if name in named)
    write_report(exempt_file, [f"# Cells of {args.def_file} that need no spare group within reach: the fold loop and",
                               f"# map flops that {args.record} names, and every cell in its exempt zones"]
                 + [f"{name} {'fold_loop' if name in named else 'zone'}" for name in sorted(exempt_names)])
    check.progress(f"{len(exempt_names)} exempt cells, {present} named by the record and "
                   f"{len(exempt_names) - present} in its exempt zones, names in {exempt_file}")

    # Measure clock distances
    columns, gates, gated_nets, clock_problems = measure_clocks(layout, masters, placement, clocked)
    if clocked and placement.clock_buffers:
        check.progress("farthest group from a spare clock buffer: "
                       + ", ".join(f"{clock} {farthest_of(columns[clock]):.2f} um" for clock in CLOCKS))
    if gated_nets:
        check.progress(f"{len(gated_nets)} gated clock nets below {len(gates)} clock gates, "
                       f"farthest group {farthest_of(columns['gated']):.2f} um from one")

    # Count the clk buffers in each logic region's own box
    # The clock-tree stage places two in each logic region's box, whether or not a macro box claims them first.
    if clocked:
        for region in LOGIC_REGIONS:
            inside = sum(1 for name, clock in placement.clock_buffers.items() if clock == "clk" and any(
                x0 <= placement.centre(name)[0] <= x1 and y0 <= placement.centre(name)[1] <= y1
                for box_name, (x0, y0, x1, y1) in boxes if box_name == region))
            if logic_counts[region] and inside < 2:
                notes.append(f"the box of region {region} holds {counted(inside, 'spare clock buffer')} of clk, "
                             "fewer than two")

    # Judge the layout
    reasons = []
    for region in LOGIC_REGIONS:
        if logic_counts[region] and not group_counts[region]:
            reasons.append(f"region {region} holds {logic_counts[region]} logic cells and no group")
    if changes:
        reasons.append(f"{counted(len(changes), 'spare change')} against the record, first {changes[0]}")
    if revision_problems:
        reasons.append(f"{counted(REVISION_BITS - complete_pairs, 'revision pair')} incomplete, "
                       f"first {revision_problems[0]}")
    if clock_problems:
        reasons.append(", ".join(clock_problems))
    if missing_types:
        reasons.append(f"no spares of {', '.join(missing_types)}")
    if over:
        reasons.append(f"over the reach of {reach:g} um for {len(over)} of {len(LOGIC_TYPES)} types, "
                       f"farthest {worst[1]} {worst[0]:.1f} um from {worst[2]}")
    for region in LOGIC_REGIONS:
        check.progress(f"region {region}: {logic_counts[region]} logic cells, {group_counts[region]} groups")
    check.progress(f"{counted(len(changes), 'spare change')} against the record"
                   + (f", first {changes[0]}" if changes else ""))
    for note in notes[:5]:
        check.progress(f"note: {note}")
    if len(notes) > 5:
        check.progress(f"{len(notes) - 5} more notes in the report")

    # Write the report
    lines = [f"Spare report of {args.def_file}, stage {args.stage}", "",
             f"Record {args.record}: reach {reach:g} um per leg, {len(record['groups'])} groups, "
             f"{len(record['exempt'])} exempt cells and {len(record['zones'])} exempt zones."
             + (f" The plan covered the cells within {record['cover']:g} um of a group's centre."
                if record["cover"] is not None else ""),
             f"Regions {args.regions}: a point belongs to the first box that holds it.",
             "Distances are Manhattan, in um, between cell centres.", "",
             f"Groups by region: {len(placement.groups)} groups", ""]
    rows = []
    for region in region_names + (["none"] if group_counts["none"] or logic_counts["none"] else []):
        own_boxes = [bounds for name, bounds in boxes if name == region]
        box = " ".join(f"{value:.2f}" for value in own_boxes[0]) if own_boxes else "-"
        box += f" +{len(own_boxes) - 1}" if len(own_boxes) > 1 else ""
        rows.append((region, box, logic_counts[region], group_counts[region],
                     sum(spare_counts[spare_type][region] for spare_type in SPARE_TYPES),
                     *(clock_counts[clock][region] for clock in CLOCKS)))
    rows.append(("all", "", int(placement.logic.sum()), len(placement.groups),
                 sum(len(cells) for cells in placement.groups.values()),
                 *(sum(clock_counts[clock].values()) for clock in CLOCKS)))
    lines += table(("region", "box", "logic cells", "groups", "spare cells", "clk buffers", "reg_clk buffers"),
                   rows, (14, 30, 11, 6, 11, 11, 15))
    lines += ["", "Spare cells by type and region", ""]
    regions_held = [region for region in region_names + ["none"]
                    if any(spare_counts[spare_type][region] for spare_type in SPARE_TYPES)]
    rows = [(spare_type, master, *(spare_counts[spare_type][region] for region in regions_held),
             sum(spare_counts[spare_type].values())) for spare_type, master in SPARE_TYPES.items()]
    lines += table(("type", "master", *regions_held, "all"), rows,
                   (10, 20, *(max(6, len(region)) for region in regions_held), 5))
    lines += ["", f"Revision field: REVISION = 8'h{revision:02x}, {len(revision_cells)} tie cells, "
              f"{complete_pairs} of {REVISION_BITS} pairs complete",
              "Each cell's distance to the nearest reader of its bit net is the wire that a metal change would need.", ""]
    lines += table(("bit", "cell", "master", "x", "y", "region", "to reader", "output net"), revision_rows,
                   (3, 46, 20, 8, 8, 14, 9, 48))
    lines += ["", f"Reach of each type: the logic cell farthest from its nearest spare (limit {reach:g} um)",
              f"Taps, fill, decaps, macros, spares, revision cells and {placement.count('exempt')} exempt cells "
              f"({exempt_file.name}) are left out, and {int(placement.logic.sum())} logic cells remain.", ""]
    lines += table(("type", "spares", "um", "beyond", "farthest cell", "at", "region", "nearest spare", "verdict"),
                   reach_rows, (10, 6, 6, 6, 60, 14, 14, 24, 7))
    lines += ["", "Distance of each group to the spare clock buffers and to the gated clock nets",
              f"A gated clock net lies below one of the {len(gates)} clock gates and stands where its pins' cells stand.",
              ""]
    rows = [(group, placement.group_region[group],
             f"({placement.group_centre[group][0]:.1f}, {placement.group_centre[group][1]:.1f})",
             *columns["clk"][row], *columns["reg_clk"][row], *columns["gated"][row])
            for row, group in enumerate(placement.group_list)]
    lines += table(("group", "region", "centre", "clk buffer", "um", "reg_clk buffer", "um", "gated net", "um"),
                   rows, (5, 14, 14, 20, 6, 24, 6, 60, 6))
    lines += ["", f"Changes against the record: {len(changes)}",
              "A spare changes when it moves, takes another master or orientation, leaves its tie net or goes missing.", ""]
    lines += [f"  {change}" for change in changes] or ["  none"]
    problems = revision_problems + clock_problems
    lines += ["", f"Other problems: {len(problems)}", ""]
    lines += [f"  {problem}" for problem in problems] or ["  none"]
    lines += ["", f"Notes, which do not fail the report: {len(notes)}", ""]
    lines += [f"  {note}" for note in notes] or ["  none"]
    lines += ["", "Verdict: " + ("FAIL, " + ", ".join(reasons) if reasons else "PASS")]
    write_report(output, lines)
    check.progress(f"report in {output}")

    figure = (f"{args.stage}: {len(placement.groups)} groups, farthest {worst[0]:.1f} of {reach:g} um ({worst[1]}), "
              f"{counted(len(changes), 'change')}, {complete_pairs}/{REVISION_BITS} revision pairs")
    if reasons:
        check.fail(figure, "- " + ", ".join(reasons))
    return figure


def body():
    args = parse_arguments()
    return synth_report(args) if args.netlist else layout_report(args)


if __name__ == "__main__":
    check.main(body)
