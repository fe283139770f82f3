#!/usr/bin/env python3
# Copy of the synthesized netlist without the TIEHI cell of one revision bit

import re
import sys

BIT = 3


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    cell = re.compile(r"^  TIEHIx1_ASAP7_75t_R \\u_regport\.u_block\.u_revision\.g_bit\[" + str(BIT)
                      + r"\]\.u_high\s+\([^;]*\);\n", re.MULTILINE)
    broken, count = cell.subn("", text)
    if count != 1:
        sys.exit(f"spare_report_no_tiehi: {count} TIEHI cells of revision bit {BIT} in {source}, expected 1")
    open(target, "w").write(broken)
    print(f"spare_report_no_tiehi: {target} without u_regport.u_block.u_revision.g_bit[{BIT}].u_high")


if __name__ == "__main__":
    main()
