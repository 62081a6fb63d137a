#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_gds.py  Hand-off GDS read back by KLayout
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
args = parser.parse_args()

key = f"gds {os.path.basename(args.gds)}"


def finish(faults, text):
    if faults:
        print(f"FAIL  {key}: {'; '.join(faults)}")
        print(f"check_handoff {args.design} gds: 1 failed")
        sys.exit(1)
    print(f"PASS  {key}: {text}")
    print(f"check_handoff {args.design} gds: all passed")
    sys.exit(0)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if not os.path.exists(args.gds):
    finish(["missing"], "")
if os.path.getsize(args.gds) == 0:
    finish(["empty"], "")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    finish([f"not read ({str(error).splitlines()[0]})"], "")

faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    faults.append(f"top cells {tops}, expected only {args.design}")
cells = {cell.name: cell for cell in layout.each_cell()}
top = cells.get(args.design)
box = top.dbbox() if top else db.DBox()

# ------------------------------------------------------------------------------
# Outline against the abstract
# ------------------------------------------------------------------------------

# The die must match the abstract's size to the database unit.
size = None
if os.path.exists(args.lef):
    with open(args.lef) as handle:
        found = re.search(rf"MACRO\s+{args.design}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if found:
        size = (float(found.group(1)), float(found.group(2)))
if size is None:
    faults.append("outline not compared, since the LEF view gives no size")
elif abs(box.width() - size[0]) > layout.dbu or abs(box.height() - size[1]) > layout.dbu:
    faults.append(f"outline {box.width():.3f} by {box.height():.3f} um, LEF {size[0]:.3f} by {size[1]:.3f} um")

# ------------------------------------------------------------------------------
# Cells of the netlist
# ------------------------------------------------------------------------------

# Every cell that the netlist instantiates must have a layout, except those
# that the kit gives without one.
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
used = set()
if os.path.exists(args.netlist):
    with open(args.netlist) as handle:
        used = {match.group(1) for match in instance.finditer(handle.read())} - {"module"}
if not used:
    faults.append("cells not compared, since the netlist gives none")
missing = sorted(name for name in used if name not in cells)
empty = sorted(name for name in used if name in cells and cells[name].is_empty()
               and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
if missing:
    faults.append(f"{len(missing)} netlist cells not in the layout ({', '.join(missing[:5])})")
if empty:
    faults.append(f"{len(empty)} netlist cells empty in the layout ({', '.join(empty[:5])})")

finish(faults, f"top cell {args.design}, {box.width():.3f} by {box.height():.3f} um, "
               f"{len(used)} netlist cells laid out, {len(cells)} cells in all")
