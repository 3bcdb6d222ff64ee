# Top layer check of the GDS

# Run as: klayout -zz -r scripts/check_gds.py -rd gds_file=G -rd top=NAME
import klayout.db as db

TOP_METAL1 = 126
TOP_VIA1 = 125
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
SUPPLY_NAMES = {"VDD", "VSS"}
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


print(f"checking {gds_file}")
layout = db.Layout()
layout.read(gds_file)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL: no cell {top} in {gds_file}")
    raise SystemExit(1)


def region(layer, datatypes=None):
    shapes = db.Region()
    for info in layout.layer_infos():
        if info.layer == layer and (datatypes is None or info.datatype in datatypes):
            shapes += db.Region(top_cell.begin_shapes_rec(layout.layer(info)))
    return shapes


# TopMetal2 and its vias belong to the chip
for layer, name in CHIP_LAYERS.items():
    count = region(layer).count()
    print(f"{name}: {count} shapes")
    if count:
        fail(f"{count} shapes on {name}")

# Every TopMetal1 and TopVia1 shape lies in a supply pin of the block
pins = region(TOP_METAL1, {2}).merged()
labels = set()
for info in layout.layer_infos():
    if info.layer == TOP_METAL1 and info.datatype == 25:
        for shape in top_cell.shapes(layout.layer(info)).each():
            if shape.is_text():
                labels.add(shape.text.string)
print(f"TopMetal1 pins: {pins.count()}, labels {sorted(labels)}")
if not pins.count():
    fail("no supply pins on TopMetal1")
if labels - SUPPLY_NAMES:
    fail(f"TopMetal1 pins of signals: {sorted(labels - SUPPLY_NAMES)}")
for layer, name in ((TOP_METAL1, "TopMetal1"), (TOP_VIA1, "TopVia1")):
    shapes = region(layer, {0})
    outside = shapes - pins
    print(f"{name}: {shapes.count()} shapes, {outside.count()} outside the supply pins")
    if not outside.is_empty():
        box = outside.bbox()
        fail(f"{outside.count()} {name} shapes outside the supply pins, within {box}")

if failures:
    print(f"check_gds: {failures} failure(s)")
    raise SystemExit(1)
print("check_gds: PASS")
