import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--black-box", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ITS LEFS
# The LEF paths are given in full: the technology file's own are relative to the DEF's folder,
# and a DEF read from elsewhere would lose its vias with no more than a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_merge: expected one top cell in {args.def_file}, found {len(tops)}")
top = tops[0]

# CELL ABSTRACTS
# Every LEF macro that the layout uses is emptied, then filled from the cell libraries' GDS.
macros = set()
for lef in args.lef:
    with open(lef) as file:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.M))
used = {layout.cell(index).name for index in top.called_cells()}
abstracts = sorted(used & macros)
for name in abstracts:
    layout.cell(name).clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
if not args.blocks:
    for gds in args.gds:
        layout.read(gds, merge)

# HARDENED BLOCKS
# A block's GDS carries the cells that it uses. Reading the libraries on top of it would draw
# those cells twice, so the libraries then fill only the cells that are still empty.
for gds in args.blocks:
    layout.read(gds, merge)
if args.blocks:
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for name in abstracts:
            cell = layout.cell(name)
            source = library.cell(name)
            if cell.is_empty() and source is not None:
                cell.copy_tree(source)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# CHECK
missing = [name for name in abstracts if layout.cell(name).is_empty() and name not in args.black_box]
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
for name in args.black_box:
    if name in abstracts:
        print(f"gds_merge: {name} has no layout and stays an empty black box")

layout.write(args.out)
print(f"gds_merge: {args.out}, top {top.name}, {len(abstracts)} cells from {len(args.gds)} libraries")
