#!/usr/bin/env python3
# Cells of a netlist by class

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check

check = Check("cell_classes")

CLASSES = (
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("register", "registers"),
    ("hold_buffer", "hold buffers"),
    ("repair_inverter", "repair inverters"),
    ("repair_buffer", "repair buffers"),
    ("port_buffer", "port buffers"),
    ("scan_enable_tree", "scan-enable tree"),
    ("other_logic", "other logic"),
    ("spare_group", "spare group cells"),
    ("spare_clock_buffer", "spare clock buffers"),
    ("revision_tie", "revision tie cells"),
    ("revision_read", "revision read gates"),
)
APART = (
    ("tap", "taps"),
    ("fill", "fill"),
    ("decap", "decap"),
    ("macro", "macros"),
)
HOLD_LOADS = ("scan_in", "data", "sram_input", "output_port", "hold_buffer", "other", "several")
HOLD_LOAD_NAMES = {
    "scan_in": "a scan-in (SI) pin",
    "data": "a D pin",
    "sram_input": "an SRAM input",
    "output_port": "an output port",
    "hold_buffer": "another hold buffer",
    "other": "other loads",
    "several": "loads of more than one kind",
}

# Name prefixes of the cells that layout repair adds
HOLD_PREFIX = "hold"
REPAIR_PREFIX = "rebuffer"

# Spare cells, named by the placement and clock-tree stages
SPARE_PREFIX = "spare_"
SPARE_TYPES = ("inverter_1", "inverter_2", "buffer_2", "buffer_4", "nand2", "nor2", "and2", "or2", "xor2", "xnor2",
               "aoi22", "oai22", "clock_gate", "flop", "tie")
SPARE_GROUP = re.compile(r"^spare_(\d{3})_([a-z0-9_]+)$")
SPARE_CLOCK = re.compile(r"^spare_clock_(clk|reg_clk)_\d+$")

# Tie pairs of the metal revision field, one pair for each bit
REVISION_PREFIX = "u_regport.u_block.u_revision."
REVISION_TIE = re.compile(r"^u_regport\.u_block\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)")
REVISION_NET = "u_regport.u_block.revision[{}]"
REVISION_BITS = 8

# Cells with one input A and one output Y
BUFFER_FAMILY = re.compile(r"^(BUF|HB)")
INVERTER_FAMILY = re.compile(r"^(INV|CKINV)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="count the cells of a flat netlist by class")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the kit's cells or of a macro")
    parser.add_argument("--scan-enable", default="scan_en", help="scan-enable port, the root of its tree")
    parser.add_argument("--csv", help="write the class counts as CSV")
    parser.add_argument("--json", help="write the counts and the hold-buffer figures as JSON")
    parser.add_argument("--instances", help="write each instance with its class as CSV")
    return parser.parse_args()


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}
        self.clock_pins = set()
        self.width = 0.0
        self.height = 0.0
        self.area = 0.0


# Read the class, pin directions and clock pins of every LEF macro
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in check.need_file(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                master = Master(fields[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == master.name:
                master = None
            elif fields[0] == "PIN" and len(fields) == 2:
                pin = fields[1]
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
                pin = None
            elif fields[0] == "CLASS" and pin is None and not master.kind:
                master.kind = " ".join(field for field in fields[1:] if field != ";")
            elif fields[0] == "SIZE" and pin is None and len(fields) >= 4 and fields[2] == "BY":
                master.width = float(fields[1])
                master.height = float(fields[3])
                master.area = master.width * master.height
            elif fields[0] == "DIRECTION" and pin is not None:
                master.pins[re.sub(r"\[\d+\]$", "", pin)] = fields[1].lower()
            elif fields[0] == "USE" and pin is not None and fields[1] == "CLOCK":
                master.clock_pins.add(pin)
    for master in masters.values():
        if master.kind == "BLOCK" and "clk" in master.pins:
            master.clock_pins.add("clk")
    return masters


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.X | re.S)


# Split the netlist into statements of tokens, each token with its line
def statements(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            bad = text[text.rfind("\n", 0, position) + 1:].split("\n", 1)[0]
            check.fail("-", f"{path}:{line}: unparsed line: {bad.strip()}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
            if value == ";" or value == "endmodule":
                yield tokens
                tokens = []
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    if tokens:
        check.fail("-", f"{path}:{tokens[0][2]}: statement without its semicolon")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    # Follow assign statements to one name for each bit
    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        text = " ".join(value for _, value, _ in self.tokens)
        check.fail("-", f"{self.path}:{line}: unparsed line: {text[:160]}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail()
        token_kind, value, _ = self.tokens[self.index]
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind):
            self.fail()
        self.index += 1
        return value

    def done(self):
        return self.index == len(self.tokens)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return high, low

    # Expand an expression to its bits, the most significant first
    def bits(self, netlist):
        if self.peek() == "{":
            self.take("{")
            result = self.bits(netlist)
            while self.peek() == ",":
                self.take(",")
                result += self.bits(netlist)
            self.take("}")
            return result
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "constant":
            value = self.take()
            width = int(value.split("'")[0] or 1)
            return ["1'b?"] * width
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take(kind="number"))
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# Read a flat structural netlist of one module
def read_netlist(path):
    netlist = Netlist()
    text = check.need_file(path).read_text()
    for tokens in statements(text, path):
        reader = Reader(tokens, path)
        first = reader.peek()
        if first == "module":
            if netlist.module is not None:
                reader.fail()
            reader.take()
            netlist.module = reader.take(kind="name")
            reader.take("(")
            while reader.peek() != ")":
                reader.take(kind="name")
                if reader.peek() != ")":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
        elif first == "endmodule":
            reader.take()
        elif netlist.module is None:
            reader.fail()
        elif first in ("input", "output", "inout", "wire"):
            direction = reader.take()
            if reader.peek() == "wire":
                reader.take()
            width = reader.range()
            names = [reader.take(kind="name")]
            while reader.peek() == ",":
                reader.take(",")
                names.append(reader.take(kind="name"))
            reader.take(";")
            for name in names:
                if width:
                    netlist.widths[name] = width
                if direction != "wire":
                    netlist.ports[name] = direction
        elif first == "assign":
            reader.take()
            left = reader.bits(netlist)
            reader.take("=")
            right = reader.bits(netlist)
            reader.take(";")
            if len(left) != len(right):
                reader.fail()
            for target, source in zip(left, right):
                if not source.startswith("1'b"):
                    netlist.aliases[target] = source
        else:
            master = reader.take(kind="name")
            name = reader.take(kind="name")
            connections = {}
            reader.take("(")
            while reader.peek() == ".":
                reader.take(".")
                pin = reader.take(kind="name")
                reader.take("(")
                connections[pin] = reader.bits(netlist) if reader.peek() != ")" else []
                reader.take(")")
                if reader.peek() != ")":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if not reader.done() or name in netlist.instances:
                reader.fail()
            netlist.instances[name] = (master, connections)
    if netlist.module is None:
        check.fail("-", f"{path}: no module")
    return netlist


class Graph:
    """Drivers and loads of every net bit."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for port, direction in netlist.ports.items():
            bits = [port]
            if port in netlist.widths:
                high, low = netlist.widths[port]
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                net = netlist.net(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        for name, (master_name, connections) in netlist.instances.items():
            master = masters.get(master_name)
            if master is None:
                check.fail("-", f"{name} is of {master_name}, which no LEF defines, so it cannot be classified")
            self.inputs[name] = {}
            self.outputs[name] = {}
            for pin, bits in connections.items():
                direction = master.pins.get(pin)
                if direction is None:
                    check.fail("-", f"{name} connects pin {pin}, which {master_name} lacks in its LEF")
                nets = [netlist.net(bit) for bit in bits]
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                side = self.outputs if direction == "output" else self.inputs
                side[name][pin] = nets

    def master(self, name):
        return self.masters[self.netlist.instances[name][0]]

    def output_net(self, name):
        nets = self.outputs[name].get("Y", [])
        return nets[0] if len(nets) == 1 else None

    def input_net(self, name):
        nets = self.inputs[name].get("A", [])
        return nets[0] if len(nets) == 1 else None


def buffer_kind(master):
    family = master.name
    if BUFFER_FAMILY.match(family):
        return "buffer"
    if INVERTER_FAMILY.match(family):
        return "inverter"
    return None


# Find the buffers and inverters ahead of the clock pins, following each back to its clock source
def clock_tree_cells(graph):
    cells = set()
    pending = []
    for name in graph.netlist.instances:
        master = graph.master(name)
        for pin in master.clock_pins:
            pending += graph.inputs[name].get(pin, [])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, pin = graph.drivers.get(net, ("port", None))
        if driver == "port" or buffer_kind(graph.master(driver)) is None:
            continue
        cells.add(driver)
        pending.append(graph.input_net(driver))
    return cells


# Find the buffers and inverters of a port's fan-out tree, as the scan-stitching stage counts them
def fanout_tree_cells(graph, port):
    cells = set()
    nets = [graph.netlist.net(port)] if port in graph.netlist.ports else []
    while nets:
        next_nets = []
        for net in nets:
            for load, pin in graph.loads.get(net, []):
                if load == "port" or buffer_kind(graph.master(load)) is None or load in cells:
                    continue
                cells.add(load)
                output = graph.output_net(load)
                if output is not None:
                    next_nets.append(output)
        nets = next_nets
    return cells


# Take the buffers at an input port or ahead of output ports alone, looking through hold and repair cells
def port_buffer_cells(graph):
    def added(name):
        return name != "port" and name.startswith((HOLD_PREFIX, REPAIR_PREFIX)) and buffer_kind(graph.master(name))

    def source(net):
        driver = graph.drivers.get(net, (None, None))[0]
        while driver is not None and added(driver):
            driver = graph.drivers.get(graph.input_net(driver), (None, None))[0]
        return driver

    def sinks(net):
        found = []
        for load, _ in graph.loads.get(net, []):
            found += sinks(graph.output_net(load)) if added(load) else [load]
        return found

    cells = set()
    for name in graph.netlist.instances:
        if buffer_kind(graph.master(name)) != "buffer" or added(name):
            continue
        loads = sinks(graph.output_net(name))
        if source(graph.input_net(name)) == "port" or (loads and all(load == "port" for load in loads)):
            cells.add(name)
    return cells


# Name the class of a cell named as a spare
def spare_class(name):
    if SPARE_CLOCK.match(name):
        return "spare_clock_buffer"
    match = SPARE_GROUP.match(name)
    if not match or match.group(2) not in SPARE_TYPES:
        check.fail("-", f"{name} is named as a spare but is neither a group cell spare_NNN_TYPE nor a spare clock buffer")
    return "spare_group"


# Find the combinational cells that the revision ties drive, up to the first registers, macros and ports
# The cone starts at the ties' outputs rather than at the bit nets' names, so that a buffer that layout adds
# behind a tie, or a bit moved to the other cell of its pair, stays in it. A gate stands alone in the cone
# when every input comes from the ties, a constant or another gate that stands alone.
def revision_read_cells(graph):
    bits = collections.defaultdict(set)
    pending = []
    for name in graph.netlist.instances:
        match = REVISION_TIE.match(name)
        if match:
            pending += [(net, int(match.group(1))) for nets in graph.outputs[name].values() for net in nets]
    roots = {net for net, _ in pending}
    seen = set()
    while pending:
        net, bit = pending.pop()
        if (net, bit) in seen:
            continue
        seen.add((net, bit))
        for load, _ in graph.loads.get(net, []):
            if load == "port":
                continue
            master = graph.master(load)
            if master.clock_pins or master.kind == "BLOCK":
                continue
            bits[load].add(bit)
            pending += [(output, bit) for nets in graph.outputs[load].values() for output in nets]

    def constant(net):
        driver = graph.drivers.get(net, (None, None))[0]
        return net.startswith("1'b") or (driver not in (None, "port") and not graph.inputs[driver])

    alone = set()
    changed = True
    while changed:
        changed = False
        for name in bits:
            if name in alone:
                continue
            nets = [net for nets in graph.inputs[name].values() for net in nets]
            if all(net in roots or constant(net) or graph.drivers.get(net, (None, None))[0] in alone for net in nets):
                alone.add(name)
                changed = True
    return bits, alone


def classify(graph, scan_enable):
    clock = clock_tree_cells(graph)
    scan_tree = fanout_tree_cells(graph, scan_enable)
    ports = port_buffer_cells(graph)
    revision_read = revision_read_cells(graph)[0]
    classes = {}
    for name in graph.netlist.instances:
        master = graph.master(name)
        kind = buffer_kind(master)
        if master.kind == "BLOCK":
            found = "macro"
        elif master.kind == "CORE WELLTAP":
            found = "tap"
        elif master.kind == "CORE SPACER" and master.name.startswith("FILLER"):
            found = "fill"
        elif master.kind == "CORE SPACER" and master.name.startswith("DECAP"):
            found = "decap"
        elif not master.kind.startswith("CORE") or master.kind == "CORE SPACER":
            check.fail("-", f"{name} is of {master.name}, LEF class {master.kind or 'none'}, which no class takes")
        elif name.startswith(SPARE_PREFIX):
            found = spare_class(name)
        elif name.startswith(REVISION_PREFIX):
            if graph.inputs[name] or not master.name.startswith("TIE"):
                check.fail("-", f"{name} of the revision field is of {master.name}, not a tie cell")
            found = "revision_tie"
        elif master.clock_pins:
            found = "clock_gate" if master.name.startswith("ICG") else "register"
        elif name in clock:
            found = "clock_tree"
        elif name in scan_tree:
            found = "scan_enable_tree"
        elif name in revision_read:
            found = "revision_read"
        elif name.startswith(HOLD_PREFIX):
            if kind is None:
                check.fail("-", f"hold buffer {name} is of {master.name}, not a buffer or inverter")
            found = "hold_buffer"
        elif name.startswith(REPAIR_PREFIX):
            if kind is None:
                check.fail("-", f"repair cell {name} is of {master.name}, not a buffer or inverter")
            found = f"repair_{kind}"
        elif name in ports:
            found = "port_buffer"
        else:
            found = "other_logic"
        classes[name] = found
    return classes


# Name what a hold buffer drives, by the kinds of its loads
def hold_load_kind(graph, classes, name):
    kinds = set()
    for load, pin in graph.loads.get(graph.output_net(name), []):
        if load == "port":
            kinds.add("output_port")
        elif classes[load] == "hold_buffer":
            kinds.add("hold_buffer")
        elif classes[load] == "macro":
            kinds.add("sram_input")
        elif classes[load] == "register" and pin == "SI":
            kinds.add("scan_in")
        elif classes[load] == "register" and pin == "D":
            kinds.add("data")
        else:
            kinds.add("other")
    if len(kinds) == 1:
        return kinds.pop()
    return "several" if kinds else "other"


# Measure the chains of hold buffers, each from its first buffer to its deepest last one
def hold_chains(graph, classes):
    hold = [name for name, found in classes.items() if found == "hold_buffer"]
    depth = {}

    def chain_depth(name):
        if name not in depth:
            depth[name] = 0
            following = [load for load, _ in graph.loads.get(graph.output_net(name), [])
                         if load != "port" and classes[load] == "hold_buffer"]
            depth[name] = 1 + max((chain_depth(load) for load in following), default=0)
        return depth[name]

    lengths = collections.Counter()
    sys.setrecursionlimit(max(10000, 4 * len(hold)))
    for name in hold:
        driver = graph.drivers.get(graph.input_net(name), ("port", None))[0]
        if driver == "port" or classes[driver] != "hold_buffer":
            lengths[chain_depth(name)] += 1
    return lengths


# Count the spare cells by type and clock, and the revision field's ties, bit nets and read gates
def field_figures(graph, classes):
    spare_types = collections.defaultdict(lambda: {"cells": 0, "area_um2": 0.0, "masters": set()})
    groups = set()
    for name, found in classes.items():
        if found not in ("spare_group", "spare_clock_buffer"):
            continue
        master = graph.master(name)
        if found == "spare_group":
            group, kind = SPARE_GROUP.match(name).groups()
            groups.add(group)
        else:
            kind = "clock_" + SPARE_CLOCK.match(name).group(1)
        spare_types[kind]["cells"] += 1
        spare_types[kind]["area_um2"] += master.area
        spare_types[kind]["masters"].add(master.name)
    bits, alone = revision_read_cells(graph)
    nets = [REVISION_NET.format(bit) for bit in range(REVISION_BITS)]
    present = [net for net in nets if graph.netlist.net(net) in graph.drivers or graph.netlist.net(net) in graph.loads]
    gates = [{"instance": name, "master": graph.netlist.instances[name][0], "bits": sorted(bits[name]),
              "alone": name in alone} for name in sorted(bits)]
    return {
        "spare_groups": len(groups),
        "spare_types": {kind: {"cells": spare_types[kind]["cells"], "area_um2": round(spare_types[kind]["area_um2"], 3),
                               "masters": sorted(spare_types[kind]["masters"])}
                        for kind in SPARE_TYPES + ("clock_clk", "clock_reg_clk")},
        "revision": {"tie_cells": sum(1 for found in classes.values() if found == "revision_tie"),
                     "bit_nets": len(present), "read_gates": len(gates), "read_gates_alone": len(alone),
                     "read_gate_cells": gates},
    }


def body():
    args = parse_arguments()
    masters = read_lef(args.lef)
    check.progress(f"{len(masters)} masters from {len(args.lef)} LEF files")
    netlist = read_netlist(args.netlist)
    check.progress(f"{args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")
    graph = Graph(netlist, masters)
    classes = classify(graph, args.scan_enable)
    counts = collections.Counter(classes.values())
    areas = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for name, found in classes.items():
        master = graph.master(name)
        areas[found] += master.area
        kinds[found][buffer_kind(master) or "other"] += 1
    cells = sum(counts[key] for key, _ in CLASSES)
    cell_area = sum(areas[key] for key, _ in CLASSES)
    if cells + sum(counts[key] for key, _ in APART) != len(netlist.instances):
        check.fail("-", f"the classes hold {sum(counts.values())} cells of the {len(netlist.instances)} instances")
    fields = field_figures(graph, classes)

    # Print the classes, then what is counted apart
    print(f"Cells of {args.netlist} by class")
    print(f"{'class':34s} {'cells':>8s} {'share':>7s} {'buffers':>8s} {'inverters':>9s} {'area um2':>10s}")
    for key, label in CLASSES:
        print(f"{label:34s} {counts[key]:8d} {100.0 * counts[key] / max(1, cells):6.1f}% "
              f"{kinds[key]['buffer']:8d} {kinds[key]['inverter']:9d} {areas[key]:10.1f}")
    print(f"{'cells, taps and macros aside':34s} {cells:8d} {'':7s} {'':8s} {'':9s} {cell_area:10.1f}")
    for key, label in APART:
        print(f"{label:34s} {counts[key]:8d} {'':7s} {'':8s} {'':9s} {areas[key]:10.1f}")

    # Print the spare cells by type and the revision field's read gates
    spares = fields["spare_types"]
    if counts["spare_group"] or counts["spare_clock_buffer"]:
        print()
        print(f"Spare cells by type, {fields['spare_groups']} group{'' if fields['spare_groups'] == 1 else 's'}")
        print(f"{'type':34s} {'cells':>8s} {'area um2':>10s}  master")
        for kind, figures in spares.items():
            print(f"{kind:34s} {figures['cells']:8d} {figures['area_um2']:10.1f}  {', '.join(figures['masters'])}")
        print(f"{'all spares':34s} {sum(figures['cells'] for figures in spares.values()):8d} "
              f"{sum(figures['area_um2'] for figures in spares.values()):10.1f}")
    revision = fields["revision"]
    if revision["tie_cells"] or revision["read_gates"]:
        print()
        print("Revision field")
        print(f"{'tie cells':44s} {revision['tie_cells']:8d}")
        print(f"{'bit nets u_regport.u_block.revision[i]':44s} {revision['bit_nets']:8d}")
        print(f"{'read gates of ID bits [15:8]':44s} {revision['read_gates']:8d}")
        print(f"{'of them fed by the revision bits alone':44s} {revision['read_gates_alone']:8d}")
        print()
        print("Read gates of the revision bits, to the first registers")
        print(f"{'instance':40s} {'master':24s} {'bits':16s} alone")
        for gate in revision["read_gate_cells"]:
            print(f"{gate['instance']:40s} {gate['master']:24s} {','.join(map(str, gate['bits'])):16s} "
                  f"{'yes' if gate['alone'] else 'no'}")

    # Print what each hold buffer drives and the chains' lengths
    hold_loads = collections.Counter(hold_load_kind(graph, classes, name)
                                     for name, found in classes.items() if found == "hold_buffer")
    chains = hold_chains(graph, classes)
    if counts["hold_buffer"]:
        print()
        print("Hold buffers by what they drive")
        for key in HOLD_LOADS:
            print(f"{HOLD_LOAD_NAMES[key]:40s} {hold_loads[key]:8d}")
        print()
        print("Chains of hold buffers by length")
        print(f"{'length':>6s} {'chains':>8s} {'cells':>8s}")
        for length in sorted(chains):
            print(f"{length:6d} {chains[length]:8d} {length * chains[length]:8d}")
        print(f"{'all':>6s} {sum(chains.values()):8d} {sum(length * chains[length] for length in chains):8d}")

    # Write the machine-readable copies
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["class", "cells", "buffers", "inverters", "area_um2"])
            for key, _ in CLASSES + APART:
                writer.writerow([key, counts[key], kinds[key]["buffer"], kinds[key]["inverter"], f"{areas[key]:.3f}"])
            writer.writerow(["cells", cells, "", "", f"{cell_area:.3f}"])
        check.progress(f"class counts in {args.csv}")
    if args.json:
        figures = {
            "netlist": args.netlist,
            "classes": {key: {"cells": counts[key], "buffers": kinds[key]["buffer"], "inverters": kinds[key]["inverter"],
                              "area_um2": round(areas[key], 3)} for key, _ in CLASSES + APART},
            "cells": cells,
            "cell_area_um2": round(cell_area, 3),
            "hold_loads": {key: hold_loads[key] for key in HOLD_LOADS},
            "hold_chains": {str(length): chains[length] for length in sorted(chains)},
            **fields,
        }
        pathlib.Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
        check.progress(f"figures in {args.json}")
    if args.instances:
        with open(args.instances, "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["instance", "master", "class"])
            for name in sorted(classes):
                writer.writerow([name, netlist.instances[name][0], classes[name]])
        check.progress(f"instances with their classes in {args.instances}")
    return f"{cells} cells, {cell_area:.1f} um2, taps and macros aside"


if __name__ == "__main__":
    check.main(body)
