# Check the cell names of a GDS

# Run as: klayout -zz -r scripts/check_gds_name.py -rd gds=A.gds -rd top=NAME [-rd old=NAME]
# The file must have TOP as its one top cell, and no cell named OLD.
import sys

import klayout.db as db

settings = globals()
failures = []
for name in ("gds", "top"):
    if name not in settings:
        print(f"FAIL: -rd {name}=... is not given")
        sys.exit(1)
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL: cannot read {gds}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"the top cells are {tops}, not {top} alone")
old_name = settings.get("old", "")
if old_name and layout.cell(old_name) is not None:
    failures.append(f"a cell is still named {old_name}")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"check_gds_name: {'FAIL' if failures else 'PASS'}, {gds} top {tops}")
sys.exit(1 if failures else 0)
