# Layout stream-out

# Usage: python3 scripts/def_to_gds.py DESIGN DEF OUT_GDS --lyt LYT --lef LEF...
#   --gds GDS... [--block GDS...] [--allow-empty PATTERN...]
# Reads the routed DEF with the kit's layer map, empties every cell that the
# LEF views made, then fills them from the cells' GDS and the hardened
# blocks' own GDS.
import argparse
import fnmatch
import os
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("out_gds")
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", default=[])
parser.add_argument("--gds", nargs="+", default=[])
parser.add_argument("--block", nargs="+", default=[])
parser.add_argument("--allow-empty", nargs="+", default=[])
args = parser.parse_args()

# Read the DEF with the LEF views named in full, since the technology file
# counts its own LEF paths from the DEF's folder
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"def_to_gds: no cell {args.design} in {args.def_file}")
print(f"def_to_gds: read {args.def_file}, {layout.cells()} cells")

# Empty the cells that stand for library cells and blocks, and keep vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the GDS
for gds in args.gds:
    layout.read(gds)
    print(f"def_to_gds: merged {gds}")

# Merge each block under its own name. Its kit cells are emptied, because the
# kit's GDS already filled them, and its vias are renamed, because a via of
# the same name at this level need not have the same shapes.
for gds in args.block:
    block = db.Layout()
    block.read(gds)
    block_tops = list(block.top_cells())
    if len(block_tops) != 1 or layout.cell(block_tops[0].name) is None:
        sys.exit(f"def_to_gds: {gds} has no single top cell that {args.design} places")
    block_top = block_tops[0]
    renamed = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name.startswith("VIA"):
            cell.name = f"{block_top.name}_{cell.name}"
            renamed += 1
        elif layout.cell(cell.name) is not None:
            cell.clear()
    with tempfile.TemporaryDirectory() as folder:
        prepared = os.path.join(folder, "block.gds")
        block.write(prepared)
        layout.read(prepared)
    print(f"def_to_gds: merged block {block_top.name} from {gds}, {renamed} vias renamed")

# Drop what is not under the top cell, and check that every cell has shapes
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA") \
            and not any(fnmatch.fnmatch(child.name, pattern) for pattern in args.allow_empty):
        empty.append(child.name)
if empty:
    print(f"def_to_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
layout.write(args.out_gds)
print(f"def_to_gds: wrote {args.out_gds}")
sys.exit(1 if empty else 0)
