# Edited copies of a GDS for the layer comparison's self-test

# Run as: klayout -b -r scripts/compare_cases.py -rd gds=A0.gds -rd top=NAME -rd cases=LIST -rd out=DIR
import os
import sys

import klayout.db as db



# KLayout ends with status 0 on SystemExit with a message, so stop with a number.
def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


settings = globals()
for name in ("gds", "top", "cases", "out"):
    if name not in settings:
        stop(f"-rd {name}=... is not given")
os.makedirs(out, exist_ok=True)


def layer_of(layout, text):
    layer, datatype = text.split("/")
    return layout.layer(int(layer), int(datatype))


def read_source():
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        stop(f"no cell {top} in {gds}")
    return layout, cell


# Refuse an added box that existing shapes would hide, since the comparison could not see it.
def add_box(layout, cell, layer_text, numbers, flat_top):
    x, y, width, height = (float(value) for value in numbers)
    box = db.DBox(x, y, x + width, y + height)
    index = layer_of(layout, layer_text)
    if flat_top is not None:
        cover = db.Region(flat_top.begin_shapes_rec_touching(index, box))
        if (db.Region(box.to_itype(layout.dbu)) - cover).is_empty():
            stop(f"a box at {box} on {layer_text} would hide under existing shapes")
    cell.shapes(index).insert(box)


# Move the lowest, leftmost placement of a master in the top cell.
def move_instance(layout, cell, master, dx, dy):
    placements = [inst for inst in cell.each_inst() if inst.cell.name == master]
    if not placements:
        stop(f"no placement of {master} in {top}")
    inst = min(placements, key=lambda inst: (inst.dbbox().bottom, inst.dbbox().left))
    print(f"  move {master} {inst.property(1) or ''} at {inst.dbbox()} by ({dx}, {dy}) um")
    inst.transform(db.DTrans(float(dx), float(dy)))


listing = []
with open(cases) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#")[0].split()
        if not line:
            continue
        if len(line) < 4 or line[1] not in ("PASS", "FAIL"):
            stop(f"{cases} line {number} is not a case")
        name, result, shows, edit = line[0], line[1], line[2], line[3:]
        path = os.path.join(out, f"{name}.gds")
        print(f"case {name}: {' '.join(edit)}")
        if edit == ["absent"]:
            if os.path.exists(path):
                os.remove(path)
            listing.append(f"{name} {result} {shows} {path}")
            continue
        layout, cell = read_source()
        if edit == ["none"]:
            pass
        elif edit[0] == "box" and len(edit) == 6:
            add_box(layout, cell, edit[1], edit[2:], cell)
        elif edit[0] == "move" and len(edit) == 4:
            move_instance(layout, cell, edit[1], edit[2], edit[3])
        elif edit[0] == "cell" and len(edit) == 8 and edit[2] == "box":
            child = layout.cell(edit[1])
            if child is None:
                stop(f"no cell {edit[1]} in {gds}")
            add_box(layout, child, edit[3], edit[4:], None)
        else:
            stop(f"{cases} line {number}: unknown edit {' '.join(edit)}")
        layout.write(path)
        listing.append(f"{name} {result} {shows} {path}")

with open(os.path.join(out, "cases.txt"), "w") as handle:
    handle.write("\n".join(listing) + "\n")
print(f"wrote {len(listing)} cases to {out}")
