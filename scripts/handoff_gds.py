#!/usr/bin/env python3
# usage: $PYTHON_EXE handoff_gds.py FINAL.gds MACRO.gds MACRO.lef OUT.gds

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: handoff_gds.py FINAL.gds MACRO.gds MACRO.lef OUT.gds")
final, macro_gds, macro_lef, out = sys.argv[1:]
for path in (final, macro_gds, macro_lef):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# macro name and size from its abstract
text = open(macro_lef).read()
match = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M)
if not match:
    fail(f"no MACRO with a SIZE in {macro_lef}")
macro = match.group(1)
size = (float(match.group(2)), float(match.group(3)))

layout = db.Layout()
layout.read(final)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "dfe":
    fail(f"{final} has the top cells {[cell.name for cell in tops]}, not dfe alone")
if layout.cell(macro) is None:
    fail(f"{final} places no {macro}")

# kit layout of the macro
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(macro_gds, options)

cell = layout.cell(macro)
shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
if shapes == 0 and cell.child_cells() == 0:
    fail(f"{macro} is empty after the merge")
box = cell.dbbox()
if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
    fail(f"{macro} is {box.width():.3f} x {box.height():.3f} um in the GDS and {size[0]} x {size[1]} um in its LEF")
placed = sum(1 for instance in tops[0].each_inst() if instance.cell.name == macro)
if placed == 0:
    fail(f"dfe places no {macro} at its top")

# empty cells left in the stream would be black boxes at the chip's DRC and LVS
empty = []
for index in tops[0].called_cells():
    called = layout.cell(index)
    if called.is_empty():
        empty.append(called.name)
if empty:
    fail(f"empty cells in the stream: {', '.join(sorted(empty)[:10])}")

layout.write(out)
print(f"handoff_gds: {out}, {placed} x {macro} from {macro_gds}, {shapes} shapes at its top")
