#!/usr/bin/env python3
"""Join the revision wrapper's netlist to the block's at the black box that synthesis left"""

import re
import sys

CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\(\s*\.(\w+)\((\S+?)\s*\)\s*\);", re.MULTILINE)
BLACK_BOX = re.compile(r"^  ren_revision (\\\S+|\S+)\s+\(\s*\.revision\(\{(.*?)\}\)\s*\);\n", re.MULTILINE | re.DOTALL)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    block_file, wrapper_file, output_file = sys.argv[1:4]
    block = open(block_file).read()
    wrapper = open(wrapper_file).read()

    # Find the black box and the block's nets on its port, bit 7 first
    boxes = BLACK_BOX.findall(block)
    if len(boxes) != 1:
        sys.exit(f"inline_revision: {len(boxes)} instances of ren_revision in {block_file}, expected 1")
    instance, port_nets = boxes[0]
    instance = plain(instance)
    port_nets = [net.strip() for net in port_nets.split(",")]
    if len(port_nets) != 8:
        sys.exit(f"inline_revision: the black box has {len(port_nets)} bits on its port, expected 8")
    bit_nets = {7 - index: net for index, net in enumerate(port_nets)}

    # Name each cell and net of the wrapper under the instance's path
    cells = CELL.findall(wrapper)
    if len(cells) != 16:
        sys.exit(f"inline_revision: {len(cells)} cells in {wrapper_file}, expected 16 tie cells")
    lines = []
    wires = []
    for master, name, pin, net in cells:
        cell = plain(name)
        bit = re.fullmatch(r"revision\[(\d)\]", net)
        if bit:
            target = bit_nets[int(bit.group(1))]
            if target.startswith("\\"):
                target += " "
        else:
            target = f"\\{instance}.{cell.replace('u_', '', 1)} "
            wires.append(f"  wire {target};\n")
        lines.append(f"  {master} \\{instance}.{cell}  (\n    .{pin}({target})\n  );\n")

    # Replace the black box and declare the spare outputs' nets
    block = BLACK_BOX.sub(lambda match: "".join(lines), block)
    header_end = block.index(";\n", block.index("module sheave_ren")) + 2
    block = block[:header_end] + "".join(wires) + block[header_end:]
    with open(output_file, "w") as handle:
        handle.write(block)
    print(f"inline_revision: {len(cells)} tie cells of {instance} joined, {len(wires)} unused outputs")


if __name__ == "__main__":
    main()
