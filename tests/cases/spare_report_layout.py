#!/usr/bin/env python3
# Broken copies of a layout with spares, for the spare report's bad cases

import argparse
import pathlib
import re
import sys

CASES = ("stripped_region", "floating_input", "moved_spare")

# Pin that the floating case takes off its group's tie net, and the type that the moved case shifts
FLOATING_TYPE = "nand2"
FLOATING_PIN = "B"
MOVED_TYPE = "flop"
MOVED_X = 1080

GROUP = re.compile(r"^spare_(\d{3,})_")


def parse_arguments():
    parser = argparse.ArgumentParser(description="write broken copies of a layout's spare groups")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of a layout stage with spares")
    parser.add_argument("--record", required=True, help="spare record of the placement stage")
    parser.add_argument("--region", default="east", help="region whose groups the stripped case removes")
    parser.add_argument("--output", required=True, help="folder for the broken copies")
    return parser.parse_args()


def group_of(name):
    match = GROUP.match(name)
    return match.group(1) if match else None


# Read each statement of a DEF section as its lines, and pass other lines through
def def_lines(path):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                yield None, None, [line]
                continue
            if not statement and line.startswith("END "):
                section = None
                yield None, None, [line]
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = statement[0].split()[1].replace("\\", "")
                yield section, name, statement
                statement = []


def main():
    args = parse_arguments()
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    # Pick the groups to strip, and the first group for the floating and moved cases
    record = pathlib.Path(args.record).read_text().splitlines()
    groups = [line.split() for line in record if line.startswith("group ")]
    if not groups:
        sys.exit(f"spare_report_layout: {args.record} records no groups")
    stripped = {fields[1] for fields in groups if fields[2] == args.region}
    if not stripped:
        sys.exit(f"spare_report_layout: no group of {args.record} stands in region {args.region}")
    first = groups[0][1]
    floating_cell = f"spare_{first}_{FLOATING_TYPE}"
    moved_cell = f"spare_{first}_{MOVED_TYPE}"

    # Write the record without the stripped groups
    kept = [line for line in record
            if not (line.startswith("group ") and line.split()[1] in stripped)
            and not (line.startswith("cell ") and group_of(line.split()[1]) in stripped)]
    (output / "stripped_region_spares.txt").write_text("\n".join(kept) + "\n")

    # Count what the stripped copy leaves out, for its section headers
    removed = {"COMPONENTS": 0, "NETS": 0}
    for section, name, _ in def_lines(args.def_file):
        if section and group_of(name) in stripped:
            removed[section] += 1

    # Write the three copies in one pass
    copies = {case: open(output / f"{case}.def", "w") for case in CASES}
    done = {"floating_input": False, "moved_spare": False}
    for section, name, lines in def_lines(args.def_file):
        if section is None:
            text = lines[0]
            header = re.match(r"^(COMPONENTS|NETS) (\d+) ;", text)
            for case, copy in copies.items():
                if case == "stripped_region" and header:
                    copy.write(f"{header.group(1)} {int(header.group(2)) - removed[header.group(1)]} ;\n")
                else:
                    copy.write(text)
            continue
        text = "".join(lines)
        if group_of(name) not in stripped:
            copies["stripped_region"].write(text)
        if section == "NETS" and name == f"spare_{first}_low":
            broken = re.sub(rf"\(\s*{floating_cell}\s+{FLOATING_PIN}\s*\)\s*", "", text, count=1)
            done["floating_input"] = broken != text
            text_floating = broken
        else:
            text_floating = text
        copies["floating_input"].write(text_floating)
        if section == "COMPONENTS" and name == moved_cell:
            place = re.search(r"\+ (FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text)
            if place:
                moved_x = int(place.group(2)) + MOVED_X
                text = text[:place.start()] + f"+ {place.group(1)} ( {moved_x} {place.group(3)} )" + text[place.end():]
                done["moved_spare"] = True
        copies["moved_spare"].write(text)
    for copy in copies.values():
        copy.close()
    for case, found in done.items():
        if not found:
            sys.exit(f"spare_report_layout: {args.def_file} gave no place for the {case} case")
    print(f"spare_report_layout: {output}/stripped_region.def without the {len(stripped)} groups of region "
          f"{args.region} ({removed['COMPONENTS']} cells, {removed['NETS']} nets)")
    print(f"spare_report_layout: {output}/floating_input.def with {floating_cell} {FLOATING_PIN} off its tie net")
    print(f"spare_report_layout: {output}/moved_spare.def with {moved_cell} moved {MOVED_X / 1000:g} um east")


if __name__ == "__main__":
    main()
