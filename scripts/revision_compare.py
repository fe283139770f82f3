#!/usr/bin/env python3
"""Compare two synthesized netlists that differ in the metal revision alone"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from own_check import Check, CheckFailed

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
HEADER = re.compile(r"^\s+\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.DOTALL)
WIRE = re.compile(r"^\s*(wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.MULTILINE)
REVISION = re.compile(r"parameter\s+logic\s+\[7:0\]\s+REVISION\s*=\s*8'd(\d+)")
BIT_NET = "u_regport.u_block.revision[{}]"
PAIR = "u_regport.u_block.u_revision.g_bit[{}].u_{}"


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# Read a netlist into its cells, each with its master and pins
def read_netlist(check, path):
    text = check.need_file(path).read_text()
    start = text.find("module sheave_ren")
    if start < 0:
        check.fail("-", f"{path} has no module sheave_ren")
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins.strip())})
    wires = {plain(name) for kind, name in WIRE.findall(body)}
    headers = len(HEADER.findall(body))
    if not cells or headers != len(cells):
        check.fail("-", f"{len(cells)} cells read from {path}, which has {headers} cell headers")
    return cells, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the committed revision")
    parser.add_argument("--base-rtl", required=True, help="revision wrapper of the committed revision")
    parser.add_argument("--other", required=True, help="netlist synthesized with another revision")
    parser.add_argument("--other-rtl", required=True, help="revision wrapper of the other revision")
    args = parser.parse_args()
    check = Check("revision_compare")
    try:
        # Read the revisions that the two wrappers name
        revisions = []
        for rtl in (args.base_rtl, args.other_rtl):
            match = REVISION.search(check.need_file(rtl).read_text())
            if not match:
                check.fail("-", f"no REVISION parameter in {rtl}")
            revisions.append(int(match.group(1)))
        check.progress(f"revision {revisions[0]} in {args.base}, revision {revisions[1]} in {args.other}")

        base, base_wires = read_netlist(check, args.base)
        other, other_wires = read_netlist(check, args.other)
        check.progress(f"{len(base)} and {len(other)} cells")

        # Compare every cell and connection
        differences = []
        for name in sorted(set(base) | set(other)):
            if name not in base or name not in other:
                differences.append(f"{name} only in {'the base' if name in base else 'the other'} netlist")
                continue
            if base[name][0] != other[name][0]:
                differences.append(f"{name} is {base[name][0]} and {other[name][0]}")
                continue
            for pin in sorted(set(base[name][1]) | set(other[name][1])):
                if base[name][1].get(pin) != other[name][1].get(pin):
                    differences.append(f"{name}/{pin} on {base[name][1].get(pin)} and {other[name][1].get(pin)}")

        # Expect only the bit nets of the flipped bits to change cell
        expected = set()
        for bit in range(8):
            flipped = (revisions[0] >> bit & 1) != (revisions[1] >> bit & 1)
            for netlist, revision in ((base, revisions[0]), (other, revisions[1])):
                named = "high" if revision >> bit & 1 else "low"
                for side in ("high", "low"):
                    cell = netlist.get(PAIR.format(bit, side))
                    if cell is None:
                        check.fail("-", f"no {PAIR.format(bit, side)} in a netlist")
                    on_bit = BIT_NET.format(bit) in cell[1].values()
                    if on_bit != (side == named):
                        check.fail("-", f"bit {bit}'s net is not on the {named} cell at revision {revision}")
            if flipped:
                expected.update(PAIR.format(bit, side) for side in ("high", "low"))
        unexpected = [line for line in differences if line.split("/")[0].split(" ")[0] not in expected]
        for line in differences:
            check.progress(f"differs: {line}")
        if unexpected:
            check.fail(len(unexpected), f"{len(unexpected)} differences outside the flipped bits' tie cells, "
                                        f"first {unexpected[0]}")
        if revisions[0] != revisions[1] and not differences:
            check.fail(0, "the netlists are the same although the revisions differ")
        print(f"CHECK revision_compare PASS {len(differences)} connections differ, all on the tie cells of "
              f"{bin(revisions[0] ^ revisions[1]).count('1')} flipped bits")
    except CheckFailed as failure:
        print(f"CHECK revision_compare FAIL {failure.figure} - {failure.reason}")
        sys.exit(1)


if __name__ == "__main__":
    main()
