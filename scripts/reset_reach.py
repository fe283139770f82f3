#!/usr/bin/env python3
# Reach of each reset's assertion into flops that the reset does not clear

import argparse
import collections
import gzip
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check

check = Check("reset_reach")

# Kit libraries, named as synthesis and layout name them
KIT_LIBRARIES = (
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
)
KIT_THRESHOLDS = ("SLVT", "LVT", "RVT")

# Most register groups listed for each reset
GROUP_LIMIT = 40

SEQUENTIAL = ("flop", "latch")


def parse_arguments():
    parser = argparse.ArgumentParser(description="find the flops that a reset's assertion reaches but does not clear")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog netlist")
    parser.add_argument("--platform", help="the kit's platform folder, whose libraries give the cell functions")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file of standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty file of a macro")
    parser.add_argument("--reset", action="append", required=True,
                        help="reset port, PORT for active low or PORT=LEVEL with its asserted level")
    parser.add_argument("--constant", action="append", default=[], help="port held constant, PORT=0 or PORT=1")
    parser.add_argument("--sampler", action="append", default=[],
                        help="RTL name of a flop allowed to sample a reset's assertion alone")
    parser.add_argument("--report", help="write every reached flop that is not cleared to this file")
    args = parser.parse_args()
    if not args.platform and not args.liberty:
        check.fail("-", "give --platform or --liberty, so that cell functions are known")
    return args


def port_levels(entries, default, option):
    levels = {}
    for entry in entries:
        name, _, level = entry.partition("=")
        level = level or default
        if level not in ("0", "1") or not name:
            check.fail("-", f"--{option} {entry}: expected PORT=0 or PORT=1")
        levels[name] = int(level)
    return levels


# Boolean functions

class Function:
    """A Boolean function as a truth table over its inputs, evaluated in three values."""

    def __init__(self, text, inputs, table):
        self.text = text
        self.inputs = inputs
        self.table = table
        self.full = (1 << (1 << len(inputs))) - 1
        self.masks = []
        for index in range(len(inputs)):
            ones = 0
            for minterm in range(1 << len(inputs)):
                if minterm >> index & 1:
                    ones |= 1 << minterm
            self.masks.append((self.full & ~ones, ones))

    # Give 0 or 1 when every completion of the unknown inputs agrees, else None
    def evaluate(self, values):
        mask = self.full
        for index, name in enumerate(self.inputs):
            value = values.get(name)
            if value is not None:
                mask &= self.masks[index][value]
        hit = self.table & mask
        if hit == 0:
            return 0
        if hit == mask:
            return 1
        return None

    # Tell whether one input can change the result for some completion of the other unknown inputs
    def sensitive(self, values, name):
        if name not in self.inputs:
            return False
        index = self.inputs.index(name)
        zeros = self.masks[index][0]
        mask = self.full
        for other, input_name in enumerate(self.inputs):
            value = values.get(input_name)
            if other != index and value is not None:
                mask &= self.masks[other][value]
        low = self.table & zeros
        high = self.table >> (1 << index) & zeros
        return ((low ^ high) & mask & zeros) != 0


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])")
FUNCTIONS = {}


def read_function(text):
    if text in FUNCTIONS:
        return FUNCTIONS[text]
    tokens = []
    position = 0
    stripped = text.strip()
    while position < len(stripped):
        match = EXPRESSION_TOKEN.match(stripped, position)
        if not match:
            raise ValueError(f"unparsed function \"{text}\"")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_factor(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    # Parse with Liberty precedence: negation, then XOR, then AND, then OR
    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        token = take() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function \"{text}\"")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            if token not in names:
                names.append(token)
            node = ("name", token)
        else:
            raise ValueError(f"unparsed function \"{text}\"")
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = disjunction()
    if index != len(tokens):
        raise ValueError(f"unparsed function \"{text}\"")

    def value(node, minterm):
        kind, operands = node
        if kind == "constant":
            return operands
        if kind == "name":
            return minterm >> names.index(operands) & 1
        if kind == "not":
            return 1 - value(operands[0], minterm)
        results = [value(operand, minterm) for operand in operands]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) & 1

    table = 0
    for minterm in range(1 << len(names)):
        if value(tree, minterm):
            table |= 1 << minterm
    function = Function(text, tuple(names), table)
    FUNCTIONS[text] = function
    return function


# Liberty

# Groups that the check reads; all others are dropped before parsing, innermost first
KEPT_GROUPS = ("library", "cell", "pin", "bus", "type", "ff", "latch", "statetable", "ff_bank", "latch_bank",
               "test_cell")
TABLE_ATTRIBUTE = re.compile(r"\b(?:values|index_\d)\s*\((?:[^()\"]|\"[^\"]*\")*\)\s*;?")
DROPPED_GROUP = re.compile(r"\b(?!(?:" + "|".join(KEPT_GROUPS) + r")\b)[A-Za-z_]\w*\s*\([^(){}]*\)\s*\{[^{}]*\}")
LIBERTY_TOKEN = re.compile(r"\"(?:[^\"\\]|\\.)*\"|[{}();:,\n]|[^\s{}();:,\"]+")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = TABLE_ATTRIBUTE.sub("", text)
    text = text.replace("\\\n", " ")
    count = 1
    while count:
        text, count = DROPPED_GROUP.subn("", text)
    tokens = LIBERTY_TOKEN.findall(text)
    index = 0

    def fail(message):
        context = " ".join(tokens[max(0, index - 6):index + 6])
        check.fail("-", f"{path}: unparsed Liberty, {message} near: {context[:160]}")

    # Read the statements of one group up to its closing brace
    def statements(group):
        nonlocal index
        while index < len(tokens):
            token = tokens[index]
            if token == "\n":
                index += 1
                continue
            if token == "}":
                index += 1
                return
            if token in "{}();:,":
                fail(f"unexpected '{token}'")
            name = token
            index += 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index >= len(tokens):
                fail("statement without its end")
            # Take a simple attribute up to its semicolon or the end of its line
            if tokens[index] == ":":
                index += 1
                values = []
                while index < len(tokens) and tokens[index] not in (";", "}", "\n"):
                    values.append(unquote(tokens[index]))
                    index += 1
                if index < len(tokens) and tokens[index] in (";", "\n"):
                    index += 1
                group.attributes[name] = " ".join(values)
            elif tokens[index] == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] not in (",", "\n"):
                        arguments.append(unquote(tokens[index]))
                    index += 1
                index += 1
                while index < len(tokens) and tokens[index] == "\n":
                    index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = Group(name, arguments)
                    group.children.append(child)
                    statements(child)
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    group.attributes[name] = arguments
            else:
                fail(f"'{name}' is neither an attribute nor a group")
        if group.kind != "file":
            fail(f"group {group.kind} without its closing brace")

    top = Group("file", [])
    statements(top)
    libraries = top.groups("library")
    if not libraries:
        check.fail("-", f"{path}: no library group")
    return libraries


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.asynchronous_pins = set()
        self.next_state = None
        self.clear = None
        self.preset = None
        self.states = ()
        self.clear_preset = (None, None)
        self.enable = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def bus_bits(group, types):
    type_group = types.get(group.attributes.get("bus_type", ""))
    if type_group is None:
        return None
    try:
        first = int(type_group.attributes["bit_from"])
        last = int(type_group.attributes["bit_to"])
    except (KeyError, ValueError):
        return None
    step = -1 if first >= last else 1
    return [f"{group.arguments[0]}[{bit}]" for bit in range(first, last + step, step)]


CLEAR_PRESET_VALUES = {"L": 0, "H": 1}


# Read the function of one cell, or the reason why it cannot be read
def read_cell(group, types, macro):
    cell = Cell(group.arguments[0])
    try:
        for pin_group in group.groups("pin"):
            for name in pin_group.arguments:
                read_pin(cell, name, pin_group)
        for bus_group in group.groups("bus"):
            bits = bus_bits(bus_group, types)
            if bits is None:
                raise ValueError(f"bus {bus_group.arguments[0]} has no readable bus_type")
            cell.buses[bus_group.arguments[0]] = bits
            for bit in bits:
                read_pin(cell, bit, bus_group)
            for pin_group in bus_group.groups("pin"):
                for name in pin_group.arguments:
                    bit_name = name if "[" in name else f"{bus_group.arguments[0]}[{name}]"
                    read_pin(cell, bit_name, pin_group)
        classify(cell, group, macro)
    except ValueError as error:
        cell.kind = None
        cell.problem = str(error)
    return cell


def read_pin(cell, name, group):
    direction = group.attributes.get("direction", cell.pins.get(name))
    if direction is None:
        raise ValueError(f"pin {name} has no direction")
    cell.pins[name] = direction
    if group.attributes.get("clock") == "true" or group.attributes.get("clock_gate_clock_pin") == "true":
        cell.clock_pins.add(name)
    text = group.attributes.get("function") or group.attributes.get("state_function")
    if text and direction in ("output", "inout"):
        cell.functions[name] = read_function(text)


def classify(cell, group, macro):
    for kind in ("ff_bank", "latch_bank"):
        if group.groups(kind):
            raise ValueError(f"it has a {kind} group, which the check does not read")
    flops = group.groups("ff")
    latches = group.groups("latch")
    tables = group.groups("statetable")
    gating = group.attributes.get("clock_gating_integrated_cell")
    if len(flops) + len(latches) + len(tables) > 1:
        raise ValueError("it has more than one state group")
    outputs = cell.outputs()

    # Read a clock gate from its statetable or latch
    if gating or tables:
        if not gating:
            raise ValueError("it has a statetable but is no clock gate")
        if tables:
            internal = read_gate_table(cell, tables[0])
        elif latches:
            latch = latches[0]
            internal = latch.arguments[0]
            cell.enable = read_function(latch.attributes.get("data_in", ""))
            enable = read_function(latch.attributes.get("enable", ""))
            if len(enable.inputs) != 1 or enable.inputs[0] not in cell.pins:
                raise ValueError(f"latch enable \"{enable.text}\" is not one clock pin")
            cell.clock_pins = {enable.inputs[0]}
        else:
            raise ValueError("a clock gate without statetable or latch")
        gated = [pin for pin in outputs if pin in cell.functions and internal in cell.functions[pin].inputs]
        if len(gated) != 1 or len(cell.clock_pins) != 1:
            raise ValueError("no single gated clock output and clock pin")
        cell.kind = "gate"
        return

    # Read a flop or latch
    if flops or latches:
        state = (flops or latches)[0]
        if len(state.arguments) != 2:
            raise ValueError(f"{state.kind} group without two state variables")
        cell.states = tuple(state.arguments)
        if "clocked_on_also" in state.attributes:
            raise ValueError("a flop clocked on both phases")
        if flops:
            cell.kind = "flop"
            cell.next_state = read_function(state.attributes.get("next_state", ""))
            clock = read_function(state.attributes.get("clocked_on", ""))
        else:
            cell.kind = "latch"
            cell.next_state = read_function(state.attributes.get("data_in", ""))
            clock = read_function(state.attributes.get("enable", ""))
        cell.clock_pins = set(clock.inputs)
        if "clear" in state.attributes:
            cell.clear = read_function(state.attributes["clear"])
        if "preset" in state.attributes:
            cell.preset = read_function(state.attributes["preset"])
        cell.asynchronous_pins = set((cell.clear.inputs if cell.clear else ()) + (cell.preset.inputs if cell.preset else ()))
        cell.clear_preset = tuple(CLEAR_PRESET_VALUES.get(state.attributes.get(f"clear_preset_var{number}"))
                                  for number in (1, 2))
        for pin in outputs:
            if pin not in cell.functions:
                raise ValueError(f"output {pin} has no function")
        return

    # Read combinational cells and macros
    missing = [pin for pin in outputs if pin not in cell.functions]
    if macro:
        cell.kind = "macro"
        cell.functions = {}
        return
    if missing:
        raise ValueError(f"output {missing[0]} has no function")
    for pin, function in cell.functions.items():
        unknown = [name for name in function.inputs if cell.pins.get(name) not in ("input", "inout")]
        if unknown:
            raise ValueError(f"function of {pin} reads {unknown[0]}, which is no input")
    cell.kind = "logic"


# Read the gate's enable from its statetable, which must hold in one clock phase and follow it in the other
def read_gate_table(cell, table):
    if len(table.arguments) != 2:
        raise ValueError("statetable without inputs and internal node")
    inputs = table.arguments[0].split()
    internal = table.arguments[1].split()
    if len(internal) != 1:
        raise ValueError("statetable with more than one internal node")
    clocks = [name for name in inputs if name in cell.clock_pins]
    if len(clocks) != 1:
        raise ValueError("statetable without one clock input")
    clock = clocks[0]
    others = [name for name in inputs if name != clock]
    rows = []
    for row in table.attributes.get("table", "").split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise ValueError(f"unparsed statetable row \"{row.strip()}\"")
        values = fields[0].split()
        if len(values) != len(inputs) or len(fields[2].split()) != 1:
            raise ValueError(f"unparsed statetable row \"{row.strip()}\"")
        rows.append((dict(zip(inputs, values)), fields[1].strip(), fields[2].strip()))
    phases = {}
    for phase in ("L", "H"):
        results = []
        for minterm in range(1 << len(others)):
            values = {name: "H" if minterm >> bit & 1 else "L" for bit, name in enumerate(others)}
            values[clock] = phase
            matches = {following for inputs_given, current, following in rows
                       if current == "-" and all(inputs_given[name] in ("-", values[name]) for name in inputs)}
            if len(matches) != 1:
                raise ValueError(f"statetable gives no single next state for {values}")
            results.append(matches.pop())
        phases[phase] = results
    for hold, follow in (("H", "L"), ("L", "H")):
        if set(phases[hold]) == {"N"} and set(phases[follow]) <= {"L", "H"}:
            table_bits = sum(1 << minterm for minterm, value in enumerate(phases[follow]) if value == "H")
            cell.enable = Function(" ".join(others), tuple(others), table_bits)
            return internal[0]
    raise ValueError("statetable is not a latch that holds in one clock phase")


def read_libraries(paths, macro_paths):
    cells = {}
    for path, macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
        for library in parse_liberty(check.need_file(path)):
            types = {group.arguments[0]: group for group in library.groups("type") if group.arguments}
            for group in library.groups("cell"):
                if group.arguments and group.arguments[0] not in cells:
                    cells[group.arguments[0]] = read_cell(group, types, macro)
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|[()\[\]{},;:.=#]|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT_NETS = {0: "1'b0", 1: "1'b1"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}

    # Follow assign statements to one name for each bit
    def net(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first == second:
            return
        # Keep constants and ports as the name of a joined net
        if second in CONSTANT_NETS.values() or (second in self.ports and first not in CONSTANT_NETS.values()):
            first, second = second, first
        self.parent[second] = first


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width_text, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "h": 16, "d": 10}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    if base == 10:
        if not digits.isdigit():
            raise ValueError(token)
        value = int(digits)
        return [CONSTANT_NETS[value >> bit & 1] for bit in range(width - 1, -1, -1)]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'bx"] * per_digit
        else:
            value = int(digit, base)
            bits += [CONSTANT_NETS[value >> bit & 1] for bit in range(per_digit - 1, -1, -1)]
    fill = bits[0] if bits and bits[0] == "1'bx" else CONSTANT_NETS[0]
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Statement:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self):
        check.fail("-", f"{self.path}: unparsed statement: {' '.join(self.tokens)[:160]}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail()
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            self.fail()
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            body = token[1:]
            return body if SIMPLE_NAME.match(body) else token
        if not SIMPLE_NAME.match(token):
            self.fail()
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail()
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # Expand an expression to its bits, the most significant first
    def bits(self, netlist):
        token = self.peek()
        if token == "{":
            self.take("{")
            if (self.peek() or "").isdigit() and self.tokens[self.index + 1:self.index + 2] == ["{"]:
                count = self.number()
                self.take("{")
                result = self.bits(netlist)
                self.take("}")
                self.take("}")
                return result * count
            result = self.bits(netlist)
            while self.peek() == ",":
                self.take(",")
                result += self.bits(netlist)
            self.take("}")
            return result
        if token is not None and "'" in token:
            self.take()
            try:
                return constant_bits(token)
            except (ValueError, KeyError, IndexError):
                self.fail()
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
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
    tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    start = 0
    for position, token in enumerate(tokens):
        if token not in (";", "endmodule"):
            continue
        statement = Statement(tokens[start:position + 1], path)
        start = position + 1
        read_statement(netlist, statement)
    if start != len(tokens):
        check.fail("-", f"{path}: statement without its semicolon at the end")
    if netlist.module is None:
        check.fail("-", f"{path}: no module")
    return netlist


def read_statement(netlist, statement):
    first = statement.peek()
    if first == "module":
        if netlist.module is not None:
            statement.fail()
        statement.take()
        netlist.module = statement.name()
        statement.take("(")
        while statement.peek() != ")":
            statement.name()
            if statement.peek() != ")":
                statement.take(",")
        statement.take(")")
        statement.take(";")
    elif first == "endmodule":
        statement.take()
    elif netlist.module is None:
        statement.fail()
    elif first in ("input", "output", "inout", "wire", "supply0", "supply1"):
        direction = statement.take()
        if statement.peek() == "wire":
            statement.take()
        width = statement.range()
        names = [statement.name()]
        while statement.peek() == ",":
            statement.take(",")
            names.append(statement.name())
        statement.take(";")
        for name in names:
            if width:
                netlist.widths[name] = width
            if direction in ("input", "output", "inout"):
                netlist.ports[name] = direction
            elif direction.startswith("supply"):
                netlist.join(CONSTANT_NETS[int(direction[-1])], name)
    elif first == "assign":
        statement.take()
        left = statement.bits(netlist)
        statement.take("=")
        right = statement.bits(netlist)
        statement.take(";")
        if len(left) != len(right):
            statement.fail()
        for target, source in zip(left, right):
            netlist.join(source, target)
    else:
        master = statement.name()
        if statement.peek() == "#":
            statement.fail()
        name = statement.name()
        connections = {}
        statement.take("(")
        while statement.peek() == ".":
            statement.take(".")
            pin = statement.name()
            statement.take("(")
            connections[pin] = statement.bits(netlist) if statement.peek() != ")" else []
            statement.take(")")
            if statement.peek() != ")":
                statement.take(",")
        statement.take(")")
        statement.take(";")
        if statement.peek() is not None or name in netlist.instances:
            statement.fail()
        netlist.instances[name] = (master, connections)


class Design:
    """Cells, pins and nets of the netlist, with the function of each cell."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.physical = 0
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.drivers[netlist.net(bit)] = ("port", bit)
        unreadable = collections.Counter()
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or cell.kind is None:
                # Taps, fill and decaps have no Liberty view and connect nothing
                if cell is None and not any(connections.values()):
                    self.physical += 1
                    continue
                unreadable[master] += 1
                continue
            self.cells[name] = cell
            inputs = []
            outputs = []
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.buses:
                    pins = cell.buses[pin]
                    if len(pins) != len(bits):
                        check.fail("-", f"{display(name)} connects {len(bits)} bits to bus {pin} of {master}, "
                                        f"which has {len(pins)}")
                elif len(bits) == 1 and pin in cell.pins:
                    pins = [pin]
                else:
                    check.fail("-", f"{display(name)} connects {len(bits)} bits to pin {pin}, "
                                    f"which {master} lacks or holds as one bit")
                for pin_bit, bit in zip(pins, bits):
                    net = netlist.net(bit)
                    direction = cell.pins[pin_bit]
                    if direction in ("output", "inout"):
                        outputs.append((pin_bit, net))
                        self.drivers[net] = (name, pin_bit)
                    if direction in ("input", "inout"):
                        inputs.append((pin_bit, net))
                        self.loads[net].append((name, pin_bit))
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        if unreadable:
            problems = []
            for master, count in sorted(unreadable.items()):
                cell = cells.get(master)
                reason = cell.problem if cell is not None else "no Liberty file given defines it"
                problems.append(f"{master} ({count} instances): {reason}")
            check.fail("-", f"cannot read the function of {len(unreadable)} cells of the netlist, "
                            + "; ".join(problems[:5]))

    def port_bits(self, port):
        if port not in self.netlist.widths:
            return [port]
        high, low = self.netlist.widths[port]
        return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def port_net(self, port):
        bits = self.port_bits(port)
        if port not in self.netlist.ports or len(bits) != 1:
            check.fail("-", f"the netlist has no one-bit port {port}")
        return self.netlist.net(bits[0])

    def input_values(self, name, values):
        return {pin: values[net] for pin, net in self.inputs[name] if net in values}


# Nets held constant by tie cells, constant ports and the logic that these decide
def constant_values(design, constants):
    values = {"1'b0": 0, "1'b1": 1}
    for port, level in constants.items():
        values[design.port_net(port)] = level
    pending = list(values)
    for name, cell in design.cells.items():
        if cell.kind == "logic" and not design.inputs[name]:
            for pin, net in design.outputs[name]:
                level = cell.functions[pin].evaluate({})
                if level is not None and net not in values:
                    values[net] = level
                    pending.append(net)
    while pending:
        net = pending.pop()
        for name, _ in design.loads.get(net, ()):
            cell = design.cells[name]
            if cell.kind != "logic":
                continue
            known = design.input_values(name, values)
            for pin, output in design.outputs[name]:
                if output not in values:
                    level = cell.functions[pin].evaluate(known)
                    if level is not None:
                        values[output] = level
                        pending.append(output)
    return values


class Reach:
    """Where one reset's assertion arrives at once, and what it does there."""

    def __init__(self, port, level):
        self.port = port
        self.level = level
        self.nets = set()
        self.data_pins = collections.defaultdict(set)
        self.blocked_pins = collections.defaultdict(set)
        self.gates = collections.defaultdict(set)
        self.gated = collections.defaultdict(set)
        self.macro_pins = collections.defaultdict(set)
        self.clock_pins = []
        self.unfollowed = []
        self.values = {}
        self.uncleared = {}
        self.cleared = set()
        self.sampler = None


# Follow the reset forward through logic and asynchronous clear and preset pins
def asynchronous_nets(design, constants, reach):
    start = design.port_net(reach.port)
    reach.nets.add(start)
    pending = [start]
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, ()):
            cell = design.cells[name]
            known = design.input_values(name, constants)
            reached = []
            if cell.kind == "logic":
                reached = [output for output_pin, output in design.outputs[name]
                           if cell.functions[output_pin].sensitive(known, pin)]
            elif pin in cell.clock_pins:
                reach.clock_pins.append((name, pin))
            elif cell.kind == "macro":
                reach.macro_pins[name].add(pin)
            elif cell.kind == "gate":
                if cell.enable.sensitive(known, pin):
                    reach.gates[name].add(pin)
            elif pin in cell.asynchronous_pins:
                if any(function is not None and function.sensitive(known, pin) for function in (cell.clear, cell.preset)):
                    reached = [output for _, output in design.outputs[name]]
            elif cell.next_state.sensitive(known, pin):
                reach.data_pins[name].add(pin)
            else:
                reach.blocked_pins[name].add(pin)
            for output in reached:
                if output not in reach.nets:
                    reach.nets.add(output)
                    pending.append(output)


# Follow each reached gate's clock through logic and further gates to the flops and macros it clocks
def gated_cells(design, constants, reach):
    for gate in reach.gates:
        pending = [net for _, net in design.outputs[gate]]
        seen = set(pending)
        while pending:
            net = pending.pop()
            for name, pin in design.loads.get(net, ()):
                cell = design.cells[name]
                known = design.input_values(name, constants)
                following = []
                if cell.kind == "logic":
                    following = [output for output_pin, output in design.outputs[name]
                                 if cell.functions[output_pin].sensitive(known, pin)]
                elif cell.kind == "gate" and pin in cell.clock_pins:
                    following = [output for _, output in design.outputs[name]]
                elif pin in cell.clock_pins and cell.kind == "macro":
                    reach.macro_pins[name].add(pin)
                elif pin in cell.clock_pins:
                    reach.gated[name].add(gate)
                else:
                    reach.unfollowed.append((gate, name, pin))
                for output in following:
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)


# Evaluate the reset's nets with the reset asserted, everything else unknown or constant
def asserted_values(design, constants, reach):
    values = dict(constants)
    start = design.port_net(reach.port)
    values[start] = reach.level
    pending = [start]
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, ()):
            cell = design.cells[name]
            known = design.input_values(name, values)
            if cell.kind == "logic":
                results = [(output, cell.functions[output_pin].evaluate(known))
                           for output_pin, output in design.outputs[name]]
            elif cell.kind in SEQUENTIAL and pin in cell.asynchronous_pins:
                states = held_state(cell, known)
                results = [(output, cell.functions[output_pin].evaluate(states) if states else None)
                           for output_pin, output in design.outputs[name]]
            else:
                continue
            for output, level in results:
                if level is not None and output in reach.nets and output not in values:
                    values[output] = level
                    pending.append(output)
    reach.values = values


# State that clear and preset force, or None when they may not act
def held_state(cell, known):
    clear = cell.clear.evaluate(known) if cell.clear else 0
    preset = cell.preset.evaluate(known) if cell.preset else 0
    first, second = cell.states
    if clear == 1 and preset == 0:
        return {first: 0, second: 1}
    if preset == 1 and clear == 0:
        return {first: 1, second: 0}
    if clear == 1 and preset == 1:
        var1, var2 = cell.clear_preset
        return {name: level for name, level in ((first, var1), (second, var2)) if level is not None} or None
    return None


# Find the clock gates in front of a clock pin, through logic and further gates
def gates_in_front(design, constants, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    found = set()
    driver, pin = design.drivers.get(net, ("port", None))
    if driver != "port":
        cell = design.cells[driver]
        if cell.kind == "gate":
            found.add(driver)
            for clock_pin, clock_net in design.inputs[driver]:
                if clock_pin in cell.clock_pins:
                    found |= gates_in_front(design, constants, clock_net, memo)
        elif cell.kind == "logic":
            known = design.input_values(driver, constants)
            for input_pin, input_net in design.inputs[driver]:
                if cell.functions[pin].sensitive(known, input_pin):
                    found |= gates_in_front(design, constants, input_net, memo)
    memo[net] = frozenset(found)
    return memo[net]


# Decide for each reached flop whether the asserted reset leaves it in a known state at the next edge
def judge(design, constants, reach, memo):
    for name in sorted(set(reach.data_pins) | set(reach.gated)):
        cell = design.cells[name]
        known = design.input_values(name, reach.values)
        if held_state(cell, known):
            reach.cleared.add(name)
            continue
        if cell.next_state.evaluate(known) is None:
            reach.uncleared[name] = "next state unknown"
            continue
        clock_nets = [net for pin, net in design.inputs[name] if pin in cell.clock_pins]
        closed = []
        for net in clock_nets:
            for gate in sorted(gates_in_front(design, constants, net, memo)):
                gate_cell = design.cells[gate]
                if gate_cell.enable.evaluate(design.input_values(gate, reach.values)) != 1:
                    closed.append(gate)
        if closed:
            reach.uncleared[name] = f"clock gate {display(closed[0])} not open"
        else:
            reach.cleared.add(name)


BIT_SUFFIX = re.compile(r"(\[\d+\])+$")


def register_name(instance):
    return BIT_SUFFIX.sub("", display(instance).split("$", 1)[0])


def counted(number, noun, plural=None):
    return f"{number} {noun}" if number == 1 else f"{number} {plural or noun + 's'}"


def reached_through(reach, name):
    ways = [f"pin {pin}" for pin in sorted(reach.data_pins.get(name, ()))]
    ways += [f"gate {display(gate)}" for gate in sorted(reach.gated.get(name, ()))]
    return "reached at " + " and ".join(ways)


def gated_count(reach, gate):
    return sum(1 for gates in reach.gated.values() if gate in gates)


def macro_groups(reach):
    groups = collections.Counter()
    for name, pins in reach.macro_pins.items():
        for pin in pins:
            groups[f"{display(name)} {BIT_SUFFIX.sub('', pin)}"] += 1
    return groups


def body():
    started = time.monotonic()
    args = parse_arguments()
    check.need_file(args.netlist)
    resets = port_levels(args.reset, "0", "reset")
    constants = port_levels(args.constant, None, "constant")

    # Read the cell functions
    paths = list(args.liberty)
    if args.platform:
        library_dir = pathlib.Path(args.platform) / "lib" / "NLDM"
        paths = [library_dir / name.format(vt=vt) for vt in KIT_THRESHOLDS for name in KIT_LIBRARIES] + paths
    cells = read_libraries(paths, args.macro_liberty)
    kinds = collections.Counter(cell.kind or "unreadable" for cell in cells.values())
    check.progress(f"{len(cells)} cells from {len(paths) + len(args.macro_liberty)} Liberty files: "
                   + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Read the netlist
    netlist = read_netlist(args.netlist)
    design = Design(netlist, cells)
    used = collections.Counter(cell.kind for cell in design.cells.values())
    check.progress(f"{args.netlist}: module {netlist.module}, {len(design.cells)} cells ("
                   + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
                   + (f", {design.physical} physical cells without function" if design.physical else "") + ")")
    held = constant_values(design, constants)
    check.progress(f"{len(held) - 2} constant nets from tie cells and "
                   + (", ".join(f"{port}={level}" for port, level in constants.items()) or "no constant ports"))

    # Follow each reset
    memo = {}
    reaches = []
    for port, level in resets.items():
        reach = Reach(port, level)
        if port in constants:
            check.fail("-", f"reset {port} is also given as a constant")
        asynchronous_nets(design, held, reach)
        gated_cells(design, held, reach)
        asserted_values(design, held, reach)
        judge(design, held, reach, memo)
        reaches.append(reach)
        through_gates = len(set(reach.gated) - set(reach.data_pins))
        check.progress(f"{port}: {len(reach.nets)} asynchronous nets reach {len(reach.data_pins)} flops at their data "
                       f"pins and {counted(len(reach.gates), 'clock gate')} that clock {through_gates} more flops, "
                       f"{len(reach.cleared)} of them cleared, {len(reach.uncleared)} not, "
                       f"{counted(sum(len(pins) for pins in reach.macro_pins.values()), 'macro pin')}")
        if reach.blocked_pins:
            check.progress(f"{port}: {counted(len(reach.blocked_pins), 'flop')} more take the reset only at pins "
                           f"that the constants leave without effect")

    # Excuse the allowed samplers
    reasons = []
    flops = collections.defaultdict(list)
    for name, cell in design.cells.items():
        if cell.kind in SEQUENTIAL:
            flops[register_name(name)].append(name)
    sampling = set()
    for reach in reaches:
        listed = [name for name in reach.uncleared if register_name(name) in args.sampler]
        sampling.update(register_name(name) for name in listed)
        if len(listed) == 1:
            reach.sampler = listed[0]
            check.progress(f"{reach.port}: allowed sampler {display(listed[0])} takes the assertion alone "
                           f"({reach.uncleared.pop(listed[0])})")
        elif listed:
            reasons.append(f"{reach.port} reaches {len(listed)} uncleared flops of the allowed samplers, at most one "
                           f"may sample it")

    # Fail a sampler entry that no longer names a sampling flop
    for sampler in args.sampler:
        if sampler not in flops:
            reasons.append(f"allowed sampler {sampler} is not in the netlist")
        elif sampler not in sampling:
            reached = any(name in reach.data_pins or name in reach.gated for reach in reaches for name in flops[sampler])
            reasons.append(f"allowed sampler {sampler} is " + ("cleared by every reset that reaches it" if reached
                                                                else "not reached by any reset"))

    # List the uncleared flops by register, and the macro pins
    figure = " ".join(f"{reach.port} {len(reach.uncleared) + sum(len(pins) for pins in reach.macro_pins.values())}"
                      for reach in reaches)
    report = [f"Reset reach of {args.netlist}", "",
              "A flop is reached when a reset's assertion arrives at once at its data pins or at the enable of a clock",
              "gate in front of it. It is cleared when, with the reset asserted, its next state is known and every",
              "clock gate in front of it is open.", ""]
    for reach in reaches:
        registers = collections.Counter(register_name(name) for name in reach.uncleared)
        macros = macro_groups(reach)
        macro_count = sum(macros.values())
        groups = sorted(registers.items()) + sorted(macros.items())
        report += [f"{reach.port}: {len(reach.nets)} asynchronous nets, {len(reach.cleared)} reached flops cleared, "
                   f"{len(reach.uncleared)} not, {macro_count} macro pins",
                   f"Allowed sampler: {display(reach.sampler) if reach.sampler else 'none'}", "",
                   "Uncleared flops by register, then macro pins", ""]
        report += [f"  {name} {count}" for name, count in groups] or ["  none"]
        report += ["", "Each uncleared flop", ""]
        report += [f"  {display(name)}: {reached_through(reach, name)}, {reason}"
                   for name, reason in sorted(reach.uncleared.items())] or ["  none"]
        report += ["", "Clock gates whose enable the assertion reaches", ""]
        report += [f"  {display(gate)} at {', '.join(sorted(pins))}, clocking {gated_count(reach, gate)} flops"
                   for gate, pins in sorted(reach.gates.items())] or ["  none"]
        report += [""]
        if groups:
            for name, count in groups[:GROUP_LIMIT]:
                kind = "uncleared" if name in registers else "macro pin"
                check.progress(f"{reach.port}: {kind} {name} {count}")
            if len(groups) > GROUP_LIMIT:
                check.progress(f"{reach.port}: {len(groups) - GROUP_LIMIT} more groups in the report")
            check.progress(f"{reach.port}: total {counted(len(reach.uncleared), 'uncleared flop')} in "
                           f"{counted(len(registers), 'register')} and {counted(macro_count, 'macro pin')}")
            reasons.append(f"{reach.port} reaches {counted(len(reach.uncleared), 'uncleared flop')} in "
                           f"{counted(len(registers), 'register')} and {counted(macro_count, 'macro pin')}")
        if reach.clock_pins:
            name, pin = sorted(reach.clock_pins)[0]
            reasons.append(f"{reach.port} reaches {counted(len(reach.clock_pins), 'clock pin')}, first "
                           f"{display(name)} pin {pin}")
        if reach.unfollowed:
            gate, name, pin = sorted(reach.unfollowed)[0]
            reasons.append(f"the clock of gate {display(gate)} reaches {counted(len(reach.unfollowed), 'pin')} that "
                           f"are no clock pins, first {display(name)} pin {pin}")
    if args.report:
        path = pathlib.Path(args.report)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(report) + "\n")
        check.progress(f"report in {path}")
    check.progress(f"done in {time.monotonic() - started:.1f} s")
    if reasons:
        check.fail(figure, "- " + ", ".join(reasons))
    return figure


if __name__ == "__main__":
    check.main(body)
