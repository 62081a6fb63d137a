# ------------------------------------------------------------------------------
# merge_gds.py  Final DEF streamed out with the cells' layouts
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts, the first match wins")
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF with the cells taken from their own layouts
# ------------------------------------------------------------------------------

# The LEF and GDS files are given with full paths, because the reader counts
# relative ones from the DEF's folder, and drops a macro or the vias with
# only a warning where it misses.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

# ------------------------------------------------------------------------------
# Cells read twice
# ------------------------------------------------------------------------------

# A block's own GDS carries the kit's cells again, which the reader keeps as
# copies named CELL$1. Their instances are pointed back at the kit's cell, so
# that every cell keeps the kit's name.
copies = {}
for cell in layout.each_cell():
    base, mark, number = cell.name.rpartition("$")
    original = layout.cell(base) if mark and number.isdigit() else None
    if original is not None:
        copies[cell.cell_index()] = original.cell_index()
for cell in layout.each_cell():
    placed = [instance for instance in cell.each_inst() if instance.cell_index in copies]
    for instance in placed:
        instance.cell_index = copies[instance.cell_index]
for copy in copies:
    if layout.cell(copy).parent_cells():
        sys.exit("merge_gds: " + layout.cell(copy).name + " is still placed")
    layout.delete_cell(copy)

# ------------------------------------------------------------------------------
# Cells without a layout
# ------------------------------------------------------------------------------

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
if empty:
    sys.exit("merge_gds: no layout for " + " ".join(sorted(empty)))

# ------------------------------------------------------------------------------
# Stream out
# ------------------------------------------------------------------------------

# Without the stream's timestamps the same layout gives the same bytes, so
# that a stage run again does not give sign-off a GDS that its earlier run
# did not judge (run R114 failed its levels check on such a bank GDS).
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(args.out, save)

cells = len(top.called_cells())
print(f"merge_gds: {args.out} with {cells} cells under {args.top}")
