# Stream the final layout

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout and stay empty cells")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


args = parse_arguments()

# Take the layer map and reader settings from the platform. Its LEF paths
# count from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.paths_relative_to_cwd = True
config.read_lef_with_def = False

# Draw no cell from its LEF: cells are placed as references and filled from their layouts below
config.macro_resolution_mode = 2

# Leave out the placement blockages and regions, which have no layer of the map
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
options.lefdef_config = config

print(f"gds: reading {args.def_file} with {len(args.lef)} LEF files", flush=True)
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {args.top}")

# Fill the placed cells from the kit's layouts
for path in args.gds:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Drop the library cells that the design does not place
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
for index in unused:
    layout.delete_cell(index)
print(f"gds: dropped {len(unused)} unplaced library cells", flush=True)

# Every placed cell must have a layout, unless it is named as empty
missing = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_ghost_cell() and not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
print(f"gds: {len(empty)} cells without layout kept as empty cells: {' '.join(sorted(empty))}", flush=True)

# Write the stream without a date, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: wrote {args.out}, {len(list(top.called_cells()))} cells under {args.top}, database unit {layout.dbu} um", flush=True)
