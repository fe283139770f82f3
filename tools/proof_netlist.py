#!/usr/bin/env python3
"""Copy of the flow's netlist for the equivalence check"""

import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", re.S)
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s")
REVISION_CELL = re.compile(r"^\s*TIE(HI|LO)x1_ASAP7_75t_R\s+\\(\S+)\.u_revision\.g_bit\[(\d)\]\.u_(high|low)\s*\(\s*\.[HL]\((\S+)\s*\)\s*\)",
                           re.S)


def main():
    source, target, scan_source, *outputs = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Take the outputs off the module's port list
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"proof_netlist: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(outputs) - set(names)
    if missing:
        sys.exit(f"proof_netlist: {source} has no port {sorted(missing)[0]}")
    kept = [name for name in names if name not in outputs]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Keep each removed output as an inner wire, so that its drivers stay connected
    for port in outputs:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"proof_netlist: {count} output declarations of {port} in {source}")

    # Feed scan inputs that no chain drives yet from one scan port
    # The RTL reads no scan input, so with scan_en held at 0 the proof holds whatever these pins carry.
    statements = text.split(";\n")
    fed = 0
    for index, statement in enumerate(statements):
        if SCAN_FLOP.match(statement) and ".SI(" not in statement:
            statements[index] = statement.rstrip()[:-1] + f",\n    .SI({scan_source}))"
            fed += 1

    # Leave out taps, fill and decaps, which have no function
    kept_statements = [statement for statement in statements if not PHYSICAL_CELL.match(statement)]
    dropped = len(statements) - len(kept_statements)

    # Put the revision field's tie cells back into the black box that synthesis left
    # The synthesis stages that guide the proof hold ren_revision as a box, and the reference boxes it too,
    # so the proof compares the bit nets at the box's pins. Sign-off's equiv and rtl prove the tie values.
    bits = {}
    boxed = []
    parent = None
    for statement in kept_statements:
        match = REVISION_CELL.match(statement)
        if not match:
            boxed.append(statement)
            continue
        kind, parent, bit, side, net = match.groups()
        if net.lstrip("\\") == f"{parent}.revision[{bit}]":
            bits[int(bit)] = net + " " if net.startswith("\\") else net
    cells = len(kept_statements) - len(boxed)
    if cells:
        if cells != 16 or sorted(bits) != list(range(8)):
            sys.exit(f"proof_netlist: {cells} revision tie cells with bit nets {sorted(bits)}, "
                     "expected 16 cells and bits 0 to 7")
        port = ", ".join(bits[bit] for bit in range(7, -1, -1))
        end = next(index for index, statement in enumerate(boxed) if "endmodule" in statement)
        boxed.insert(end, f"  ren_revision \\{parent}.u_revision  (\n    .revision({{ {port} }})\n  )")
    text = ";\n".join(boxed)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"proof_netlist: wrote {target} without {', '.join(outputs)}; "
          f"{fed} open scan inputs fed from {scan_source}; {dropped} taps, fill and decaps left out")


if __name__ == "__main__":
    main()
