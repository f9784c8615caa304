# Abstract pins against the block's GDS

import sys

import klayout.db as db

lef_file, gds_file = sys.argv[1:3]

# sky130 metals with their GDS layer numbers; pin shapes on datatype 16,
# labels on datatype 5
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
LABEL = 5

# Pins of the abstract: name, use and shapes by layer
pins = {}
size = None
with open(lef_file) as channel:
    pin = None
    layer = None
    for line in channel:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            pins[pin]["shapes"].append((layer, box))
if not pins or size is None:
    print("pins: no pins or no size in " + lef_file)
    print("PIN CHECK FAIL")
    sys.exit(1)

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu


def to_box(values):
    return db.Box(*[int(round(value / dbu)) for value in values])


# Pin shapes and labels of the GDS by metal
shapes = {}
labels = {}
for name, number in METALS.items():
    index = layout.find_layer(number, PIN)
    shapes[name] = set()
    if index is not None:
        shapes[name] = {shape.bbox() for shape in top.shapes(index).each() if not shape.is_text()}
    index = layout.find_layer(number, LABEL)
    labels[name] = []
    if index is not None:
        labels[name] = [(shape.text.string, shape.text.trans.disp) for shape in top.shapes(index).each()
                        if shape.is_text()]

failures = []
checked = 0
for name, pin in sorted(pins.items()):
    for layer, values in pin["shapes"]:
        box = to_box(values)
        if layer not in METALS:
            failures.append("%s on %s, which is no metal" % (name, layer))
        elif box not in shapes[layer]:
            failures.append("%s: no GDS pin shape on %s at %s" % (name, layer, values))
        checked += 1
    # A signal pin is named by a label inside one of its shapes; a supply
    # net by a label on any of its straps
    named = False
    for layer, values in pin["shapes"]:
        box = to_box(values)
        for text, place in labels.get(layer, []):
            if text == name and box.contains(db.Point(place.x, place.y)):
                named = True
    if not named:
        failures.append("%s: no GDS label of its name on its shapes" % name)

# The layout lies inside the abstract's outline
outline = to_box([0, 0, size[0], size[1]])
if not top.bbox().inside(outline):
    failures.append("the GDS (%s) reaches out of the outline %s" % (top.bbox().to_dtype(dbu), size))

for failure in failures:
    print("pins: " + failure)
print("pins: %d pins, %d shapes compared with %s" % (len(pins), checked, gds_file))
if failures:
    print("PIN CHECK FAIL (%d faults)" % len(failures))
    sys.exit(1)
print("PIN CHECK PASS")
