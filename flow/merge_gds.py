"""GDS of the final layout, merged with the kit's cells."""

import os
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
design = os.environ.get("DESIGN", "sheave_ren")
def_file, gds_file = sys.argv[1:3]

# Read the DEF with the kit's layer map and every LEF, named by absolute path
# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("SL", "L", "R")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_32x46", "fakeram7_64x28")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
print(f"reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# Empty the cells that the DEF made from LEF, keeping its vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell layouts
for vt in ("SL", "L", "R"):
    path = f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds"
    print(f"reading {path}", flush=True)
    layout.read(path)

# Copy the design's tree alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Only the SRAMs, which the kit ships without a layout, may stay empty
errors = 0
empty = []
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            empty.append(cell.name)
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1
print(f"report: empty_macro_cells {' '.join(sorted(empty)) or 'none'}")
print(f"report: cells {merged.cells()}")
if errors:
    sys.exit(f"{errors} errors; no GDS written")

# Write the records without the time of the build, so that a rebuild gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"report: gds {gds_file} {os.path.getsize(gds_file)} bytes")
