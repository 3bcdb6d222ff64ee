# Layer comparison of two GDS files

# Run as: klayout -b -r scripts/compare_layers.py -rd old=A.gds -rd new=B.gds -rd top=NAME
#   [-rd new_top=NAME] [-rd allow=metal|none] [-rd layer_props=KIT.lyp] [-rd threads=4]
# new_top names the new file's top cell where it differs from the old one's (a renamed view).
# allow=metal (the default) lets Metal1 to Metal5 and Via1 to Via4 differ, as a metal-only
# revision may; allow=none fails on any layer that differs.
import concurrent.futures
import multiprocessing
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only revision may change, in every datatype (SG13G2 GDS numbers)
METAL_LAYERS = {
    8: "Metal1",
    19: "Via1",
    10: "Metal2",
    29: "Via2",
    30: "Metal3",
    49: "Via3",
    50: "Metal4",
    66: "Via4",
    67: "Metal5",
}


# KLayout ends with status 0 on SystemExit with a message, so stop with a number.
def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


settings = globals()
for name in ("old", "new", "top"):
    if name not in settings:
        stop(f"-rd {name}=... is not given")
threads = int(settings.get("threads", 4))
new_top_name = settings.get("new_top", "") or top
allow = settings.get("allow", "metal")
if allow not in ("metal", "none"):
    stop(f"-rd allow={allow} is neither metal nor none")
failures = []
started = time.time()


def layer_names(path):
    names = {}
    if not path:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read layer properties {path}: {error}")
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = entry.findtext("name")
        if name and "/" in source:
            layer, datatype = source.split("/")
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name.strip())
    return names


names = layer_names(settings.get("layer_props", ""))


def layer_title(key):
    layer, datatype = key
    name = names.get(key) or (f"{METAL_LAYERS[layer]}.{datatype}" if layer in METAL_LAYERS else "unnamed")
    return f"{name} {layer}/{datatype}"


def open_top(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    cell = layout.cell(name)
    if cell is None:
        stop(f"no cell {name} in {path}")
    tops = [top_cell.name for top_cell in layout.top_cells()]
    if tops != [name]:
        stop(f"{path} has the top cells {tops}, not {name} alone")
    return layout, cell


# Read both files
old_layout, old_top = open_top(old, top)
new_layout, new_top = open_top(new, new_top_name)
print(f"old: {old}")
print(f"new: {new}")
print(f"read in {time.time() - started:.1f} s, {threads} threads")
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    stop(f"database units differ, {old_layout.dbu} and {new_layout.dbu} um")
dbu = old_layout.dbu


# Layers that hold shapes under the top cell
def used_layers(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


old_layers = used_layers(old_layout, old_top)
new_layers = used_layers(new_layout, new_top)
keys = sorted(set(old_layers) | set(new_layers))
for key in keys:
    if key not in new_layers:
        failures.append(f"{layer_title(key)} is in the old file only")
    elif key not in old_layers:
        failures.append(f"{layer_title(key)} is in the new file only")

# Compare the top cell's extent
old_box = old_top.dbbox()
new_box = new_top.dbbox()
print(f"top cell {top}: old {old_box}, new {new_box}" if new_top_name == top else
      f"top cells {top} (old) and {new_top_name} (new): old {old_box}, new {new_box}")
if old_box != new_box:
    failures.append(f"the bounding box of {top} differs: {old_box} against {new_box}")


# Layers that carry labels in any cell
def label_layers(layout):
    layers = set()
    for index in layout.layer_indexes():
        for cell in layout.each_cell():
            if not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts)):
                layers.add(index)
                break
    return layers


old_label_layers = label_layers(old_layout)
new_label_layers = label_layers(new_layout)


# XOR of every layer in deep mode, which keeps the cells' hierarchy but compares the flat geometry.
# Layers are shared out to worker processes forked after reading, one thread each.
empty = db.Layout()
empty.dbu = dbu
empty_index = empty.layer()
empty_top = empty.create_cell(top)
store = None


def shapes_of(cell, layers, key):
    if key in layers:
        return cell.begin_shapes_rec(layers[key])
    return empty_top.begin_shapes_rec(empty_index)


# Labels become small squares that carry their text, so that a moved or renamed label shows.
def label_marks(cell, layers, key, with_labels):
    if key in layers and layers[key] in with_labels:
        return db.Texts(cell.begin_shapes_rec(layers[key]), store).polygons(1, 1)
    return db.Region(empty_top.begin_shapes_rec(empty_index), store)


def compare_layer(key):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
    old_shapes = db.Region(shapes_of(old_top, old_layers, key), store)
    new_shapes = db.Region(shapes_of(new_top, new_layers, key), store)
    region = (old_shapes ^ new_shapes).flatten().merged()
    old_labels = label_marks(old_top, old_layers, key, old_label_layers)
    new_labels = label_marks(new_top, new_layers, key, new_label_layers)
    same = db.Region.SamePropertiesConstraint
    labels = (old_labels.not_(new_labels, same) + new_labels.not_(old_labels, same)).flatten().count()
    box = region.bbox().to_dtype(dbu) if not region.is_empty() else None
    return key, region.area() * dbu * dbu, region.count(), box, labels


# Start with the layers that hold the most shapes, since they take longest.
def weight(key):
    total = 0
    for layout, layers in ((old_layout, old_layers), (new_layout, new_layers)):
        if key in layers:
            total += sum(cell.shapes(layers[key]).size() for cell in layout.each_cell())
    return -total


context = multiprocessing.get_context("fork")
with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as workers:
    compared = dict((result[0], result[1:]) for result in workers.map(compare_layer, sorted(keys, key=weight)))

# Report each differing layer
differing = 0
for key in keys:
    area, count, box, labels = compared[key]
    if not count and not labels:
        continue
    differing += 1
    where = f" within {box}" if box else ""
    allowed = allow == "metal" and key[0] in METAL_LAYERS
    print(f"{layer_title(key):28s} XOR {area:12.3f} um2 in {count:6d} polygons, "
          f"{labels} labels differ{where}{'' if allowed else '  NOT ALLOWED'}")
    if not allowed:
        failures.append(f"{layer_title(key)} differs by {area:.3f} um2 and {labels} labels")

print(f"{len(keys)} layers compared, {differing} differ, in {time.time() - started:.1f} s")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    print(f"compare_layers: FAIL, {len(failures)} failure(s)")
    sys.exit(1)
print("compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ" if differing else
      "compare_layers: PASS, the files match on every layer")
