#!/usr/bin/env python3
# Global-route overflow by region and direction

import argparse
import pathlib
import re
import sys

DIRECTIONS = ("horizontal", "vertical")
DESCRIPTIONS = {
    "west": "west region, IN and DEP",
    "snapshot_west": "west snapshot macros by group, with their halo",
    "middle": "middle region, map, crossbar, fold and allocation",
    "snapshot_east": "east snapshot macros by group, with their halo",
    "east": "east region, OUT",
    "history": "history macros with their halo",
    "north": "north band",
    "south": "south band",
}

# One gcell of the congestion report, in four lines
ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\n")


# Stop with a message under the name of the script that runs
def fail(message):
    print(f"{pathlib.Path(sys.argv[0]).stem}: {message}", flush=True)
    sys.exit(1)


def need_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def parse_arguments():
    parser = argparse.ArgumentParser(description="sum the overflow of a congestion report by region and direction")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--log", required=True, help="log of the global-route stage")
    parser.add_argument("--regions", required=True, help="region boxes that the global-route stage writes")
    parser.add_argument("--overflow-line", required=True,
                        help="regular expression of the log line with the overflow in tracks as its first group")
    parser.add_argument("--output", required=True, help="table to write")
    return parser.parse_args()


# Read the core and the regions in the order in which they claim a gcell
def read_regions(path):
    core = None
    regions = []
    for number, line in enumerate(need_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("#", "die", "macro"):
            continue
        try:
            if fields[0] == "core" and len(fields) == 5:
                core = tuple(float(value) for value in fields[1:])
                continue
            if fields[0] == "region" and len(fields) == 6:
                regions.append((fields[1], tuple(float(value) for value in fields[2:])))
                continue
        except ValueError:
            pass
        fail(f"{path}:{number}: unparsed line: {line}")
    if core is None or not regions:
        fail(f"{path} names no core or no region")
    unknown = [name for name, _ in regions if name not in DESCRIPTIONS]
    if unknown:
        fail(f"{path} names regions that this script does not describe: {', '.join(unknown)}")
    return core, regions


# Read every gcell; any text outside the four-line entries is an unparsed line
def read_report(path):
    text = need_text(path)
    gcells = []
    position = 0
    for match in ENTRY.finditer(text):
        if match.start() != position:
            break
        direction, capacity, usage, overflow = match.group(1).lower(), *map(int, match.group(2, 3, 4))
        x0, y0, x1, y1 = map(float, match.group(5, 6, 7, 8))
        gcells.append((direction, capacity, usage, overflow, (x0 + x1) / 2, (y0 + y1) / 2))
        position = match.end()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: unparsed line: {text[position:].splitlines()[0]}")
    return gcells


# Take the router's final overflow, the last overflow line of the log
def read_final_overflow(path, pattern):
    figures = []
    for line in need_text(path).splitlines():
        match = re.search(pattern, line)
        if match:
            try:
                figures.append(int(match.group(1)))
            except (IndexError, ValueError):
                fail(f"{path}: unparsed overflow line: {line}")
    if not figures:
        fail(f"{path} has no overflow line")
    return figures[-1]


def main():
    arguments = parse_arguments()
    core, regions = read_regions(arguments.regions)
    gcells = read_report(arguments.report)
    final_overflow = read_final_overflow(arguments.log, arguments.overflow_line)
    print(f"congestion_regions: {len(gcells)} overflowing gcells in {arguments.report}, "
          f"final overflow {final_overflow} tracks in {arguments.log}", flush=True)

    # Sum each gcell in the first region that holds its centre
    # Gcells of the die's margin outside the core count in the region of the nearest core point.
    names = [name for name in DESCRIPTIONS if name in dict(regions)] + ["core"]
    sums = {(name, direction): [0, 0, 0] for name in names for direction in DIRECTIONS}
    for direction, capacity, usage, overflow, x, y in gcells:
        x = min(max(x, core[0]), core[2])
        y = min(max(y, core[1]), core[3])
        owner = next((name for name, (x0, y0, x1, y1) in regions if x0 <= x <= x1 and y0 <= y <= y1), None)
        if owner is None:
            fail(f"gcell at ({x:.2f}, {y:.2f}) lies in no region")
        for name in (owner, "core"):
            entry = sums[(name, direction)]
            entry[0] += overflow
            entry[1] += 1
            entry[2] += usage - capacity

    # Check the totals against the router's figure and the regions against the core
    core_total = sum(sums[("core", direction)][0] for direction in DIRECTIONS)
    if core_total != final_overflow:
        fail(f"the report's gcells overflow by {core_total} tracks, the log's final figure is {final_overflow}")
    for direction in DIRECTIONS:
        region_total = sum(sums[(name, direction)][0] for name in dict(regions))
        if region_total != sums[("core", direction)][0]:
            fail(f"the regions' {direction} overflow of {region_total} tracks differs from the core's")

    # Write the table
    lines = [
        "Global-route overflow by region and direction",
        f"Report {arguments.report}, log {arguments.log}, regions {arguments.regions}",
        f"Final overflow in the log: {final_overflow} tracks",
        "",
        f"{'':16}{'horizontal':>16}{'vertical':>16}{'total':>16}",
        f"{'region':16}" + f"{'tracks':>9}{'gcells':>7}" * 3,
    ]
    for name in names:
        row = [sums[(name, direction)] for direction in DIRECTIONS]
        tracks = sum(entry[0] for entry in row)
        count = sum(entry[1] for entry in row)
        lines.append(f"{name:16}" + "".join(f"{entry[0]:9d}{entry[1]:7d}" for entry in row) + f"{tracks:9d}{count:7d}")
    lines += ["", "Regions, in the order in which they claim a gcell (um):"]
    for name, box in regions:
        lines.append(f"{name:16}{DESCRIPTIONS[name]}, x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}")
    horizontal, vertical = (sums[("core", direction)][2] for direction in DIRECTIONS)
    lines += [
        "",
        "Tracks are the report's congestion figures, each layer's overflow summed over the gcell's layers.",
        f"Usage minus capacity over the same gcells sums to {horizontal} horizontal and {vertical} vertical tracks,",
        "less where a layer with free tracks offsets another in the same gcell.",
    ]
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:5 + len(names) + 1]), flush=True)
    print(f"congestion_regions: wrote {output}", flush=True)


if __name__ == "__main__":
    main()
