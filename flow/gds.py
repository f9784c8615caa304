# GDS merge

import os
import sys

import klayout.db as db

top_name = os.environ["TOP"]
build = os.environ["BUILD_DIR"]
def_file = os.environ.get("GDS_DEF") or os.path.join(build, "11_eco.def")
out_file = os.environ.get("GDS_OUT") or os.path.join(build, top_name + ".gds")
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]]
cell_layouts = [os.environ["CELL_GDS"], os.environ["SRAM_GDS"]]
layer_map = os.path.join(os.path.dirname(os.environ["LAYER_TECH"]), "sky130A.map")


def fail(message):
    print("gds: error: " + message)
    sys.exit(1)


for path in [def_file, layer_map] + lef_files + cell_layouts:
    if not os.path.isfile(path):
        fail("cannot read " + path)

# Read the routed DEF with absolute LEF paths
# Paths in the technology file would count from the DEF's folder, and vias
# then go missing with no more than a warning.
technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
print("gds: read " + def_file)
top = layout.cell(top_name)
if top is None:
    fail("no top cell " + top_name)

# Replace the abstracts of cells and macros with their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)
    print("gds: merged " + path)

# Every cell that the top uses needs a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    fail("%d cells have no layout: %s" % (len(empty), ", ".join(sorted(empty)[:10])))

# Copy the block's pin shapes from datatype 16 to the drawing datatype 20
# The chip top's wires end on drawn metal, and can stop short of a pin that
# stands on the pin datatype alone.
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin_index = layout.find_layer(number, 16)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, 20)
    shapes = top.shapes(pin_index)
    copied += shapes.size()
    top.shapes(drawing_index).insert(shapes)
print("gds: copied %d pin shapes to datatype 20" % copied)

# Write the top and the cells below it only
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
result.write(out_file)
print("gds: wrote " + out_file)
