#!/usr/bin/env python3
# Picture of the global route's overflowing gcells

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from congestion_regions import DESCRIPTIONS, fail, need_text, read_regions, read_report

SCALE = 5.0
MARGIN = 40
PANEL_GAP = 60
TOP = 90
FONT = "DejaVu-Sans"
MONO = "DejaVu-Sans-Mono"
SHADES = {
    "horizontal": ("#f4a582", "#d6604d", "#b2182b", "#67001f"),
    "vertical": ("#92c5de", "#4393c3", "#2166ac", "#053061"),
}
SHADE_NAMES = ("1 track", "2 tracks", "3 tracks", "4 or more")
REGION_COLOUR = "#1b7837"
LABEL_BACKGROUND = "#ffffffc0"


def parse_arguments():
    parser = argparse.ArgumentParser(description="draw the overflowing gcells of a global route by direction")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--regions", required=True, help="region boxes that the global-route stage writes")
    parser.add_argument("--table", required=True, help="overflow by region that scripts/congestion_regions.py writes")
    parser.add_argument("--run", required=True, help="name of the run, for the caption")
    parser.add_argument("--output", required=True, help="PNG to write")
    return parser.parse_args()


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


class Drawing:
    def __init__(self):
        self.commands = []

    def rectangle(self, box, fill, stroke="none", width=1, dash=False):
        self.commands += [f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}",
                          "stroke-dasharray 6 4" if dash else "stroke-dasharray none"]
        self.commands.append("rectangle {:.1f} {:.1f} {:.1f} {:.1f}".format(*box))

    def text(self, x, y, text, size=14, colour="black", font=FONT, background=None, rotate=False):
        self.commands += ["push graphic-context", f"font {quote(font)}", f"font-size {size}", f"fill {colour}",
                          "stroke none", f"text-undercolor {background or 'none'}"]
        if rotate:
            self.commands += [f"translate {x:.1f} {y:.1f}", "rotate -90", f"text 0 0 {quote(text)}"]
        else:
            self.commands.append(f"text {x:.1f} {y:.1f} {quote(text)}")
        self.commands.append("pop graphic-context")


# Width of a line of text, near enough to centre it
def text_width(text, size):
    return 0.6 * size * len(text)


def main():
    arguments = parse_arguments()
    core, regions = read_regions(arguments.regions)
    gcells = read_report(arguments.report)
    die = None
    macros = []
    for line in need_text(arguments.regions).splitlines():
        fields = line.split()
        if fields and fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields and fields[0] == "macro":
            macros.append(tuple(float(value) for value in fields[2:6]))
    if die is None:
        fail(f"{arguments.regions} gives no die box")
    table = [line for line in need_text(arguments.table).splitlines()]
    if not any(line.startswith("core ") for line in table):
        fail(f"{arguments.table} has no core row")
    header = table.index(next(line for line in table if line.startswith("region ")))
    rows = table[header - 1:next(index for index, line in enumerate(table) if line.startswith("core ")) + 1]
    print(f"congestion_picture: {len(gcells)} gcells, {len(regions)} regions, {len(macros)} macros", flush=True)

    # Clip each region to what is left between the bands that earlier regions claim
    clipped = []
    for index, (name, (x0, y0, x1, y1)) in enumerate(regions):
        for _, (band_x0, band_y0, band_x1, band_y1) in regions[:index]:
            if band_x0 > x0 or band_x1 < x1:
                continue
            if band_y1 >= y1 > band_y0:
                y1 = band_y0
            if band_y0 <= y0 < band_y1:
                y0 = band_y1
        clipped.append((name, (x0, y0, x1, y1)))

    # Lay out two panels of the die, horizontal on the left
    die_x0, die_y0, die_x1, die_y1 = die
    panel_width = (die_x1 - die_x0) * SCALE
    panel_height = (die_y1 - die_y0) * SCALE
    table_x = MARGIN + 2 * panel_width + 2 * PANEL_GAP
    width = int(table_x + 520)
    height = int(TOP + panel_height + 170)
    drawing = Drawing()
    drawing.commands += [f"viewbox 0 0 {width} {height}"]
    drawing.rectangle((0, 0, width, height), "white")

    for panel, direction in enumerate(("horizontal", "vertical")):
        left = MARGIN + panel * (panel_width + PANEL_GAP)

        def place(x0, y0, x1, y1):
            return (left + (x0 - die_x0) * SCALE, TOP + (die_y1 - y1) * SCALE,
                    left + (x1 - die_x0) * SCALE, TOP + (die_y1 - y0) * SCALE)

        # Draw the core and the macros
        drawing.rectangle(place(die_x0, die_y0, die_x1, die_y1), "#f7f7f7", "#999999")
        drawing.rectangle(place(*core), "white", "black", 2)
        for box in macros:
            drawing.rectangle(place(*box), "#d9d9d9", "#737373")

        # Draw the overflowing gcells of this direction, darker for more tracks
        own = [gcell for gcell in gcells if gcell[0] == direction]
        for _, _, _, overflow, x, y in own:
            half = 0.285
            drawing.rectangle(place(x - half, y - half, x + half, y + half), SHADES[direction][min(overflow, 4) - 1])

        # Draw and name the regions, each without the bands that an earlier region takes off its top or bottom
        for index, (name, (x0, y0, x1, y1)) in enumerate(clipped):
            drawing.rectangle(place(x0, y0, x1, y1), "none", REGION_COLOUR, 1.5, dash=True)
            left_edge, top_edge, right_edge, bottom_edge = place(x0, y0, x1, y1)
            label = name.replace("_", " ")
            if bottom_edge - top_edge < 40:
                drawing.text(left_edge + 8, bottom_edge + 16, label, 13, REGION_COLOUR, background=LABEL_BACKGROUND)
            elif right_edge - left_edge < 80:
                drawing.text((left_edge + right_edge) / 2 + 5, (top_edge + bottom_edge) / 2 + text_width(label, 13) / 2,
                             label, 13, REGION_COLOUR, background=LABEL_BACKGROUND, rotate=True)
            else:
                # Centre the name under the top edge, or put it in the corner when an earlier region lies there
                centre = (x0 + x1) / 2
                below_top = y1 - 18 / SCALE
                covered = any(bx0 <= centre <= bx1 and by0 <= below_top <= by1 for _, (bx0, by0, bx1, by1) in clipped[:index])
                x = left_edge + 6 if covered else (left_edge + right_edge) / 2 - text_width(label, 13) / 2
                drawing.text(x, top_edge + 18, label, 13, REGION_COLOUR, background=LABEL_BACKGROUND)

        # Title and key of the panel
        tracks = sum(gcell[3] for gcell in own)
        drawing.text(left, TOP - 50, f"{direction.capitalize()} overflow: {tracks} tracks in {len(own)} gcells", 18)
        for index, shade in enumerate(SHADES[direction]):
            count = sum(1 for gcell in own if min(gcell[3], 4) == index + 1)
            x = left + index * 150
            drawing.rectangle((x, TOP - 30, x + 14, TOP - 16), shade, "#333333")
            drawing.text(x + 20, TOP - 17, f"{SHADE_NAMES[index]} ({count})", 12)

    # Table of the regions beside the panels
    drawing.text(table_x, TOP - 50, "Overflow by region (tracks, gcells)", 18)
    for index, line in enumerate(rows):
        drawing.text(table_x, TOP + 10 + 18 * index, line, 13, font=MONO)
    for index, name in enumerate(name for name in DESCRIPTIONS if name in dict(regions)):
        drawing.text(table_x, TOP + 40 + 18 * (len(rows) + index), f"{name}: {DESCRIPTIONS[name]}", 12)

    # Caption
    total = sum(gcell[3] for gcell in gcells)
    caption = [
        f"Global-route overflow of run {arguments.run}: {total:,} tracks in {len(gcells):,} gcells, each gcell's overflow "
        "summed over its layers.",
        "Grey boxes are macros and dashed green boxes the regions. A gcell counts in the first of these that holds its "
        f"centre: {', '.join(name.replace('_', ' ') for name, _ in regions)}.",
        "Drawn by scripts/congestion_picture.py from the congestion report and the region boxes of the global-route stage.",
    ]
    for index, line in enumerate(caption):
        drawing.text(MARGIN, TOP + panel_height + 50 + 24 * index, line, 14)

    # Render with ImageMagick
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    script = output.with_suffix(".mvg")
    script.write_text("\n".join(drawing.commands) + "\n")
    result = subprocess.run(["convert", f"mvg:{script}", "-colors", "64", f"PNG8:{output}"], capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"convert exited with {result.returncode}: {result.stderr.strip()}")
    script.unlink()
    print(f"congestion_picture: wrote {output}", flush=True)


if __name__ == "__main__":
    main()
