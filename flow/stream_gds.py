# GDS stream-out

# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=D -rd gds_file=G -rd tech_file=LYT
#   -rd lef_files="A.lef B.lef" -rd cell_gds="C.gds D.gds" -rd top=NAME
import os
import klayout.db as db

print(f"streaming {def_file} to {gds_file}")

# Read the kit's cell and SRAM layouts
cell_layouts = []
for path in cell_gds.split():
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    print(f"cells from {path}: {layout.cells()}")

# Read the DEF with the technology's layer map, taking each cell from its own layout
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = lef_files.split()
config.macro_layouts = cell_layouts
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"FAIL: no cell {top} in {def_file}")

# Stop on cells that kept only their abstract
layout_names = set()
for cells in cell_layouts:
    layout_names.update(cell.name for cell in cells.each_cell())
abstract = []
for index in top_cell.each_child_cell():
    name = layout.cell(index).name
    if name not in layout_names and not name.startswith("VIA"):
        abstract.append(name)
if abstract:
    raise SystemExit(f"FAIL: no layout for {len(abstract)} cells, such as {sorted(abstract)[:5]}")

# Copy pin shapes onto the drawing layer
# The kit's deck wants every pin of the block (datatype 2) inside drawn metal (datatype 0).
for info in layout.layer_infos():
    if info.datatype != 2:
        continue
    pin_layer = layout.layer(info)
    drawing_layer = layout.layer(info.layer, 0)
    pins = db.Region(top_cell.shapes(pin_layer))
    drawing = db.Region(top_cell.shapes(drawing_layer))
    missing = pins - drawing
    if not missing.is_empty():
        top_cell.shapes(drawing_layer).insert(missing)
        print(f"copied {missing.count()} pin shapes of layer {info.layer} to datatype 0")

# Keep only the top cell and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top_cell.each_child_cell()))} cells under {top}")
