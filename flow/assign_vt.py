#!/usr/bin/env python3
"""Threshold assignment of the synthesized netlist"""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^(\s+)(\w+?)_ASAP7_75t_(SL|L|R|SRAM)(\s+)(\\\S+|\S+)(\s+\()")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    mapped, loop_list, netlist, report = sys.argv[1:5]
    with open(loop_list) as handle:
        loop = {line.strip() for line in handle if line.strip()}

    # Move the fold loop to SLVT
    counts = Counter()
    moved = 0
    found = set()
    lines = []
    with open(mapped) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                indent, base, vt, gap, name, tail = match.groups()
                plain_name = name[1:] if name.startswith("\\") else name
                if plain_name in loop:
                    found.add(plain_name)
                    if vt != "SL":
                        vt = "SL"
                        moved += 1
                    line = f"{indent}{base}_ASAP7_75t_{vt}{gap}{name}{tail}{line[match.end():]}"
                counts[VT_NAMES[vt]] += 1
            lines.append(line)
    missing = loop - found
    if missing:
        sys.exit(f"assign_vt: {len(missing)} fold-loop cells are not in the netlist, such as {sorted(missing)[0]}")
    with open(netlist, "w") as handle:
        handle.writelines(lines)

    # Report the cells by threshold
    total = sum(counts.values())
    rows = [f"{'threshold':<10}{'cells':>8}{'share':>9}"]
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        if counts[vt]:
            rows.append(f"{vt:<10}{counts[vt]:>8}{100.0 * counts[vt] / total:>8.1f}%")
    rows.append(f"{'all':<10}{total:>8}")
    text = "\n".join(rows) + f"\nfold loop moved to SLVT: {moved} of {len(loop)} cells\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
