#!/usr/bin/env python3
"""Netlist whose dsp_valid output is inverted, for the equivalence check"""

import re
import sys

PORT_BUFFER = re.compile(r"^(\s*)BUFx\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(dsp_valid\)\);)", re.M)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Turn the buffer that drives dsp_valid into an inverter
    text, count = PORT_BUFFER.subn(lambda match: f"{match.group(1)}INVx2_ASAP7_75t_{match.group(2)}{match.group(3)}", text)
    if count != 1:
        sys.exit(f"netlist_bad: {count} buffers drive dsp_valid in {source}, not one")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"netlist_bad: dsp_valid is inverted in {target}")


if __name__ == "__main__":
    main()
