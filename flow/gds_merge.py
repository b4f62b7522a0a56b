import argparse
import fnmatch
import os
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, macros and blocks")
parser.add_argument("--allow-empty", nargs="*", default=[], help="masters that may stay black boxes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The layer map is the platform's. LEF paths are given in full, because
# the technology file's own are relative and would drop the vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in masters if not name.startswith(config.via_cellname_prefix)}

# CELL LAYOUTS
# Each master's abstract from LEF is replaced by its layout, and stays an
# instance under the top cell.
found = set()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    library = db.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}

    # A hardened block's GDS brings via cells named as the DEF reader names them, so the same
    # name can carry another geometry than the top's and would overwrite it. Give them the
    # block's name first.
    block_tops = [cell.name for cell in library.top_cells() if cell.name in masters]
    for block in block_tops:
        for cell in library.each_cell():
            if cell.name.startswith(config.via_cellname_prefix):
                cell.name = block + "_" + cell.name
    if block_tops:
        renamed = tempfile.NamedTemporaryFile(suffix=".gds", delete=False)
        renamed.close()
        library.write(renamed.name)
        layout.read(renamed.name, merge)
        os.unlink(renamed.name)
    else:
        layout.read(path, merge)

missing = []
for name in sorted(masters - found):
    if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
        layout.cell(name).clear()
    else:
        missing.append(name)
if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(missing))

# Cells that the GDS files brought in but the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell(cell.cell_index())

layout.write(args.out)
print(f"gds_merge: {args.out}, {len(masters)} masters, "
      f"{len(masters & found)} with layouts, {len(masters - found)} black boxes")
