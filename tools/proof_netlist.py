#!/usr/bin/env python3
"""Copy of the flow's netlist for the equivalence check"""

import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", re.S)
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s")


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
    text = ";\n".join(kept_statements)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"proof_netlist: wrote {target} without {', '.join(outputs)}; "
          f"{fed} open scan inputs fed from {scan_source}; {dropped} taps, fill and decaps left out")


if __name__ == "__main__":
    main()
