# Rename the top cell of a GDS

# Run as: klayout -zz -r scripts/rename_gds.py -rd input=A.gds -rd output=B.gds -rd old=NAME -rd new=NAME
# The input must have OLD as its one top cell and no cell named NEW. Every other cell, layer and
# shape is written as read.
import sys

import klayout.db as db


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


settings = globals()
for name in ("input", "output", "old", "new"):
    if name not in settings:
        stop(f"-rd {name}=... is not given")
layout = db.Layout()
try:
    layout.read(input)
except RuntimeError as error:
    stop(f"cannot read {input}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [old]:
    stop(f"{input} has the top cells {tops}, not {old} alone")
if layout.cell(new) is not None:
    stop(f"{input} already holds a cell {new}")
cell = layout.cell(old)
cell.name = new
layout.write(output)
print(f"rename_gds: {output}, top cell {old} -> {new}, {layout.cells()} cells")
