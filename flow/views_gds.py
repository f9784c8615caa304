# GDS view of the routed block

import os
import sys

import klayout.db as db

top_name = os.environ["TOP"]
source = os.environ["VIEWS_SOURCE"]
views = os.environ["VIEWS_DIR"]
in_file = os.path.join(source, top_name + ".gds")
out_file = os.path.join(views, top_name + ".gds")

# Metal layers of sky130 from li1 to met5, with their pin and drawing datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def fail(message):
    print("views_gds: error: " + message)
    sys.exit(1)


if not os.path.isfile(in_file):
    fail("cannot read " + in_file)
layout = db.Layout()
layout.read(in_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail("top cells %s, %s expected" % (tops, top_name))
top = layout.cell(top_name)
print("views_gds: read " + in_file)

# Every pin shape must also stand on the drawing datatype
# The chip top's wires end on drawn metal and can stop short of a pin that
# stands on the pin datatype alone. The flow's merge copies them already, so
# a shape found missing here is added and reported.
pins = 0
added = 0
for name, number in METALS.items():
    pin_index = layout.find_layer(number, PIN)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, DRAWING)
    pin_region = db.Region(top.shapes(pin_index))
    pins += pin_region.count()
    missing = pin_region - db.Region(top.shapes(drawing_index))
    if not missing.is_empty():
        print("views_gds: %d %s pin shapes missing on datatype %d, added" % (missing.count(), name, DRAWING))
        top.shapes(drawing_index).insert(missing)
        added += missing.count()
if pins == 0:
    fail("no pin shapes on datatype %d" % PIN)
print("views_gds: %d pin shapes, each on datatype %d too (%d added)" % (pins, DRAWING, added))

# The library name says which script wrote the file
options = db.SaveLayoutOptions()
options.gds2_libname = "pnm_echo written by flow/views_gds.py"
layout.write(out_file, options)
print("views_gds: wrote " + out_file)
