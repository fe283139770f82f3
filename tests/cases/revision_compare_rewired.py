#!/usr/bin/env python3
"""Copy a synthesized netlist with the first AND2 gate's inputs swapped"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
cell = re.search(r"AND2x2_ASAP7_75t_\w+\s+\S+\s+\((.*?)\);", text, re.DOTALL)
if not cell:
    sys.exit("revision_compare_rewired: no AND2x2 in the netlist")
body = cell.group(1)
a = re.search(r"\.A\((.*?)\)", body).group(1)
b = re.search(r"\.B\((.*?)\)", body).group(1)
body = body.replace(f".A({a})", ".A(@)").replace(f".B({b})", f".B({a})").replace(".A(@)", f".A({b})")
text = text[:cell.start(1)] + body + text[cell.end(1):]
open(target, "w").write(text)
print("revision_compare_rewired: swapped A and B of the first AND2x2")
