# SRAM layouts of a merged GDS

# Run as: klayout -zz -r scripts/check_gds_macros.py -rd gds=A.gds -rd top=NAME -rd macro=CELL
#   -rd macro_gds=KIT.gds -rd count=N
# The top cell must place the kit's macro exactly COUNT times, the macro's cell must hold the
# kit's shapes on every layer, and no other SRAM cell (a name beginning with RM_) may be in the file.
import sys

import klayout.db as db

settings = globals()
for name in ("gds", "top", "macro", "macro_gds", "count"):
    if name not in settings:
        print(f"FAIL: -rd {name}=... is not given")
        sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL: cannot read {path}: {error}")
        sys.exit(1)
    return layout


# Shapes of a cell and its children, by layer and datatype
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


failures = []
layout = read(gds)
kit = read(macro_gds)
top_cell = layout.cell(top)
kit_cell = kit.cell(macro)
if top_cell is None:
    print(f"FAIL: no cell {top} in {gds}")
    sys.exit(1)
if kit_cell is None:
    print(f"FAIL: no cell {macro} in {macro_gds}")
    sys.exit(1)

# Count the macros that the top cell places
cell = layout.cell(macro)
placed = 0
if cell is None:
    failures.append(f"{gds} has no cell {macro}")
else:
    placed = sum(instance.cell_inst.size() for instance in top_cell.each_inst() if instance.cell_index == cell.cell_index())
print(f"{top} places {placed} of {macro}, {count} wanted")
if placed != int(count):
    failures.append(f"{top} places {macro} {placed} times, not {count}")

# Compare the macro's shapes with the kit's
if cell is not None:
    own = shape_counts(layout, cell)
    reference = shape_counts(kit, kit_cell)
    print(f"{macro}: {sum(own.values())} shapes on {len(own)} layers, the kit's {sum(reference.values())} on {len(reference)}")
    for key in sorted(set(own) | set(reference)):
        if own.get(key, 0) != reference.get(key, 0):
            failures.append(f"{macro} layer {key[0]}/{key[1]}: {own.get(key, 0)} shapes, the kit's cell {reference.get(key, 0)}")
    if cell.bbox().width() * layout.dbu != kit_cell.bbox().width() * kit.dbu or \
            cell.bbox().height() * layout.dbu != kit_cell.bbox().height() * kit.dbu:
        failures.append(f"{macro} spans {cell.dbbox()}, the kit's cell {kit_cell.dbbox()}")

# Refuse the cells of any other SRAM
kit_names = {each.name for each in kit.each_cell()}
others = sorted(each.name for each in layout.each_cell() if each.name.startswith("RM_") and each.name not in kit_names)
if others:
    failures.append(f"SRAM cells that are not the kit's {macro}: {', '.join(others[:5])}")

for failure in failures[:20]:
    print(f"FAIL: {failure}")
print(f"check_gds_macros: {'FAIL' if failures else 'PASS'}, {gds}")
sys.exit(1 if failures else 0)
